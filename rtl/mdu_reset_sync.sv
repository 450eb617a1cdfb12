// ----------------------------------------------------------------------------
// mdu_reset_sync.sv  Raw reset synchronizer and output register
// ----------------------------------------------------------------------------

module mdu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic meta;
  logic synced;

  // The raw reset is sampled like any data input, so no flop here needs an
  // asynchronous clear. The raw reset must last at least four clock cycles.
  always_ff @(posedge clk) begin
    meta   <= ~rst_n;
    synced <= meta;
    rst    <= synced;
  end

endmodule
