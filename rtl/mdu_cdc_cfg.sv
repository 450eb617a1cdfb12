// ----------------------------------------------------------------------------
// mdu_cdc_cfg.sv  Held configuration set and its crossing to the core
// ----------------------------------------------------------------------------

module mdu_cdc_cfg (
  // APB side
  input  logic        pclk,
  input  logic        prst,
  input  logic [73:0] software,
  input  logic        commit,
  output logic        commit_busy,

  // core side
  input  logic        clk,
  input  logic        rst,
  output logic        cfg_valid,
  output logic [73:0] cfg
);

  // --------------------------------------------------------------------------
  // Defaults
  // --------------------------------------------------------------------------

  localparam logic [7:0]  WIDTH_DEFAULT    = 8'd240;
  localparam logic [7:0]  HEIGHT_DEFAULT   = 8'd135;
  localparam logic [7:0]  REFRESH_DEFAULT  = 8'd1;
  localparam logic [7:0]  SLICE_DEFAULT    = 8'd1;
  localparam logic [5:0]  QP_INIT_DEFAULT  = 6'd28;
  localparam logic [5:0]  QP_MIN_DEFAULT   = 6'd10;
  localparam logic [5:0]  QP_MAX_DEFAULT   = 6'd51;
  localparam logic [15:0] TARGET_DEFAULT   = 16'd300;
  localparam logic [3:0]  LAG_DEFAULT      = 4'd4;
  localparam logic [3:0]  SHIFT_DEFAULT    = 4'd6;

  localparam logic [73:0] HELD_DEFAULT = {SHIFT_DEFAULT, LAG_DEFAULT, TARGET_DEFAULT,
                                          QP_MAX_DEFAULT, QP_MIN_DEFAULT, QP_INIT_DEFAULT,
                                          SLICE_DEFAULT, REFRESH_DEFAULT, HEIGHT_DEFAULT,
                                          WIDTH_DEFAULT};

  // --------------------------------------------------------------------------
  // APB side
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE      = 2'd0,
    REQUEST   = 2'd1,
    WAIT_DROP = 2'd2
  } state_t;

  state_t      state;
  logic        request;
  logic [73:0] held;
  logic        commit_pending;
  logic [73:0] committed;
  logic        copy_in_flight;
  logic        unsent;
  logic        acknowledge_synced;
  logic        want_synced;
  logic        acknowledge;
  logic        want;

  mdu_sync #(.WIDTH(2)) u_sync_to_apb (
    .clk (pclk),
    .rst (prst),
    .d   ({want, acknowledge}),
    .q   ({want_synced, acknowledge_synced})
  );

  // A commit that finds a transfer in progress keeps the software registers
  // as they were at the commit, and the held set takes that copy when the
  // transfer ends, so later writes wait for the next commit.
  always_ff @(posedge pclk) begin
    if (commit) begin
      committed <= software;
    end
  end

  // The held set changes only in IDLE with the acknowledge low, so the core
  // never captures it while it moves. On an APB reset the request is
  // dropped first and the held set returns to its defaults one cycle later,
  // after the core has seen the request fall. unsent is the flop copy of
  // commit_pending | copy_in_flight: 1 from a commit until the core has
  // acknowledged the transfer that carries the last commit.
  always_ff @(posedge pclk) begin
    if (prst) begin
      state          <= IDLE;
      request        <= 1'b0;
      commit_pending <= 1'b0;
      copy_in_flight <= 1'b0;
      unsent         <= 1'b0;
      if (!request) begin
        held <= HELD_DEFAULT;
      end
    end else begin
      if (commit) begin
        commit_pending <= 1'b1;
        unsent         <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (!acknowledge_synced && (commit_pending || commit)) begin
            held           <= commit ? software : committed;
            commit_pending <= 1'b0;
            copy_in_flight <= 1'b1;
            request        <= 1'b1;
            state          <= REQUEST;
          end else if (!acknowledge_synced && want_synced) begin
            request <= 1'b1;
            state   <= REQUEST;
          end
        end
        REQUEST: begin
          if (acknowledge_synced) begin
            request        <= 1'b0;
            copy_in_flight <= 1'b0;
            unsent         <= commit_pending | commit;
            state          <= WAIT_DROP;
          end
        end
        default: begin
          if (!acknowledge_synced) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign commit_busy = commit | commit_pending | copy_in_flight;

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  logic        request_synced;
  logic        unsent_synced;
  logic        capture;
  logic [73:0] limited;

  mdu_sync #(.WIDTH(2)) u_sync_to_core (
    .clk (clk),
    .rst (rst),
    .d   ({unsent, request}),
    .q   ({unsent_synced, request_synced})
  );

  // The acknowledge follows the synchronized request one cycle later, so its
  // rising edge marks the capture.
  assign capture = request_synced & ~acknowledge;

  // After a core reset the set is valid once one has been captured and no
  // commit is left unsent. unsent rises one pclk cycle after the COMMIT
  // write, so a commit made in the reset, with rst_n rising at least one
  // pclk cycle after its write, holds it at 1 from before the synchronizers
  // leave their reset. The core then waits for the capture of the set that
  // the commit carries, and the streams are ordered by that set's frame size
  // (interface section 3.4). The acknowledge of that capture clears unsent.
  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge <= 1'b0;
      want        <= 1'b1;
      cfg_valid   <= 1'b0;
    end else begin
      acknowledge <= request_synced;
      if (capture) begin
        want <= 1'b0;
      end
      if ((capture || !want) && !unsent_synced) begin
        cfg_valid <= 1'b1;
      end
    end
  end

  // Field limits
  always_comb begin
    limited = held;
    if (held[7:0] == 8'd0) begin
      limited[7:0] = 8'd1;
    end else if (held[7:0] > 8'd240) begin
      limited[7:0] = 8'd240;
    end
    if (held[15:8] == 8'd0) begin
      limited[15:8] = 8'd1;
    end else if (held[15:8] > 8'd135) begin
      limited[15:8] = 8'd135;
    end

    // A frame of one MB is taken as 2 x 1, because the source can then stand
    // four frames ahead after a core reset, which the frame numbers modulo 4
    // cannot tell from level.
    if (held[7:0] <= 8'd1 && held[15:8] <= 8'd1) begin
      limited[7:0] = 8'd2;
    end
    if (held[31:24] == 8'd0) begin
      limited[31:24] = 8'd1;
    end
    if (held[37:32] > 6'd51) begin
      limited[37:32] = 6'd51;
    end
    if (held[43:38] > 6'd51) begin
      limited[43:38] = 6'd51;
    end
    if (held[49:44] > 6'd51) begin
      limited[49:44] = 6'd51;
    end
    if (held[69:66] < 4'd2) begin
      limited[69:66] = 4'd2;
    end else if (held[69:66] > 4'd8) begin
      limited[69:66] = 4'd8;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      cfg <= limited;
    end
  end

endmodule
