// ----------------------------------------------------------------------------
// mdu_decide.sv  MB costs, mode decision and decision record
// ----------------------------------------------------------------------------

module mdu_decide (
  input  logic         clk,
  input  logic         rst,
  input  logic         free_clk,
  input  logic         free_rst,

  // MB context
  input  logic         mb_start,
  input  logic [467:0] desc,
  input  logic         context_load,
  input  logic [6:0]   lambda,
  input  logic [5:0]   qp,
  input  logic         left_ok,
  input  logic         above_ok,
  input  logic         corner_ok,
  input  logic         in_column,
  input  logic [3:0]   rejected,

  // costs
  input  logic         eval,
  input  logic [75:0]  i16_sum,
  input  logic [75:0]  inter_sum,
  input  logic [19:0]  i4_cost,
  input  logic [63:0]  i4_modes,
  input  logic [12:0]  i4_bits,

  // decision
  output logic         decided,
  output logic [1:0]   decided_type,
  output logic [1:0]   decided_sub,

  // tail and record
  input  logic         tail_done,
  input  logic [12:0]  tail_bits,
  output logic         record_ready,
  output logic [11:0]  est_bits,
  input  logic [7:0]   tag,
  input  logic [7:0]   mb_x,
  input  logic [7:0]   mb_y,
  input  logic         first,

  // output register, free clock
  input  logic         record_load,
  output logic         dec_valid,
  input  logic         dec_ready,
  output logic [127:0] dec_data
);

  localparam logic [1:0] TYPE_INTER = 2'd0;
  localparam logic [1:0] TYPE_I16   = 2'd1;
  localparam logic [1:0] TYPE_I4    = 2'd2;

  // ==========================================================================
  // Vector difference prices
  // ==========================================================================
  // One partition a cycle from MB cycle 1: select, difference, magnitude,
  // code length, then accumulation into the price of its shape.

  logic       part_active;
  logic [3:0] part_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      part_active <= 1'b0;
      part_index  <= 4'd0;
    end else if (mb_start) begin
      part_active <= 1'b1;
      part_index  <= 4'd0;
    end else if (part_active) begin
      part_active <= (part_index != 4'd8);
      part_index  <= part_index + 4'd1;
    end
  end

  // stage 1: descriptor select
  logic [51:0] part_desc;
  logic [3:0]  part1_index;
  logic        part1_valid;

  always_ff @(posedge clk) begin
    if (part_active) begin
      part_desc   <= desc[52*part_index +: 52];
      part1_index <= part_index;
    end
  end

  // stage 2: differences
  logic signed [14:0] difference_x;
  logic signed [12:0] difference_y;
  logic [3:0]         part2_index;
  logic               part2_valid;

  always_ff @(posedge clk) begin
    difference_x      <= 15'($signed(part_desc[13:0])) - 15'($signed(part_desc[39:26]));
    difference_y      <= 13'($signed(part_desc[25:14])) - 13'($signed(part_desc[51:40]));
    part2_index <= part1_index;
  end

  // stage 3: magnitudes
  logic [13:0] magnitude_x;
  logic [11:0] magnitude_y;
  logic [3:0]  part3_index;
  logic        part3_valid;

  always_ff @(posedge clk) begin
    magnitude_x <= 14'(difference_x[14] ? -difference_x : difference_x);
    magnitude_y <= 12'(difference_y[12] ? -difference_y : difference_y);
    part3_index <= part2_index;
  end

  // stage 4: signed Exp-Golomb lengths, 1 for zero, else 2 msb + 3
  function automatic logic [4:0] code_length (input logic [13:0] magnitude);
    code_length = 5'd1;
    for (int b = 0; b < 14; b++) begin
      if (magnitude[b]) begin
        code_length = 5'(2 * b + 3);
      end
    end
  endfunction

  logic [5:0] part_price;
  logic [3:0] part4_index;
  logic       part4_valid;

  always_ff @(posedge clk) begin
    part_price  <= 6'(code_length(magnitude_x)) + 6'(code_length({2'b00, magnitude_y}));
    part4_index <= part3_index;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      part1_valid <= 1'b0;
      part2_valid <= 1'b0;
      part3_valid <= 1'b0;
      part4_valid <= 1'b0;
    end else begin
      part1_valid <= part_active;
      part2_valid <= part1_valid;
      part3_valid <= part2_valid;
      part4_valid <= part3_valid;
    end
  end

  // stage 5: shape prices, mode price plus the prices of the partitions
  logic [8:0] shape_price [4];
  logic [1:0] part_shape;

  always_comb begin
    if (part4_index == 4'd0) begin
      part_shape = 2'd0;
    end else if (part4_index <= 4'd2) begin
      part_shape = 2'd1;
    end else if (part4_index <= 4'd4) begin
      part_shape = 2'd2;
    end else begin
      part_shape = 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (mb_start) begin
      shape_price[0] <= 9'd1;
      shape_price[1] <= 9'd3;
      shape_price[2] <= 9'd3;
      shape_price[3] <= 9'd9;
    end else if (part4_valid) begin
      shape_price[part_shape] <= shape_price[part_shape] + 9'(part_price);
    end
  end

  // ==========================================================================
  // Rate terms
  // ==========================================================================
  // The four lambda products share one multiplier after the context load,
  // which comes after the last partition price.

  logic [6:0]  lambda_q;
  logic [5:0]  qp_q;
  logic        term_active;
  logic [1:0]  term_index;
  logic [15:0] inter_term [4];
  logic [9:0]  i16_term;

  always_ff @(posedge clk) begin
    if (context_load) begin
      lambda_q <= lambda;
      qp_q     <= qp;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      term_active <= 1'b0;
      term_index  <= 2'd0;
    end else if (context_load) begin
      term_active <= 1'b1;
      term_index  <= 2'd0;
    end else if (term_active) begin
      term_active <= (term_index != 2'd3);
      term_index  <= term_index + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (term_active) begin
      inter_term[term_index] <= 16'(lambda_q) * 16'(shape_price[term_index]);
      i16_term               <= (10'(lambda_q) << 3) - 10'(lambda_q);
    end
  end

  // ==========================================================================
  // Decision pipeline
  // ==========================================================================

  typedef struct packed {
    logic        ok;
    logic [1:0]  index;
    logic [19:0] cost;
  } candidate_t;

  // Lower cost wins, the first one on a tie
  function automatic candidate_t pick (input candidate_t earlier, input candidate_t later);
    if (earlier.ok && (!later.ok || earlier.cost <= later.cost)) begin
      pick = earlier;
    end else begin
      pick = later;
    end
  endfunction

  logic [4:0] stage_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:0], eval};
    end
  end

  // stage 1: costs and allowed sets
  candidate_t i16_candidate [4];
  candidate_t inter_candidate [4];
  logic       forced_q;
  logic [3:0] rejected_q;

  always_ff @(posedge clk) begin
    if (eval) begin
      forced_q   <= in_column;
      rejected_q <= rejected;
      for (int m = 0; m < 4; m++) begin
        i16_candidate[m].cost    <= 20'(i16_sum[19*m +: 19]) + 20'(i16_term);
        i16_candidate[m].index   <= 2'(m);
        inter_candidate[m].cost  <= 20'(inter_sum[19*m +: 19]) + 20'(inter_term[m]);
        inter_candidate[m].index <= 2'(m);
        inter_candidate[m].ok    <= ~in_column & ~rejected[m];
      end
      i16_candidate[0].ok <= above_ok;
      i16_candidate[1].ok <= left_ok;
      i16_candidate[2].ok <= 1'b1;
      i16_candidate[3].ok <= left_ok & above_ok & corner_ok;
    end
  end

  // stage 2: pairs
  candidate_t i16_pair [2];
  candidate_t inter_pair [2];

  always_ff @(posedge clk) begin
    if (stage_valid[0]) begin
      i16_pair[0]   <= pick(i16_candidate[0], i16_candidate[1]);
      i16_pair[1]   <= pick(i16_candidate[2], i16_candidate[3]);
      inter_pair[0] <= pick(inter_candidate[0], inter_candidate[1]);
      inter_pair[1] <= pick(inter_candidate[2], inter_candidate[3]);
    end
  end

  // stage 3: best intra 16x16 mode and best inter shape
  candidate_t i16_best;
  candidate_t inter_best;

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      i16_best   <= pick(i16_pair[0], i16_pair[1]);
      inter_best <= pick(inter_pair[0], inter_pair[1]);
    end
  end

  // stage 4: inter against intra 16x16
  logic inter_over_i16;

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      inter_over_i16 <= inter_best.ok & (inter_best.cost <= i16_best.cost);
    end
  end

  // stage 5: both against intra 4x4
  logic inter_over_i4;
  logic i16_over_i4;

  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      inter_over_i4 <= inter_best.cost <= i4_cost;
      i16_over_i4   <= i16_best.ok & (i16_best.cost <= i4_cost);
    end
  end

  // stage 6: winner
  always_ff @(posedge clk) begin
    if (rst) begin
      decided <= 1'b0;
    end else begin
      decided <= stage_valid[4];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[4]) begin
      if (inter_over_i16 && inter_over_i4) begin
        decided_type <= TYPE_INTER;
        decided_sub  <= inter_best.index;
      end else if (i16_over_i4) begin
        decided_type <= TYPE_I16;
        decided_sub  <= i16_best.index;
      end else begin
        decided_type <= TYPE_I4;
        decided_sub  <= 2'd0;
      end
    end
  end

  // ==========================================================================
  // Estimated bits
  // ==========================================================================

  logic [8:0]  mode_bits;
  logic        bits_pending;
  logic        bits_add;
  logic [13:0] bits_total;

  always_comb begin
    if (decided_type == TYPE_INTER) begin
      mode_bits = shape_price[decided_sub];
    end else begin
      mode_bits = 9'd7;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bits_pending <= 1'b0;
      bits_add     <= 1'b0;
      record_ready <= 1'b0;
    end else begin
      if (mb_start) begin
        bits_pending <= 1'b0;
        record_ready <= 1'b0;
      end else begin
        if (decided) begin
          bits_pending <= 1'b1;
        end else if (bits_add) begin
          bits_pending <= 1'b0;
        end
        if (bits_add) begin
          record_ready <= 1'b1;
        end
      end
      bits_add <= bits_pending & ~bits_add & ((decided_type == TYPE_I4) | tail_done);
    end
  end

  // The coefficient bits are sampled with tail_done, because the loop holds
  // them only for that cycle.
  always_ff @(posedge clk) begin
    if (bits_pending & ~bits_add) begin
      if (decided_type == TYPE_I4) begin
        bits_total <= {1'b0, i4_bits};
      end else begin
        bits_total <= 14'(mode_bits) + 14'(tail_bits);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bits_add) begin
      est_bits <= (bits_total > 14'd4095) ? 12'd4095 : bits_total[11:0];
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic [127:0] record;

  always_comb begin
    record          = '0;
    record[7:0]     = tag;
    record[15:8]    = mb_x;
    record[23:16]   = mb_y;
    record[25:24]   = decided_type;
    record[27:26]   = decided_sub;
    record[33:28]   = qp_q;
    record[34]      = forced_q;
    record[35]      = first;
    record[39:36]   = rejected_q;
    record[51:40]   = est_bits;
    if (decided_type == TYPE_I4) begin
      record[127:64] = i4_modes;
    end
  end

  always_ff @(posedge free_clk) begin
    if (free_rst) begin
      dec_valid <= 1'b0;
    end else if (record_load) begin
      dec_valid <= 1'b1;
    end else if (dec_ready) begin
      dec_valid <= 1'b0;
    end
  end

  // The record reads 0 after a core reset
  always_ff @(posedge free_clk) begin
    if (free_rst) begin
      dec_data <= '0;
    end else if (record_load) begin
      dec_data <= record;
    end
  end

endmodule
