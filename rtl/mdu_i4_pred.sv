// ----------------------------------------------------------------------------
// mdu_i4_pred.sv  Intra 4x4 predictions, nine modes
// ----------------------------------------------------------------------------

module mdu_i4_pred #(
    parameter int PORTS = 1
) (
    input  logic                   clk,
    input  logic [31:0]            left_px,
    input  logic [31:0]            above_px,
    input  logic [31:0]            above_right_px,
    input  logic [7:0]             corner_px,
    input  logic                   left_ok,
    input  logic                   above_ok,
    input  logic                   above_right_ok,
    input  logic                   corner_ok,
    input  logic                   no_diag,
    input  logic [PORTS-1:0][3:0]  mode,
    output logic [PORTS-1:0][127:0] pred_blk,
    output logic [8:0]             allowed
);

    // ------------------------------------------------------------------------
    // Allowed modes
    // ------------------------------------------------------------------------
    logic full_ok;

    always_comb begin
        full_ok    = above_ok & left_ok & corner_ok;
        allowed[0] = above_ok;
        allowed[1] = left_ok;
        allowed[2] = 1'b1;
        allowed[3] = above_ok & ~no_diag;
        allowed[4] = full_ok;
        allowed[5] = full_ok;
        allowed[6] = full_ok;
        allowed[7] = above_ok & ~no_diag;
        allowed[8] = left_ok;
    end

    // ------------------------------------------------------------------------
    // Edge sequence
    // ------------------------------------------------------------------------
    // The thirteen neighbors are laid out as one line, with the left column
    // from the bottom up at 0..3, the corner at 4 and the above and
    // above-right row at 5..12. Every directional mode reads this line
    // through a 2-tap or 3-tap filter.
    localparam int CORNER = 4;
    localparam int TOP    = 5;
    localparam int LEFT   = 3;

    logic [12:0][7:0] edge_px;
    logic [11:0][7:0] tap2;
    logic [12:0][7:0] tap3;

    always_comb begin
        for (int y = 0; y < 4; y++) begin
            edge_px[LEFT - y] = left_px[8*y +: 8];
        end
        edge_px[CORNER] = corner_px;
        for (int x = 0; x < 4; x++) begin
            edge_px[TOP + x]     = above_px[8*x +: 8];
            edge_px[TOP + 4 + x] = above_right_ok ? above_right_px[8*x +: 8] : above_px[31:24];
        end
    end

    always_comb begin
        for (int i = 0; i < 12; i++) begin
            tap2[i] = 8'((10'(edge_px[i]) + 10'(edge_px[i + 1]) + 10'd1) >> 1);
        end
        tap3[0] = 8'((10'(edge_px[0]) * 10'd3 + 10'(edge_px[1]) + 10'd2) >> 2);
        for (int i = 1; i < 12; i++) begin
            tap3[i] = 8'((10'(edge_px[i - 1]) + 10'(edge_px[i]) * 10'd2 + 10'(edge_px[i + 1]) + 10'd2) >> 2);
        end
        tap3[12] = 8'((10'(edge_px[11]) + 10'(edge_px[12]) * 10'd3 + 10'd2) >> 2);
    end

    // ------------------------------------------------------------------------
    // DC
    // ------------------------------------------------------------------------
    logic [9:0] above_sum;
    logic [9:0] left_sum;
    logic [7:0] dc;

    always_comb begin
        above_sum = 10'(above_px[7:0]) + 10'(above_px[15:8]) + 10'(above_px[23:16]) + 10'(above_px[31:24]);
        left_sum  = 10'(left_px[7:0]) + 10'(left_px[15:8]) + 10'(left_px[23:16]) + 10'(left_px[31:24]);
        if (above_ok && left_ok) begin
            dc = 8'((11'(above_sum) + 11'(left_sum) + 11'd4) >> 3);
        end else if (left_ok) begin
            dc = 8'((left_sum + 10'd2) >> 2);
        end else if (above_ok) begin
            dc = 8'((above_sum + 10'd2) >> 2);
        end else begin
            dc = 8'd128;
        end
    end

    // ------------------------------------------------------------------------
    // Nine candidates per pixel
    // ------------------------------------------------------------------------
    logic [8:0][15:0][7:0] candidate;

    always_comb begin
        for (int y = 0; y < 4; y++) begin
            for (int x = 0; x < 4; x++) begin
                // vertical, horizontal, DC
                candidate[0][4*y + x] = edge_px[TOP + x];
                candidate[1][4*y + x] = edge_px[LEFT - y];
                candidate[2][4*y + x] = dc;

                // diagonal down left, diagonal down right
                candidate[3][4*y + x] = tap3[6 + x + y];
                candidate[4][4*y + x] = tap3[4 + x - y];

                // vertical right
                if (2*x - y >= 0 && (2*x - y) % 2 == 0) begin
                    candidate[5][4*y + x] = tap2[4 + x - y/2];
                end else if (2*x - y >= 0) begin
                    candidate[5][4*y + x] = tap3[4 + x - y/2];
                end else if (2*x - y == -1) begin
                    candidate[5][4*y + x] = tap3[CORNER];
                end else begin
                    candidate[5][4*y + x] = tap3[5 - y];
                end

                // horizontal down
                if (2*y - x >= 0 && (2*y - x) % 2 == 0) begin
                    candidate[6][4*y + x] = tap2[3 - y + x/2];
                end else if (2*y - x >= 0) begin
                    candidate[6][4*y + x] = tap3[4 - y + x/2];
                end else if (2*y - x == -1) begin
                    candidate[6][4*y + x] = tap3[CORNER];
                end else begin
                    candidate[6][4*y + x] = tap3[3 + x];
                end

                // vertical left
                if (y % 2 == 0) begin
                    candidate[7][4*y + x] = tap2[5 + x + y/2];
                end else begin
                    candidate[7][4*y + x] = tap3[6 + x + y/2];
                end

                // horizontal up
                if (x + 2*y < 5 && (x + 2*y) % 2 == 0) begin
                    candidate[8][4*y + x] = tap2[2 - y - x/2];
                end else if (x + 2*y < 5) begin
                    candidate[8][4*y + x] = tap3[2 - y - x/2];
                end else if (x + 2*y == 5) begin
                    candidate[8][4*y + x] = tap3[0];
                end else begin
                    candidate[8][4*y + x] = edge_px[0];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Port selection and output registers
    // ------------------------------------------------------------------------
    logic [PORTS-1:0][127:0] pred_next;

    always_comb begin
        for (int p = 0; p < PORTS; p++) begin
            for (int i = 0; i < 16; i++) begin
                case (mode[p])
                    4'd0:    pred_next[p][8*i +: 8] = candidate[0][i];
                    4'd1:    pred_next[p][8*i +: 8] = candidate[1][i];
                    4'd3:    pred_next[p][8*i +: 8] = candidate[3][i];
                    4'd4:    pred_next[p][8*i +: 8] = candidate[4][i];
                    4'd5:    pred_next[p][8*i +: 8] = candidate[5][i];
                    4'd6:    pred_next[p][8*i +: 8] = candidate[6][i];
                    4'd7:    pred_next[p][8*i +: 8] = candidate[7][i];
                    4'd8:    pred_next[p][8*i +: 8] = candidate[8][i];
                    default: pred_next[p][8*i +: 8] = candidate[2][i];
                endcase
            end
        end
    end

    always_ff @(posedge clk) begin
        pred_blk <= pred_next;
    end

endmodule
