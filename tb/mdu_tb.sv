// ----------------------------------------------------------------------------
// mdu_tb.sv  Self-checking top-level testbench for mdu
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module mdu_tb;

  // ==========================================================================
  // Limits, schedule and register map
  // ==========================================================================
  localparam int STREAM_MBS    = 4096;
  localparam int CASE_MBS      = 4096;
  localparam int SRC_WORDS     = STREAM_MBS * 16;
  localparam int ME_WORDS      = STREAM_MBS * 64;
  localparam int CFG_WORDS     = 16;
  localparam int CFG_USED      = 13;

  localparam int MB_CYCLES     = 480;
  localparam int TAIL_START    = 400;
  localparam int SWEEP_CYCLES  = 256;
  localparam int FIRST_DEC_GAP = 740;
  localparam int WAIT_RECORD   = 481;
  localparam int RESET_SETTLE  = 4;
  localparam int IDLE_LIMIT    = 5000;
  localparam real PCLK_HALF_NS = 5.0;

  localparam logic [11:0] A_ID      = 12'h000;
  localparam logic [11:0] A_STATUS  = 12'h004;
  localparam logic [11:0] A_COMMIT  = 12'h008;
  localparam logic [11:0] A_FRAME   = 12'h00C;
  localparam logic [11:0] A_REFRESH = 12'h010;
  localparam logic [11:0] A_SLICE   = 12'h014;
  localparam logic [11:0] A_QP      = 12'h018;
  localparam logic [11:0] A_RATE    = 12'h01C;

  localparam logic [31:0] ID_VALUE  = 32'h4D44_5530;

  // ==========================================================================
  // Ports and design
  // ==========================================================================
  logic         clk, rst_n, pclk, presetn;
  logic         src_valid, src_ready, src_sof;
  logic [1:0]   src_fnum;
  logic [127:0] src_data;
  logic         me_valid, me_ready, me_sof;
  logic [1:0]   me_fnum;
  logic [127:0] me_data;
  logic [63:0]  me_desc;
  logic         dec_valid, dec_ready;
  logic [127:0] dec_data;
  logic         bits_valid;
  logic [31:0]  bits_data;
  logic         apb_psel, apb_penable, apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [2:0]   apb_pprot;
  logic [31:0]  apb_prdata;
  logic         apb_pready, apb_pslverr;
  logic         scan_en;
  logic [7:0]   scan_in, scan_out;

  mdu dut (.*);

  // ==========================================================================
  // Register helpers
  // ==========================================================================
  function automatic logic [11:0] set_addr(int i);
    case (i)
      0:       return A_FRAME;
      1:       return A_REFRESH;
      2:       return A_SLICE;
      3:       return A_QP;
      default: return A_RATE;
    endcase
  endfunction

  function automatic logic [31:0] set_mask(int i);
    case (i)
      0:       return 32'h00FF_00FF;
      1:       return 32'h0000_00FF;
      2:       return 32'h0000_00FF;
      3:       return 32'h003F_3F3F;
      default: return 32'h0F0F_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] set_default(int i);
    case (i)
      0:       return 32'h0087_00F0;
      1:       return 32'h0000_0001;
      2:       return 32'h0000_0001;
      3:       return 32'h0033_0A1C;
      default: return 32'h0604_012C;
    endcase
  endfunction

  function automatic string set_name(int i);
    case (i)
      0:       return "FRAME";
      1:       return "REFRESH";
      2:       return "SLICE";
      3:       return "QP";
      default: return "RATE";
    endcase
  endfunction

  function automatic int frame_mbs(logic [31:0] frame);
    int width  = int'(frame[7:0]);
    int height = int'(frame[23:16]);
    if (width == 0)    width = 1;
    if (width > 240)   width = 240;
    if (height == 0)   height = 1;
    if (height > 135)  height = 135;
    return width * height;
  endfunction

  function automatic int report_lag(logic [31:0] rate);
    int lag = int'(rate[19:16]);
    if (lag < 2) lag = 2;
    if (lag > 8) lag = 8;
    return lag;
  endfunction

  // ==========================================================================
  // Bench state
  // ==========================================================================
  typedef enum int {STEADY, RANDOM, STALL} traffic_t;

  typedef struct packed {
    longint     due;
    int         index;
    logic [31:0] data;
  } report_t;

  // Stream data and cases. The extra top bit marks a word that no file loaded.
  logic [128:0] src_mem   [SRC_WORDS];
  logic [192:0] me_mem    [ME_WORDS];
  logic [32:0]  stage_cfg [CFG_WORDS];
  logic [128:0] stage_dec [CASE_MBS];
  logic [16:0]  stage_act [CASE_MBS];

  string        case_root;
  string        case_name   [2];
  int           case_n      [2];
  int           case_first  [2];
  logic [31:0]  case_cfg    [2][CFG_WORDS];
  logic [127:0] case_dec    [2][CASE_MBS];
  logic [15:0]  case_act    [2][CASE_MBS];
  bit           case_start  [2][CASE_MBS];
  int           case_frame  [2][CASE_MBS];
  int           case_lag    [2][CASE_MBS];
  logic [127:0] case_mask   [2][CASE_MBS];
  bit           case_block5 [2][CASE_MBS];

  // Beat queues hold {sof, fnum, 0, word index}
  int unsigned  src_q [$];
  int unsigned  me_q  [$];
  report_t      rep_q [$];

  string        test_name;
  int           seed;
  traffic_t     mode;
  logic [31:0]  rng_state;
  real          period_ns;
  bit           failed;

  // Clock-domain counters and samples
  longint       cycle;
  longint       cycle_budget;
  int           reset_age;
  longint       since_release;
  bit           armed;
  bit           dec_cleared;
  bit           src_fire, me_fire;
  longint       src_beats, me_beats;
  bit           prev_dec_valid, prev_dec_ready;
  logic [127:0] prev_dec_data;
  bit           prev_src_valid, prev_src_ready, prev_src_sof;
  logic [1:0]   prev_src_fnum;
  logic [127:0] prev_src_data;
  bit           prev_me_valid, prev_me_ready, prev_me_sof;
  logic [1:0]   prev_me_fnum;
  logic [191:0] prev_me_beat;
  int           prev_reset_age;

  // Decision checking
  int           exp_slot;
  int           exp_index;
  int           exp_count;
  longint       rep_cycle [CASE_MBS];
  longint       last_dec_cycle;
  longint       record_rise;
  longint       idle_extra;
  longint       last_due;
  longint       max_gap;
  longint       decisions;
  longint       stall_cycles;
  longint       stall_since_last;
  int           stall_events;
  int           wait_events;
  longint       src_gaps, me_gaps;

  // Traffic shaping
  bit           dec_hold;
  bit           ready_state;
  int           ready_run;
  int           src_starve, me_starve;
  longint       stall_from, stall_to;
  longint       record_gap;
  longint       last_transfer;
  int           steady_delay;
  int           me_share;

  // APB monitor
  bit           apb_armed;

  // ==========================================================================
  // Failure and random numbers
  // ==========================================================================
  function automatic void fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL test=%s cycle %0d (%0.3f ns): %s", test_name, cycle, $realtime, message);
    end
    $finish;
  endfunction

  function automatic logic [31:0] rng();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int rng_below(int limit);
    return int'(rng() % 32'(limit));
  endfunction

  function automatic logic [127:0] rng_wide();
    return {rng(), rng(), rng(), rng()};
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // APB clock is unrelated in phase to clk
  initial begin
    pclk = 1'b0;
    #3.1;
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  // ==========================================================================
  // Case loading
  // ==========================================================================
  function automatic bit stream_mb_loaded(int mb);
    if (mb < 0 || mb >= STREAM_MBS) return 1'b0;
    for (int b = 0; b < 16; b++)
      if (src_mem[mb * 16 + b][128]) return 1'b0;
    for (int b = 0; b < 64; b++)
      if (me_mem[mb * 64 + b][192]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic load_streams();
    for (int i = 0; i < SRC_WORDS; i++) src_mem[i] = {1'b1, 128'h0};
    for (int i = 0; i < ME_WORDS; i++)  me_mem[i]  = {1'b1, 192'h0};
    $readmemh({case_root, "/stream_src.hex"}, src_mem);
    $readmemh({case_root, "/stream_me.hex"}, me_mem);
    if (!stream_mb_loaded(0)) fail({case_root, "/stream_src.hex or stream_me.hex missing or empty"});
  endtask

  task automatic load_case(int slot, string name);
    string dir = {case_root, "/", name, "/"};
    int    count, first, change, frame, position, size;
    bit    second;

    for (int i = 0; i < CFG_WORDS; i++) stage_cfg[i] = {1'b1, 32'h0};
    for (int i = 0; i < CASE_MBS; i++) begin
      stage_dec[i] = {1'b1, 128'h0};
      stage_act[i] = {1'b1, 16'h0};
    end
    $readmemh({dir, "cfg.hex"}, stage_cfg);
    for (int i = 0; i < CFG_USED; i++)
      if (stage_cfg[i][32]) fail($sformatf("%scfg.hex missing or shorter than %0d words", dir, CFG_USED));
    count  = int'(stage_cfg[5][31:0]);
    first  = int'(stage_cfg[6][31:0]);
    change = int'(stage_cfg[7][31:0]);
    if (count < 1 || count > CASE_MBS) fail($sformatf("%scfg.hex gives %0d MBs", dir, count));

    $readmemh({dir, "dec.hex"}, stage_dec);
    $readmemh({dir, "act.hex"}, stage_act);
    for (int i = 0; i < count; i++) begin
      if (stage_dec[i][128]) fail($sformatf("%sdec.hex holds fewer than %0d records", dir, count));
      if (stage_act[i][16])  fail($sformatf("%sact.hex holds fewer than %0d counts", dir, count));
    end
    for (int i = 0; i < count; i++)
      if (!stream_mb_loaded(first + i)) fail($sformatf("case %s needs stream MB %0d, which the stream files lack", name, first + i));

    case_name[slot]  = name;
    case_n[slot]     = count;
    case_first[slot] = first;
    for (int i = 0; i < CFG_WORDS; i++) case_cfg[slot][i] = stage_cfg[i][31:0];

    // Frame layout, cross-checked with the first flags of the records
    frame    = 0;
    position = 0;
    for (int i = 0; i < count; i++) begin
      second = (change != 0) && (frame >= change);
      size   = frame_mbs(second ? case_cfg[slot][8] : case_cfg[slot][0]);
      case_dec[slot][i]   = stage_dec[i][127:0];
      case_mask[slot][i]  = '1;
      case_block5[slot][i] = 1'b0;
      case_act[slot][i]   = stage_act[i][15:0];
      case_start[slot][i] = (position == 0);
      case_frame[slot][i] = frame;
      case_lag[slot][i]   = report_lag(second ? case_cfg[slot][12] : case_cfg[slot][4]);
      if (case_dec[slot][i][35] != case_start[slot][i])
        fail($sformatf("case %s: record %0d first flag disagrees with the frame sizes in cfg.hex", name, i));
      position++;
      if (position == size) begin
        position = 0;
        frame++;
      end
    end
  endtask

  function automatic int frame_start_index(int slot, int frame);
    for (int i = 0; i < case_n[slot]; i++)
      if (case_start[slot][i] && case_frame[slot][i] == frame) return i;
    return -1;
  endfunction

  function automatic int last_frame_start(int slot);
    int last = 0;
    for (int i = 0; i < case_n[slot]; i++)
      if (case_start[slot][i]) last = i;
    return last;
  endfunction

  // ==========================================================================
  // Stream queues
  // ==========================================================================
  function automatic int unsigned beat_item(int index, bit sof, logic [1:0] fnum);
    return {sof, fnum, 1'b0, 28'(index)};
  endfunction

  function automatic void push_mb(int stream_mb, bit sof, logic [1:0] fnum, bit to_src, bit to_me);
    if (!stream_mb_loaded(stream_mb)) fail($sformatf("bench uses stream MB %0d, which the stream files lack", stream_mb));
    if (to_src)
      for (int b = 0; b < 16; b++) src_q.push_back(beat_item(stream_mb * 16 + b, sof && b == 0, fnum));
    if (to_me)
      for (int b = 0; b < 64; b++) me_q.push_back(beat_item(stream_mb * 64 + b, sof && b == 0, fnum));
  endfunction

  // MBs [from, to) of a case; frame f is labelled base + f
  function automatic void push_case(int slot, int from, int to, int base, bit to_src, bit to_me);
    for (int i = from; i < to; i++)
      push_mb(case_first[slot] + i, case_start[slot][i], 2'(base + case_frame[slot][i]), to_src, to_me);
  endfunction

  // Beats before the next start of frame
  function automatic int junk_length(int unsigned queue [$], int limit);
    int length = 0;
    while (length < queue.size() && length < limit && !queue[length][31]) length++;
    return length;
  endfunction

  // ==========================================================================
  // Expectations
  // ==========================================================================
  function automatic void expect_case(int slot, int count);
    exp_slot   = slot;
    exp_index  = 0;
    exp_count  = count;
    last_due   = 0;
    for (int i = 0; i < CASE_MBS; i++) rep_cycle[i] = -1;
  endfunction

  function automatic void show_fields(int n, logic [127:0] expected, logic [127:0] actual);
    string mark;
    $display("decision mismatch: case %s MB %0d", case_name[exp_slot], n);
    $display("  %-10s %18s %18s", "field", "expected", "actual");
    for (int f = 0; f < 12; f++) begin
      logic [63:0] e, a;
      string       label;
      case (f)
        0:  begin label = "tag";      e = 64'(expected[7:0]);    a = 64'(actual[7:0]);    end
        1:  begin label = "mb_x";     e = 64'(expected[15:8]);   a = 64'(actual[15:8]);   end
        2:  begin label = "mb_y";     e = 64'(expected[23:16]);  a = 64'(actual[23:16]);  end
        3:  begin label = "mb_type";  e = 64'(expected[25:24]);  a = 64'(actual[25:24]);  end
        4:  begin label = "sub";      e = 64'(expected[27:26]);  a = 64'(actual[27:26]);  end
        5:  begin label = "qp";       e = 64'(expected[33:28]);  a = 64'(actual[33:28]);  end
        6:  begin label = "forced";   e = 64'(expected[34]);     a = 64'(actual[34]);     end
        7:  begin label = "first";    e = 64'(expected[35]);     a = 64'(actual[35]);     end
        8:  begin label = "rejected"; e = 64'(expected[39:36]);  a = 64'(actual[39:36]);  end
        9:  begin label = "est_bits"; e = 64'(expected[51:40]);  a = 64'(actual[51:40]);  end
        10: begin label = "reserved"; e = 64'(expected[63:52]);  a = 64'(actual[63:52]);  end
        default: begin label = "i4_modes"; e = expected[127:64]; a = actual[127:64]; end
      endcase
      mark = (e != a) ? "  <<" : "";
      if (f == 11) $display("  %-10s   %16h   %16h%s", label, e, a, mark);
      else         $display("  %-10s %18d %18d%s", label, e, a, mark);
    end
  endfunction

  // ==========================================================================
  // Traffic shaping
  // ==========================================================================
  function automatic int report_delay(int n);
    int lag = case_lag[exp_slot][n];
    int extra [5] = '{100, 180, 260, 340, 420};
    case (mode)
      RANDOM:
        if (rng_below(6) == 0) return (lag - 1) * MB_CYCLES - 100 + rng_below(400);
        else                   return rng_below(40);
      STALL:
        if (n % 8 == 5) return (lag - 1) * MB_CYCLES + extra[(n / 8) % 5];
        else            return 2 + n % 7;
      default:
        return steady_delay;
    endcase
  endfunction

  // Most low windows straddle the next record, the rest sweep the MB phases
  function automatic void plan_stall(int n);
    int lengths [12] = '{1, 2, 3, 4, 6, 9, 13, 18, 25, 33, 45, 60};
    int length = lengths[n % 12];
    if (n % 3 == 2) stall_from = cycle + 1 + (n * 151) % MB_CYCLES;
    else            stall_from = cycle + record_gap - (n * 7) % length;
    stall_to = stall_from + length;
  endfunction

  function automatic bit stream_gate(inout int starve);
    if (mode != RANDOM) return 1'b1;
    if (starve > 0) begin
      starve--;
      return 1'b0;
    end
    if (rng_below(512) == 0) begin
      starve = 20 + rng_below(300);
      return 1'b0;
    end
    return rng_below(4) != 0;
  endfunction

  // ==========================================================================
  // Decision intake
  // ==========================================================================
  function automatic void take_decision();
    logic [127:0] expected;
    longint       gap, due;
    int           lag;

    if (exp_index >= exp_count) begin
      fail($sformatf("unexpected decision %h after %0d of case %s", dec_data, exp_count, case_name[exp_slot]));
      return;
    end
    expected = case_dec[exp_slot][exp_index];
    expected = expected & case_mask[exp_slot][exp_index];
    if ((dec_data & case_mask[exp_slot][exp_index]) != expected) begin
      show_fields(exp_index, expected, dec_data & case_mask[exp_slot][exp_index]);
      fail($sformatf("decision %0d of case %s differs from %s", exp_index, case_name[exp_slot],
                     case_mask[exp_slot][exp_index] == '1 ? "the model" : "its expected fields"));
      return;
    end
    if (case_block5[exp_slot][exp_index] && dec_data[25:24] != 2'd2)
      fail($sformatf("bench: decision %0d of case %s is not intra 4x4, so block 5 is not tried", exp_index,
                     case_name[exp_slot]));
    if (case_block5[exp_slot][exp_index] && (dec_data[87:84] == 4'd3 || dec_data[87:84] == 4'd7))
      fail($sformatf("decision %0d of case %s: block 5 takes mode %0d from an MB that is not refreshed",
                     exp_index, case_name[exp_slot], dec_data[87:84]));

    // MB n starts only after the report of MB n - K is taken, and its record
    // leaves in the tail, at least TAIL_START cycles after the start.
    lag = case_lag[exp_slot][exp_index];
    if (exp_index >= lag) begin
      if (rep_cycle[exp_index - lag] < 0)
        fail($sformatf("MB %0d decided before the report of MB %0d was sent", exp_index, exp_index - lag));
      else if (cycle < rep_cycle[exp_index - lag] + TAIL_START - 1)
        fail($sformatf("MB %0d decided %0d cycles after the report of MB %0d, so it started before that report",
                       exp_index, cycle - rep_cycle[exp_index - lag], exp_index - lag));
    end

    // A report 8 or more cycles after the last transfer ends a budget wait.
    // The MB starts only after the stall register has dropped, so its record
    // rises WAIT_RECORD cycles after the report at the earliest.
    if (exp_index >= lag && rep_cycle[exp_index - lag] >= last_dec_cycle + 8
        && record_rise - rep_cycle[exp_index - lag] < WAIT_RECORD)
      fail($sformatf("MB %0d record rose %0d cycles after the report that ended its budget wait, expected %0d or more",
                     exp_index, record_rise - rep_cycle[exp_index - lag], WAIT_RECORD));

    if (exp_index > 0) begin
      gap = cycle - last_dec_cycle;
      if (gap > max_gap) max_gap = gap;
      if (gap - stall_since_last > MB_CYCLES + 20) wait_events++;
    end
    stall_since_last = 0;

    due = cycle + 1 + report_delay(exp_index);
    if (due <= last_due) due = last_due + 1;
    last_due = due;
    rep_q.push_back('{due: due, index: exp_index, data: {8'd0, case_act[exp_slot][exp_index], 8'(exp_index)}});

    if (mode == STALL) plan_stall(exp_index);
    last_transfer = cycle;

    exp_index++;
    decisions++;
    last_dec_cycle = cycle;
    idle_extra     = 0;
  endfunction

  // ==========================================================================
  // Port checks and transfers at the rising edge
  // ==========================================================================
  always @(posedge clk) begin
    bit in_reset, sweeping, settling, steady, waiting;

    cycle = cycle + 1;

    prev_reset_age = reset_age;
    if (!rst_n) begin
      reset_age++;
      since_release = 0;
    end else begin
      reset_age = 0;
      if (since_release < 64'd1 << 40) since_release++;
    end
    if (reset_age > RESET_SETTLE) armed = 1'b1;

    src_fire = src_valid && src_ready;
    me_fire  = me_valid && me_ready;

    if (armed && !failed) begin
      in_reset = reset_age > RESET_SETTLE;
      sweeping = since_release >= 1 && since_release <= SWEEP_CYCLES;
      settling = since_release >= 1 && since_release <= FIRST_DEC_GAP;
      steady   = reset_age == 0 && prev_reset_age == 0 && since_release > 1;
      waiting  = prev_dec_valid && !prev_dec_ready;

      // Core reset, sweep and first decision
      ready_in_reset: assert (!(in_reset && (src_ready || me_ready)))
        else fail("stream ready while the core is in reset");
      valid_in_reset: assert (!(in_reset && dec_valid))
        else fail("dec_valid while the core is in reset");
      ready_in_sweep: assert (!(sweeping && (src_ready || me_ready)))
        else fail($sformatf("stream ready %0d cycles after the core reset, inside the map sweep", since_release));
      first_decision: assert (!(settling && dec_valid))
        else fail($sformatf("decision %0d cycles after the core reset", since_release));
      if (in_reset) dec_cleared = 1'b1;
      record_cleared: assert (!(dec_cleared && !dec_valid && dec_data != 0))
        else fail("dec_data not 0 after the core reset");
      if (dec_valid) dec_cleared = 1'b0;
      control_known: assert (!$isunknown({src_ready, me_ready, dec_valid}))
        else fail("unknown value on src_ready, me_ready or dec_valid");
      record_known: assert (!(dec_valid && $isunknown(dec_data)))
        else fail("unknown value on dec_data");

      // Valid/ready rules, away from core reset
      record_held: assert (!(steady && waiting && (!dec_valid || dec_data != prev_dec_data)))
        else fail(dec_valid ? "dec_data changed while waiting for dec_ready" : "dec_valid fell before its transfer");
      record_kept: assert (!(steady && !dec_valid && dec_data != prev_dec_data))
        else fail("dec_data changed while dec_valid is 0");
      source_held: assert (!(steady && prev_src_valid && !prev_src_ready &&
                             (!src_valid || src_data != prev_src_data || src_sof != prev_src_sof || src_fnum != prev_src_fnum)))
        else fail("bench: source beat withdrawn before its transfer");
      candidate_held: assert (!(steady && prev_me_valid && !prev_me_ready &&
                                (!me_valid || {me_desc, me_data} != prev_me_beat || me_sof != prev_me_sof || me_fnum != prev_me_fnum)))
        else fail("bench: candidate beat withdrawn before its transfer");

      // Transfer-to-record distance, for placing stalls
      if (dec_valid && !prev_dec_valid && exp_index > 0 && cycle - last_transfer > MB_CYCLES - 40
          && cycle - last_transfer < MB_CYCLES + 10)
        record_gap = cycle - last_transfer;
      if (reset_age > 0) last_dec_cycle = cycle;
      if (dec_valid && !prev_dec_valid) record_rise = cycle;

      if (dec_valid && !dec_ready) begin
        if (!(prev_dec_valid && !prev_dec_ready)) stall_events++;
        stall_cycles++;
        stall_since_last++;
      end
      if (src_fire) src_beats++;
      if (me_fire)  me_beats++;
      if (!src_valid && src_q.size() > 0) src_gaps++;
      if (!me_valid && me_q.size() > 0)   me_gaps++;
      if (dec_valid && dec_ready) take_decision();

      if (cycle - last_dec_cycle > IDLE_LIMIT + idle_extra)
        fail($sformatf("no decision for %0d cycles", IDLE_LIMIT + idle_extra));
      if (cycle > cycle_budget) fail($sformatf("run exceeds its budget of %0d cycles", cycle_budget));
    end

    prev_dec_valid = dec_valid;
    prev_dec_ready = dec_ready;
    prev_dec_data  = dec_data;
    prev_src_valid = src_valid;
    prev_src_ready = src_ready;
    prev_src_sof   = src_sof;
    prev_src_fnum  = src_fnum;
    prev_src_data  = src_data;
    prev_me_valid  = me_valid;
    prev_me_ready  = me_ready;
    prev_me_sof    = me_sof;
    prev_me_fnum   = me_fnum;
    prev_me_beat   = {me_desc, me_data};
  end

  // ==========================================================================
  // Stimulus at the falling edge
  // ==========================================================================
  always @(negedge clk) begin
    int unsigned item;
    report_t     report;
    logic [31:0] junk;
    bit          src_hold, me_hold;

    // Transferred beats
    src_hold = src_valid && !src_fire;
    me_hold  = me_valid && !me_fire;
    if (src_fire) begin
      if (src_q.size() == 0) fail("bench: source transfer with an empty queue");
      else void'(src_q.pop_front());
    end
    if (me_fire) begin
      if (me_q.size() == 0) fail("bench: candidate transfer with an empty queue");
      else void'(me_q.pop_front());
    end
    src_fire = 1'b0;
    me_fire  = 1'b0;

    // Source beats
    if (src_q.size() > 0 && (src_hold || stream_gate(src_starve))) begin
      item      = src_q[0];
      src_valid = 1'b1;
      src_sof   = item[31];
      src_fnum  = item[30:29];
      src_data  = src_mem[item[27:0]][127:0];
    end else begin
      // Random runs put noise on an idle stream, which the design must ignore
      src_valid = 1'b0;
      src_sof   = 1'b0;
      if (mode == RANDOM) begin
        junk     = rng();
        src_sof  = junk[0];
        src_fnum = junk[2:1];
        src_data = rng_wide();
      end
    end

    // Candidate beats
    if (me_q.size() > 0 && (me_hold || (stream_gate(me_starve) && (me_share >= 100 || rng_below(100) < me_share)))) begin
      item               = me_q[0];
      me_valid           = 1'b1;
      me_sof             = item[31];
      me_fnum            = item[30:29];
      {me_desc, me_data} = me_mem[item[27:0]][191:0];
    end else begin
      me_valid = 1'b0;
      me_sof   = 1'b0;
      if (mode == RANDOM) begin
        junk    = rng();
        me_sof  = junk[0];
        me_fnum = junk[2:1];
        me_desc = {rng(), rng()};
        me_data = rng_wide();
      end
    end

    // Bit reports in decision order
    bits_valid = 1'b0;
    bits_data  = (mode == RANDOM) ? rng() : 32'h0;
    if (rep_q.size() > 0 && rep_q[0].due <= cycle + 1) begin
      report     = rep_q.pop_front();
      bits_valid = 1'b1;
      bits_data  = report.data;
      if (report.index >= 0) rep_cycle[report.index] = cycle + 1;
    end

    // Decision back-pressure
    case (mode)
      RANDOM: begin
        if (ready_run == 0) begin
          ready_state = !ready_state;
          ready_run   = ready_state ? 1 + rng_below(200) : 1 + rng_below(40);
        end
        ready_run--;
        dec_ready = ready_state && !dec_hold;
      end
      STALL:   dec_ready = !(cycle + 1 >= stall_from && cycle + 1 < stall_to) && !dec_hold;
      default: dec_ready = !dec_hold;
    endcase
  end

  // ==========================================================================
  // APB master
  // ==========================================================================
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            input logic [3:0] strb, output logic [31:0] rdata, output logic error);
    int waited = 0;
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = write ? wdata : rng();
    apb_pstrb   = write ? strb : 4'h0;
    apb_pprot   = 3'(rng());
    @(negedge pclk);
    apb_penable = 1'b1;
    do begin
      @(posedge pclk);
      waited++;
      if (waited > 16) fail("apb_pready stays 0");
    end while (!apb_pready);
    rdata = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF);
    logic [31:0] rdata;
    logic        error;
    apb_access(1'b1, addr, data, strb, rdata, error);
    if (error) fail($sformatf("APB write to 0x%03h answered with pslverr", addr));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    logic error;
    apb_access(1'b0, addr, 32'h0, 4'h0, data, error);
    if (error) fail($sformatf("APB read of 0x%03h answered with pslverr", addr));
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    apb_read(addr, data);
    if (data != value) fail($sformatf("%s: 0x%03h reads %08h, expected %08h", what, addr, data, value));
  endtask

  task automatic apb_unlisted(input logic [11:0] addr);
    logic [31:0] data;
    logic        error;
    apb_access(1'b0, addr, 32'h0, 4'h0, data, error);
    if (!error || data != 0) fail($sformatf("read of unlisted 0x%03h gives pslverr %0d data %08h", addr, error, data));
    apb_access(1'b1, addr, 32'hFFFF_FFFF, 4'hF, data, error);
    if (!error) fail($sformatf("write to unlisted 0x%03h gives no pslverr", addr));
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_read(A_STATUS, status);
    if (status[15:2] != 0) fail($sformatf("STATUS reserved bits set: %08h", status));
  endtask

  task automatic wait_commit(input string what);
    logic [31:0] status;
    for (int i = 0; i < 100; i++) begin
      read_status(status);
      if (!status[1]) return;
    end
    fail($sformatf("%s: STATUS.commit_busy stays 1", what));
  endtask

  // The count crosses from the core, so a read may still show an older value
  task automatic wait_dropped(input int count, input string what);
    logic [31:0] status;
    for (int i = 0; i < 20; i++) begin
      read_status(status);
      if (int'(status[31:16]) == count) return;
    end
    fail($sformatf("%s: STATUS.dropped reads %0d, expected %0d", what, status[31:16], count));
  endtask

  task automatic write_set(int slot, bit second);
    for (int i = 0; i < 5; i++) apb_write(set_addr(i), case_cfg[slot][i + (second ? 8 : 0)]);
  endtask

  task automatic check_set(int slot, bit second, input string what);
    for (int i = 0; i < 5; i++)
      apb_expect(set_addr(i), case_cfg[slot][i + (second ? 8 : 0)] & set_mask(i), {what, " ", set_name(i)});
  endtask

  // The first read after COMMIT must still see the capture pending, because
  // the acknowledge crosses back through a synchronizer.
  task automatic commit(input string what);
    logic [31:0] status;
    apb_write(A_COMMIT, 32'h1);
    read_status(status);
    if (!status[1]) fail($sformatf("%s: STATUS.commit_busy is 0 right after COMMIT", what));
  endtask

  // APB checks on every pclk edge
  logic [3:0] preset_age;

  always @(posedge pclk) begin
    if (!presetn) preset_age <= 4'd0;
    else if (preset_age != 4'd15) preset_age <= preset_age + 4'd1;
  end

  always @(posedge pclk) begin
    if (apb_armed && !failed) begin
      ready_high: assert (apb_pready === 1'b1 || !presetn || preset_age < 4'd4)
        else fail("apb_pready is not 1 four cycles after presetn");
      idle_quiet: assert ((apb_psel && apb_penable) || (apb_prdata == 0 && !apb_pslverr))
        else fail($sformatf("apb_prdata %08h or apb_pslverr %0d outside the access phase", apb_prdata, apb_pslverr));
      apb_known: assert (!$isunknown({apb_pslverr, apb_prdata})) else fail("unknown value on apb_prdata or apb_pslverr");
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================
  // Beats and reports may be replaced once the design has had RESET_SETTLE
  // cycles to act on rst_n, because no transfer can take place after that.
  task automatic core_reset_assert();
    @(negedge clk);
    rst_n = 1'b0;
    rep_q.delete();
    do @(posedge clk); while (reset_age <= RESET_SETTLE);
  endtask

  // Released just after a pclk edge, so that the next APB access falls in
  // the first pclk cycle after the reset.
  task automatic core_reset_release(output longint released);
    @(posedge pclk);
    @(negedge clk);
    rst_n    = 1'b1;
    released = cycle;
  endtask

  function automatic void stale_reports(longint from, int count, int tag);
    for (int i = 0; i < count; i++)
      rep_q.push_back('{due: from + 60 + 7 * i, index: -1, data: {8'd0, 16'(rng()), 8'(tag + i)}});
  endfunction

  // ==========================================================================
  // Run steps
  // ==========================================================================
  task automatic power_up();
    rst_n       = 1'b0;
    presetn     = 1'b0;
    repeat (8) @(negedge pclk);
    apb_armed   = 1'b1;
    presetn     = 1'b1;
    repeat (4) @(negedge pclk);
    @(negedge clk);
    rst_n       = 1'b1;
    apb_expect(A_ID, ID_VALUE, "ID");
  endtask

  task automatic configure(int slot);
    write_set(slot, 0);
    commit("configuration");
    wait_commit("configuration");
    check_set(slot, 0, "configuration");
  endtask

  task automatic wait_decisions(int count);
    while (exp_index < count) @(posedge clk);
  endtask

  task automatic wait_reports();
    while (rep_q.size() != 0) @(posedge clk);
  endtask

  // End of a case: every beat taken and the status settled
  task automatic settle_case(int dropped);
    logic [31:0] status;
    wait_decisions(exp_count);
    wait_reports();
    repeat (MB_CYCLES + 120) @(posedge clk);
    if (src_q.size() != 0 || me_q.size() != 0)
      fail($sformatf("%0d source and %0d candidate beats never taken", src_q.size(), me_q.size()));
    read_status(status);
    if (status[0])                   fail("STATUS.core_reset is 1 at the end");
    if (status[1])                   fail("STATUS.commit_busy is 1 at the end");
    if (int'(status[31:16]) != dropped)
      fail($sformatf("STATUS.dropped is %0d, expected %0d", status[31:16], dropped));
  endtask

  task automatic finish_run(int dropped);
    settle_case(dropped);
    $display("test=%s decisions %0d stalls %0d (%0d cycles) budget waits %0d input gaps %0d/%0d cycles %0d",
             test_name, decisions, stall_events, stall_cycles, wait_events, src_gaps, me_gaps, cycle);
    if (test_name == "workload") $display("FIGURE mb_cycles %0d", max_gap);
    if (!failed) $display("BENCH PASS");
    $finish;
  endtask


  // ==========================================================================
  // Directed streams
  // ==========================================================================
  // Stream MBs from SYNTH_FIRST on are written by the bench. Each candidate
  // shape copies its own source MB, and every partition carries the vector
  // (mvx, 0) with an equal predictor.
  localparam int SYNTH_FIRST = 1024;

  localparam logic [127:0] FIELD_PLACE = 128'h0000_0000_0000_0000_0000_0000_00FF_FF00;
  localparam logic [127:0] FIELD_TYPE  = 128'h0000_0000_0000_0000_0000_0000_0300_0000;
  localparam logic [127:0] FIELD_FLAGS = 128'h0000_0000_0000_0000_0000_00FC_0000_0000;

  function automatic void synthetic_stream(int first, int count, logic [13:0] mvx);
    logic [63:0] desc;
    desc = {12'd0, 12'd0, mvx, 12'd0, mvx};
    for (int mb = first; mb < first + count; mb++) begin
      for (int r = 0; r < 16; r++) src_mem[mb * 16 + r] = {1'b0, rng_wide()};
      for (int shape = 0; shape < 4; shape++)
        for (int r = 0; r < 16; r++)
          me_mem[mb * 64 + shape * 16 + r] = {1'b0, desc, src_mem[mb * 16 + r][127:0]};
    end
  endfunction

  // Frames of width x height MBs whose pixels vary along the down-left
  // diagonals, so that intra 4x4 blocks favour modes 3 and 7
  function automatic void diagonal_stream(int first, int count, int width, int height, logic [13:0] mvx);
    logic [63:0]  desc;
    logic [127:0] row;
    int           position, column, line;
    desc = {12'd0, 12'd0, mvx, 12'd0, mvx};
    for (int mb = first; mb < first + count; mb++) begin
      position = (mb - first) % (width * height);
      for (int r = 0; r < 16; r++) begin
        line = 16 * (position / width) + r;
        for (int c = 0; c < 16; c++) begin
          column = 16 * (position % width) + c;
          row[8*c +: 8] = 8'(int'(128.0 + 90.0 * $sin(6.283185 * real'(column + line) / 23.0)));
        end
        src_mem[mb * 16 + r] = {1'b0, row};
        for (int shape = 0; shape < 4; shape++) me_mem[mb * 64 + shape * 16 + r] = {1'b0, desc, row};
      end
    end
  endfunction

  // A case over stream MBs first to first + count - 1 of frames of
  // width x height MBs, whose records are checked on the fields that the
  // caller sets in case_mask
  function automatic void synthetic_case(int slot, string name, int first, int count, int width, int height,
                                         int origin, logic [31:0] set [5]);
    case_name[slot]  = name;
    case_n[slot]     = count;
    case_first[slot] = first;
    for (int i = 0; i < CFG_WORDS; i++) case_cfg[slot][i] = '0;
    for (int i = 0; i < 5; i++) case_cfg[slot][i] = set[i];
    for (int i = 0; i < count; i++) begin
      int position = (origin + i) % (width * height);
      case_start[slot][i] = (position == 0);
      case_frame[slot][i] = (origin + i) / (width * height);
      case_lag[slot][i]   = report_lag(set[4]);
      case_act[slot][i]   = 16'd120;
      case_mask[slot][i]  = FIELD_PLACE | FIELD_FLAGS;
      case_block5[slot][i] = 1'b0;
      case_dec[slot][i]   = '0;
      case_dec[slot][i][15:8]  = 8'(position % width);
      case_dec[slot][i][23:16] = 8'(position / width);
      case_dec[slot][i][35]    = (position == 0);
    end
  endfunction

  // Refresh width 0 committed in frame 1 of 6 x 1 frames. From frame 2 on
  // the column stands at c = 4, and MBs 1 to 3 of the row reach MB 4, which
  // no map marks as refreshed, so all their inter shapes are rejected.
  task automatic run_refresh_off(int slot);
    logic [31:0] set [5];
    int          column [4];
    int          refresh [4];
    int          x, frame, first, last;
    bit          touched;
    longint      released;

    set     = '{32'h0001_0006, 32'h0000_0002, 32'h0000_0002, 32'h0033_0A1C, 32'h0602_012C};
    column  = '{0, 2, 4, 4};
    refresh = '{2, 2, 0, 0};
    synthetic_stream(SYNTH_FIRST, 24, 14'd129);
    synthetic_case(slot, "refresh_off", SYNTH_FIRST, 24, 6, 1, 0, set);
    for (int i = 0; i < 24; i++) begin
      x       = i % 6;
      frame   = i / 6;
      first   = (16 * x + 30) / 16;
      last    = (16 * x + 50) / 16;
      if (last > 5) last = 5;
      touched = 1'b0;
      if (frame > 0)
        for (int j = first; j <= last; j++)
          if (j >= column[frame - 1] + refresh[frame - 1]) touched = 1'b1;
      case_dec[slot][i][34]    = (x >= column[frame]) && (x < column[frame] + refresh[frame]);
      case_dec[slot][i][39:36] = (x < column[frame] && touched) ? 4'hF : 4'h0;
    end
    cycle_budget = cycle_budget + 24 * 1200 + 20000;

    core_reset_assert();
    for (int i = 0; i < 5; i++) apb_write(set_addr(i), set[i]);
    commit("refresh set in the core reset");
    core_reset_release(released);
    wait_commit("refresh set in the core reset");
    expect_case(slot, 24);
    push_case(slot, 0, 24, 0, 1'b1, 1'b1);

    wait_decisions(7);
    apb_write(A_REFRESH, 32'h0);
    commit("refresh width 0");
    wait_commit("refresh width 0");
    if (exp_index >= 12) fail("refresh width 0 captured too late for frame 2");
    wait_decisions(exp_count);
  endtask

  // R = 0 committed in frame 1 of 8 x 2 frames, so the column stands at
  // c = 4 from frame 2 on. MB (3, 1) is then the last clean MB, and its
  // block 5 may not predict with modes 3 and 7 from MB (4, 0), which no map
  // marks as refreshed.
  task automatic run_block5_limit(int slot);
    logic [31:0] set [5];
    longint      released;

    set = '{32'h0002_0008, 32'h0000_0002, 32'h0000_0002, 32'h0033_0A1C, 32'h0602_012C};
    diagonal_stream(SYNTH_FIRST, 64, 8, 2, 14'd129);
    synthetic_case(slot, "block5_limit", SYNTH_FIRST, 64, 8, 2, 0, set);
    for (int i = 0; i < 64; i++) begin
      case_mask[slot][i]   = FIELD_PLACE;
      case_block5[slot][i] = (i >= 32) && (i % 16 == 11);
    end
    cycle_budget = cycle_budget + 64 * 1200 + 20000;

    core_reset_assert();
    for (int i = 0; i < 5; i++) apb_write(set_addr(i), set[i]);
    commit("block 5 set in the core reset");
    core_reset_release(released);
    wait_commit("block 5 set in the core reset");
    expect_case(slot, 64);
    push_case(slot, 0, 64, 0, 1'b1, 1'b1);

    wait_decisions(17);
    apb_write(A_REFRESH, 32'h0);
    commit("refresh width 0");
    wait_commit("refresh width 0");
    if (exp_index >= 32) fail("refresh width 0 captured too late for frame 2");
    wait_decisions(exp_count);
  endtask

  // Two commits in a long core reset, then FRAME and QP written with no
  // commit. The core must start on the second committed set.
  task automatic run_deferred_commit(int slot);
    longint released;
    int     count;

    load_case(slot, "lowqp");
    count = frame_start_index(slot, 1);
    if (count < 0) count = case_n[slot];
    cycle_budget = cycle_budget + longint'(count) * 1200 + 20000;

    core_reset_assert();
    repeat (40) @(posedge clk);
    write_set(0, 0);
    commit("first commit in the core reset");
    write_set(slot, 0);
    commit("second commit in the core reset");
    apb_write(A_FRAME, 32'h0001_0003);
    apb_write(A_QP, 32'h0033_0A2B);
    expect_case(slot, count);
    push_case(slot, 0, count, 0, 1'b1, 1'b1);
    repeat (3) @(negedge pclk);
    core_reset_release(released);
    wait_commit("commits in the core reset");
    apb_expect(A_FRAME, 32'h0001_0003, "FRAME written after the commits");
    wait_decisions(exp_count);
  endtask

  // Frames of two MBs, with source beats in every cycle and candidate beats
  // in 5% of cycles, so the source fills its slots and stands two frames
  // ahead at a core reset. The candidate stream is then the older one. The
  // second reset commits a 1 x 1 frame, which the core takes as 2 x 1.
  task automatic pairing_reset(int slot, int count, logic [31:0] set [5], logic [31:0] frame_write,
                               longint src_from, longint me_from, output int resume);
    longint released;
    int     source_frame, candidate_frame;

    me_share = 5;
    while ((src_beats - src_from + 31) / 32 - (me_beats - me_from + 127) / 128 < 2) @(posedge clk);
    core_reset_assert();
    repeat (3) @(posedge clk);
    source_frame    = int'((src_beats - src_from + 31) / 32);
    candidate_frame = int'((me_beats - me_from + 127) / 128);
    if (source_frame - candidate_frame < 2)
      fail($sformatf("bench: source at frame %0d and candidates at frame %0d at the core reset", source_frame,
                     candidate_frame));
    resume = 2 * source_frame;
    if (resume >= count) fail("bench: pairing stream too short");
    $display("pairing: source at frame %0d, candidates at frame %0d at the core reset, coding resumes at MB %0d",
             source_frame, candidate_frame, resume);
    synthetic_case(slot, "pairing", SYNTH_FIRST + resume, count - resume, 2, 1, resume, set);
    for (int i = 0; i < count - resume; i++) case_mask[slot][i] |= FIELD_TYPE;
    expect_case(slot, count - resume);
    if (frame_write != 0) begin
      apb_write(A_FRAME, frame_write);
      commit("frame size in the core reset");
    end
    me_share = 100;
    core_reset_release(released);
    wait_commit("pairing set");
  endtask

  task automatic run_pairing();
    logic [31:0] set [5];
    longint      released, src_from, me_from;
    int          count, resume;

    set   = '{32'h0001_0002, 32'h0000_0000, 32'h0000_0001, 32'h0033_0A1C, 32'h0604_012C};
    count = 48;
    synthetic_stream(SYNTH_FIRST, count, 14'd0);
    synthetic_case(0, "pairing", SYNTH_FIRST, count, 2, 1, 0, set);
    for (int i = 0; i < count; i++) case_mask[0][i] |= FIELD_TYPE;
    cycle_budget = cycle_budget + longint'(count) * 1500 + 40000;

    core_reset_assert();
    for (int i = 0; i < 5; i++) apb_write(set_addr(i), set[i]);
    commit("pairing set in the core reset");
    core_reset_release(released);
    wait_commit("pairing set in the core reset");
    src_from = src_beats;
    me_from  = me_beats;
    expect_case(0, count);
    push_case(0, 0, count, 0, 1'b1, 1'b1);

    wait_decisions(3);
    pairing_reset(1, count, set, 32'h0, src_from, me_from, resume);
    wait_decisions(6);
    pairing_reset(0, count, set, 32'h0001_0001, src_from, me_from, resume);
    wait_decisions(exp_count);
  endtask

  // Frames of two MBs. The candidate stream stops before the start of frame
  // 2 (MB 4), and the source fills its four slots with MBs 4 to 7 and waits
  // on the start of frame 4 (MB 8), so d = 2 with both streams on a start of
  // frame. A 4 x 1 frame is then committed and captured, but no frame
  // starts with it, since MB 4 has no candidates. Then both resets fall
  // together. The APB reset puts the held set back to its defaults
  // (240 x 135), and the 2 x 1 set is written and committed before rst_n
  // rises (integration section 7.2). Both streams are held inside the map
  // sweep, so the comparison is made as soon as the core holds a valid set,
  // which must be the one committed in the reset, not the defaults nor the
  // 4 x 1 set the core still holds: the candidate stream is the older, drops
  // frames 2 and 3, and source MB 8 pairs with the candidates of MB 8.
  task automatic run_pairing_both_resets();
    logic [31:0] set [5];
    longint      released, src_from;
    int          first, count;

    set   = '{32'h0001_0002, 32'h0000_0000, 32'h0000_0001, 32'h0033_0A1C, 32'h0604_012C};
    first = SYNTH_FIRST + 64;
    count = 24;
    if (src_q.size() != 0 || me_q.size() != 0) fail("bench: beats left from the pairing phase");
    synthetic_stream(first, count, 14'd0);
    synthetic_case(0, "pairing_both", first, count, 2, 1, 0, set);
    for (int i = 0; i < count; i++) case_mask[0][i] |= FIELD_TYPE;
    cycle_budget = cycle_budget + longint'(count) * 1500 + 40000;

    core_reset_assert();
    for (int i = 0; i < 5; i++) apb_write(set_addr(i), set[i]);
    commit("pairing set before both resets");
    core_reset_release(released);
    wait_commit("pairing set before both resets");
    src_from = src_beats;
    expect_case(0, count);
    push_case(0, 0, count, 0, 1'b1, 1'b0);
    push_case(0, 0, 4, 0, 1'b0, 1'b1);

    wait_decisions(4);
    for (int i = 0; i < 2000 && src_beats - src_from < 8 * 16; i++) @(posedge clk);
    if (src_beats - src_from != 8 * 16)
      fail($sformatf("bench: the source took %0d beats, not MBs 0 to 7", src_beats - src_from));
    apb_write(A_FRAME, 32'h0001_0004);
    commit("4 x 1 frame before both resets");
    wait_commit("4 x 1 frame before both resets");
    repeat (50) @(posedge clk);
    if (src_beats - src_from != 8 * 16) fail("bench: the source took a beat of MB 8");

    @(negedge clk);
    rst_n   = 1'b0;
    presetn = 1'b0;
    rep_q.delete();
    do @(posedge clk); while (reset_age <= RESET_SETTLE);
    synthetic_case(1, "pairing_both", first + 8, count - 8, 2, 1, 8, set);
    for (int i = 0; i < count - 8; i++) case_mask[1][i] |= FIELD_TYPE;
    expect_case(1, count - 8);
    push_case(0, 4, count, 0, 1'b0, 1'b1);

    repeat (8) @(negedge pclk);
    presetn = 1'b1;
    for (int i = 0; i < 5; i++) apb_write(set_addr(i), set[i]);
    commit("pairing set in both resets");
    core_reset_release(released);
    wait_commit("pairing set in both resets");
    wait_decisions(exp_count);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  task automatic run_workload();
    bit defaults = 1'b1;
    load_case(0, "workload");
    if (case_n[0] < 2) fail("workload case needs at least two MBs");
    cycle_budget = 20000 + longint'(case_n[0]) * 1000;
    for (int i = 0; i < 5; i++)
      if (case_cfg[0][i] != set_default(i)) defaults = 1'b0;
    if (case_cfg[0][7] != 0) fail("workload case must not change its configuration");
    power_up();
    if (!defaults) configure(0);
    expect_case(0, case_n[0]);
    push_case(0, 0, case_n[0], 0, 1'b1, 1'b1);
    finish_run(0);
  endtask

  task automatic run_random();
    string       name;
    logic [31:0] status;
    int          register;
    if (!$value$plusargs("case=%s", name)) name = (seed == 2) ? "wrap" : "small";
    load_case(0, name);
    if (case_cfg[0][7] != 0) fail("random runs need a case with one configuration");
    cycle_budget = 20000 + longint'(case_n[0]) * 1500;
    power_up();
    configure(0);
    expect_case(0, case_n[0]);
    push_case(0, 0, case_n[0], seed, 1'b1, 1'b1);
    while (exp_index < exp_count) begin
      repeat (40 + rng_below(80)) @(posedge pclk);
      read_status(status);
      if (status[0] || status[1] || status[31:16] != 0)
        fail($sformatf("STATUS %08h during traffic", status));
      register = rng_below(5);
      apb_expect(set_addr(register), case_cfg[0][register] & set_mask(register), {set_name(register), " during traffic"});
    end
    if (src_gaps < case_n[0] || me_gaps < case_n[0] || stall_events < 5)
      fail($sformatf("random stimulus too tame: gaps %0d/%0d, stalls %0d", src_gaps, me_gaps, stall_events));
    finish_run(0);
  endtask

  task automatic run_stall();
    load_case(0, "small");
    if (case_cfg[0][7] != 0) fail("stall run needs a case with one configuration");
    cycle_budget = 20000 + longint'(case_n[0]) * 1500;
    power_up();
    configure(0);
    expect_case(0, case_n[0]);
    push_case(0, 0, case_n[0], 0, 1'b1, 1'b1);
    wait_decisions(exp_count);
    if (stall_events < case_n[0] / 3) fail($sformatf("only %0d stalls reached the design", stall_events));
    if (wait_events < 3) fail($sformatf("only %0d budget waits seen", wait_events));
    finish_run(0);
  endtask

  task automatic run_core_reset();
    logic [31:0] status;
    longint      released;
    int          restart, stalled, tag;

    load_case(0, "small");
    load_case(1, "restart");
    restart      = case_n[1];
    cycle_budget = 40000 + longint'(restart + 60) * 1200;
    power_up();
    configure(0);
    expect_case(0, case_n[0]);
    push_case(0, 0, case_n[0], 0, 1'b1, 1'b1);

    // First reset, while a decision waits for dec_ready
    wait_decisions(20);
    dec_hold = 1'b1;
    stalled  = 0;
    while (stalled < 12) begin
      @(posedge clk);
      stalled = (dec_valid && !dec_ready) ? stalled + 1 : 0;
    end
    tag = exp_index;
    core_reset_assert();
    while (src_q.size() > junk_length(src_q, 24)) void'(src_q.pop_back());
    while (me_q.size() > junk_length(me_q, 100)) void'(me_q.pop_back());
    push_case(1, 0, restart, 1, 1'b1, 1'b1);
    expect_case(1, restart);
    rep_q.push_back('{due: cycle + 2, index: -1, data: {8'd0, 16'd77, 8'(tag - 1)}});
    rep_q.push_back('{due: cycle + 5, index: -1, data: {8'd0, 16'd78, 8'(tag)}});
    repeat (6) @(negedge pclk);
    read_status(status);
    if (!status[0]) fail("STATUS.core_reset is 0 during the core reset");
    dec_hold = 1'b0;
    core_reset_release(released);
    stale_reports(released, 3, tag - 2);
    read_status(status);
    if (status[31:16] != 0) fail($sformatf("STATUS.dropped is %0d right after the core reset", status[31:16]));
    for (int i = 0; i < 10 && status[0]; i++) read_status(status);
    if (status[0]) fail("STATUS.core_reset stays 1 after the core reset");
    wait_dropped(3, "stale reports after the first reset");

    // Short second reset in the windows, source two frames behind
    wait_decisions(20);
    repeat (200) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    rep_q.delete();
    repeat (RESET_SETTLE + 2) @(posedge clk);
    tag = exp_index;
    src_q.delete();
    me_q.delete();
    push_mb(case_first[1] + 5, 1'b1, 2'd2, 1'b1, 1'b0);
    push_mb(case_first[1] + 6, 1'b1, 2'd3, 1'b1, 1'b0);
    push_case(1, 0, restart, 0, 1'b1, 1'b1);
    expect_case(1, restart);
    @(negedge clk);
    rst_n    = 1'b1;
    released = cycle;
    read_status(status);
    wait_dropped(0, "count cleared by the second reset");
    stale_reports(cycle, 2, tag - 1);
    wait_dropped(2, "stale reports after the second reset");

    settle_case(2);
    run_deferred_commit(1);
    finish_run(0);
  endtask

  task automatic run_apb_reset();
    logic [31:0] data;
    logic [31:0] status;
    load_case(0, "small");
    cycle_budget = 20000 + longint'(case_n[0]) * 1200;
    power_up();
    configure(0);
    expect_case(0, case_n[0]);
    push_case(0, 0, case_n[0], 0, 1'b1, 1'b1);

    // Commit the same set again and reset the APB side while it crosses
    wait_decisions(case_n[0] / 4);
    apb_write(A_COMMIT, 32'h1);
    presetn = 1'b0;
    repeat (6) @(negedge pclk);
    @(posedge pclk);
    #(PCLK_HALF_NS / 2.0);
    presetn = 1'b1;
    apb_expect(A_FRAME, set_default(0), "first access after APB reset");

    for (int i = 0; i < 5; i++) apb_expect(set_addr(i), set_default(i), {"default ", set_name(i)});
    apb_expect(A_ID, ID_VALUE, "ID after APB reset");
    apb_expect(A_COMMIT, 32'h0, "COMMIT after APB reset");
    read_status(status);
    if (status[0] || status[1] || status[31:16] != 0) fail($sformatf("STATUS %08h after the APB reset", status));

    // A fresh commit of the running set completes
    wait_decisions(case_n[0] / 2);
    configure(0);

    // Reports with no decision outstanding saturate the drop count
    wait_decisions(exp_count);
    wait_reports();
    idle_extra   = 70000;
    cycle_budget = cycle_budget + 70000;
    for (int i = 0; i < 65540; i++)
      rep_q.push_back('{due: cycle + 10 + i, index: -1, data: {8'd0, 16'(i), 8'(i)}});
    wait_reports();
    wait_dropped(65535, "drop count saturated");
    finish_run(65535);
  endtask

  task automatic run_frame_skew();
    int      next_frame, after_next, skew;
    longint  released;
    load_case(0, "small");
    load_case(1, "skew");
    next_frame = frame_start_index(0, 1);
    after_next = frame_start_index(0, 2);
    if (next_frame < 4) fail("frame_skew needs case small with frames of at least four MBs");
    if (after_next < 0) after_next = case_n[0];
    skew         = case_n[1];
    cycle_budget = 40000 + longint'(next_frame + skew + (after_next - next_frame) / 8) * 1200;
    power_up();
    configure(0);
    expect_case(0, case_n[0]);

    // Candidates stop two MBs short, source runs into the next frame
    push_case(0, 0, after_next, 3, 1'b1, 1'b0);
    push_case(0, 0, next_frame - 2, 3, 1'b0, 1'b1);
    wait_decisions(next_frame - 2);
    for (int i = 0; i < 2000 && src_beats <= longint'(next_frame) * 16; i++) @(posedge clk);
    if (src_beats <= longint'(next_frame) * 16)
      fail("the source stream did not deliver the first MB of the next frame");
    repeat (50) @(posedge clk);

    core_reset_assert();
    while (src_q.size() > junk_length(src_q, 24)) void'(src_q.pop_back());
    push_case(1, 0, skew, 5, 1'b1, 1'b0);
    push_case(0, next_frame - 2, after_next, 3, 1'b0, 1'b1);
    push_case(1, 0, skew, 5, 1'b0, 1'b1);
    expect_case(1, skew);

    // Dropping is not bound to one beat a cycle, and the candidate frame is
    // dropped only after the source has reached its start of frame.
    idle_extra = 2 * (24 + longint'(after_next - next_frame + 2) * 64);
    repeat (10) @(posedge clk);
    core_reset_release(released);
    settle_case(0);
    run_pairing();
    run_pairing_both_resets();
    finish_run(0);
  endtask

  task automatic run_switch();
    string name;
    int    change, previous, at_change;

    if (!$value$plusargs("case=%s", name)) name = "wide";
    load_case(0, name);
    change = int'(case_cfg[0][7]);
    if (change == 0) fail({"case ", name, " has no second set"});
    previous  = frame_start_index(0, change - 1);
    at_change = frame_start_index(0, change);
    if (previous < 0 || at_change < 0 || at_change - previous < 6)
      fail({"case ", name, " needs frame F2-1 of six MBs or more before F2"});
    cycle_budget = 20000 + longint'(case_n[0]) * 1200;
    power_up();
    configure(0);
    expect_case(0, case_n[0]);
    push_case(0, 0, case_n[0], 0, 1'b1, 1'b1);

    // Second set committed in frame F2-1
    wait_decisions(previous + 1);
    write_set(0, 1);
    commit("second set");
    wait_commit("second set");
    if (exp_index >= at_change) fail("second set captured too late for frame F2");
    check_set(0, 1, "second set");
    finish_run(0);
  endtask

  task automatic run_config();
    logic [31:0] data;
    logic [31:0] status;
    longint      released;
    int          change, previous, at_change, last, restart;

    load_case(0, "cfgchange");
    load_case(1, "restart");
    change    = int'(case_cfg[0][7]);
    if (change == 0) fail("case cfgchange has no second set");
    previous    = frame_start_index(0, change - 1);
    at_change = frame_start_index(0, change);
    if (previous < 0 || at_change < 0 || at_change - previous < 6)
      fail("case cfgchange needs frame F2-1 of six MBs or more before F2");
    restart      = case_n[1];
    cycle_budget = 40000 + longint'(case_n[0] + restart) * 1200;
    power_up();
    configure(0);
    expect_case(0, case_n[0]);
    push_case(0, 0, case_n[0], 0, 1'b1, 1'b1);

    // Uncommitted writes, strobes and unlisted addresses
    wait_decisions(1);
    for (int i = 0; i < 5; i++) apb_write(set_addr(i), 32'hFFFF_FFFF);
    for (int i = 0; i < 5; i++) apb_expect(set_addr(i), set_mask(i), {"reserved bits of ", set_name(i)});
    apb_write(A_QP, 32'h1234_2A56, 4'b0010);
    apb_expect(A_QP, 32'h003F_2A3F, "byte write to QP");
    apb_write(A_RATE, 32'h0000_0000, 4'b0101);
    apb_expect(A_RATE, 32'h0F00_FF00, "byte writes to RATE");
    apb_expect(A_COMMIT, 32'h0, "COMMIT");
    apb_unlisted(12'h020);
    apb_unlisted(12'hFFC);
    apb_expect(A_ID, ID_VALUE, "ID after unlisted writes");
    apb_expect(A_QP, 32'h003F_2A3F, "QP after unlisted writes");
    apb_expect(A_RATE, 32'h0F00_FF00, "RATE after unlisted writes");

    // Second set during frame F2-1
    wait_decisions(previous + 3);
    write_set(0, 1);
    commit("second set");
    apb_write(A_QP, 32'h0000_0505);
    apb_write(A_FRAME, 32'h0001_0001);
    wait_commit("second set");
    if (exp_index >= at_change) fail("second set captured too late for frame F2");
    apb_expect(A_QP, 32'h0000_0505, "QP written after COMMIT");

    // Restart set after the last frame start, then a partial write
    last = last_frame_start(0);
    wait_decisions(last + 1);
    write_set(1, 0);
    commit("restart set");
    wait_commit("restart set");
    apb_write(A_FRAME, 32'h0003_0005);
    wait_decisions(exp_count);
    wait_reports();
    repeat (100) @(posedge clk);

    // Core reset at a frame boundary, source one frame behind
    core_reset_assert();
    push_mb(case_first[1] + 3, 1'b1, 2'd1, 1'b1, 1'b0);
    push_case(1, 0, restart, 2, 1'b1, 1'b1);
    expect_case(1, restart);
    core_reset_release(released);
    stale_reports(released, 1, 200);
    wait_dropped(1, "stale report after the core reset");

    last = last_frame_start(1);
    wait_decisions(last + 1);
    apb_expect(A_FRAME, 32'h0003_0005, "FRAME written before the core reset");
    commit("commit after the core reset");
    wait_commit("commit after the core reset");
    settle_case(1);
    run_refresh_off(0);
    settle_case(0);
    run_block5_limit(1);
    finish_run(0);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    failed         = 1'b0;
    cycle          = 0;
    cycle_budget   = 64'd1 << 40;
    reset_age      = 0;
    prev_reset_age = 0;
    since_release  = 64'd1 << 40;
    armed          = 1'b0;
    apb_armed      = 1'b0;
    dec_cleared    = 1'b0;
    src_fire       = 1'b0;
    me_fire        = 1'b0;
    src_beats      = 0;
    me_beats       = 0;
    prev_dec_valid = 1'b0;
    prev_dec_ready = 1'b0;
    prev_dec_data  = '0;
    prev_src_valid = 1'b0;
    prev_src_ready = 1'b0;
    prev_src_sof   = 1'b0;
    prev_src_fnum  = '0;
    prev_src_data  = '0;
    prev_me_valid  = 1'b0;
    prev_me_ready  = 1'b0;
    prev_me_sof    = 1'b0;
    prev_me_fnum   = '0;
    prev_me_beat   = '0;
    exp_slot       = 0;
    exp_index      = 0;
    exp_count      = 0;
    last_dec_cycle = 0;
    record_rise    = 0;
    idle_extra     = 0;
    last_due       = 0;
    max_gap        = 0;
    decisions      = 0;
    stall_cycles   = 0;
    stall_since_last = 0;
    stall_events   = 0;
    wait_events    = 0;
    src_gaps       = 0;
    me_gaps        = 0;
    dec_hold       = 1'b0;
    ready_state    = 1'b1;
    ready_run      = 1;
    src_starve     = 0;
    me_starve      = 0;
    stall_from     = 0;
    stall_to       = 0;
    record_gap     = MB_CYCLES;
    last_transfer  = 0;
    steady_delay   = 3;
    me_share       = 100;
    src_q.delete();
    me_q.delete();
    rep_q.delete();

    rst_n       = 1'b0;
    presetn     = 1'b0;
    src_valid   = 1'b0;
    src_sof     = 1'b0;
    src_fnum    = '0;
    src_data    = '0;
    me_valid    = 1'b0;
    me_sof      = 1'b0;
    me_fnum     = '0;
    me_data     = '0;
    me_desc     = '0;
    dec_ready   = 1'b1;
    bits_valid  = 1'b0;
    bits_data   = '0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    apb_pstrb   = '0;
    apb_pprot   = '0;
    scan_en     = 1'b0;
    scan_in     = '0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
    rng_state = 32'h9E37_79B9 ^ 32'(seed * 747796405);
    if (rng_state == 0) rng_state = 32'h1;
    mode = (test_name == "random") ? RANDOM : (test_name == "stall") ? STALL : STEADY;

    load_streams();
    case (test_name)
      "workload":   run_workload();
      "random":     run_random();
      "stall":      run_stall();
      "core_reset": run_core_reset();
      "apb_reset":  run_apb_reset();
      "frame_skew": run_frame_skew();
      "config":     run_config();
      "switch":     run_switch();
      default:      fail({"unknown test ", test_name});
    endcase
  end

endmodule
