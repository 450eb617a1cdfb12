// ----------------------------------------------------------------------------
// mdu_xform_hadamard.sv  Two-stage 4x4 Hadamard for the DC block
// ----------------------------------------------------------------------------

module mdu_xform_hadamard (
    input  logic              clk,
    input  logic [15:0][17:0] value,
    input  logic              load_first,
    input  logic              load_second,
    output logic [15:0][21:0] transformed
);

    // ------------------------------------------------------------------------
    // Stage 1: rows, two at a time
    // ------------------------------------------------------------------------
    // Rows 0-1 and rows 2-3 share one butterfly and are held in their own
    // registers, so the output keeps the last transform for as long as the
    // caller loads nothing new.
    logic [7:0][17:0] row_in;
    logic [7:0][18:0] row_partial;
    logic [7:0][19:0] row_next;
    logic [7:0][19:0] row_first;
    logic [7:0][19:0] row_second;
    logic [15:0][19:0] row_out;

    always_comb begin
        row_in = load_second ? value[15:8] : value[7:0];
        for (int r = 0; r < 2; r++) begin
            row_partial[4*r + 0] = $signed(row_in[4*r + 0]) + $signed(row_in[4*r + 1]);
            row_partial[4*r + 1] = $signed(row_in[4*r + 0]) - $signed(row_in[4*r + 1]);
            row_partial[4*r + 2] = $signed(row_in[4*r + 2]) + $signed(row_in[4*r + 3]);
            row_partial[4*r + 3] = $signed(row_in[4*r + 2]) - $signed(row_in[4*r + 3]);
            row_next[4*r + 0]    = $signed(row_partial[4*r + 0]) + $signed(row_partial[4*r + 2]);
            row_next[4*r + 1]    = $signed(row_partial[4*r + 0]) - $signed(row_partial[4*r + 2]);
            row_next[4*r + 2]    = $signed(row_partial[4*r + 1]) - $signed(row_partial[4*r + 3]);
            row_next[4*r + 3]    = $signed(row_partial[4*r + 1]) + $signed(row_partial[4*r + 3]);
        end
        row_out = {row_second, row_first};
    end

    always_ff @(posedge clk) begin
        if (load_first) begin
            row_first <= row_next;
        end
        if (load_second) begin
            row_second <= row_next;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2: columns
    // ------------------------------------------------------------------------
    logic [15:0][20:0] column_partial;
    logic [15:0][21:0] column_next;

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
