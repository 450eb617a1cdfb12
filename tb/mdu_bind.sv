// ----------------------------------------------------------------------------
// mdu_bind.sv  Reconstruction, tail timing, freeze and clock gate checks
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

// Sign-off's bench may not reach inside the design, so this file is kept out
// of design.json and built only by make sim, on the RTL.

module mdu_recon_check (
  input logic              clk,
  input logic              mb_start,
  input logic              decided,
  input logic [1:0]        decided_type,
  input logic              tail_blk_valid,
  input logic              tail_pass,
  input logic              tail_dc_ready,
  input logic              tail_done,
  input logic              tail_gather,
  input logic [3:0]        gather_count,
  input logic              store_write,
  input logic [3:0]        store_blk,
  input logic [1:0]        store_kind,
  input logic [127:0]      recon_blk,
  input logic [15:0][31:0] store_bottom,
  input logic [15:0][23:0] store_right
);

  // ==========================================================================
  // Tables
  // ==========================================================================
  localparam int TYPE_I16   = 1;
  localparam int TYPE_I4    = 2;

  localparam logic [1:0] KIND_I4 = 2'd0;

  // Pass 1 is released with two DC gathers to come and fed four cycles later
  localparam int RELEASE_AHEAD = 2;
  localparam int FEED_GAP      = 4;

  // Quantizer multipliers and dequantizer scales, by QP mod 6 and position class
  localparam int MF [18] = '{13107, 5243, 8066, 11916, 4660, 7490, 10082, 4194, 6554,
                             9362, 3647, 5825, 8192, 3355, 5243, 7282, 2893, 4559};
  localparam int V  [18] = '{10, 16, 13, 11, 18, 14, 13, 20, 16,
                             14, 23, 18, 16, 25, 20, 18, 29, 23};

  // Raster index of decoding-order block k, a table that is its own inverse
  localparam int RASTER_OF [16] = '{0, 1, 4, 5, 2, 3, 6, 7, 8, 9, 12, 13, 10, 11, 14, 15};

  // ==========================================================================
  // Transform kernels
  // ==========================================================================
  // The kernels are kept out of line and the block loops rolled. Verilator
  // otherwise inlines and unrolls them, which nearly triples the C++ of the
  // whole bench.
  function automatic int clip(int value);
    return value < 0 ? 0 : value > 255 ? 255 : value;
  endfunction

  function automatic int position_class(int i);
    if ((i / 4) % 2 == 0 && i % 2 == 0) return 0;
    if ((i / 4) % 2 == 1 && i % 2 == 1) return 1;
    return 2;
  endfunction

  function automatic void forward(input int x [16], output int w [16]);
    /*verilator no_inline_task*/
    int t [16];
    int s03, d03, s12, d12;
    for (int r = 0; r < 4; r++) begin
      s03 = x[4*r] + x[4*r + 3];
      d03 = x[4*r] - x[4*r + 3];
      s12 = x[4*r + 1] + x[4*r + 2];
      d12 = x[4*r + 1] - x[4*r + 2];
      t[4*r]     = s03 + s12;
      t[4*r + 1] = 2 * d03 + d12;
      t[4*r + 2] = s03 - s12;
      t[4*r + 3] = d03 - 2 * d12;
    end
    for (int c = 0; c < 4; c++) begin
      s03 = t[c] + t[12 + c];
      d03 = t[c] - t[12 + c];
      s12 = t[4 + c] + t[8 + c];
      d12 = t[4 + c] - t[8 + c];
      w[c]      = s03 + s12;
      w[4 + c]  = 2 * d03 + d12;
      w[8 + c]  = s03 - s12;
      w[12 + c] = d03 - 2 * d12;
    end
  endfunction

  function automatic void hadamard(input int m [16], output int out [16]);
    /*verilator no_inline_task*/
    int t [16];
    int a, b, c, e;
    for (int r = 0; r < 4; r++) begin
      a = m[4*r];
      b = m[4*r + 1];
      c = m[4*r + 2];
      e = m[4*r + 3];
      t[4*r]     = a + b + c + e;
      t[4*r + 1] = a + b - c - e;
      t[4*r + 2] = a - b - c + e;
      t[4*r + 3] = a - b + c - e;
    end
    for (int col = 0; col < 4; col++) begin
      a = t[col];
      b = t[4 + col];
      c = t[8 + col];
      e = t[12 + col];
      out[col]      = a + b + c + e;
      out[4 + col]  = a + b - c - e;
      out[8 + col]  = a - b - c + e;
      out[12 + col] = a - b + c - e;
    end
  endfunction

  function automatic void quantize(input int w [16], input int qp, input bit intra, output int levels [16]);
    /*verilator no_inline_task*/
    int     qbits = 15 + qp / 6;
    longint offset = intra ? (64'd1 << qbits) / 3 : (64'd1 << qbits) / 6;
    longint magnitude;
    for (int i = 0; i < 16; i++) begin
      magnitude = w[i] < 0 ? -longint'(w[i]) : longint'(w[i]);
      magnitude = (magnitude * MF[3 * (qp % 6) + position_class(i)] + offset) >>> qbits;
      levels[i] = w[i] < 0 ? -int'(magnitude) : int'(magnitude);
    end
  endfunction

  function automatic void dequantize(input int levels [16], input int qp, output int d [16]);
    /*verilator no_inline_task*/
    for (int i = 0; i < 16; i++) begin
      d[i] = (levels[i] * V[3 * (qp % 6) + position_class(i)]) <<< (qp / 6);
    end
  endfunction

  function automatic void inverse(input int d [16], output int out [16]);
    /*verilator no_inline_task*/
    int f [16];
    int e0, e1, e2, e3;
    for (int r = 0; r < 4; r++) begin
      e0 = d[4*r] + d[4*r + 2];
      e1 = d[4*r] - d[4*r + 2];
      e2 = (d[4*r + 1] >>> 1) - d[4*r + 3];
      e3 = d[4*r + 1] + (d[4*r + 3] >>> 1);
      f[4*r]     = e0 + e3;
      f[4*r + 1] = e1 + e2;
      f[4*r + 2] = e1 - e2;
      f[4*r + 3] = e0 - e3;
    end
    for (int c = 0; c < 4; c++) begin
      e0 = f[c] + f[8 + c];
      e1 = f[c] - f[8 + c];
      e2 = (f[4 + c] >>> 1) - f[12 + c];
      e3 = f[4 + c] + (f[12 + c] >>> 1);
      out[c]      = (e0 + e3 + 32) >>> 6;
      out[4 + c]  = (e1 + e2 + 32) >>> 6;
      out[8 + c]  = (e1 - e2 + 32) >>> 6;
      out[12 + c] = (e0 - e3 + 32) >>> 6;
    end
  endfunction

  function automatic void code_block(input int source [16], input int pred [16], input int qp, input bit intra,
                                     output int recon [16]);
    /*verilator no_inline_task*/
    int residual [16];
    int w [16];
    int levels [16];
    int d [16];
    for (int i = 0; i < 16; i++) residual[i] = source[i] - pred[i];
    forward(residual, w);
    quantize(w, qp, intra, levels);
    dequantize(levels, qp, d);
    inverse(d, residual);
    for (int i = 0; i < 16; i++) recon[i] = clip(pred[i] + residual[i]);
  endfunction

  // ==========================================================================
  // Intra 4x4 prediction
  // ==========================================================================
  // Neighbor vector: 0 is the corner, 1..8 the above and above-right row,
  // 9..12 the left column.
  function automatic int neighbor(int x, int y);
    if (x < 0 && y < 0) return 0;
    if (y < 0) return 1 + x;
    return 9 + y;
  endfunction

  // Each pixel is one neighbor, two or three taps along the edge, the far
  // end (a + 3b + 2) >> 2 of diagonal down left and horizontal up, or DC.
  localparam int ONE_TAP    = 0;
  localparam int TWO_TAPS   = 1;
  localparam int THREE_TAPS = 2;
  localparam int FAR_END    = 3;
  localparam int DC_VALUE   = 4;

  function automatic void predict_i4(input int mode, input int nb [13], input bit have_top, input bit have_left,
                                     output int pred [16]);
    /*verilator no_inline_task*/
    int top_sum  = nb[1] + nb[2] + nb[3] + nb[4];
    int left_sum = nb[9] + nb[10] + nb[11] + nb[12];
    int dc, z, h, a, b, c, taps;
    if (have_top && have_left) dc = (top_sum + left_sum + 4) >>> 3;
    else if (have_left)        dc = (left_sum + 2) >>> 2;
    else if (have_top)         dc = (top_sum + 2) >>> 2;
    else                       dc = 128;

    /*verilator unroll_disable*/
    for (int y = 0; y < 4; y++) begin
      for (int x = 0; x < 4; x++) begin
        a    = 0;
        b    = 0;
        c    = 0;
        taps = THREE_TAPS;
        case (mode)
          0: begin
            a    = neighbor(x, -1);
            taps = ONE_TAP;
          end
          1: begin
            a    = neighbor(-1, y);
            taps = ONE_TAP;
          end
          2: taps = DC_VALUE;

          // diagonal down left
          3: begin
            if (x == 3 && y == 3) begin
              a    = neighbor(6, -1);
              b    = neighbor(7, -1);
              taps = FAR_END;
            end else begin
              a = neighbor(x + y, -1);
              b = neighbor(x + y + 1, -1);
              c = neighbor(x + y + 2, -1);
            end
          end

          // diagonal down right
          4: begin
            if (x > y) begin
              a = neighbor(x - y - 2, -1);
              b = neighbor(x - y - 1, -1);
              c = neighbor(x - y, -1);
            end else if (x < y) begin
              a = neighbor(-1, y - x - 2);
              b = neighbor(-1, y - x - 1);
              c = neighbor(-1, y - x);
            end else begin
              a = neighbor(0, -1);
              b = neighbor(-1, -1);
              c = neighbor(-1, 0);
            end
          end

          // vertical right
          5: begin
            z = 2 * x - y;
            h = x - (y >> 1);
            if (z >= 0 && z % 2 == 0) begin
              a    = neighbor(h - 1, -1);
              b    = neighbor(h, -1);
              taps = TWO_TAPS;
            end else if (z > 0) begin
              a = neighbor(h - 2, -1);
              b = neighbor(h - 1, -1);
              c = neighbor(h, -1);
            end else if (z == -1) begin
              a = neighbor(-1, 0);
              b = neighbor(-1, -1);
              c = neighbor(0, -1);
            end else begin
              a = neighbor(-1, y - 1);
              b = neighbor(-1, y - 2);
              c = neighbor(-1, y - 3);
            end
          end

          // horizontal down
          6: begin
            z = 2 * y - x;
            h = y - (x >> 1);
            if (z >= 0 && z % 2 == 0) begin
              a    = neighbor(-1, h - 1);
              b    = neighbor(-1, h);
              taps = TWO_TAPS;
            end else if (z > 0) begin
              a = neighbor(-1, h - 2);
              b = neighbor(-1, h - 1);
              c = neighbor(-1, h);
            end else if (z == -1) begin
              a = neighbor(-1, 0);
              b = neighbor(-1, -1);
              c = neighbor(0, -1);
            end else begin
              a = neighbor(x - 1, -1);
              b = neighbor(x - 2, -1);
              c = neighbor(x - 3, -1);
            end
          end

          // vertical left
          7: begin
            h = x + (y >> 1);
            a = neighbor(h, -1);
            b = neighbor(h + 1, -1);
            c = neighbor(h + 2, -1);
            if (y % 2 == 0) taps = TWO_TAPS;
          end

          // horizontal up
          default: begin
            z = x + 2 * y;
            h = y + (x >> 1);
            if (z < 5) begin
              a = neighbor(-1, h);
              b = neighbor(-1, h + 1);
              c = neighbor(-1, h + 2);
              if (z % 2 == 0) taps = TWO_TAPS;
            end else if (z == 5) begin
              a    = neighbor(-1, 2);
              b    = neighbor(-1, 3);
              taps = FAR_END;
            end else begin
              a    = neighbor(-1, 3);
              taps = ONE_TAP;
            end
          end
        endcase

        case (taps)
          ONE_TAP:    pred[4*y + x] = nb[a];
          TWO_TAPS:   pred[4*y + x] = (nb[a] + nb[b] + 1) >>> 1;
          THREE_TAPS: pred[4*y + x] = (nb[a] + 2 * nb[b] + nb[c] + 2) >>> 2;
          FAR_END:    pred[4*y + x] = (nb[a] + 3 * nb[b] + 2) >>> 2;
          default:    pred[4*y + x] = dc;
        endcase
      end
    end
  endfunction

  // ==========================================================================
  // Intra 16x16 prediction
  // ==========================================================================
  function automatic void predict_i16(input int mode, input int top [16], input int left [16], input int corner,
                                      input bit have_top, input bit have_left, output int pred [256]);
    int top_sum  = 0;
    int left_sum = 0;
    int dc, h, v, a, b, c, above_high, above_low, left_high, left_low;
    for (int i = 0; i < 16; i++) begin
      top_sum  += top[i];
      left_sum += left[i];
    end
    if (have_top && have_left) dc = (top_sum + left_sum + 16) >>> 5;
    else if (have_left)        dc = (left_sum + 8) >>> 4;
    else if (have_top)         dc = (top_sum + 8) >>> 4;
    else                       dc = 128;

    // plane, the corner standing in at index -1
    h = 0;
    v = 0;
    for (int i = 0; i < 8; i++) begin
      above_high = top[8 + i];
      above_low  = 6 - i < 0 ? corner : top[6 - i];
      left_high  = left[8 + i];
      left_low   = 6 - i < 0 ? corner : left[6 - i];
      h += (i + 1) * (above_high - above_low);
      v += (i + 1) * (left_high - left_low);
    end
    a = 16 * (left[15] + top[15]);
    b = (5 * h + 32) >>> 6;
    c = (5 * v + 32) >>> 6;

    for (int y = 0; y < 16; y++) begin
      for (int x = 0; x < 16; x++) begin
        case (mode)
          0:       pred[16*y + x] = top[x];
          1:       pred[16*y + x] = left[y];
          2:       pred[16*y + x] = dc;
          default: pred[16*y + x] = clip((a + b * (x - 7) + c * (y - 7) + 16) >>> 5);
        endcase
      end
    end
  endfunction

  // ==========================================================================
  // Reference state
  // ==========================================================================
  // The model's line buffer, left column and corner. They advance once for
  // each MB the design starts, with that MB's decision from the case's
  // dec.hex, and are cleared with the loop's reset.
  int  line_row   [256][16];
  bit  line_set   [256];
  int  left_col   [16];
  int  corner_ref;

  int  mb_index;
  bit  expect_valid;
  int  expect_type;
  int  expect_x, expect_y;
  int  expect_px  [16][16];

  function automatic void clear_reference();
    for (int x = 0; x < 256; x++) line_set[x] = 1'b0;
    for (int i = 0; i < 16; i++) left_col[i] = 0;
    corner_ref   = 0;
    mb_index     = -1;
    expect_valid = 1'b0;
  endfunction

  // Row-major MB index of pixel i of raster block blk
  function automatic int pixel_of(int blk, int i);
    return 16 * (4 * (blk / 4) + i / 4) + 4 * (blk % 4) + i % 4;
  endfunction

  // Reconstruction of MB n of the running case, from the model's decision
  function automatic void model_mb(int n);
    int          slot = mdu_tb.exp_slot;
    int          stream, change, width, slice, qp, mode, sub;
    logic [127:0] record;
    logic [31:0] frame_reg, slice_reg;
    bit          have_a, have_b, have_c, have_d;
    bit          have_left, have_top, have_corner, have_right;
    int          source [256];
    int          pred_mb [256];
    int          recon_mb [256];
    int          top [16];
    int          source_blk [16];
    int          pred_blk [16];
    int          recon_blk_ref [16];
    int          nb [13];
    int          rb, bx, by;
    int          coefficient [16][16];
    int          ac_level [16][16];
    int          dc_in [16];
    int          dc_out [16];
    int          dc_level [16];
    int          dc_value [16];
    int          d [16];
    int          residual [16];
    int          qbits, scale;
    longint      offset, magnitude;

    // The bench's directed cases give only some fields of each record
    expect_valid = 1'b0;
    if (n >= mdu_tb.case_n[slot] || mdu_tb.case_mask[slot][n] != '1) return;

    record      = mdu_tb.case_dec[slot][n];
    stream      = mdu_tb.case_first[slot] + n;
    change      = int'(mdu_tb.case_cfg[slot][7]);
    frame_reg   = mdu_tb.case_cfg[slot][(change != 0 && mdu_tb.case_frame[slot][n] >= change) ? 8 : 0];
    slice_reg   = mdu_tb.case_cfg[slot][(change != 0 && mdu_tb.case_frame[slot][n] >= change) ? 10 : 2];
    width       = int'(frame_reg[7:0]);
    width       = width < 1 ? 1 : width > 240 ? 240 : width;
    if (width == 1 && frame_reg[23:16] <= 8'd1) width = 2;
    slice       = int'(slice_reg[7:0]) < 1 ? 1 : int'(slice_reg[7:0]);
    expect_x    = int'(record[15:8]);
    expect_y    = int'(record[23:16]);
    expect_type = int'(record[25:24]);
    sub         = int'(record[27:26]);
    qp          = int'(record[33:28]);

    // availability and neighbors
    have_a = expect_x > 0;
    have_b = expect_y % slice != 0;
    have_c = have_b && expect_x < width - 1;
    have_d = have_b && expect_x > 0;
    for (int i = 0; i < 16; i++) top[i] = have_b ? line_row[expect_x][i] : 0;

    /*verilator unroll_disable*/
    for (int r = 0; r < 16; r++)
      for (int c = 0; c < 16; c++)
        source[16*r + c] = int'(mdu_tb.src_mem[16 * stream + r][8*c +: 8]);

    case (expect_type)
      TYPE_I4: begin
        /*verilator unroll_disable*/
        for (int k = 0; k < 16; k++) begin
          rb = RASTER_OF[k];
          bx = rb % 4;
          by = rb / 4;
          for (int i = 0; i < 13; i++) nb[i] = 0;
          have_left = bx > 0 || have_a;
          have_top  = by > 0 || have_b;
          if (bx > 0 && by > 0) have_corner = 1'b1;
          else if (by > 0)      have_corner = have_a;
          else if (bx > 0)      have_corner = have_b;
          else                  have_corner = have_d;
          if (by == 0) have_right = bx == 3 ? have_c : have_b;
          else         have_right = bx < 3 && RASTER_OF[rb - 3] < k;

          if (have_top) begin
            for (int i = 0; i < 4; i++) nb[1 + i] = by > 0 ? recon_mb[pixel_of(rb - 4, 12 + i)] : top[4*bx + i];
            for (int i = 0; i < 4; i++) begin
              if (!have_right)  nb[5 + i] = nb[4];
              else if (by > 0)  nb[5 + i] = recon_mb[pixel_of(rb - 3, 12 + i)];
              else if (bx == 3) nb[5 + i] = line_row[expect_x + 1][i];
              else              nb[5 + i] = top[4*bx + 4 + i];
            end
          end
          if (have_left)
            for (int i = 0; i < 4; i++) nb[9 + i] = bx > 0 ? recon_mb[pixel_of(rb - 1, 4*i + 3)] : left_col[4*by + i];
          if (have_corner) begin
            if (bx > 0 && by > 0) nb[0] = recon_mb[pixel_of(rb - 5, 15)];
            else if (by > 0)      nb[0] = left_col[4*by - 1];
            else if (bx > 0)      nb[0] = top[4*bx - 1];
            else                  nb[0] = corner_ref;
          end

          mode = int'(record[64 + 4*k +: 4]);
          predict_i4(mode, nb, have_top, have_left, pred_blk);
          for (int i = 0; i < 16; i++) source_blk[i] = source[pixel_of(rb, i)];
          code_block(source_blk, pred_blk, qp, 1'b1, recon_blk_ref);
          for (int i = 0; i < 16; i++) recon_mb[pixel_of(rb, i)] = recon_blk_ref[i];
        end
      end

      TYPE_I16: begin
        predict_i16(sub, top, left_col, corner_ref, have_b, have_a, pred_mb);
        qbits  = 15 + qp / 6;
        offset = (64'd1 << qbits) / 3;
        /*verilator unroll_disable*/
        for (int b = 0; b < 16; b++) begin
          for (int i = 0; i < 16; i++) residual[i] = source[pixel_of(b, i)] - pred_mb[pixel_of(b, i)];
          forward(residual, coefficient[b]);
          quantize(coefficient[b], qp, 1'b1, ac_level[b]);
        end

        // DC path, the DC block held transposed as in the model
        for (int k = 0; k < 16; k++) dc_in[k] = coefficient[4 * (k % 4) + k / 4][0];
        hadamard(dc_in, dc_out);
        for (int k = 0; k < 16; k++) begin
          dc_out[k] = dc_out[k] >>> 1;
          magnitude = dc_out[k] < 0 ? -longint'(dc_out[k]) : longint'(dc_out[k]);
          magnitude = (magnitude * MF[3 * (qp % 6)] + 2 * offset) >>> (qbits + 1);
          dc_level[k] = dc_out[k] < 0 ? -int'(magnitude) : int'(magnitude);
        end
        hadamard(dc_level, dc_value);
        scale = 16 * V[3 * (qp % 6)];
        for (int k = 0; k < 16; k++) begin
          if (qp / 6 >= 6) dc_value[k] = (dc_value[k] * scale) <<< (qp / 6 - 6);
          else             dc_value[k] = (dc_value[k] * scale + (1 << (5 - qp / 6))) >>> (6 - qp / 6);
        end

        /*verilator unroll_disable*/
        for (int b = 0; b < 16; b++) begin
          dequantize(ac_level[b], qp, d);
          d[0] = dc_value[4 * (b % 4) + b / 4];
          inverse(d, residual);
          for (int i = 0; i < 16; i++)
            recon_mb[pixel_of(b, i)] = clip(pred_mb[pixel_of(b, i)] + residual[i]);
        end
      end

      default: begin
        /*verilator unroll_disable*/
        for (int r = 0; r < 16; r++)
          for (int c = 0; c < 16; c++)
            pred_mb[16*r + c] = int'(mdu_tb.me_mem[64 * stream + 16 * sub + r][8*c +: 8]);
        /*verilator unroll_disable*/
        for (int b = 0; b < 16; b++) begin
          for (int i = 0; i < 16; i++) begin
            source_blk[i] = source[pixel_of(b, i)];
            pred_blk[i]   = pred_mb[pixel_of(b, i)];
          end
          code_block(source_blk, pred_blk, qp, 1'b0, recon_blk_ref);
          for (int i = 0; i < 16; i++) recon_mb[pixel_of(b, i)] = recon_blk_ref[i];
        end
      end
    endcase

    /*verilator unroll_disable*/
    for (int b = 0; b < 16; b++)
      for (int i = 0; i < 16; i++)
        expect_px[b][i] = recon_mb[pixel_of(b, i)];
    expect_valid = 1'b1;

    // line buffer, left column and the next MB's corner
    corner_ref = line_set[expect_x] ? line_row[expect_x][15] : 0;
    for (int i = 0; i < 16; i++) begin
      line_row[expect_x][i] = recon_mb[240 + i];
      left_col[i]           = recon_mb[16*i + 15];
    end
    line_set[expect_x] = 1'b1;
  endfunction

  // ==========================================================================
  // Comparison helpers
  // ==========================================================================
  function automatic logic [127:0] expect_block(int blk);
    logic [127:0] value;
    for (int i = 0; i < 16; i++) value[8*i +: 8] = 8'(expect_px[blk][i]);
    return value;
  endfunction

  function automatic logic [31:0] bottom_of(logic [127:0] value);
    return value[127:96];
  endfunction

  function automatic logic [23:0] right_of(logic [127:0] value);
    return {value[95:88], value[63:56], value[31:24]};
  endfunction

  function automatic string mb_name();
    return $sformatf("MB %0d (%0d,%0d) of case %s", mb_index, expect_x, expect_y, mdu_tb.case_name[mdu_tb.exp_slot]);
  endfunction

  function automatic string where(int blk);
    return $sformatf("%s, raster block %0d", mb_name(), blk);
  endfunction

  // ==========================================================================
  // Reconstruction checks
  // ==========================================================================
  // An intra 4x4 winner is compared whole as each block is stored, since the
  // loop writes every block in full. A tail block carries only its bottom row
  // and right column. The store is compared once the MB's last block is in,
  // so that blocks no later MB reads are held too.
  logic [127:0] expected;
  bit           reset_seen;
  bit           in_reset;
  int           i4_blocks;
  int           tail_blocks;
  int           stores;
  int           reset_cycles;

  initial begin
    reset_seen   = 1'b0;
    in_reset     = 1'b0;
    i4_blocks    = 0;
    tail_blocks  = 0;
    stores       = 0;
    reset_cycles = 0;
  end

  // The loop's reset is rebuilt from the core reset, one cycle later as for
  // every frozen group, so that a loop that misses its reset is still checked.
  logic loop_reset;

  always @(posedge clk) loop_reset <= mdu_tb.dut.rst_core;

  always @(posedge clk) begin
    // The reset clears the three-stage inverse pipeline in its first cycle
    if (in_reset) begin
      reset_cycles++;
      reset_empties: assert (!store_write)
        else mdu_tb.fail($sformatf("raster block %0d stored in the core reset", store_blk));
    end
    in_reset = loop_reset;

    if (loop_reset) begin
      reset_seen = 1'b1;
      clear_reference();
    end else if (reset_seen) begin
      if (mb_start) begin
        mb_index++;
        model_mb(mb_index);
      end

      if (store_write && expect_valid) begin
        expected = expect_block(int'(store_blk));
        if (store_kind != KIND_I4) begin
          tail_blocks++;
          tail_block: assert (bottom_of(recon_blk) == bottom_of(expected) && right_of(recon_blk) == right_of(expected))
            else mdu_tb.fail($sformatf("%s: tail bottom row %h right column %h, model %h %h",
                                       where(int'(store_blk)), bottom_of(recon_blk), right_of(recon_blk),
                                       bottom_of(expected), right_of(expected)));
        end else if (expect_type == TYPE_I4) begin
          i4_blocks++;
          i4_block: assert (recon_blk == expected)
            else mdu_tb.fail($sformatf("%s: intra 4x4 reconstruction %h, model %h", where(int'(store_blk)),
                                       recon_blk, expected));
        end
      end

      if (expect_valid && ((decided && decided_type == 2'(TYPE_I4)) || tail_done)) begin
        stores++;
        /*verilator unroll_disable*/
        for (int p = 0; p < 16; p++) begin
          expected = expect_block(p);
          mb_store: assert (store_bottom[p] == bottom_of(expected) && store_right[p] == right_of(expected))
            else mdu_tb.fail($sformatf("%s: stored bottom row %h right column %h, model %h %h", where(p),
                                       store_bottom[p], store_right[p], bottom_of(expected), right_of(expected)));
        end
      end
    end
  end

  // ==========================================================================
  // Pass-1 release and first feed
  // ==========================================================================
  // The first pass-1 block must be fed exactly FEED_GAP cycles after the
  // release, so that it takes its DC in the first cycle in which the
  // Hadamard output holds the inverse.
  logic feed;
  logic dc_ready_q;
  int   release_age;
  bit   fed;
  int   gathers_left;
  int   releases;

  initial releases = 0;

  assign feed = tail_blk_valid && tail_pass;

  always @(posedge clk) begin
    if (loop_reset || mb_start) begin
      dc_ready_q  = 1'b0;
      release_age = -1;
      fed         = 1'b0;
    end else if (reset_seen) begin
      if (tail_dc_ready && !dc_ready_q) begin
        releases++;
        gathers_left = tail_gather ? 16 - int'(gather_count) : 0;
        release_point: assert (gathers_left == RELEASE_AHEAD)
          else mdu_tb.fail($sformatf("%s: pass 1 released with %0d DC gathers to come, expected %0d",
                                     mb_name(), gathers_left, RELEASE_AHEAD));
        release_age = 0;
      end else if (release_age >= 0) begin
        release_age++;
      end

      if (!fed) begin
        first_feed: assert (feed == (release_age == FEED_GAP))
          else mdu_tb.fail(!feed ? $sformatf("%s: no pass-1 feed %0d cycles after the release", mb_name(), FEED_GAP)
                           : release_age < 0 ? $sformatf("%s: pass-1 feed without a release", mb_name())
                           : $sformatf("%s: first pass-1 feed %0d cycles after the release, expected %0d",
                                       mb_name(), release_age, FEED_GAP));
        fed = feed;
      end

      dc_ready_q = tail_dc_ready;
    end
  end

  final $display("RECON CHECK intra 4x4 blocks %0d tail blocks %0d stores %0d releases %0d reset cycles %0d",
                 i4_blocks, tail_blocks, stores, releases, reset_cycles);

endmodule

// ============================================================================
// Freeze of the stall groups
// ============================================================================
// A group's gated clock must not tick in a cycle that follows a cycle with
// stall_q set, unless the group's reset or scan_en holds its gate open. The
// enable terms and the tick counts are sampled at the falling edge, half a
// cycle away from any change of either.
module mdu_freeze_check #(
  parameter int GATES = 4
) (
  input logic             clk,
  input logic             scan_en,
  input logic             stall_q,
  input logic [GATES-1:0] gate_rst,
  input logic [GATES-1:0] gclk
);

  int ticks      [GATES];
  int ticks_seen [GATES];
  bit held       [GATES];
  int held_cycles;

  initial begin
    for (int g = 0; g < GATES; g++) begin
      ticks[g] = 0;
      held[g]  = 1'b0;
    end
    held_cycles = 0;
  end

  for (genvar g = 0; g < GATES; g++) begin : g_count
    always @(posedge gclk[g]) ticks[g]++;
  end

  always @(negedge clk) begin
    for (int g = 0; g < GATES; g++) begin
      if (held[g]) begin
        held_cycles++;
        frozen: assert (ticks[g] == ticks_seen[g])
          else mdu_tb.fail($sformatf("clock gate %0d ticked in a stall", g));
      end
      held[g]       = stall_q && !gate_rst[g] && !scan_en;
      ticks_seen[g] = ticks[g];
    end
  end

  final $display("FREEZE CHECK gated cycles %0d", held_cycles);

endmodule

// ============================================================================
// SRAM clock gates
// ============================================================================
// A macro's gated clock must tick in exactly the cycles in which its port
// enable is high, or scan_en holds the gate open. The enable is sampled at
// the falling edge, while the gate's latch is open, and the tick count one
// cycle later.
module mdu_sram_gate_check (
  input logic clk,
  input logic scan_en,
  input logic enable,
  input logic gclk
);

  int  ticks;
  int  ticks_seen;
  bit  expect_tick;
  bit  started;
  int  open_cycles;
  int  closed_cycles;

  initial begin
    ticks         = 0;
    ticks_seen    = 0;
    expect_tick   = 1'b0;
    started       = 1'b0;
    open_cycles   = 0;
    closed_cycles = 0;
  end

  always @(posedge gclk) ticks++;

  always @(negedge clk) begin
    if (started) begin
      if (expect_tick) begin
        open_cycles++;
        opened: assert (ticks == ticks_seen + 1)
          else mdu_tb.fail($sformatf("%m: access without a clock edge"));
      end else begin
        closed_cycles++;
        closed: assert (ticks == ticks_seen)
          else mdu_tb.fail($sformatf("%m: clock edge without an access"));
      end
    end
    started     = !$isunknown(enable);
    expect_tick = enable || scan_en;
    ticks_seen  = ticks;
  end

  final $display("GATE CHECK %m open cycles %0d closed cycles %0d", open_cycles, closed_cycles);

endmodule

bind mdu_recon mdu_recon_check u_recon_check (
  .clk,
  .mb_start,
  .decided,
  .decided_type,
  .tail_blk_valid,
  .tail_pass,
  .tail_dc_ready,
  .tail_done,
  .tail_gather,
  .gather_count,
  .store_write,
  .store_blk,
  .store_kind   (inverse_kind[2]),
  .recon_blk,
  .store_bottom,
  .store_right
);

bind mdu_stall mdu_freeze_check #(.GATES (GATES)) u_freeze_check (
  .clk,
  .scan_en,
  .stall_q,
  .gate_rst,
  .gclk
);

bind mdu_sram_256x128 mdu_sram_gate_check u_gate_check (
  .clk,
  .scan_en,
  .enable (ce),
  .gclk   (macro_clk)
);

bind mdu_sram_64x64 mdu_sram_gate_check u_read_gate_check (
  .clk,
  .scan_en,
  .enable (ren),
  .gclk   (read_clk)
);

bind mdu_sram_64x64 mdu_sram_gate_check u_write_gate_check (
  .clk,
  .scan_en,
  .enable (wen),
  .gclk   (write_clk)
);

bind mdu_sram_128x64 mdu_sram_gate_check u_read_gate_check (
  .clk,
  .scan_en,
  .enable (ren),
  .gclk   (read_clk)
);

bind mdu_sram_128x64 mdu_sram_gate_check u_write_gate_check (
  .clk,
  .scan_en,
  .enable (wen),
  .gclk   (write_clk)
);
