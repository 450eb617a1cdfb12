// ----------------------------------------------------------------------------
// mdu_stall.sv  Global stall register, clock gates and held ports
// ----------------------------------------------------------------------------

module mdu_stall #(
  parameter int GATES  = 6,
  parameter int PULSES = 8
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // stall sources
  input  logic              dec_valid,
  input  logic              dec_ready,
  input  logic              budget_wait,
  output logic              stall_q,

  // clock gates, one per frozen group
  input  logic [GATES-1:0]  gate_rst,
  output logic [GATES-1:0]  gclk,

  // pulses from frozen logic into free-running units
  input  logic [PULSES-1:0] pulse_in,
  output logic [PULSES-1:0] pulse_out,

  // source buffer read port
  input  logic              src_ren,
  input  logic [5:0]        src_raddr,
  output logic              src_port_ren,
  output logic [5:0]        src_port_raddr,

  // predictor buffer read ports
  input  logic              pred0_ren,
  input  logic              pred1_ren,
  input  logic [6:0]        pred_raddr,
  output logic              pred0_port_ren,
  output logic              pred1_port_ren,
  output logic [6:0]        pred_port_raddr,

  // line buffer port
  input  logic              line_ce,
  input  logic              line_we,
  input  logic [7:0]        line_addr,
  output logic              line_port_ce,
  output logic              line_port_we,
  output logic [7:0]        line_port_addr
);

  // ==========================================================================
  // Stall register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      stall_q <= 1'b0;
    end else begin
      stall_q <= (dec_valid & ~dec_ready) | budget_wait;
    end
  end

  // ==========================================================================
  // Clock gates
  // ==========================================================================
  // The group reset opens its gate, so that a reset during a stall still
  // reaches the frozen registers.

  for (genvar g = 0; g < GATES; g++) begin : gen_gate
    mdu_clock_gate u_gate (
      .clk         (clk),
      .enable      (~stall_q | gate_rst[g]),
      .test_enable (scan_en),
      .gclk        (gclk[g])
    );
  end

  // ==========================================================================
  // Pulses into free-running units
  // ==========================================================================
  // A frozen pulse register stays high through a stall. It counts only in
  // the cycle its own gated clock takes, which is the cycle without stall.

  assign pulse_out = pulse_in & {PULSES{~stall_q}};

  // ==========================================================================
  // Held SRAM ports
  // ==========================================================================
  // Each macro is clocked only in a cycle in which its port is enabled.
  // While the stall holds the read stage, each port repeats the access it
  // made last, so the read-out still shows the word the frozen stage has not
  // yet taken. A write is not repeated.

  logic       src_last_ren;
  logic [5:0] src_last_raddr;
  logic       pred0_last_ren;
  logic       pred1_last_ren;
  logic [6:0] pred_last_raddr;
  logic       line_last_ce;
  logic [7:0] line_last_addr;

  assign src_port_ren    = stall_q ? src_last_ren : src_ren;
  assign src_port_raddr  = stall_q ? src_last_raddr : src_raddr;
  assign pred0_port_ren  = stall_q ? pred0_last_ren : pred0_ren;
  assign pred1_port_ren  = stall_q ? pred1_last_ren : pred1_ren;
  assign pred_port_raddr = stall_q ? pred_last_raddr : pred_raddr;
  assign line_port_ce    = stall_q ? line_last_ce : line_ce;
  assign line_port_we    = ~stall_q & line_we;
  assign line_port_addr  = stall_q ? line_last_addr : line_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      src_last_ren   <= 1'b0;
      pred0_last_ren <= 1'b0;
      pred1_last_ren <= 1'b0;
      line_last_ce   <= 1'b0;
    end else begin
      src_last_ren   <= src_port_ren;
      pred0_last_ren <= pred0_port_ren;
      pred1_last_ren <= pred1_port_ren;
      line_last_ce   <= line_port_ce & ~line_port_we;
    end
  end

  always_ff @(posedge clk) begin
    src_last_raddr  <= src_port_raddr;
    pred_last_raddr <= pred_port_raddr;
    line_last_addr  <= line_port_addr;
  end

endmodule
