// ----------------------------------------------------------------------------
// mdu.sv  Ubrique-MDU mode decision unit, top level
// ----------------------------------------------------------------------------

module mdu #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // source stream
  input  logic         src_valid,
  output logic         src_ready,
  input  logic         src_sof,
  input  logic [1:0]   src_fnum,
  input  logic [127:0] src_data,

  // candidate stream
  input  logic         me_valid,
  output logic         me_ready,
  input  logic         me_sof,
  input  logic [1:0]   me_fnum,
  input  logic [127:0] me_data,
  input  logic [63:0]  me_desc,

  // decision stream
  output logic         dec_valid,
  input  logic         dec_ready,
  output logic [127:0] dec_data,

  // bit feedback
  input  logic         bits_valid,
  input  logic [31:0]  bits_data,

  // APB4
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // scan, stitched after synthesis
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  assign scan_out = 8'd0;

  // ==========================================================================
  // Resets
  // ==========================================================================
  // The port-facing units take the synchronized reset directly, so that the
  // stream and decision ports drop within four cycles of rst_n. The frozen
  // groups take one registered copy each.

  logic rst_core;
  logic prst;
  logic rst_sched;
  logic rst_predict;
  logic rst_loop;
  logic rst_decide;

  mdu_reset_sync u_core_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst_core)
  );

  mdu_reset_sync u_apb_reset (
    .clk   (pclk),
    .rst_n (presetn),
    .rst   (prst)
  );

  always_ff @(posedge clk) begin
    rst_sched   <= rst_core;
    rst_predict <= rst_core;
    rst_loop    <= rst_core;
    rst_decide  <= rst_core;
  end

  // ==========================================================================
  // Stall and clock gates
  // ==========================================================================

  localparam int GATE_SCHED   = 0;
  localparam int GATE_PREDICT = 1;
  localparam int GATE_LOOP    = 2;
  localparam int GATE_DECIDE  = 3;
  localparam int GATES        = 4;

  localparam int PULSE_MB_START = 0;
  localparam int PULSE_FINISH   = 1;
  localparam int PULSE_SRC_GO   = 2;
  localparam int PULSE_SRC_SKIP = 3;
  localparam int PULSE_ME_GO    = 4;
  localparam int PULSE_ME_SKIP  = 5;
  localparam int PULSES         = 6;

  logic              budget_wait;
  logic [GATES-1:0]  gclk;
  logic [PULSES-1:0] pulse_frozen;
  logic [PULSES-1:0] pulse_free;

  // sequencer outputs
  logic         mb_start;
  logic         finish;
  logic         src_go;
  logic         src_skip;
  logic         me_go;
  logic         me_skip;

  // read ports before and after the stall hold
  logic         src_ren;
  logic [5:0]   src_raddr;
  logic         src_port_ren;
  logic [5:0]   src_port_raddr;
  logic         pred0_ren;
  logic         pred1_ren;
  logic [6:0]   pred_raddr;
  logic         pred0_port_ren;
  logic         pred1_port_ren;
  logic [6:0]   pred_port_raddr;
  logic         line_ce;
  logic         line_we;
  logic [7:0]   line_addr;
  logic [127:0] line_wdata;
  logic         line_port_ce;
  logic         line_port_we;
  logic [7:0]   line_port_addr;

  assign pulse_frozen[PULSE_MB_START] = mb_start;
  assign pulse_frozen[PULSE_FINISH]   = finish;
  assign pulse_frozen[PULSE_SRC_GO]   = src_go;
  assign pulse_frozen[PULSE_SRC_SKIP] = src_skip;
  assign pulse_frozen[PULSE_ME_GO]    = me_go;
  assign pulse_frozen[PULSE_ME_SKIP]  = me_skip;

  mdu_stall #(
    .GATES  (GATES),
    .PULSES (PULSES)
  ) u_stall (
    .clk             (clk),
    .rst             (rst_core),
    .scan_en         (scan_en),
    .dec_valid       (dec_valid),
    .dec_ready       (dec_ready),
    .budget_wait     (budget_wait),
    .stall_q         (),
    .gate_rst        ({rst_decide, rst_loop, rst_predict, rst_sched}),
    .gclk            (gclk),
    .pulse_in        (pulse_frozen),
    .pulse_out       (pulse_free),
    .src_ren         (src_ren),
    .src_raddr       (src_raddr),
    .src_port_ren    (src_port_ren),
    .src_port_raddr  (src_port_raddr),
    .pred0_ren       (pred0_ren),
    .pred1_ren       (pred1_ren),
    .pred_raddr      (pred_raddr),
    .pred0_port_ren  (pred0_port_ren),
    .pred1_port_ren  (pred1_port_ren),
    .pred_port_raddr (pred_port_raddr),
    .line_ce         (line_ce),
    .line_we         (line_we),
    .line_addr       (line_addr),
    .line_port_ce    (line_port_ce),
    .line_port_we    (line_port_we),
    .line_port_addr  (line_port_addr)
  );

  // ==========================================================================
  // APB and configuration crossing
  // ==========================================================================

  logic [73:0] software;
  logic        commit;
  logic        commit_busy;
  logic        status_core_reset;
  logic [15:0] status_dropped;
  logic [15:0] dropped;
  logic        cfg_valid;
  logic [73:0] cfg;

  mdu_apb u_apb (
    .pclk        (pclk),
    .prst        (prst),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .software    (software),
    .commit      (commit),
    .commit_busy (commit_busy),
    .core_reset  (status_core_reset),
    .dropped     (status_dropped)
  );

  mdu_cdc_cfg u_cdc_cfg (
    .pclk        (pclk),
    .prst        (prst),
    .software    (software),
    .commit      (commit),
    .commit_busy (commit_busy),
    .clk         (clk),
    .rst         (rst_core),
    .cfg_valid   (cfg_valid),
    .cfg         (cfg)
  );

  mdu_cdc_status u_cdc_status (
    .clk            (clk),
    .rst            (rst_core),
    .dropped        (dropped),
    .pclk           (pclk),
    .prst           (prst),
    .core_reset     (status_core_reset),
    .status_dropped (status_dropped)
  );

  // ==========================================================================
  // Stream intake and buffers
  // ==========================================================================

  logic         sweep_busy;
  logic         src_at_sof;
  logic [1:0]   src_sof_fnum;
  logic         buf0_wen;
  logic [5:0]   buf0_waddr;
  logic [63:0]  buf0_wdata;
  logic         buf1_wen;
  logic [5:0]   buf1_waddr;
  logic [63:0]  buf1_wdata;
  logic [2:0]   mbs_ready;
  logic [1:0]   head_slot;
  logic [63:0]  src0_rdata;
  logic [63:0]  src1_rdata;

  logic         me_at_sof;
  logic [1:0]   me_sof_fnum;
  logic         pb0_wen;
  logic [6:0]   pb0_waddr;
  logic [63:0]  pb0_wdata;
  logic         pb1_wen;
  logic [6:0]   pb1_waddr;
  logic [63:0]  pb1_wdata;
  logic [1:0]   sets_ready;
  logic         head_set;
  logic [467:0] head_desc;
  logic [63:0]  pred0_rdata;
  logic [63:0]  pred1_rdata;

  mdu_src_in u_src_in (
    .clk          (clk),
    .rst          (rst_core),
    .src_valid    (src_valid),
    .src_sof      (src_sof),
    .src_fnum     (src_fnum),
    .src_data     (src_data),
    .src_ready    (src_ready),
    .hold         (sweep_busy),
    .at_sof       (src_at_sof),
    .sof_fnum     (src_sof_fnum),
    .go           (pulse_free[PULSE_SRC_GO]),
    .skip         (pulse_free[PULSE_SRC_SKIP]),
    .buf0_wen     (buf0_wen),
    .buf0_waddr   (buf0_waddr),
    .buf0_wdata   (buf0_wdata),
    .buf1_wen     (buf1_wen),
    .buf1_waddr   (buf1_waddr),
    .buf1_wdata   (buf1_wdata),
    .mbs_ready    (mbs_ready),
    .head_slot    (head_slot),
    .release_slot (pulse_free[PULSE_FINISH])
  );

  mdu_me_in u_me_in (
    .clk         (clk),
    .rst         (rst_core),
    .me_valid    (me_valid),
    .me_sof      (me_sof),
    .me_fnum     (me_fnum),
    .me_data     (me_data),
    .me_desc     (me_desc),
    .me_ready    (me_ready),
    .hold        (sweep_busy),
    .at_sof      (me_at_sof),
    .sof_fnum    (me_sof_fnum),
    .go          (pulse_free[PULSE_ME_GO]),
    .skip        (pulse_free[PULSE_ME_SKIP]),
    .pb0_wen     (pb0_wen),
    .pb0_waddr   (pb0_waddr),
    .pb0_wdata   (pb0_wdata),
    .pb1_wen     (pb1_wen),
    .pb1_waddr   (pb1_waddr),
    .pb1_wdata   (pb1_wdata),
    .sets_ready  (sets_ready),
    .head_set    (head_set),
    .head_desc   (head_desc),
    .release_set (pulse_free[PULSE_FINISH])
  );

  mdu_sram_64x64 u_src_buf0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (src_port_ren),
    .raddr   (src_port_raddr),
    .rdata   (src0_rdata),
    .wen     (buf0_wen),
    .waddr   (buf0_waddr),
    .wdata   (buf0_wdata)
  );

  mdu_sram_64x64 u_src_buf1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (src_port_ren),
    .raddr   (src_port_raddr),
    .rdata   (src1_rdata),
    .wen     (buf1_wen),
    .waddr   (buf1_waddr),
    .wdata   (buf1_wdata)
  );

  mdu_sram_128x64 u_pred_buf0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (pred0_port_ren),
    .raddr   (pred_port_raddr),
    .rdata   (pred0_rdata),
    .wen     (pb0_wen),
    .waddr   (pb0_waddr),
    .wdata   (pb0_wdata)
  );

  mdu_sram_128x64 u_pred_buf1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (pred1_port_ren),
    .raddr   (pred_port_raddr),
    .rdata   (pred1_rdata),
    .wen     (pb1_wen),
    .waddr   (pb1_waddr),
    .wdata   (pb1_wdata)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic [73:0]  frame_cfg;
  logic         first_of_frame;
  logic [7:0]   mb_x;
  logic [7:0]   mb_y;
  logic [7:0]   tag;
  logic         context_load;
  logic [7:0]   column_pos;
  logic         left_ok;
  logic         above_ok;
  logic         above_right_ok;
  logic         corner_ok;
  logic         no_diag_b5;
  logic [127:0] above_px;
  logic [31:0]  above_right_px;
  logic [7:0]   corner_px;
  logic [127:0] left_px;
  logic [127:0] line_rdata;
  logic         budget_ok;
  logic [3:0]   budget_lag;

  logic         i16_prepare;
  logic         i16_request_valid;
  logic [3:0]   i16_request_blk;
  logic [1:0]   i16_request_mode;
  logic         i16_pred_valid;
  logic [1:0]   i16_pred_mode;
  logic [127:0] i16_pred_blk;

  logic         win_start;
  logic [3:0]   win_blk;
  logic [127:0] src_blk;

  logic         check_done;
  logic         eval;
  logic [75:0]  i16_sum;
  logic [75:0]  inter_sum;
  logic         decided;
  logic [1:0]   decided_type;
  logic [1:0]   decided_sub;

  logic         tail_blk_valid;
  logic         tail_pass;
  logic [3:0]   tail_blk;
  logic [127:0] tail_src_blk;
  logic [127:0] tail_pred_blk;
  logic         tail_dc_ready;
  logic         tail_done;
  logic [12:0]  tail_bits;
  logic [127:0] bottom_row;
  logic [127:0] right_col;
  logic         record_ready;

  mdu_sched #(
    .LANES (LANES)
  ) u_sched (
    .clk               (gclk[GATE_SCHED]),
    .rst               (rst_sched),
    .cfg_valid         (cfg_valid),
    .cfg               (cfg),
    .frame_cfg         (frame_cfg),
    .src_at_sof        (src_at_sof),
    .src_sof_fnum      (src_sof_fnum),
    .src_go            (src_go),
    .src_skip          (src_skip),
    .me_at_sof         (me_at_sof),
    .me_sof_fnum       (me_sof_fnum),
    .me_go             (me_go),
    .me_skip           (me_skip),
    .mbs_ready         (mbs_ready),
    .head_slot         (head_slot),
    .sets_ready        (sets_ready),
    .head_set          (head_set),
    .budget_ok         (budget_ok),
    .budget_wait       (budget_wait),
    .budget_lag        (budget_lag),
    .mb_start          (mb_start),
    .first_of_frame    (first_of_frame),
    .mb_x              (mb_x),
    .mb_y              (mb_y),
    .tag               (tag),
    .context_load      (context_load),
    .column_pos        (column_pos),
    .left_ok           (left_ok),
    .above_ok          (above_ok),
    .above_right_ok    (above_right_ok),
    .corner_ok         (corner_ok),
    .no_diag_b5        (no_diag_b5),
    .above_px          (above_px),
    .above_right_px    (above_right_px),
    .corner_px         (corner_px),
    .left_px           (left_px),
    .src_ren           (src_ren),
    .src_raddr         (src_raddr),
    .src0_rdata        (src0_rdata),
    .src1_rdata        (src1_rdata),
    .pred0_ren         (pred0_ren),
    .pred1_ren         (pred1_ren),
    .pred_raddr        (pred_raddr),
    .pred0_rdata       (pred0_rdata),
    .pred1_rdata       (pred1_rdata),
    .line_ce           (line_ce),
    .line_we           (line_we),
    .line_addr         (line_addr),
    .line_wdata        (line_wdata),
    .line_rdata        (line_rdata),
    .i16_prepare       (i16_prepare),
    .i16_request_valid (i16_request_valid),
    .i16_request_blk   (i16_request_blk),
    .i16_request_mode  (i16_request_mode),
    .i16_pred_valid    (i16_pred_valid),
    .i16_pred_mode     (i16_pred_mode),
    .i16_pred_blk      (i16_pred_blk),
    .win_start         (win_start),
    .win_blk           (win_blk),
    .src_blk           (src_blk),
    .check_done        (check_done),
    .eval              (eval),
    .i16_sum           (i16_sum),
    .inter_sum         (inter_sum),
    .decided           (decided),
    .decided_type      (decided_type),
    .decided_sub       (decided_sub),
    .tail_blk_valid    (tail_blk_valid),
    .tail_pass         (tail_pass),
    .tail_blk          (tail_blk),
    .tail_src_blk      (tail_src_blk),
    .tail_pred_blk     (tail_pred_blk),
    .tail_dc_ready     (tail_dc_ready),
    .tail_done         (tail_done),
    .bottom_row        (bottom_row),
    .right_col         (right_col),
    .record_ready      (record_ready),
    .finish            (finish)
  );

  mdu_sram_256x128 u_line_buf (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (line_port_ce),
    .we      (line_port_we),
    .addr    (line_port_addr),
    .wdata   (line_wdata),
    .rdata   (line_rdata)
  );

  // ==========================================================================
  // Intra 16x16 predictor
  // ==========================================================================

  mdu_i16_pred u_i16_pred (
    .clk           (gclk[GATE_PREDICT]),
    .rst           (rst_predict),
    .prepare       (i16_prepare),
    .above_px      (above_px),
    .left_px       (left_px),
    .corner_px     (corner_px),
    .left_ok       (left_ok),
    .above_ok      (above_ok),
    .request_valid (i16_request_valid),
    .request_blk   (i16_request_blk),
    .request_mode  (i16_request_mode),
    .pred_valid    (i16_pred_valid),
    .pred_mode     (i16_pred_mode),
    .pred_blk      (i16_pred_blk)
  );

  // ==========================================================================
  // Rate estimator
  // ==========================================================================

  logic [5:0]  qp;
  logic [6:0]  lambda;
  logic [11:0] est_bits;

  mdu_rate u_rate (
    .clk        (clk),
    .rst        (rst_core),
    .bits_valid (bits_valid),
    .bits_data  (bits_data),
    .dec_fire   (dec_valid & dec_ready),
    .dropped    (dropped),
    .budget_ok  (budget_ok),
    .mb_start   (pulse_free[PULSE_MB_START]),
    .x          (mb_x),
    .K          (budget_lag),
    .qp_init    (frame_cfg[37:32]),
    .qp_min     (frame_cfg[43:38]),
    .qp_max     (frame_cfg[49:44]),
    .shift      (frame_cfg[73:70]),
    .T          (frame_cfg[65:50]),
    .qp         (qp),
    .lambda     (lambda),
    .mb_charge  (pulse_free[PULSE_FINISH]),
    .est_bits   (est_bits)
  );

  // ==========================================================================
  // Refresh controller and maps
  // ==========================================================================

  logic         in_column;
  logic [3:0]   rejected;
  logic         map0_ce;
  logic         map0_we;
  logic [7:0]   map0_addr;
  logic [127:0] map0_wdata;
  logic [127:0] map0_rdata;
  logic         map1_ce;
  logic         map1_we;
  logic [7:0]   map1_addr;
  logic [127:0] map1_wdata;
  logic [127:0] map1_rdata;

  mdu_refresh u_refresh (
    .clk            (clk),
    .rst            (rst_core),
    .sweep_busy     (sweep_busy),
    .mb_start       (pulse_free[PULSE_MB_START]),
    .first_of_frame (first_of_frame),
    .x              (mb_x),
    .y              (mb_y),
    .W              (frame_cfg[7:0]),
    .H              (frame_cfg[15:8]),
    .R              (frame_cfg[23:16]),
    .desc           (head_desc),
    .in_column      (in_column),
    .in_clean       (),
    .column_pos     (column_pos),
    .check_done     (check_done),
    .rejected       (rejected),
    .mb_end         (pulse_free[PULSE_FINISH]),
    .map0_ce        (map0_ce),
    .map0_we        (map0_we),
    .map0_addr      (map0_addr),
    .map0_wdata     (map0_wdata),
    .map0_rdata     (map0_rdata),
    .map1_ce        (map1_ce),
    .map1_we        (map1_we),
    .map1_addr      (map1_addr),
    .map1_wdata     (map1_wdata),
    .map1_rdata     (map1_rdata)
  );

  mdu_sram_256x128 u_map0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (map0_ce),
    .we      (map0_we),
    .addr    (map0_addr),
    .wdata   (map0_wdata),
    .rdata   (map0_rdata)
  );

  mdu_sram_256x128 u_map1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (map1_ce),
    .we      (map1_we),
    .addr    (map1_addr),
    .wdata   (map1_wdata),
    .rdata   (map1_rdata)
  );

  // ==========================================================================
  // Reconstruction loop
  // ==========================================================================

  logic [19:0] i4_cost;
  logic [63:0] i4_modes;
  logic [12:0] i4_bits;

  mdu_recon #(
    .LANES (LANES)
  ) u_recon (
    .clk            (gclk[GATE_LOOP]),
    .rst            (rst_loop),
    .mb_start       (mb_start),
    .qp             (qp),
    .lambda         (lambda),
    .above_px       (above_px),
    .above_right_px (above_right_px),
    .corner_px      (corner_px),
    .left_px        (left_px),
    .left_ok        (left_ok),
    .above_ok       (above_ok),
    .above_right_ok (above_right_ok),
    .corner_ok      (corner_ok),
    .no_diag_b5     (no_diag_b5),
    .win_start      (win_start),
    .win_blk        (win_blk),
    .src_blk        (src_blk),
    .i4_cost        (i4_cost),
    .i4_modes       (i4_modes),
    .i4_bits        (i4_bits),
    .decided        (decided),
    .decided_type   (decided_type),
    .tail_blk_valid (tail_blk_valid),
    .tail_pass      (tail_pass),
    .tail_blk       (tail_blk),
    .tail_src_blk   (tail_src_blk),
    .tail_pred_blk  (tail_pred_blk),
    .tail_dc_ready  (tail_dc_ready),
    .tail_done      (tail_done),
    .tail_bits      (tail_bits),
    .bottom_row     (bottom_row),
    .right_col      (right_col)
  );

  // ==========================================================================
  // Decision
  // ==========================================================================

  mdu_decide u_decide (
    .clk          (gclk[GATE_DECIDE]),
    .rst          (rst_decide),
    .free_clk     (clk),
    .free_rst     (rst_core),
    .mb_start     (mb_start),
    .desc         (head_desc),
    .context_load (context_load),
    .lambda       (lambda),
    .qp           (qp),
    .left_ok      (left_ok),
    .above_ok     (above_ok),
    .corner_ok    (corner_ok),
    .in_column    (in_column),
    .rejected     (rejected),
    .eval         (eval),
    .i16_sum      (i16_sum),
    .inter_sum    (inter_sum),
    .i4_cost      (i4_cost),
    .i4_modes     (i4_modes),
    .i4_bits      (i4_bits),
    .decided      (decided),
    .decided_type (decided_type),
    .decided_sub  (decided_sub),
    .tail_done    (tail_done),
    .tail_bits    (tail_bits),
    .record_ready (record_ready),
    .est_bits     (est_bits),
    .tag          (tag),
    .mb_x         (mb_x),
    .mb_y         (mb_y),
    .first        (first_of_frame),
    .record_load  (pulse_free[PULSE_FINISH]),
    .dec_valid    (dec_valid),
    .dec_ready    (dec_ready),
    .dec_data     (dec_data)
  );

endmodule
