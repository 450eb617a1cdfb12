// ----------------------------------------------------------------------------
// mdu_apb.sv  APB4 register file
// ----------------------------------------------------------------------------

module mdu_apb (
  input  logic        pclk,
  input  logic        prst,

  // APB4 slave
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // configuration crossing
  output logic [73:0] software,
  output logic        commit,
  input  logic        commit_busy,

  // status
  input  logic        core_reset,
  input  logic [15:0] dropped
);

  // --------------------------------------------------------------------------
  // Address map
  // --------------------------------------------------------------------------

  localparam logic [11:0] ADDRESS_ID      = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS  = 12'h004;
  localparam logic [11:0] ADDRESS_COMMIT  = 12'h008;
  localparam logic [11:0] ADDRESS_FRAME   = 12'h00C;
  localparam logic [11:0] ADDRESS_REFRESH = 12'h010;
  localparam logic [11:0] ADDRESS_SLICE   = 12'h014;
  localparam logic [11:0] ADDRESS_QP      = 12'h018;
  localparam logic [11:0] ADDRESS_RATE    = 12'h01C;

  localparam logic [31:0] ID_VALUE        = 32'h4D44_5530;

  logic [7:0]  width;
  logic [7:0]  height;
  logic [7:0]  refresh;
  logic [7:0]  slice_rows;
  logic [5:0]  qp_init;
  logic [5:0]  qp_min;
  logic [5:0]  qp_max;
  logic [15:0] target;
  logic [3:0]  lag;
  logic [3:0]  shift;

  logic        ready;
  logic        sample;
  logic        write;
  logic        listed;
  logic [31:0] read_value;

  // No access completes while the APB side is in reset. Ready rises one
  // cycle after the reset ends, so that a waiting read has been sampled.
  always_ff @(posedge pclk) begin
    ready <= ~prst;
  end

  assign sample = apb_psel & ~(apb_penable & ready);
  assign write  = apb_psel & apb_penable & ready & apb_pwrite;

  // --------------------------------------------------------------------------
  // Read mux
  // --------------------------------------------------------------------------

  always_comb begin
    listed     = 1'b1;
    read_value = 32'd0;
    case (apb_paddr)
      ADDRESS_ID:      read_value = ID_VALUE;
      ADDRESS_STATUS:  read_value = {dropped, 14'd0, commit_busy, core_reset};
      ADDRESS_COMMIT:  read_value = 32'd0;
      ADDRESS_FRAME:   read_value = {8'd0, height, 8'd0, width};
      ADDRESS_REFRESH: read_value = {24'd0, refresh};
      ADDRESS_SLICE:   read_value = {24'd0, slice_rows};
      ADDRESS_QP:      read_value = {10'd0, qp_max, 2'd0, qp_min, 2'd0, qp_init};
      ADDRESS_RATE:    read_value = {4'd0, shift, 4'd0, lag, target};
      default: begin
        listed     = 1'b0;
        read_value = 32'd0;
      end
    endcase
  end

  // Read data and error are registered in the setup phase and in each wait
  // cycle, so no path runs from an APB input straight to an APB output.
  // Both are 0 outside the access phase.
  always_ff @(posedge pclk) begin
    if (prst) begin
      apb_prdata  <= 32'd0;
      apb_pslverr <= 1'b0;
    end else if (sample) begin
      apb_prdata  <= apb_pwrite ? 32'd0 : read_value;
      apb_pslverr <= ~listed;
    end else begin
      apb_prdata  <= 32'd0;
      apb_pslverr <= 1'b0;
    end
  end

  assign apb_pready = ready;

  // --------------------------------------------------------------------------
  // Software registers
  // --------------------------------------------------------------------------

  always_ff @(posedge pclk) begin
    if (prst) begin
      width      <= 8'd240;
      height     <= 8'd135;
      refresh    <= 8'd1;
      slice_rows <= 8'd1;
      qp_init    <= 6'd28;
      qp_min     <= 6'd10;
      qp_max     <= 6'd51;
      target     <= 16'd300;
      lag        <= 4'd4;
      shift      <= 4'd6;
    end else if (write) begin
      case (apb_paddr)
        ADDRESS_FRAME: begin
          if (apb_pstrb[0]) width  <= apb_pwdata[7:0];
          if (apb_pstrb[2]) height <= apb_pwdata[23:16];
        end
        ADDRESS_REFRESH: begin
          if (apb_pstrb[0]) refresh <= apb_pwdata[7:0];
        end
        ADDRESS_SLICE: begin
          if (apb_pstrb[0]) slice_rows <= apb_pwdata[7:0];
        end
        ADDRESS_QP: begin
          if (apb_pstrb[0]) qp_init <= apb_pwdata[5:0];
          if (apb_pstrb[1]) qp_min  <= apb_pwdata[13:8];
          if (apb_pstrb[2]) qp_max  <= apb_pwdata[21:16];
        end
        ADDRESS_RATE: begin
          if (apb_pstrb[0]) target[7:0]  <= apb_pwdata[7:0];
          if (apb_pstrb[1]) target[15:8] <= apb_pwdata[15:8];
          if (apb_pstrb[2]) lag          <= apb_pwdata[19:16];
          if (apb_pstrb[3]) shift        <= apb_pwdata[27:24];
        end
        default: begin
        end
      endcase
    end
  end

  assign software = {shift, lag, target, qp_max, qp_min, qp_init, slice_rows, refresh, height, width};

  // Commit pulse
  always_ff @(posedge pclk) begin
    if (prst) begin
      commit <= 1'b0;
    end else begin
      commit <= write && (apb_paddr == ADDRESS_COMMIT) && apb_pstrb[0] && apb_pwdata[0];
    end
  end

endmodule
