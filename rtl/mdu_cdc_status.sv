// ----------------------------------------------------------------------------
// mdu_cdc_status.sv  Core status crossing to the APB side
// ----------------------------------------------------------------------------

module mdu_cdc_status (
  // core side
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] dropped,

  // APB side
  input  logic        pclk,
  input  logic        prst,
  output logic        core_reset,
  output logic [15:0] status_dropped
);

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE      = 2'd0,
    REQUEST   = 2'd1,
    WAIT_DROP = 2'd2
  } state_t;

  state_t      state;
  logic        request;
  logic [15:0] shadow;
  logic        acknowledge;
  logic        acknowledge_synced;

  mdu_sync #(.WIDTH(1)) u_sync_to_core (
    .clk (clk),
    .rst (rst),
    .d   (acknowledge),
    .q   (acknowledge_synced)
  );

  // Sample the count, send it, and start again once the acknowledge is low
  always_ff @(posedge clk) begin
    if (rst) begin
      state   <= IDLE;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (!acknowledge_synced) begin
            request <= 1'b1;
            state   <= REQUEST;
          end
        end
        REQUEST: begin
          if (acknowledge_synced) begin
            request <= 1'b0;
            state   <= WAIT_DROP;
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

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      shadow <= dropped;
    end
  end

  // --------------------------------------------------------------------------
  // APB side
  // --------------------------------------------------------------------------

  logic request_synced;

  mdu_sync #(.WIDTH(2)) u_sync_to_apb (
    .clk (pclk),
    .rst (prst),
    .d   ({rst, request}),
    .q   ({core_reset, request_synced})
  );

  always_ff @(posedge pclk) begin
    if (prst) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_synced;
    end
  end

  // A core reset clears the count at once instead of waiting for a transfer
  always_ff @(posedge pclk) begin
    if (prst || core_reset) begin
      status_dropped <= 16'd0;
    end else if (request_synced && !acknowledge) begin
      status_dropped <= shadow;
    end
  end

endmodule
