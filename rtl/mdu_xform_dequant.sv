// ----------------------------------------------------------------------------
// mdu_xform_dequant.sv  4x4 dequantizer, AC levels and DC path
// ----------------------------------------------------------------------------

module mdu_xform_dequant (
    input  logic              clk,
    input  logic [15:0][17:0] level,
    input  logic [15:0]       level_carry,
    input  logic [2:0][4:0]   scale,
    output logic [15:0][21:0] coefficient
);

    // Coefficient class by position: 0 both even, 1 both odd, 2 mixed
    localparam logic [15:0][1:0] CLASS = '{
        2'd1, 2'd2, 2'd1, 2'd2,
        2'd2, 2'd0, 2'd2, 2'd0,
        2'd1, 2'd2, 2'd1, 2'd2,
        2'd2, 2'd0, 2'd2, 2'd0
    };

    // ------------------------------------------------------------------------
    // Scale
    // ------------------------------------------------------------------------
    // Levels arrive already multiplied by 2^q, as level + level_carry, so a
    // negative level can come in inverted with its +1 added as one more
    // scale row. The DC path sets every class to V of class 0 and leaves
    // its final (x + 2) >> 2 to the caller. For every pixel input the product
    // stays below 2^21 in magnitude (AC at most 24576, DC path at most
    // 1050624), so 22 bits hold it exactly.
    logic [15:0][4:0]  position_scale;
    logic [15:0][21:0] product;

    always_comb begin
        for (int i = 0; i < 16; i++) begin
            position_scale[i] = scale[CLASS[i]];
            product[i]        = $signed(level[i]) * $signed({1'b0, position_scale[i]})
                              + $signed({1'b0, level_carry[i] ? position_scale[i] : 5'd0});
        end
    end

    always_ff @(posedge clk) begin
        coefficient <= product;
    end

endmodule
