// ----------------------------------------------------------------------------
// scan_shift_tb.sv  Scan shift through every chain of a netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;

  // Both clocks shift at the same rate. pclk runs a quarter period behind
  // clk, so that nothing depends on the two being in phase.
  localparam real HALF = 1.0;

  logic              clk  = 1'b0;
  logic              pclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  int                cycles = 0;
  logic [CHAINS-1:0] reported = '0;

  always #(HALF) clk = ~clk;

  initial begin
    #(HALF / 2);
    forever begin
      pclk = ~pclk;
      #(HALF);
    end
  end

  // ==========================================================================
  // Netlist
  // ==========================================================================

  mdu u_mdu (
    .clk         (clk),
    .rst_n       (1'b1),
    .pclk        (pclk),
    .presetn     (1'b1),
    .src_valid   (1'b0),
    .src_ready   (),
    .src_sof     (1'b0),
    .src_fnum    (2'd0),
    .src_data    (128'd0),
    .me_valid    (1'b0),
    .me_ready    (),
    .me_sof      (1'b0),
    .me_fnum     (2'd0),
    .me_data     (128'd0),
    .me_desc     (64'd0),
    .dec_valid   (),
    .dec_ready   (1'b1),
    .dec_data    (),
    .bits_valid  (1'b0),
    .bits_data   (32'd0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_pstrb   (4'd0),
    .apb_pprot   (3'd0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Chains
  // ==========================================================================

  function automatic logic [31:0] next_state(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // A bit driven at falling edge n reaches scan_out at falling edge
  // n + length. The check generator starts when the first driven bit is
  // due, and from then on every cycle is compared. Bits that cannot come
  // out before the end are driven 0, which keeps the logic behind the
  // flops quiet and the run short.
  for (genvar i = 0; i < CHAINS; i++) begin : gen_chain
    wire         shift_clock = (i == CHAINS - 1) ? pclk : clk;
    int          length   = -1;
    int          parity   = 0;
    int          count    = 0;
    int          checked  = 0;
    int          errors   = 0;
    int          unknown  = 0;
    int          first    = -1;
    logic        first_value;
    logic [31:0] drive_state = 32'h9E37_79B9 ^ (32'(i + 1) * 32'h0101_0101);
    logic [31:0] check_state = 32'h9E37_79B9 ^ (32'(i + 1) * 32'h0101_0101);

    initial begin
      void'($value$plusargs($sformatf("length%0d=%%d", i), length));
      void'($value$plusargs($sformatf("parity%0d=%%d", i), parity));
    end

    always @(negedge shift_clock) begin
      if (length > 0 && count >= length && count < cycles) begin
        if (scan_out[i] !== (check_state[0] ^ parity[0])) begin
          errors++;
          if ($isunknown(scan_out[i])) begin
            unknown++;
          end
          if (first < 0) begin
            first       = count;
            first_value = scan_out[i];
          end
        end
        check_state = next_state(check_state);
        checked++;
      end
      scan_in[i]  = (count < cycles - length) ? drive_state[0] : 1'b0;
      drive_state = next_state(drive_state);
      count++;
    end

    initial begin
      wait (cycles > 0 && count > cycles);
      if (length <= 0) begin
        $display("chain %0d untraced", i);
      end else begin
        $display("chain %0d length %0d checked %0d errors %0d unknown %0d first %0d value %b",
                 i, length, checked, errors, unknown, first, first_value);
      end
      reported[i] = 1'b1;
    end
  end

  // ==========================================================================
  // Run and report
  // ==========================================================================

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("scan_shift_tb: +cycles is missing");
      $finish;
    end
    wait (&reported);
    $display("scan_shift_tb: done");
    $finish;
  end

endmodule
