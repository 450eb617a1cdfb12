// ----------------------------------------------------------------------------
// mdu_xform_scale.sv  Quantizer constants of the MB's QP
// ----------------------------------------------------------------------------

module mdu_xform_scale (
    input  logic             clk,
    input  logic [5:0]       qp,
    output logic [3:0]       qp_div,
    output logic [2:0][13:0] multiplier,
    output logic [2:0][15:0] multiplier_triple,
    output logic [2:0][4:0]  scale,
    output logic [21:0]      round_intra,
    output logic [21:0]      round_inter
);

    // ------------------------------------------------------------------------
    // Tables by QP mod 6 and by coefficient class
    // ------------------------------------------------------------------------
    localparam logic [5:0][2:0][13:0] MF = '{
        '{14'd4559, 14'd2893, 14'd7282},
        '{14'd5243, 14'd3355, 14'd8192},
        '{14'd5825, 14'd3647, 14'd9362},
        '{14'd6554, 14'd4194, 14'd10082},
        '{14'd7490, 14'd4660, 14'd11916},
        '{14'd8066, 14'd5243, 14'd13107}
    };

    // Three times MF, for the quantizer's radix-4 rows
    function automatic logic [5:0][2:0][15:0] triple(logic [5:0][2:0][13:0] table_in);
        for (int r = 0; r < 6; r++) begin
            for (int c = 0; c < 3; c++) begin
                triple[r][c] = 16'(table_in[r][c]) * 16'd3;
            end
        end
    endfunction

    localparam logic [5:0][2:0][15:0] MF3 = triple(MF);

    localparam logic [5:0][2:0][4:0] V = '{
        '{5'd23, 5'd29, 5'd18},
        '{5'd20, 5'd25, 5'd16},
        '{5'd18, 5'd23, 5'd14},
        '{5'd16, 5'd20, 5'd13},
        '{5'd14, 5'd18, 5'd11},
        '{5'd13, 5'd16, 5'd10}
    };

    // Rounding offsets by QP div 6: 2^(15+q)/3 intra, 2^(15+q)/6 inter
    localparam logic [8:0][21:0] ROUND_INTRA = '{
        22'd2796202, 22'd1398101, 22'd699050, 22'd349525, 22'd174762, 22'd87381, 22'd43690, 22'd21845, 22'd10922
    };

    localparam logic [8:0][21:0] ROUND_INTER = '{
        22'd1398101, 22'd699050, 22'd349525, 22'd174762, 22'd87381, 22'd43690, 22'd21845, 22'd10922, 22'd5461
    };

    // ------------------------------------------------------------------------
    // Registered constants
    // ------------------------------------------------------------------------
    logic [3:0]  qp_div_next;
    logic [2:0]  qp_mod_next;

    always_comb begin
        qp_div_next = 4'(qp / 6'd6);
        qp_mod_next = 3'(qp - 6'(qp_div_next) * 6'd6);
    end

    always_ff @(posedge clk) begin
        qp_div            <= qp_div_next;
        multiplier        <= MF[qp_mod_next];
        multiplier_triple <= MF3[qp_mod_next];
        scale             <= V[qp_mod_next];
        round_intra       <= ROUND_INTRA[qp_div_next];
        round_inter       <= ROUND_INTER[qp_div_next];
    end

endmodule
