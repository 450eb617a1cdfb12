// ----------------------------------------------------------------------------
// mdu_xform_dequant.sv  Dequantizer of two coefficient rows
// ----------------------------------------------------------------------------

module mdu_xform_dequant (
    input  logic [7:0][14:0] level,
    input  logic [7:0]       level_carry,
    input  logic [2:0][4:0]  scale,
    output logic [7:0][17:0] coefficient
);

    // Coefficient class by position in a row pair: 0 both even, 1 both
    // odd, 2 mixed
    localparam logic [7:0][1:0] CLASS = '{
        2'd1, 2'd2, 2'd1, 2'd2,
        2'd2, 2'd0, 2'd2, 2'd0
    };

    // ------------------------------------------------------------------------
    // Scale
    // ------------------------------------------------------------------------
    // Levels arrive already multiplied by 2^q, as level + level_carry, so a
    // negative level can come in inverted with its +1 added as one more
    // scale row. The caller sets every class to V of class 0 for the DC
    // block. The result is left unregistered, because the DC block's goes
    // straight to the Hadamard source. For every pixel input the product
    // stays below 2^17 in magnitude (AC at most 24,576, DC block at most
    // 65,664), so 18 bits hold it exactly.
    logic [7:0][4:0] position_scale;

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            position_scale[i] = scale[CLASS[i]];
            coefficient[i]    = 18'($signed(level[i]) * $signed({1'b0, position_scale[i]})
                              + $signed({1'b0, level_carry[i] ? position_scale[i] : 5'd0}));
        end
    end

endmodule
