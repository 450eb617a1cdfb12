// ----------------------------------------------------------------------------
// mdu_xform_inv.sv  Inverse 4x4 transform, prediction add and clip
// ----------------------------------------------------------------------------

module mdu_xform_inv (
    input  logic             clk,
    input  logic [7:0][15:0] coefficient,
    input  logic [19:0]      offset,
    input  logic [127:0]     pred_blk,
    output logic [127:0]     recon_blk
);

    // ------------------------------------------------------------------------
    // Stage 1: first row butterfly, two rows a cycle
    // ------------------------------------------------------------------------
    // Rows 0-1 enter in one cycle and rows 2-3 in the next. The input holds
    // AC coefficients only, at most 24,576 in magnitude, and the offset is
    // at most 262,688, so 20 bits hold every row and column term and 21
    // bits the final sums.
    logic [7:0][16:0] row_even_next;
    logic [7:0][16:0] row_even;

    always_comb begin
        for (int r = 0; r < 2; r++) begin
            row_even_next[4*r + 0] = $signed(coefficient[4*r + 0]) + $signed(coefficient[4*r + 2]);
            row_even_next[4*r + 1] = $signed(coefficient[4*r + 0]) - $signed(coefficient[4*r + 2]);
            row_even_next[4*r + 2] = ($signed(coefficient[4*r + 1]) >>> 1) - $signed(coefficient[4*r + 3]);
            row_even_next[4*r + 3] = $signed(coefficient[4*r + 1]) + ($signed(coefficient[4*r + 3]) >>> 1);
        end
    end

    always_ff @(posedge clk) begin
        row_even <= row_even_next;
    end

    // ------------------------------------------------------------------------
    // Stage 2: second row butterfly, prediction pairs
    // ------------------------------------------------------------------------
    // Row 0 is never halved in the column transform, so a term added to
    // its four samples here reaches every output exactly once. The caller
    // gives the +32 of the final rounding, and the DC of an intra 16x16
    // block, as offset with rows 0-1, and zero with rows 2-3.
    //
    // Output rows 0 and 3 share the pair (0,3) and rows 1 and 2 the pair
    // (1,2), so the prediction enters the column transform as 32 (p0 + p3),
    // 32 (p0 - p3), 32 (p1 + p2) and 32 (p1 - p2). The last butterfly then
    // gives each output 64 times its own prediction, which is exact before
    // the final shift because the rounding term is already in. The caller
    // presents the prediction with rows 2-3.
    logic [7:0][19:0]  row_out_next;
    logic [7:0][19:0]  row_late;
    logic [7:0][19:0]  row_early;
    logic [15:0][19:0] row_out;
    logic [15:0][9:0]  pred_pair_next;
    logic [15:0][9:0]  pred_pair;

    always_comb begin
        for (int r = 0; r < 2; r++) begin
            row_out_next[4*r + 0] = $signed(row_even[4*r + 0]) + $signed(row_even[4*r + 3])
                                  + (r == 0 ? $signed(offset) : 20'sd0);
            row_out_next[4*r + 1] = $signed(row_even[4*r + 1]) + $signed(row_even[4*r + 2])
                                  + (r == 0 ? $signed(offset) : 20'sd0);
            row_out_next[4*r + 2] = $signed(row_even[4*r + 1]) - $signed(row_even[4*r + 2])
                                  + (r == 0 ? $signed(offset) : 20'sd0);
            row_out_next[4*r + 3] = $signed(row_even[4*r + 0]) - $signed(row_even[4*r + 3])
                                  + (r == 0 ? $signed(offset) : 20'sd0);
        end
    end

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            pred_pair_next[c + 0]  = {2'd0, pred_blk[8*c +: 8]} + {2'd0, pred_blk[8*(c + 12) +: 8]};
            pred_pair_next[c + 12] = {2'd0, pred_blk[8*c +: 8]} - {2'd0, pred_blk[8*(c + 12) +: 8]};
            pred_pair_next[c + 4]  = {2'd0, pred_blk[8*(c + 4) +: 8]} + {2'd0, pred_blk[8*(c + 8) +: 8]};
            pred_pair_next[c + 8]  = {2'd0, pred_blk[8*(c + 4) +: 8]} - {2'd0, pred_blk[8*(c + 8) +: 8]};
        end
    end

    always_ff @(posedge clk) begin
        row_late  <= row_out_next;
        row_early <= row_late;
        pred_pair <= pred_pair_next;
    end

    always_comb begin
        row_out = {row_late, row_early};
    end

    // ------------------------------------------------------------------------
    // Stage 3: first column butterfly with the prediction pairs
    // ------------------------------------------------------------------------
    logic [15:0][19:0] column_even_next;
    logic [15:0][19:0] column_even;

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            column_even_next[c + 0]  = $signed(row_out[c + 0]) + $signed(row_out[c + 8])
                                     + ($signed(pred_pair[c + 0]) <<< 5);
            column_even_next[c + 12] = $signed(row_out[c + 4]) + ($signed(row_out[c + 12]) >>> 1)
                                     + ($signed(pred_pair[c + 12]) <<< 5);
            column_even_next[c + 4]  = $signed(row_out[c + 0]) - $signed(row_out[c + 8])
                                     + ($signed(pred_pair[c + 4]) <<< 5);
            column_even_next[c + 8]  = ($signed(row_out[c + 4]) >>> 1) - $signed(row_out[c + 12])
                                     + ($signed(pred_pair[c + 8]) <<< 5);
        end
    end

    always_ff @(posedge clk) begin
        column_even <= column_even_next;
    end

    // ------------------------------------------------------------------------
    // Stage 4: second column butterfly
    // ------------------------------------------------------------------------
    logic [15:0][20:0] column_sum;
    logic [15:0][14:0] sample_next;
    logic [15:0][14:0] sample;

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            column_sum[c + 0]  = $signed(column_even[c + 0]) + $signed(column_even[c + 12]);
            column_sum[c + 4]  = $signed(column_even[c + 4]) + $signed(column_even[c + 8]);
            column_sum[c + 8]  = $signed(column_even[c + 4]) - $signed(column_even[c + 8]);
            column_sum[c + 12] = $signed(column_even[c + 0]) - $signed(column_even[c + 12]);
        end
        for (int i = 0; i < 16; i++) begin
            sample_next[i] = column_sum[i][20:6];
        end
    end

    always_ff @(posedge clk) begin
        sample <= sample_next;
    end

    // ------------------------------------------------------------------------
    // Clip, left to the caller's cycle
    // ------------------------------------------------------------------------
    always_comb begin
        for (int i = 0; i < 16; i++) begin
            if (sample[i][14]) begin
                recon_blk[8*i +: 8] = 8'd0;
            end else if (sample[i][13:8] != 6'd0) begin
                recon_blk[8*i +: 8] = 8'd255;
            end else begin
                recon_blk[8*i +: 8] = sample[i][7:0];
            end
        end
    end

endmodule
