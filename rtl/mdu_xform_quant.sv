// ----------------------------------------------------------------------------
// mdu_xform_quant.sv  Two-stage 4x4 quantizer
// ----------------------------------------------------------------------------

module mdu_xform_quant (
    input  logic              clk,
    input  logic [15:0][15:0] coefficient,
    input  logic              dc_mode,
    input  logic              intra,
    input  logic [3:0]        qp_div,
    input  logic [2:0][13:0]  multiplier,
    input  logic [21:0]       round_intra,
    input  logic [21:0]       round_inter,
    output logic [15:0][12:0] magnitude,
    output logic [15:0][14:0] scaled_folded,
    output logic [15:0]       negative
);

    // Coefficient class by position: 0 both even, 1 both odd, 2 mixed
    localparam logic [15:0][1:0] CLASS = '{
        2'd1, 2'd2, 2'd1, 2'd2,
        2'd2, 2'd0, 2'd2, 2'd0,
        2'd1, 2'd2, 2'd1, 2'd2,
        2'd2, 2'd0, 2'd2, 2'd0
    };

    // Rows left after each carry-save level, 17 rows down to 2
    localparam int LEVELS = 6;
    localparam int ROWS [LEVELS + 1] = '{17, 12, 8, 6, 4, 3, 2};

    function automatic logic [1:0][28:0] compress(logic [28:0] a, logic [28:0] b, logic [28:0] c);
        compress[0] = a ^ b ^ c;
        compress[1] = ((a & b) | (a & c) | (b & c)) << 1;
    endfunction

    // ------------------------------------------------------------------------
    // Stage 1: partial products reduced to carry-save form
    // ------------------------------------------------------------------------
    // A negative coefficient enters as its inverted low bits (|x| - 1) and
    // the missing multiplier is one more row, which keeps the negation
    // inside the tree. The carry-propagate add waits for stage 2.
    logic [22:0]       rounding;
    logic [15:0][13:0] position_multiplier;
    logic [15:0][14:0] folded;
    logic [15:0][16:0][28:0] partial;
    logic [15:0][1:0][28:0]  reduced;
    logic [15:0][1:0][28:0]  carry_save;
    logic [15:0]       negative_q;
    logic [3:0]        shift;
    logic [13:0]       scale_mask;

    always_comb begin
        if (dc_mode) begin
            rounding = {round_intra, 1'b0};
        end else if (intra) begin
            rounding = 23'(round_intra);
        end else begin
            rounding = 23'(round_inter);
        end
        for (int i = 0; i < 16; i++) begin
            position_multiplier[i] = dc_mode ? multiplier[0] : multiplier[CLASS[i]];
            folded[i]              = coefficient[i][14:0] ^ {15{coefficient[i][15]}};
            for (int b = 0; b < 15; b++) begin
                partial[i][b] = folded[i][b] ? 29'(position_multiplier[i]) << b : 29'd0;
            end
            partial[i][15] = coefficient[i][15] ? 29'(position_multiplier[i]) : 29'd0;
            partial[i][16] = 29'(rounding);
        end
    end

    for (genvar i = 0; i < 16; i++) begin : g_tree
        for (genvar level = 0; level <= LEVELS; level++) begin : g_level
            localparam int GROUPS = level == 0 ? 0 : ROWS[level - 1] / 3;

            logic [16:0][28:0] row;

            if (level == 0) begin : g_input
                assign row = partial[i];
            end else begin : g_compress
                for (genvar g = 0; g < GROUPS; g++) begin : g_group
                    assign row[2*g +: 2] = compress(g_level[level - 1].row[3*g], g_level[level - 1].row[3*g + 1],
                                                    g_level[level - 1].row[3*g + 2]);
                end
                for (genvar k = 3 * GROUPS; k < ROWS[level - 1]; k++) begin : g_pass
                    assign row[k - GROUPS] = g_level[level - 1].row[k];
                end
                for (genvar k = ROWS[level]; k < 17; k++) begin : g_unused
                    assign row[k] = 29'd0;
                end
            end
        end

        assign reduced[i] = g_level[LEVELS].row[1:0];
    end

    always_ff @(posedge clk) begin
        carry_save <= reduced;
        shift      <= qp_div + 4'(dc_mode);
        scale_mask <= ~((14'd1 << qp_div) - 14'd1);
        for (int i = 0; i < 16; i++) begin
            negative_q[i] <= coefficient[i][15];
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2: final add and shift
    // ------------------------------------------------------------------------
    // Besides the level magnitude, an AC level also leaves as level times
    // 2^q, taken by masking instead of shifting twice, so the dequantizer
    // needs no shifter. That copy is signed but inverted when negative
    // (the +1 is left to the dequantizer).
    logic [15:0][28:0] product;
    logic [15:0][12:0] magnitude_next;
    logic [15:0][13:0] scaled;
    logic [15:0][14:0] folded_next;

    always_comb begin
        for (int i = 0; i < 16; i++) begin
            product[i]        = carry_save[i][0] + carry_save[i][1];
            magnitude_next[i] = 13'(product[i][28:15] >> shift);
            scaled[i]         = product[i][28:15] & scale_mask;
            folded_next[i]    = {negative_q[i], scaled[i] ^ {14{negative_q[i]}}};
        end
    end

    always_ff @(posedge clk) begin
        magnitude     <= magnitude_next;
        scaled_folded <= folded_next;
        negative      <= negative_q;
    end

endmodule
