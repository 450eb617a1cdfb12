// ----------------------------------------------------------------------------
// mdu_satd_lane.sv  4x4 Hadamard SATD lane
// ----------------------------------------------------------------------------

module mdu_satd_lane #(
    parameter int TAG_W = 8
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             in_valid,
    input  logic [TAG_W-1:0] in_tag,
    input  logic [127:0]     src_blk,
    input  logic [127:0]     pred_blk,
    output logic             out_valid,
    output logic [TAG_W-1:0] out_tag,
    output logic [14:0]      satd
);

    // ------------------------------------------------------------------------
    // Valid and tag pipeline
    // ------------------------------------------------------------------------
    logic [2:0]             valid_pipe;
    logic [2:0][TAG_W-1:0]  tag_pipe;

    always_ff @(posedge clk) begin
        if (rst) begin
            valid_pipe <= '0;
            out_valid  <= 1'b0;
        end else begin
            valid_pipe <= {valid_pipe[1:0], in_valid};
            out_valid  <= valid_pipe[2];
        end
    end

    always_ff @(posedge clk) begin
        tag_pipe <= {tag_pipe[1:0], in_tag};
        out_tag  <= tag_pipe[2];
    end

    // ------------------------------------------------------------------------
    // Stage 1: residual and row Hadamard
    // ------------------------------------------------------------------------
    logic [15:0][8:0]  residual;
    logic [15:0][9:0]  row_partial;
    logic [15:0][10:0] row_next;
    logic [15:0][10:0] row_sum;

    always_comb begin
        for (int i = 0; i < 16; i++) begin
            residual[i] = {1'b0, src_blk[8*i +: 8]} - {1'b0, pred_blk[8*i +: 8]};
        end
        for (int r = 0; r < 4; r++) begin
            row_partial[4*r + 0] = $signed(residual[4*r + 0]) + $signed(residual[4*r + 1]);
            row_partial[4*r + 1] = $signed(residual[4*r + 0]) - $signed(residual[4*r + 1]);
            row_partial[4*r + 2] = $signed(residual[4*r + 2]) + $signed(residual[4*r + 3]);
            row_partial[4*r + 3] = $signed(residual[4*r + 2]) - $signed(residual[4*r + 3]);
            row_next[4*r + 0] = $signed(row_partial[4*r + 0]) + $signed(row_partial[4*r + 2]);
            row_next[4*r + 1] = $signed(row_partial[4*r + 0]) - $signed(row_partial[4*r + 2]);
            row_next[4*r + 2] = $signed(row_partial[4*r + 1]) - $signed(row_partial[4*r + 3]);
            row_next[4*r + 3] = $signed(row_partial[4*r + 1]) + $signed(row_partial[4*r + 3]);
        end
    end

    always_ff @(posedge clk) begin
        row_sum <= row_next;
    end

    // ------------------------------------------------------------------------
    // Stage 2: column Hadamard
    // ------------------------------------------------------------------------
    logic [15:0][11:0] column_partial;
    logic [15:0][12:0] column_next;
    logic [15:0][12:0] coefficient;

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            column_partial[c + 0]  = $signed(row_sum[c + 0]) + $signed(row_sum[c + 4]);
            column_partial[c + 4]  = $signed(row_sum[c + 0]) - $signed(row_sum[c + 4]);
            column_partial[c + 8]  = $signed(row_sum[c + 8]) + $signed(row_sum[c + 12]);
            column_partial[c + 12] = $signed(row_sum[c + 8]) - $signed(row_sum[c + 12]);
            column_next[c + 0]  = $signed(column_partial[c + 0]) + $signed(column_partial[c + 8]);
            column_next[c + 4]  = $signed(column_partial[c + 0]) - $signed(column_partial[c + 8]);
            column_next[c + 8]  = $signed(column_partial[c + 4]) - $signed(column_partial[c + 12]);
            column_next[c + 12] = $signed(column_partial[c + 4]) + $signed(column_partial[c + 12]);
        end
    end

    always_ff @(posedge clk) begin
        coefficient <= column_next;
    end

    // ------------------------------------------------------------------------
    // Stage 3: absolute values, four sums of four
    // ------------------------------------------------------------------------
    // A coefficient never exceeds 4080 in magnitude, so its low 12 bits
    // inverted give |x| - 1 for a negative x. The missing ones are added as
    // carry bits in the same sum.
    logic [15:0][11:0] folded;
    logic [3:0][13:0]  quarter_next;
    logic [3:0][13:0]  quarter_sum;

    always_comb begin
        for (int i = 0; i < 16; i++) begin
            folded[i] = coefficient[i][11:0] ^ {12{coefficient[i][12]}};
        end
        for (int g = 0; g < 4; g++) begin
            quarter_next[g] = 14'(folded[4*g + 0]) + 14'(folded[4*g + 1])
                            + 14'(folded[4*g + 2]) + 14'(folded[4*g + 3])
                            + 14'(coefficient[4*g + 0][12]) + 14'(coefficient[4*g + 1][12])
                            + 14'(coefficient[4*g + 2][12]) + 14'(coefficient[4*g + 3][12]);
        end
    end

    always_ff @(posedge clk) begin
        quarter_sum <= quarter_next;
    end

    // ------------------------------------------------------------------------
    // Stage 4: total, rounded half
    // ------------------------------------------------------------------------
    logic [15:0] total;
    logic [14:0] half;

    always_comb begin
        total = 16'(quarter_sum[0]) + 16'(quarter_sum[1]) + 16'(quarter_sum[2]) + 16'(quarter_sum[3]) + 16'd1;
        half  = 15'(total >> 1);
    end

    always_ff @(posedge clk) begin
        satd <= half;
    end

endmodule
