// ----------------------------------------------------------------------------
// fakeram_256x128.sv  Simulation model of the 256x128 SRAM macro
// ----------------------------------------------------------------------------

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];

  // Defined start
  initial begin
    for (int i = 0; i < 256; i++) begin
      memory[i] = '0;
    end
    rd_out = '0;
  end

  // Write overwrites the word and leaves the read-out as it was. A read
  // updates the read-out after one clock, and it holds otherwise.
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
