// ----------------------------------------------------------------------------
// mdu_i16_pred.sv  Intra 16x16 predictor, one 4x4 block a cycle
// ----------------------------------------------------------------------------

module mdu_i16_pred (
  input  logic         clk,
  input  logic         rst,

  // neighbors, stable from the prepare pulse to the end of the MB
  input  logic         prepare,
  input  logic [127:0] above_px,
  input  logic [127:0] left_px,
  input  logic [7:0]   corner_px,
  input  logic         left_ok,
  input  logic         above_ok,

  // block requests
  input  logic         request_valid,
  input  logic [3:0]   request_blk,
  input  logic [1:0]   request_mode,
  output logic         pred_valid,
  output logic [1:0]   pred_mode,
  output logic [127:0] pred_blk
);

  localparam logic [1:0] MODE_V  = 2'd0;
  localparam logic [1:0] MODE_H  = 2'd1;
  localparam logic [1:0] MODE_DC = 2'd2;

  // ==========================================================================
  // Neighbor scan
  // ==========================================================================
  // Step i (7 down to 0) takes p[8+i] and p[7-i] of the above row and of the
  // left column. The plane gradient needs p[8+i] - p[6-i], and p[6-i] is the
  // p[7-i] of the step before, or the corner pixel at the first step.

  logic       scan_active;
  logic [2:0] scan_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_active <= 1'b0;
      scan_index  <= 3'd7;
    end else if (prepare) begin
      scan_active <= 1'b1;
      scan_index  <= 3'd7;
    end else if (scan_active) begin
      scan_active <= (scan_index != 3'd0);
      scan_index  <= scan_index - 3'd1;
    end
  end

  // stage 1: pixel selection
  logic [7:0] above_high;
  logic [7:0] above_low;
  logic [7:0] above_prev;
  logic [7:0] left_high;
  logic [7:0] left_low;
  logic [7:0] left_prev;
  logic       step1_valid;
  logic       step1_first;
  logic       step1_last;

  always_ff @(posedge clk) begin
    if (scan_active) begin
      above_high <= above_px[8*(8 + 32'(scan_index)) +: 8];
      above_low  <= above_px[8*(7 - 32'(scan_index)) +: 8];
      left_high  <= left_px[8*(8 + 32'(scan_index)) +: 8];
      left_low   <= left_px[8*(7 - 32'(scan_index)) +: 8];
      if (scan_index == 3'd7) begin
        above_prev <= corner_px;
        left_prev  <= corner_px;
      end else begin
        above_prev <= above_low;
        left_prev  <= left_low;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step1_valid <= 1'b0;
    end else begin
      step1_valid <= scan_active;
    end
  end

  always_ff @(posedge clk) begin
    step1_first <= (scan_index == 3'd7);
    step1_last  <= (scan_index == 3'd0);
  end

  // stage 2: differences and pair sums
  logic signed [8:0] above_difference;
  logic signed [8:0] left_difference;
  logic [8:0]        above_pair;
  logic [8:0]        left_pair;
  logic              step2_valid;
  logic              step2_first;
  logic              step2_last;

  always_ff @(posedge clk) begin
    above_difference  <= $signed({1'b0, above_high}) - $signed({1'b0, above_prev});
    left_difference   <= $signed({1'b0, left_high}) - $signed({1'b0, left_prev});
    above_pair  <= {1'b0, above_high} + {1'b0, above_low};
    left_pair   <= {1'b0, left_high} + {1'b0, left_low};
    step2_first <= step1_first;
    step2_last  <= step1_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step2_valid <= 1'b0;
    end else begin
      step2_valid <= step1_valid;
    end
  end

  // stage 3: running sums of the differences, DC sums
  logic signed [11:0] above_run;
  logic signed [11:0] left_run;
  logic [11:0]        above_total;
  logic [11:0]        left_total;
  logic               step3_valid;
  logic               step3_first;
  logic               step3_last;

  always_ff @(posedge clk) begin
    if (step2_valid) begin
      if (step2_first) begin
        above_run   <= 12'(above_difference);
        left_run    <= 12'(left_difference);
        above_total <= 12'(above_pair);
        left_total  <= 12'(left_pair);
      end else begin
        above_run   <= above_run + 12'(above_difference);
        left_run    <= left_run + 12'(left_difference);
        above_total <= above_total + 12'(above_pair);
        left_total  <= left_total + 12'(left_pair);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step3_valid <= 1'b0;
    end else begin
      step3_valid <= step2_valid;
    end
  end

  always_ff @(posedge clk) begin
    step3_first <= step2_first;
    step3_last  <= step2_last & step2_valid;
  end

  // stage 4: weighted gradients H' and V', sum of (i+1) times the difference
  logic signed [15:0] gradient_h;
  logic signed [15:0] gradient_v;
  logic               gradient_done;

  always_ff @(posedge clk) begin
    if (step3_valid) begin
      if (step3_first) begin
        gradient_h <= 16'(above_run);
        gradient_v <= 16'(left_run);
      end else begin
        gradient_h <= gradient_h + 16'(above_run);
        gradient_v <= gradient_v + 16'(left_run);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gradient_done <= 1'b0;
    end else begin
      gradient_done <= step3_last;
    end
  end

  // ==========================================================================
  // Plane and DC parameters
  // ==========================================================================

  logic               plane1_valid;
  logic               plane2_valid;
  logic               plane3_valid;
  logic               plane4_valid;
  logic               plane5_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      plane1_valid <= 1'b0;
      plane2_valid <= 1'b0;
      plane3_valid <= 1'b0;
      plane4_valid <= 1'b0;
      plane5_valid <= 1'b0;
    end else begin
      plane1_valid <= gradient_done;
      plane2_valid <= plane1_valid;
      plane3_valid <= plane2_valid;
      plane4_valid <= plane3_valid;
      plane5_valid <= plane4_valid;
    end
  end

  // step 1: gradient plus 8, DC total, corner term
  logic signed [15:0] gradient_h_8;
  logic signed [15:0] gradient_v_8;
  logic [12:0]        dc_both;
  logic [8:0]         corner_sum;

  always_ff @(posedge clk) begin
    if (gradient_done) begin
      gradient_h_8   <= gradient_h + 16'sd8;
      gradient_v_8   <= gradient_v + 16'sd8;
      dc_both    <= {1'b0, above_total} + {1'b0, left_total};
      corner_sum <= {1'b0, left_px[127:120]} + {1'b0, above_px[127:120]};
    end
  end

  // step 2: b = (5 H' + 32) >> 6 as (4 (H' + 8) + H') >> 6, DC value
  logic signed [17:0] scaled_h;
  logic signed [17:0] scaled_v;
  logic signed [11:0] slope_b;
  logic signed [11:0] slope_c;
  logic [7:0]         dc_value;
  logic [7:0]         dc_round;

  always_comb begin
    scaled_h = (18'(gradient_h_8) <<< 2) + 18'(gradient_h);
    scaled_v = (18'(gradient_v_8) <<< 2) + 18'(gradient_v);
    if (left_ok && above_ok) begin
      dc_round = 8'((dc_both + 13'd16) >> 5);
    end else if (above_ok) begin
      dc_round = 8'(({1'b0, above_total} + 13'd8) >> 4);
    end else if (left_ok) begin
      dc_round = 8'(({1'b0, left_total} + 13'd8) >> 4);
    end else begin
      dc_round = 8'd128;
    end
  end

  always_ff @(posedge clk) begin
    if (plane1_valid) begin
      slope_b  <= 12'(scaled_h >>> 6);
      slope_c  <= 12'(scaled_v >>> 6);
      dc_value <= dc_round;
    end
  end

  // step 3: 3b, 3c, 7b, 7c and a + 16
  logic signed [15:0] slope_b3;
  logic signed [15:0] slope_c3;
  logic signed [15:0] slope_b7;
  logic signed [15:0] slope_c7;
  logic signed [15:0] plane_a16;

  always_ff @(posedge clk) begin
    if (plane2_valid) begin
      slope_b3  <= (16'(slope_b) <<< 1) + 16'(slope_b);
      slope_c3  <= (16'(slope_c) <<< 1) + 16'(slope_c);
      slope_b7  <= (16'(slope_b) <<< 3) - 16'(slope_b);
      slope_c7  <= (16'(slope_c) <<< 3) - 16'(slope_c);
      plane_a16 <= $signed({3'b000, corner_sum, 4'b0000}) + 16'sd16;
    end
  end

  // step 4: offset table b i + c j, partial origin
  logic signed [15:0] offset [4][4];
  logic signed [15:0] origin_part;

  function automatic logic signed [15:0] slope_times (input logic signed [15:0] slope,
                                                     input logic signed [15:0] slope3,
                                                     input int unsigned        k);
    case (k)
      0:       slope_times = 16'sd0;
      1:       slope_times = slope;
      2:       slope_times = slope <<< 1;
      default: slope_times = slope3;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (plane3_valid) begin
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          offset[i][j] <= slope_times(16'(slope_b), slope_b3, i) + slope_times(16'(slope_c), slope_c3, j);
        end
      end
      origin_part <= plane_a16 - slope_b7;
    end
  end

  // step 5: origin P0 = a + 16 - 7b - 7c, the value at pixel (0, 0)
  logic signed [15:0] origin;

  always_ff @(posedge clk) begin
    if (plane4_valid) begin
      origin <= origin_part - slope_c7;
    end
  end

  // step 6: row and column terms of the block base
  logic signed [15:0] row_term [4];
  logic signed [15:0] column_term [4];

  always_ff @(posedge clk) begin
    if (plane5_valid) begin
      row_term[0]    <= origin;
      row_term[1]    <= origin + (16'(slope_c) <<< 2);
      row_term[2]    <= origin + (16'(slope_c) <<< 3);
      row_term[3]    <= origin + (slope_c3 <<< 2);
      column_term[0] <= 16'sd0;
      column_term[1] <= 16'(slope_b) <<< 2;
      column_term[2] <= 16'(slope_b) <<< 3;
      column_term[3] <= slope_b3 <<< 2;
    end
  end

  // ==========================================================================
  // Block prediction
  // ==========================================================================

  // stage 1: block base and V/H/DC pixels
  logic               request1_valid;
  logic [1:0]         request1_mode;
  logic signed [15:0] block_base;
  logic [31:0]        edge_px;

  always_ff @(posedge clk) begin
    if (rst) begin
      request1_valid <= 1'b0;
    end else begin
      request1_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      request1_mode  <= request_mode;
      block_base <= column_term[request_blk[1:0]] + row_term[request_blk[3:2]];
      case (request_mode)
        MODE_V:  edge_px <= above_px[32*request_blk[1:0] +: 32];
        MODE_H:  edge_px <= left_px[32*request_blk[3:2] +: 32];
        default: edge_px <= {4{dc_value}};
      endcase
    end
  end

  // stage 2: plane pixels and output block
  logic [127:0] block_next;
  logic signed [15:0] plane_sum;

  always_comb begin
    block_next = '0;
    plane_sum  = '0;
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        plane_sum = block_base + offset[c][r];
        case (request1_mode)
          MODE_V: begin
            block_next[8*(4*r + c) +: 8] = edge_px[8*c +: 8];
          end
          MODE_H: begin
            block_next[8*(4*r + c) +: 8] = edge_px[8*r +: 8];
          end
          MODE_DC: begin
            block_next[8*(4*r + c) +: 8] = edge_px[7:0];
          end
          default: begin
            if (plane_sum < 0) begin
              block_next[8*(4*r + c) +: 8] = 8'd0;
            end else if (plane_sum[14:13] != 2'b00) begin
              block_next[8*(4*r + c) +: 8] = 8'd255;
            end else begin
              block_next[8*(4*r + c) +: 8] = plane_sum[12:5];
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pred_valid <= 1'b0;
    end else begin
      pred_valid <= request1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request1_valid) begin
      pred_mode <= request1_mode;
      pred_blk  <= block_next;
    end
  end

endmodule
