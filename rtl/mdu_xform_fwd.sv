// ----------------------------------------------------------------------------
// mdu_xform_fwd.sv  Forward 4x4 integer transform of a residual
// ----------------------------------------------------------------------------

module mdu_xform_fwd (
    input  logic              clk,
    input  logic [127:0]      src_blk,
    input  logic [127:0]      pred_blk,
    output logic [15:0][14:0] coefficient
);

    // ------------------------------------------------------------------------
    // Stage 1: residual, first row butterfly
    // ------------------------------------------------------------------------
    logic [15:0][8:0] residual;
    logic [15:0][9:0] row_butterfly_next;
    logic [15:0][9:0] row_butterfly;

    always_comb begin
        for (int i = 0; i < 16; i++) begin
            residual[i] = {1'b0, src_blk[8*i +: 8]} - {1'b0, pred_blk[8*i +: 8]};
        end
        for (int r = 0; r < 4; r++) begin
            row_butterfly_next[4*r + 0] = $signed(residual[4*r + 0]) + $signed(residual[4*r + 3]);
            row_butterfly_next[4*r + 1] = $signed(residual[4*r + 1]) + $signed(residual[4*r + 2]);
            row_butterfly_next[4*r + 2] = $signed(residual[4*r + 1]) - $signed(residual[4*r + 2]);
            row_butterfly_next[4*r + 3] = $signed(residual[4*r + 0]) - $signed(residual[4*r + 3]);
        end
    end

    always_ff @(posedge clk) begin
        row_butterfly <= row_butterfly_next;
    end

    // ------------------------------------------------------------------------
    // Stage 2: row outputs, first column butterfly
    // ------------------------------------------------------------------------
    logic [15:0][11:0] row_out;
    logic [15:0][12:0] column_butterfly_next;
    logic [15:0][12:0] column_butterfly;

    always_comb begin
        for (int r = 0; r < 4; r++) begin
            row_out[4*r + 0] = $signed(row_butterfly[4*r + 0]) + $signed(row_butterfly[4*r + 1]);
            row_out[4*r + 1] = ($signed(row_butterfly[4*r + 3]) <<< 1) + $signed(row_butterfly[4*r + 2]);
            row_out[4*r + 2] = $signed(row_butterfly[4*r + 0]) - $signed(row_butterfly[4*r + 1]);
            row_out[4*r + 3] = $signed(row_butterfly[4*r + 3]) - ($signed(row_butterfly[4*r + 2]) <<< 1);
        end
        for (int c = 0; c < 4; c++) begin
            column_butterfly_next[c + 0]  = $signed(row_out[c + 0]) + $signed(row_out[c + 12]);
            column_butterfly_next[c + 4]  = $signed(row_out[c + 4]) + $signed(row_out[c + 8]);
            column_butterfly_next[c + 8]  = $signed(row_out[c + 4]) - $signed(row_out[c + 8]);
            column_butterfly_next[c + 12] = $signed(row_out[c + 0]) - $signed(row_out[c + 12]);
        end
    end

    always_ff @(posedge clk) begin
        column_butterfly <= column_butterfly_next;
    end

    // ------------------------------------------------------------------------
    // Stage 3: column outputs
    // ------------------------------------------------------------------------
    logic [15:0][14:0] coefficient_next;

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            coefficient_next[c + 0]  = $signed(column_butterfly[c + 0]) + $signed(column_butterfly[c + 4]);
            coefficient_next[c + 4]  = ($signed(column_butterfly[c + 12]) <<< 1) + $signed(column_butterfly[c + 8]);
            coefficient_next[c + 8]  = $signed(column_butterfly[c + 0]) - $signed(column_butterfly[c + 4]);
            coefficient_next[c + 12] = $signed(column_butterfly[c + 12]) - ($signed(column_butterfly[c + 8]) <<< 1);
        end
    end

    always_ff @(posedge clk) begin
        coefficient <= coefficient_next;
    end

endmodule
