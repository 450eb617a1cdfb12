// ----------------------------------------------------------------------------
// reset_x_tb.sv  Four-state check of the outputs around each reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_x_tb;

  logic clk     = 1'b0;
  logic pclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic presetn = 1'b0;

  always #0.5 clk = ~clk;

  // pclk is offset by a fraction of a core cycle, so the two clocks have
  // no fixed phase
  initial begin
    #3.7;
    forever begin
      pclk = ~pclk;
      #5.0;
    end
  end

  // ==========================================================================
  // Block
  // ==========================================================================

  wire         src_ready;
  wire         me_ready;
  wire         dec_valid;
  wire [127:0] dec_data;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire [7:0]   scan_out;

  mdu u_mdu (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .src_valid   (1'b0),
    .src_ready   (src_ready),
    .src_sof     (1'b0),
    .src_fnum    (2'd0),
    .src_data    (128'd0),
    .me_valid    (1'b0),
    .me_ready    (me_ready),
    .me_sof      (1'b0),
    .me_fnum     (2'd0),
    .me_data     (128'd0),
    .me_desc     (64'd0),
    .dec_valid   (dec_valid),
    .dec_ready   (1'b1),
    .dec_data    (dec_data),
    .bits_valid  (1'b0),
    .bits_data   (32'd0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_pstrb   (4'd0),
    .apb_pprot   (3'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Each domain is checked from its eighth clock inside the first reset,
  // when the synchronized reset has reached every output register, to the
  // end of the run. No access is made and no record is sent, so read data,
  // error, decision record and scan outputs must also be 0.
  string phase      = "first reset";
  bit    core_check = 1'b0;
  bit    apb_check  = 1'b0;
  int    checks     = 0;
  int    failures   = 0;
  bit    reported [16];

  // The first X and the first wrong value of each output are printed
  task automatic expect_known(input int id, input string name, input logic [127:0] value,
                              input bit must_be_zero);
    string problem;
    checks++;
    if ($isunknown(value)) begin
      problem = "X";
    end else if (must_be_zero && value != '0) begin
      problem = "not 0";
    end else begin
      return;
    end
    failures++;
    if (!reported[2 * id + (problem == "X" ? 0 : 1)]) begin
      reported[2 * id + (problem == "X" ? 0 : 1)] = 1'b1;
      $display("%s %s at %0.3f ns (%s), value %0h", problem, name, $realtime, phase, value);
    end
  endtask

  always @(negedge clk) begin
    if (core_check) begin
      expect_known(0, "src_ready", 128'(src_ready), 1'b0);
      expect_known(1, "me_ready",  128'(me_ready),  1'b0);
      expect_known(2, "dec_valid", 128'(dec_valid), 1'b0);
      expect_known(3, "dec_data",  dec_data,        1'b1);
      expect_known(4, "scan_out",  128'(scan_out),  1'b1);
    end
  end

  always @(negedge pclk) begin
    if (apb_check) begin
      expect_known(5, "apb_pready",  128'(apb_pready),  1'b0);
      expect_known(6, "apb_pslverr", 128'(apb_pslverr), 1'b1);
      expect_known(7, "apb_prdata",  128'(apb_prdata),  1'b1);
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Reset edges fall a quarter cycle away from clk, as an asynchronous
  // input would, so that the zero-delay netlist sees no race at an edge.
  initial begin
    fork
      begin
        repeat (8) @(posedge clk);
        core_check = 1'b1;
      end
      begin
        repeat (8) @(posedge pclk);
        apb_check = 1'b1;
      end
    join_none

    #16.25  rst_n   = 1'b1;
    phase = "presetn still low";
    #85.0   presetn = 1'b1;
    phase = "after both resets";
    #320.0;

    phase = "rst_n alone";
    rst_n = 1'b0;
    #8.0    rst_n   = 1'b1;
    phase = "after rst_n alone";
    #300.0;

    phase = "presetn alone";
    presetn = 1'b0;
    #80.0   presetn = 1'b1;
    phase = "after presetn alone";
    #200.0;

    $display("reset_x_tb: %0d checks, %0d failures, core checked %0b, apb checked %0b",
             checks, failures, core_check, apb_check);
    $finish;
  end

endmodule
