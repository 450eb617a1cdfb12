// ----------------------------------------------------------------------------
// mdu_sched.sv  MB sequencer, buffer reads and SATD lanes
// ----------------------------------------------------------------------------

module mdu_sched #(
  parameter int LANES = 3
) (
  input  logic         clk,
  input  logic         rst,

  // configuration
  input  logic         cfg_valid,
  input  logic [73:0]  cfg,
  output logic [73:0]  frame_cfg,

  // stream alignment
  input  logic         src_at_sof,
  input  logic [1:0]   src_sof_fnum,
  output logic         src_go,
  output logic         src_skip,
  input  logic         me_at_sof,
  input  logic [1:0]   me_sof_fnum,
  output logic         me_go,
  output logic         me_skip,

  // buffer occupancy
  input  logic [2:0]   mbs_ready,
  input  logic [1:0]   head_slot,
  input  logic [1:0]   sets_ready,
  input  logic         head_set,
  input  logic         budget_ok,
  output logic         budget_wait,
  output logic [3:0]   budget_lag,

  // MB context
  output logic         mb_start,
  output logic         first_of_frame,
  output logic [7:0]   mb_x,
  output logic [7:0]   mb_y,
  output logic [7:0]   tag,
  output logic         context_load,
  input  logic [7:0]   column_pos,
  output logic         left_ok,
  output logic         above_ok,
  output logic         above_right_ok,
  output logic         corner_ok,
  output logic         no_diag_b5,
  output logic [127:0] above_px,
  output logic [31:0]  above_right_px,
  output logic [7:0]   corner_px,
  output logic [127:0] left_px,

  // source buffer read
  output logic         src_ren,
  output logic [5:0]   src_raddr,
  input  logic [63:0]  src0_rdata,
  input  logic [63:0]  src1_rdata,

  // predictor buffer read
  output logic         pred0_ren,
  output logic         pred1_ren,
  output logic [6:0]   pred_raddr,
  input  logic [63:0]  pred0_rdata,
  input  logic [63:0]  pred1_rdata,

  // line buffer
  output logic         line_ce,
  output logic         line_we,
  output logic [7:0]   line_addr,
  output logic [127:0] line_wdata,
  input  logic [127:0] line_rdata,

  // intra 16x16 predictor
  output logic         i16_prepare,
  output logic         i16_request_valid,
  output logic [3:0]   i16_request_blk,
  output logic [1:0]   i16_request_mode,
  input  logic         i16_pred_valid,
  input  logic [1:0]   i16_pred_mode,
  input  logic [127:0] i16_pred_blk,

  // windows
  output logic         win_start,
  output logic [3:0]   win_blk,
  output logic [127:0] src_blk,

  // sums and decision
  input  logic         check_done,
  output logic         eval,
  output logic [75:0]  i16_sum,
  output logic [75:0]  inter_sum,
  input  logic         decided,
  input  logic [1:0]   decided_type,
  input  logic [1:0]   decided_sub,

  // tail
  output logic         tail_blk_valid,
  output logic         tail_pass,
  output logic [3:0]   tail_blk,
  output logic [127:0] tail_src_blk,
  output logic [127:0] tail_pred_blk,
  input  logic         tail_dc_ready,
  input  logic         tail_done,
  input  logic [127:0] bottom_row,
  input  logic [127:0] right_col,
  input  logic         record_ready,
  output logic         finish
);

  // MB cycles in which the fixed events are issued, each taking effect in
  // the next cycle. The record always leaves in MB cycle 476, so that
  // decisions are evenly spaced whatever the length of the winner's tail,
  // and its slot release still reaches the occupancy counts before 479.
  localparam logic [8:0] PREPARE_CYCLE = 9'd2;
  localparam logic [8:0] REFRESH_CYCLE = 9'd6;
  localparam logic [8:0] READ_CYCLE    = 9'd12;
  localparam logic [8:0] CONTEXT_CYCLE = 9'd13;
  localparam logic [8:0] EVAL_CYCLE    = 9'd395;
  localparam logic [8:0] FINISH_CYCLE  = 9'd475;
  localparam logic [8:0] LAST_CYCLE    = 9'd479;

  localparam logic [1:0] TYPE_INTER = 2'd0;
  localparam logic [1:0] TYPE_I16   = 2'd1;

  // decoding order to raster index
  function automatic logic [3:0] raster (input logic [3:0] k);
    raster = {k[3], k[1], k[2], k[0]};
  endfunction

  // ==========================================================================
  // Stream alignment
  // ==========================================================================

  typedef enum logic [1:0] {
    ALIGN_COMPARE  = 2'd0,
    ALIGN_SRC_DROP = 2'd1,
    ALIGN_ME_DROP  = 2'd2,
    ALIGN_DONE     = 2'd3
  } align_t;

  align_t     align_state;
  logic [1:0] fnum_lead;
  logic       small_frame;
  logic       source_older;
  logic       aligned;

  // Four source slots against two candidate sets let the source stand up to
  // four MBs ahead at the ports. With frames of two or three MBs that is two
  // frames, so a lead of 2 then marks the candidate stream as the older one.
  assign fnum_lead    = me_sof_fnum - src_sof_fnum;
  assign small_frame  = (cfg[15:8] == 8'd1 && cfg[7:0] < 8'd4) || (cfg[15:8] < 8'd4 && cfg[7:0] == 8'd1);
  assign source_older = (fnum_lead == 2'd1) || (fnum_lead == 2'd2 && !small_frame);
  assign aligned      = (align_state == ALIGN_DONE);

  always_ff @(posedge clk) begin
    if (rst) begin
      align_state <= ALIGN_COMPARE;
      src_go      <= 1'b0;
      src_skip    <= 1'b0;
      me_go       <= 1'b0;
      me_skip     <= 1'b0;
    end else begin
      src_go   <= 1'b0;
      src_skip <= 1'b0;
      me_go    <= 1'b0;
      me_skip  <= 1'b0;
      case (align_state)
        ALIGN_COMPARE: begin
          if (cfg_valid && src_at_sof && me_at_sof) begin
            if (fnum_lead == 2'd0) begin
              src_go      <= 1'b1;
              me_go       <= 1'b1;
              align_state <= ALIGN_DONE;
            end else if (source_older) begin
              src_skip    <= 1'b1;
              align_state <= ALIGN_SRC_DROP;
            end else begin
              me_skip     <= 1'b1;
              align_state <= ALIGN_ME_DROP;
            end
          end
        end
        ALIGN_SRC_DROP: begin
          if (!src_at_sof && !src_skip) begin
            align_state <= ALIGN_COMPARE;
          end
        end
        ALIGN_ME_DROP: begin
          if (!me_at_sof && !me_skip) begin
            align_state <= ALIGN_COMPARE;
          end
        end
        default: begin
          align_state <= ALIGN_DONE;
        end
      endcase
    end
  end

  // ==========================================================================
  // MB sequencer
  // ==========================================================================

  logic       running;
  logic [8:0] cycle;
  logic       finish_issue;
  logic       finished;
  logic [1:0] settle;
  logic       can_end;
  logic       idle;
  logic       want_start;
  logic       start;

  // The release of the finished MB's slot and set must have reached the
  // occupancy counts before the next start is judged.
  assign can_end    = running & (cycle == LAST_CYCLE) & finished & (settle == 2'd2);
  assign idle       = ~running | can_end;
  assign want_start = idle & aligned & cfg_valid & (mbs_ready != 3'd0) & (sets_ready != 2'd0);
  assign start      = want_start & budget_ok;
  assign budget_wait = want_start & ~budget_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      running  <= 1'b0;
      cycle    <= 9'd0;
      mb_start <= 1'b0;
    end else begin
      mb_start <= start;
      if (start) begin
        running <= 1'b1;
        cycle   <= 9'd0;
      end else if (can_end) begin
        running <= 1'b0;
      end else if (running && cycle != LAST_CYCLE) begin
        cycle <= cycle + 9'd1;
      end
    end
  end

  // fixed events
  logic at_prepare;
  logic at_context;
  logic at_refresh;
  logic at_read;

  assign at_prepare = running & (cycle == PREPARE_CYCLE);
  assign at_context = running & (cycle == CONTEXT_CYCLE);
  assign at_refresh = running & (cycle == REFRESH_CYCLE);
  assign at_read    = running & (cycle == READ_CYCLE);

  always_ff @(posedge clk) begin
    if (rst) begin
      i16_prepare  <= 1'b0;
      context_load <= 1'b0;
    end else begin
      i16_prepare  <= at_prepare;
      context_load <= at_context;
    end
  end

  // ==========================================================================
  // MB position and frame configuration
  // ==========================================================================

  logic [7:0] next_x;
  logic [7:0] next_y;
  logic [7:0] next_slice_row;
  logic       next_first;
  logic [7:0] next_tag;
  logic [7:0] slice_row;
  logic [1:0] head_slot_q;
  logic       head_set_q;
  logic [7:0] frame_width;
  logic [7:0] frame_height;
  logic [7:0] frame_refresh;
  logic [7:0] frame_slice;

  assign frame_width   = frame_cfg[7:0];
  assign frame_height  = frame_cfg[15:8];
  assign frame_refresh = frame_cfg[23:16];
  assign frame_slice   = frame_cfg[31:24];

  always_ff @(posedge clk) begin
    if (rst) begin
      next_x         <= 8'd0;
      next_y         <= 8'd0;
      next_slice_row <= 8'd0;
      next_first     <= 1'b1;
      next_tag       <= 8'd0;
    end else if (start) begin
      next_tag <= next_tag + 8'd1;
    end else if (running && cycle == 9'd1) begin
      if (mb_x != frame_width - 8'd1) begin
        next_x     <= mb_x + 8'd1;
        next_first <= 1'b0;
      end else if (mb_y != frame_height - 8'd1) begin
        next_x         <= 8'd0;
        next_y         <= mb_y + 8'd1;
        next_slice_row <= (slice_row + 8'd1 == frame_slice) ? 8'd0 : slice_row + 8'd1;
        next_first     <= 1'b0;
      end else begin
        next_x         <= 8'd0;
        next_y         <= 8'd0;
        next_slice_row <= 8'd0;
        next_first     <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      mb_x           <= next_x;
      mb_y           <= next_y;
      slice_row      <= next_slice_row;
      first_of_frame <= next_first;
      tag            <= next_tag;
      head_slot_q    <= head_slot;
      head_set_q     <= head_set;
      if (next_first) begin
        frame_cfg <= cfg;
      end
    end
  end

  // The budget wait judges the next MB, so it takes the lag of that MB's
  // frame. The started MB's own lag holds until its next position is known.
  always_comb begin
    if ((running && cycle <= 9'd1) || !next_first) begin
      budget_lag = frame_cfg[69:66];
    end else begin
      budget_lag = cfg[69:66];
    end
  end

  // availability, valid from MB cycle 1
  always_ff @(posedge clk) begin
    if (mb_start) begin
      left_ok        <= (mb_x != 8'd0);
      above_ok       <= (slice_row != 8'd0);
      above_right_ok <= (slice_row != 8'd0) && (mb_x != frame_width - 8'd1);
      corner_ok      <= (slice_row != 8'd0) && (mb_x != 8'd0);
    end
  end

  // Block 5 may not take modes 3 and 7 in the column x + 1 = c + R, the last
  // of the refresh column or, with R = 0, of the clean region, because its
  // above-right pixels come from a dirty MB.
  always_ff @(posedge clk) begin
    if (at_refresh) begin
      no_diag_b5 <= above_right_ok
                    && ({1'b0, mb_x} + 9'd1 == {1'b0, column_pos} + {1'b0, frame_refresh});
    end
  end

  // ==========================================================================
  // Line buffer and neighbor registers
  // ==========================================================================

  logic [127:0] above_q;
  logic [127:0] above_right_q;
  logic [7:0]   corner_q;
  logic [127:0] left_q;
  logic         line_second;
  logic         line_read_data;
  logic         line_dest_data;
  logic         line_dest;

  assign above_px       = above_q;
  assign above_right_px = above_right_q[31:0];
  assign corner_px      = corner_q;
  assign left_px        = left_q;
  assign line_wdata     = bottom_row;

  // First MB of a row reads words 0 and 1, later MBs read word x + 1, and
  // the last MB of a row reads none.
  always_ff @(posedge clk) begin
    if (rst) begin
      line_ce     <= 1'b0;
      line_we     <= 1'b0;
      line_second <= 1'b0;
    end else begin
      line_ce     <= 1'b0;
      line_we     <= 1'b0;
      line_second <= 1'b0;
      if (mb_start) begin
        line_ce     <= (mb_x == 8'd0) || (mb_x != frame_width - 8'd1);
        line_second <= (mb_x == 8'd0) && (frame_width != 8'd1);
      end else if (line_second) begin
        line_ce <= 1'b1;
      end else if (finish_issue) begin
        line_ce <= 1'b1;
        line_we <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mb_start) begin
      line_addr <= (mb_x == 8'd0) ? 8'd0 : mb_x + 8'd1;
      line_dest <= (mb_x != 8'd0);
    end else if (line_second) begin
      line_addr <= 8'd1;
      line_dest <= 1'b1;
    end else if (finish_issue) begin
      line_addr <= mb_x;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      line_read_data <= 1'b0;
    end else begin
      line_read_data <= line_ce & ~line_we;
    end
  end

  always_ff @(posedge clk) begin
    line_dest_data <= line_dest;
  end

  // The above-left pixel is word x - 1 as read before MB x - 1 rewrote it
  always_ff @(posedge clk) begin
    if (mb_start && mb_x != 8'd0) begin
      above_q  <= above_right_q;
      corner_q <= above_q[127:120];
    end else if (line_read_data && !line_dest_data) begin
      above_q <= line_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (line_read_data && line_dest_data) begin
      above_right_q <= line_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (finish_issue) begin
      left_q <= right_col;
    end
  end

  // ==========================================================================
  // Window reads
  // ==========================================================================
  // The read phase runs three cycles ahead of the window cycle. Phase 0
  // reads the source block, phases 2 to 9 the eight predictor halves, and
  // phases 4, 6, 8 and 10 request the intra 16x16 modes.

  logic       read_active;
  logic [4:0] read_phase;
  logic [3:0] read_blk;
  logic [3:0] read_raster;
  logic [2:0] pred_step;

  assign read_raster = raster(read_blk);
  assign pred_step   = 3'(read_phase - 5'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
      read_phase  <= 5'd0;
      read_blk    <= 4'd0;
    end else if (at_read) begin
      read_active <= 1'b1;
      read_phase  <= 5'd0;
      read_blk    <= 4'd0;
    end else if (read_active) begin
      if (read_phase == 5'd23) begin
        read_phase  <= 5'd0;
        read_blk    <= read_blk + 4'd1;
        read_active <= (read_blk != 4'd15);
      end else begin
        read_phase <= read_phase + 5'd1;
      end
    end
  end

  logic window_src;
  logic window_pred;
  logic window_i16;

  assign window_src  = read_active & (read_phase == 5'd0);
  assign window_pred = read_active & (read_phase >= 5'd2) & (read_phase <= 5'd9);
  assign window_i16  = read_active & (read_phase >= 5'd4) & (read_phase <= 5'd10) & ~read_phase[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      win_start <= 1'b0;
    end else begin
      win_start <= read_active & (read_phase == 5'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (read_active && read_phase == 5'd2) begin
      win_blk <= read_blk;
    end
  end

  // ==========================================================================
  // Tail feed
  // ==========================================================================

  typedef enum logic [2:0] {
    TAIL_IDLE    = 3'd0,
    TAIL_INTER   = 3'd1,
    TAIL_PASS0   = 3'd2,
    TAIL_WAIT_DC = 3'd3,
    TAIL_PASS1   = 3'd4,
    TAIL_DONE    = 3'd5
  } tail_t;

  tail_t      tail_state;
  logic [1:0] tail_type;
  logic [1:0] tail_sub;
  logic [3:0] tail_index;
  logic       tail_half;
  logic       tail_src;
  logic       tail_pred;
  logic       tail_i16;

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_state <= TAIL_IDLE;
      tail_index <= 4'd0;
      tail_half  <= 1'b0;
    end else if (mb_start) begin
      tail_state <= TAIL_IDLE;
      tail_index <= 4'd0;
      tail_half  <= 1'b0;
    end else begin
      case (tail_state)
        TAIL_IDLE: begin
          if (decided) begin
            case (decided_type)
              TYPE_INTER: tail_state <= TAIL_INTER;
              TYPE_I16:   tail_state <= TAIL_PASS0;
              default:    tail_state <= TAIL_DONE;
            endcase
          end
        end
        TAIL_INTER: begin
          tail_half <= ~tail_half;
          if (tail_half) begin
            tail_index <= tail_index + 4'd1;
            if (tail_index == 4'd15) begin
              tail_state <= TAIL_DONE;
            end
          end
        end
        TAIL_PASS0: begin
          tail_index <= tail_index + 4'd1;
          if (tail_index == 4'd15) begin
            tail_state <= TAIL_WAIT_DC;
          end
        end
        TAIL_WAIT_DC: begin
          if (tail_dc_ready) begin
            tail_state <= TAIL_PASS1;
          end
        end
        TAIL_PASS1: begin
          tail_half <= ~tail_half;
          if (tail_half) begin
            tail_index <= tail_index + 4'd1;
            if (tail_index == 4'd15) begin
              tail_state <= TAIL_DONE;
            end
          end
        end
        default: begin
          tail_state <= tail_state;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (decided) begin
      tail_type <= decided_type;
      tail_sub  <= decided_sub;
    end
  end

  // Inter reads both halves of a block in two cycles and the source block
  // with the second, so that both arrive together. Intra 16x16 requests a
  // block a cycle in pass 0, each with its source read, and a block every
  // other cycle in pass 1, the rate of the loop's quantizer.
  assign tail_pred = (tail_state == TAIL_INTER);
  assign tail_src  = (tail_state == TAIL_INTER & tail_half) | (tail_state == TAIL_PASS0)
                   | (tail_state == TAIL_PASS1 & ~tail_half);
  assign tail_i16  = (tail_state == TAIL_PASS0) | (tail_state == TAIL_PASS1 & ~tail_half);

  // ==========================================================================
  // Read ports
  // ==========================================================================

  logic       pred_ren;
  logic       pred_half;
  logic [1:0] pred_shape;
  logic [3:0] pred_blk;
  logic       pred_tail;

  always_ff @(posedge clk) begin
    if (rst) begin
      src_ren  <= 1'b0;
      pred_ren <= 1'b0;
    end else begin
      src_ren  <= window_src | tail_src;
      pred_ren <= window_pred | tail_pred;
    end
  end

  always_ff @(posedge clk) begin
    if (window_src) begin
      src_raddr <= {head_slot_q, read_raster};
    end else if (tail_src) begin
      src_raddr <= {head_slot_q, tail_index};
    end
  end

  always_ff @(posedge clk) begin
    if (window_pred) begin
      pred_raddr <= {pred_step[2:1], read_raster, pred_step[0]};
      pred_half  <= pred_step[0];
      pred_shape <= pred_step[2:1];
      pred_blk   <= read_raster;
      pred_tail  <= 1'b0;
    end else if (tail_pred) begin
      pred_raddr <= {tail_sub, tail_index, tail_half};
      pred_half  <= tail_half;
      pred_shape <= tail_sub;
      pred_blk   <= tail_index;
      pred_tail  <= 1'b1;
    end
  end

  assign pred0_ren = pred_ren & ~head_set_q;
  assign pred1_ren = pred_ren & head_set_q;

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic         src_data_valid;
  logic [127:0] src_q;
  logic         pred_data_valid;
  logic         pred_data_half;
  logic [1:0]   pred_data_shape;
  logic [3:0]   pred_data_blk;
  logic         pred_data_tail;
  logic [63:0]  pred_rdata;
  logic [63:0]  half0_q;
  logic         inter_valid;
  logic [1:0]   inter_shape;
  logic [3:0]   inter_blk;
  logic         inter_tail;
  logic [127:0] inter_pred;

  assign src_blk    = src_q;
  assign pred_rdata = head_set_q ? pred1_rdata : pred0_rdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      src_data_valid  <= 1'b0;
      pred_data_valid <= 1'b0;
    end else begin
      src_data_valid  <= src_ren;
      pred_data_valid <= pred_ren;
    end
  end

  always_ff @(posedge clk) begin
    pred_data_half  <= pred_half;
    pred_data_shape <= pred_shape;
    pred_data_blk   <= pred_blk;
    pred_data_tail  <= pred_tail;
  end

  // broadcast register
  always_ff @(posedge clk) begin
    if (src_data_valid) begin
      src_q <= {src1_rdata, src0_rdata};
    end
  end

  always_ff @(posedge clk) begin
    if (pred_data_valid && !pred_data_half) begin
      half0_q <= pred_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      inter_valid <= 1'b0;
    end else begin
      inter_valid <= pred_data_valid & pred_data_half;
    end
  end

  always_ff @(posedge clk) begin
    if (pred_data_valid && pred_data_half) begin
      inter_pred  <= {pred_rdata, half0_q};
      inter_shape <= pred_data_shape;
      inter_blk   <= pred_data_blk;
      inter_tail  <= pred_data_tail;
    end
  end

  // ==========================================================================
  // Intra 16x16 requests
  // ==========================================================================

  logic [1:0] i16_tail_pipe;
  logic [1:0] i16_pass_pipe;
  logic [3:0] i16_blk_pipe [2];
  logic       i16_request_tail;
  logic       i16_request_pass;

  always_ff @(posedge clk) begin
    if (rst) begin
      i16_request_valid <= 1'b0;
    end else begin
      i16_request_valid <= window_i16 | tail_i16;
    end
  end

  always_ff @(posedge clk) begin
    if (window_i16) begin
      i16_request_blk  <= read_raster;
      i16_request_mode <= 2'(read_phase[4:1] - 4'd2);
      i16_request_tail <= 1'b0;
      i16_request_pass <= 1'b0;
    end else if (tail_i16) begin
      i16_request_blk  <= tail_index;
      i16_request_mode <= tail_sub;
      i16_request_tail <= 1'b1;
      i16_request_pass <= (tail_state == TAIL_PASS1);
    end
  end

  always_ff @(posedge clk) begin
    i16_tail_pipe   <= {i16_tail_pipe[0], i16_request_tail};
    i16_pass_pipe   <= {i16_pass_pipe[0], i16_request_pass};
    i16_blk_pipe[0] <= i16_request_blk;
    i16_blk_pipe[1] <= i16_blk_pipe[0];
  end

  // ==========================================================================
  // SATD lanes
  // ==========================================================================
  // Tag bit 2 marks an inter shape, bits 1:0 the shape or mode.

  logic         i16_feed;
  logic         inter_feed;
  logic [1:0]   lane_out_valid;
  logic [2:0]   lane_out_tag [2];
  logic [14:0]  lane_satd [2];

  assign i16_feed   = i16_pred_valid & ~i16_tail_pipe[1];
  assign inter_feed = inter_valid & ~inter_tail;

  if (LANES == 2) begin : gen_shared_lane
    // The two groups issue on alternate window cycles
    logic         shared_valid;
    logic [2:0]   shared_tag;
    logic [127:0] shared_pred;

    assign shared_valid = i16_feed | inter_feed;
    assign shared_tag   = inter_feed ? {1'b1, inter_shape} : {1'b0, i16_pred_mode};
    assign shared_pred  = inter_feed ? inter_pred : i16_pred_blk;

    mdu_satd_lane #(
      .TAG_W (3)
    ) u_lane_shared (
      .clk       (clk),
      .rst       (rst),
      .in_valid  (shared_valid),
      .in_tag    (shared_tag),
      .src_blk   (src_q),
      .pred_blk  (shared_pred),
      .out_valid (lane_out_valid[0]),
      .out_tag   (lane_out_tag[0]),
      .satd      (lane_satd[0])
    );

    assign lane_out_valid[1] = 1'b0;
    assign lane_out_tag[1]   = 3'd0;
    assign lane_satd[1]      = 15'd0;
  end else begin : gen_split_lanes
    mdu_satd_lane #(
      .TAG_W (3)
    ) u_lane_i16 (
      .clk       (clk),
      .rst       (rst),
      .in_valid  (i16_feed),
      .in_tag    ({1'b0, i16_pred_mode}),
      .src_blk   (src_q),
      .pred_blk  (i16_pred_blk),
      .out_valid (lane_out_valid[0]),
      .out_tag   (lane_out_tag[0]),
      .satd      (lane_satd[0])
    );

    mdu_satd_lane #(
      .TAG_W (3)
    ) u_lane_inter (
      .clk       (clk),
      .rst       (rst),
      .in_valid  (inter_feed),
      .in_tag    ({1'b1, inter_shape}),
      .src_blk   (src_q),
      .pred_blk  (inter_pred),
      .out_valid (lane_out_valid[1]),
      .out_tag   (lane_out_tag[1]),
      .satd      (lane_satd[1])
    );
  end

  // ==========================================================================
  // Cost sums
  // ==========================================================================

  logic [18:0] i16_total [4];
  logic [18:0] inter_total [4];

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (mb_start) begin
        i16_total[m]   <= 19'd0;
        inter_total[m] <= 19'd0;
      end else begin
        for (int l = 0; l < 2; l++) begin
          if (lane_out_valid[l] && lane_out_tag[l] == {1'b0, 2'(m)}) begin
            i16_total[m] <= i16_total[m] + 19'(lane_satd[l]);
          end
          if (lane_out_valid[l] && lane_out_tag[l] == {1'b1, 2'(m)}) begin
            inter_total[m] <= inter_total[m] + 19'(lane_satd[l]);
          end
        end
      end
    end
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      i16_sum[19*m +: 19]   = i16_total[m];
      inter_sum[19*m +: 19] = inter_total[m];
    end
  end

  // ==========================================================================
  // Decision, tail outputs and finish
  // ==========================================================================

  logic evaluated;

  // The refresh check must be complete before the costs are compared
  always_ff @(posedge clk) begin
    if (rst) begin
      eval      <= 1'b0;
      evaluated <= 1'b0;
    end else begin
      eval <= running & (cycle >= EVAL_CYCLE) & check_done & ~evaluated & ~mb_start;
      if (mb_start) begin
        evaluated <= 1'b0;
      end else if (running && cycle >= EVAL_CYCLE && check_done) begin
        evaluated <= 1'b1;
      end
    end
  end

  assign tail_blk_valid = (inter_valid & inter_tail) | (i16_pred_valid & i16_tail_pipe[1]);
  assign tail_pass      = (tail_type == TYPE_INTER) ? 1'b0 : i16_pass_pipe[1];
  assign tail_blk       = (tail_type == TYPE_INTER) ? inter_blk : i16_blk_pipe[1];
  assign tail_src_blk   = src_q;
  assign tail_pred_blk  = (tail_type == TYPE_INTER) ? inter_pred : i16_pred_blk;

  logic tail_complete;
  logic tail_fed;

  // Final reconstruction stored, or nothing to store for intra 4x4
  always_ff @(posedge clk) begin
    if (rst) begin
      tail_complete <= 1'b0;
    end else if (mb_start) begin
      tail_complete <= 1'b0;
    end else if (tail_state == TAIL_DONE && (tail_type != TYPE_INTER && tail_type != TYPE_I16)) begin
      tail_complete <= 1'b1;
    end else if (tail_fed && tail_done) begin
      tail_complete <= 1'b1;
    end
  end

  assign tail_fed = (tail_state == TAIL_DONE);

  assign finish_issue = running & (cycle >= FINISH_CYCLE) & tail_complete & record_ready & ~finished & ~mb_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      finish   <= 1'b0;
      finished <= 1'b0;
      settle   <= 2'd0;
    end else begin
      finish <= finish_issue;
      if (mb_start) begin
        finished <= 1'b0;
        settle   <= 2'd0;
      end else if (finish_issue) begin
        finished <= 1'b1;
      end else if (finished && settle != 2'd2) begin
        settle <= settle + 2'd1;
      end
    end
  end

endmodule
