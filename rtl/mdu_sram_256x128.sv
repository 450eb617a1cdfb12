// ----------------------------------------------------------------------------
// mdu_sram_256x128.sv  Single-port 256x128 SRAM wrapper
// ----------------------------------------------------------------------------

module mdu_sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // Macro clock
  // The macro is clocked only in a cycle with an access, since it charges
  // its clock pin on every edge. The read-out holds between reads.
  logic macro_clk;

  mdu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .gclk        (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
