// ----------------------------------------------------------------------------
// mdu_xform_quant.sv  Two-stage quantizer, two rows a cycle
// ----------------------------------------------------------------------------

module mdu_xform_quant (
    input  logic             clk,
    input  logic [7:0][15:0] coefficient,
    input  logic             dc_mode,
    input  logic             intra,
    input  logic [3:0]       qp_div,
    input  logic [2:0][13:0] multiplier,
    input  logic [2:0][15:0] multiplier_triple,
    input  logic [21:0]      round_intra,
    input  logic [21:0]      round_inter,
    output logic [7:0][12:0] magnitude,
    output logic [7:0][14:0] scaled_folded,
    output logic [7:0]       negative
);

    // Coefficient class by position in a row pair: 0 both even, 1 both
    // odd, 2 mixed. Rows 0-1 and rows 2-3 have the same pattern.
    localparam logic [7:0][1:0] CLASS = '{
        2'd1, 2'd2, 2'd1, 2'd2,
        2'd2, 2'd0, 2'd2, 2'd0
    };

    // Rows left after each carry-save level, 10 rows down to 2
    localparam int LEVELS = 5;
    localparam int ROWS [LEVELS + 1] = '{10, 7, 5, 4, 3, 2};

    function automatic logic [1:0][28:0] compress(logic [28:0] a, logic [28:0] b, logic [28:0] c);
        compress[0] = a ^ b ^ c;
        compress[1] = ((a & b) | (a & c) | (b & c)) << 1;
    endfunction

    // ------------------------------------------------------------------------
    // Stage 1: partial products reduced to carry-save form
    // ------------------------------------------------------------------------
    // A negative coefficient enters as its inverted low bits (|x| - 1) and
    // the missing multiplier is one more row, which keeps the negation
    // inside the tree. The magnitude is taken two bits at a time, each
    // pair selecting 0, 1, 2 or 3 times the multiplier, with the triple
    // from the constant tables, so eight rows replace fifteen. The
    // carry-propagate add waits for stage 2.
    logic [22:0]           rounding;
    logic [7:0][13:0]      position_multiplier;
    logic [7:0][15:0]      position_triple;
    logic [7:0][14:0]      folded;
    logic [7:0][7:0][1:0]  digit;
    logic [7:0][9:0][28:0] partial;
    logic [7:0][1:0][28:0] reduced;
    logic [7:0][1:0][28:0] carry_save;
    logic [7:0]            negative_q;
    logic                  dc_q;
    logic [3:0]            shift;
    logic [13:0]           scale_mask;

    always_comb begin
        if (dc_mode) begin
            rounding = {round_intra, 1'b0};
        end else if (intra) begin
            rounding = 23'(round_intra);
        end else begin
            rounding = 23'(round_inter);
        end
        for (int i = 0; i < 8; i++) begin
            position_multiplier[i] = dc_mode ? multiplier[0] : multiplier[CLASS[i]];
            position_triple[i]     = dc_mode ? multiplier_triple[0] : multiplier_triple[CLASS[i]];
            folded[i]              = coefficient[i][14:0] ^ {15{coefficient[i][15]}};
            for (int k = 0; k < 8; k++) begin
                digit[i][k] = k < 7 ? folded[i][2*k +: 2] : {1'b0, folded[i][14]};
                case (digit[i][k])
                    2'd1:    partial[i][k] = 29'(position_multiplier[i]) << (2*k);
                    2'd2:    partial[i][k] = 29'(position_multiplier[i]) << (2*k + 1);
                    2'd3:    partial[i][k] = 29'(position_triple[i]) << (2*k);
                    default: partial[i][k] = 29'd0;
                endcase
            end
            partial[i][8] = coefficient[i][15] ? 29'(position_multiplier[i]) : 29'd0;
            partial[i][9] = 29'(rounding);
        end
    end

    for (genvar i = 0; i < 8; i++) begin : g_tree
        for (genvar level = 0; level <= LEVELS; level++) begin : g_level
            localparam int GROUPS = level == 0 ? 0 : ROWS[level - 1] / 3;

            logic [ROWS[0]-1:0][28:0] row;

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
                for (genvar k = ROWS[level]; k < ROWS[0]; k++) begin : g_unused
                    assign row[k] = 29'd0;
                end
            end
        end

        assign reduced[i] = g_level[LEVELS].row[1:0];
    end

    always_ff @(posedge clk) begin
        carry_save <= reduced;
        dc_q       <= dc_mode;
        shift      <= qp_div;
        scale_mask <= ~((14'd1 << qp_div) - 14'd1);
        for (int i = 0; i < 8; i++) begin
            negative_q[i] <= coefficient[i][15];
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2: final add and shift
    // ------------------------------------------------------------------------
    // Besides the level magnitude, a level also leaves as level times 2^q,
    // taken by masking instead of shifting twice, so the dequantizer needs
    // no shifter. The DC block shifts by one more, which is taken from the
    // product before the mask. That copy is signed but inverted when
    // negative (the +1 is left to the dequantizer).
    logic [7:0][28:0] product;
    logic [7:0][13:0] unshifted;
    logic [7:0][12:0] magnitude_next;
    logic [7:0][13:0] scaled;
    logic [7:0][14:0] folded_next;

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            product[i]        = carry_save[i][0] + carry_save[i][1];
            unshifted[i]      = dc_q ? {1'b0, product[i][28:16]} : product[i][28:15];
            magnitude_next[i] = 13'(unshifted[i] >> shift);
            scaled[i]         = unshifted[i] & scale_mask;
            folded_next[i]    = {negative_q[i], scaled[i] ^ {14{negative_q[i]}}};
        end
    end

    always_ff @(posedge clk) begin
        magnitude     <= magnitude_next;
        scaled_folded <= folded_next;
        negative      <= negative_q;
    end

endmodule
