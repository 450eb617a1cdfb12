// ----------------------------------------------------------------------------
// mdu_xform_hadamard.sv  Two-stage 4x4 Hadamard for the DC block
// ----------------------------------------------------------------------------

module mdu_xform_hadamard (
    input  logic              clk,
    input  logic [15:0][13:0] value,
    output logic [15:0][17:0] transformed
);

    // ------------------------------------------------------------------------
    // Stage 1: rows
    // ------------------------------------------------------------------------
    logic [15:0][14:0] row_partial;
    logic [15:0][15:0] row_next;
    logic [15:0][15:0] row_out;

    always_comb begin
        for (int r = 0; r < 4; r++) begin
            row_partial[4*r + 0] = $signed(value[4*r + 0]) + $signed(value[4*r + 1]);
            row_partial[4*r + 1] = $signed(value[4*r + 0]) - $signed(value[4*r + 1]);
            row_partial[4*r + 2] = $signed(value[4*r + 2]) + $signed(value[4*r + 3]);
            row_partial[4*r + 3] = $signed(value[4*r + 2]) - $signed(value[4*r + 3]);
            row_next[4*r + 0]    = $signed(row_partial[4*r + 0]) + $signed(row_partial[4*r + 2]);
            row_next[4*r + 1]    = $signed(row_partial[4*r + 0]) - $signed(row_partial[4*r + 2]);
            row_next[4*r + 2]    = $signed(row_partial[4*r + 1]) - $signed(row_partial[4*r + 3]);
            row_next[4*r + 3]    = $signed(row_partial[4*r + 1]) + $signed(row_partial[4*r + 3]);
        end
    end

    always_ff @(posedge clk) begin
        row_out <= row_next;
    end

    // ------------------------------------------------------------------------
    // Stage 2: columns
    // ------------------------------------------------------------------------
    logic [15:0][16:0] column_partial;
    logic [15:0][17:0] column_next;

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            column_partial[c + 0]  = $signed(row_out[c + 0]) + $signed(row_out[c + 4]);
            column_partial[c + 4]  = $signed(row_out[c + 0]) - $signed(row_out[c + 4]);
            column_partial[c + 8]  = $signed(row_out[c + 8]) + $signed(row_out[c + 12]);
            column_partial[c + 12] = $signed(row_out[c + 8]) - $signed(row_out[c + 12]);
            column_next[c + 0]     = $signed(column_partial[c + 0]) + $signed(column_partial[c + 8]);
            column_next[c + 4]     = $signed(column_partial[c + 0]) - $signed(column_partial[c + 8]);
            column_next[c + 8]     = $signed(column_partial[c + 4]) - $signed(column_partial[c + 12]);
            column_next[c + 12]    = $signed(column_partial[c + 4]) + $signed(column_partial[c + 12]);
        end
    end

    always_ff @(posedge clk) begin
        transformed <= column_next;
    end

endmodule
