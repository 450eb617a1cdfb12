// ----------------------------------------------------------------------------
// mdu_recon.sv  Intra 4x4 loop, transform path and MB store
// ----------------------------------------------------------------------------

module mdu_recon #(
    parameter int LANES = 3
) (
    input  logic         clk,
    input  logic         rst,

    // MB context
    input  logic         mb_start,
    input  logic [5:0]   qp,
    input  logic [6:0]   lambda,
    input  logic [127:0] above_px,
    input  logic [31:0]  above_right_px,
    input  logic [7:0]   corner_px,
    input  logic [127:0] left_px,
    input  logic         left_ok,
    input  logic         above_ok,
    input  logic         above_right_ok,
    input  logic         corner_ok,
    input  logic         no_diag_b5,

    // Block windows
    input  logic         win_start,
    input  logic [3:0]   win_blk,
    input  logic [127:0] src_blk,
    output logic [19:0]  i4_cost,
    output logic [63:0]  i4_modes,
    output logic [12:0]  i4_bits,

    // Decision and tail
    input  logic         decided,
    input  logic [1:0]   decided_type,
    input  logic         tail_blk_valid,
    input  logic         tail_pass,
    input  logic [3:0]   tail_blk,
    input  logic [127:0] tail_src_blk,
    input  logic [127:0] tail_pred_blk,
    output logic         tail_dc_ready,
    output logic         tail_done,
    output logic [12:0]  tail_bits,
    output logic [127:0] bottom_row,
    output logic [127:0] right_col
);

    // ========================================================================
    // Parameters and tables
    // ========================================================================
    localparam int I4_LANES   = LANES >= 4 ? LANES - 2 : 1;
    localparam int SLOTS      = (9 + I4_LANES - 1) / I4_LANES;
    localparam int PORTS      = I4_LANES + 1;
    localparam int RECON_PORT = I4_LANES;
    localparam int TAG_W      = 6;

    // Raster index of decoding-order block k
    localparam logic [15:0][3:0] RASTER_OF = '{
        4'd15, 4'd14, 4'd11, 4'd10, 4'd13, 4'd12, 4'd9, 4'd8,
        4'd7,  4'd6,  4'd3,  4'd2,  4'd5,  4'd4,  4'd1, 4'd0
    };

    localparam logic [1:0] KIND_I4    = 2'd0;
    localparam logic [1:0] KIND_INTER = 2'd1;
    localparam logic [1:0] KIND_I16   = 2'd2;
    localparam logic [1:0] KIND_DC    = 2'd3;

    localparam logic [1:0] TYPE_INTER = 2'd0;
    localparam logic [1:0] TYPE_I16   = 2'd1;
    localparam logic [1:0] TYPE_I4    = 2'd2;

    localparam logic [3:0] MODE_DC    = 4'd2;

    // ========================================================================
    // Quantizer constants
    // ========================================================================
    logic [3:0]       qp_div;
    logic [2:0][13:0] multiplier;
    logic [2:0][15:0] multiplier_triple;
    logic [2:0][4:0]  scale;
    logic [21:0]      round_intra;
    logic [21:0]      round_inter;

    mdu_xform_scale u_scale (
        .clk,
        .qp,
        .qp_div,
        .multiplier,
        .multiplier_triple,
        .scale,
        .round_intra,
        .round_inter
    );

    // ========================================================================
    // Reconstruction store
    // ========================================================================
    // Bottom row and right column of every raster block, enough to give each
    // block its neighbors and the next MB its left column. The corner pixel
    // is kept once, with the bottom row.
    logic [15:0][31:0] store_bottom;
    logic [15:0][23:0] store_right;
    logic [15:0][31:0] block_right;
    logic [15:0][3:0]  block_mode;
    logic [3:0][3:0]   left_mode;
    logic [3:0]        running_mode;

    always_comb begin
        bottom_row = {store_bottom[15], store_bottom[14], store_bottom[13], store_bottom[12]};
        for (int p = 0; p < 16; p++) begin
            block_right[p] = {store_bottom[p][31:24], store_right[p]};
        end
        right_col = {block_right[15], block_right[11], block_right[7], block_right[3]};
        for (int k = 0; k < 16; k++) begin
            i4_modes[4*k +: 4] = block_mode[RASTER_OF[k]];
        end
    end

    // ========================================================================
    // MB phase
    // ========================================================================
    logic       setup_phase;
    logic       tail_phase;
    logic [1:0] tail_type;

    always_ff @(posedge clk) begin
        if (rst) begin
            setup_phase <= 1'b0;
            tail_phase  <= 1'b0;
        end else begin
            if (mb_start) begin
                setup_phase <= 1'b1;
            end else if (win_start) begin
                setup_phase <= 1'b0;
            end
            if (mb_start) begin
                tail_phase <= 1'b0;
            end else if (decided && decided_type != TYPE_I4) begin
                tail_phase <= 1'b1;
            end
        end
    end

    // The left MB's right-column modes are taken over here. Its right column
    // comes back as left_px, from the sequencer's copy.
    always_ff @(posedge clk) begin
        if (decided) begin
            tail_type <= decided_type;
            for (int r = 0; r < 4; r++) begin
                left_mode[r] <= decided_type == TYPE_I4 ? block_mode[4*r + 3] : MODE_DC;
            end
        end
    end

    // ========================================================================
    // Window and issue control
    // ========================================================================
    logic [3:0]                       window_k;
    logic [3:0]                       window_raster;
    logic                             issuing;
    logic [3:0]                       issue_slot;
    logic                             slot_active;
    logic [3:0]                       slot_now;
    logic [I4_LANES-1:0][3:0]         issue_mode;
    logic [I4_LANES-1:0]              issue_valid;
    logic [I4_LANES-1:0]              token_valid;
    logic [I4_LANES-1:0][TAG_W-1:0]   token_tag;

    always_comb begin
        slot_active = win_start | issuing;
        slot_now    = win_start ? 4'd0 : issue_slot;
        for (int l = 0; l < I4_LANES; l++) begin
            issue_mode[l]  = 4'(l) + 4'(I4_LANES) * slot_now;
            issue_valid[l] = slot_active && issue_mode[l] <= 4'd8;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            issuing     <= 1'b0;
            token_valid <= '0;
        end else begin
            if (win_start) begin
                issuing <= 1'b1;
            end else if (issue_slot == 4'(SLOTS - 1)) begin
                issuing <= 1'b0;
            end
            token_valid <= issue_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (win_start) begin
            window_k      <= win_blk;
            window_raster <= RASTER_OF[win_blk];
            issue_slot    <= 4'd1;
        end else if (issuing) begin
            issue_slot <= issue_slot + 4'd1;
        end
        for (int l = 0; l < I4_LANES; l++) begin
            token_tag[l] <= {slot_now == 4'd0, slot_now == 4'(SLOTS - 1), issue_mode[l]};
        end
    end

    // ========================================================================
    // Neighbor registers
    // ========================================================================
    // The next block's sources are decoded into one-hot selects ahead of
    // the load, so the load itself is a plain AND-OR over the store and the
    // block being written. Setup loads repeat every cycle up to the first
    // window, so only the last one counts.
    logic         loop_close;
    logic         neighbor_load;
    logic [3:0]   target_next;
    logic [1:0]   next_col;
    logic [1:0]   next_row;

    logic [15:0]  left_block_select;
    logic [3:0]   left_row_select;
    logic [15:0]  above_block_select;
    logic [3:0]   above_column_select;
    logic [15:0]  above_right_block_select;
    logic [3:0]   above_right_column_select;
    logic         above_right_from_mb;
    logic         above_right_inside_ok;
    logic [15:0]  corner_block_select;
    logic [3:0]   corner_column_select;
    logic [3:0]   corner_row_select;
    logic         corner_from_mb;
    logic         left_inside;
    logic         above_inside;
    logic         target_is_block5;
    logic         left_from_new;
    logic         above_from_new;
    logic         above_right_from_new;
    logic [31:0]  new_bottom;
    logic [31:0]  new_right;

    always_comb begin
        target_next = setup_phase ? 4'd0 : RASTER_OF[window_k + 4'd1];
        next_col    = target_next[1:0];
        next_row    = target_next[3:2];
    end

    always_ff @(posedge clk) begin
        for (int p = 0; p < 16; p++) begin
            left_block_select[p]        <= next_col != 2'd0 && 4'(p) == target_next - 4'd1 && 4'(p) != window_raster;
            above_block_select[p]       <= next_row != 2'd0 && 4'(p) == target_next - 4'd4 && 4'(p) != window_raster;
            above_right_block_select[p] <= next_row != 2'd0 && next_col != 2'd3 && 4'(p) == target_next - 4'd3
                                           && 4'(p) != window_raster;
            corner_block_select[p]      <= next_row != 2'd0 && next_col != 2'd0 && 4'(p) == target_next - 4'd5;
        end
        for (int i = 0; i < 4; i++) begin
            left_row_select[i]           <= next_col == 2'd0 && 2'(i) == next_row;
            above_column_select[i]       <= next_row == 2'd0 && 2'(i) == next_col;
            above_right_column_select[i] <= next_row == 2'd0 && next_col != 2'd3 && 2'(i) == next_col;
            corner_column_select[i]      <= next_row == 2'd0 && next_col != 2'd0 && 2'(i) == next_col;
            corner_row_select[i]         <= next_col == 2'd0 && next_row != 2'd0 && 2'(i) == next_row;
        end
        above_right_from_mb   <= next_row == 2'd0 && next_col == 2'd3;
        above_right_inside_ok <= next_row != 2'd0 && next_col != 2'd3 && target_next != 4'd5 && target_next != 4'd13;
        corner_from_mb        <= next_row == 2'd0 && next_col == 2'd0;
        left_inside           <= next_col != 2'd0;
        above_inside          <= next_row != 2'd0;
        target_is_block5      <= target_next == 4'd3;
        left_from_new         <= !setup_phase && next_col != 2'd0 && target_next - 4'd1 == window_raster;
        above_from_new        <= !setup_phase && next_row != 2'd0 && target_next - 4'd4 == window_raster;
        above_right_from_new  <= !setup_phase && next_row != 2'd0 && next_col != 2'd3 && target_next - 4'd3 == window_raster;
    end

    logic [31:0]  target_left;
    logic [31:0]  target_above;
    logic [31:0]  target_above_right;
    logic [7:0]   target_corner;
    logic         target_left_ok;
    logic         target_above_ok;
    logic         target_above_right_ok;
    logic         target_corner_ok;
    logic         target_no_diag;
    logic [3:0]   target_mpm;
    logic [3:0]   mode_a;
    logic [3:0]   mode_b;

    always_comb begin
        neighbor_load = (setup_phase && !win_start) || loop_close;

        // pixels, with the block written in this cycle taken straight from
        // the inverse transform
        target_left        = left_from_new ? new_right : 32'd0;
        target_above       = above_from_new ? new_bottom : 32'd0;
        target_above_right = (above_right_from_mb ? above_right_px : 32'd0) | (above_right_from_new ? new_bottom : 32'd0);
        target_corner      = corner_from_mb ? corner_px : 8'd0;
        mode_a             = left_from_new ? running_mode : 4'd0;
        mode_b             = above_from_new ? running_mode : 4'd0;
        // Only blocks that can be the neighbor are read. A left neighbor or
        // a corner is never in column 3, an above-right one never in column
        // 0, and no neighbor inside the MB is in row 3.
        for (int p = 0; p < 16; p++) begin
            if (p % 4 != 3) begin
                target_left = target_left | (left_block_select[p] ? block_right[p] : 32'd0);
                mode_a      = mode_a | (left_block_select[p] ? block_mode[p] : 4'd0);
            end
            if (p / 4 != 3) begin
                target_above = target_above | (above_block_select[p] ? store_bottom[p] : 32'd0);
                mode_b       = mode_b | (above_block_select[p] ? block_mode[p] : 4'd0);
            end
            if (p / 4 != 3 && p % 4 != 0) begin
                target_above_right = target_above_right | (above_right_block_select[p] ? store_bottom[p] : 32'd0);
            end
            if (p / 4 != 3 && p % 4 != 3) begin
                target_corner = target_corner | (corner_block_select[p] ? store_bottom[p][31:24] : 8'd0);
            end
        end
        for (int i = 0; i < 4; i++) begin
            target_left        = target_left | (left_row_select[i] ? left_px[32*i +: 32] : 32'd0);
            target_above       = target_above | (above_column_select[i] ? above_px[32*i +: 32] : 32'd0);
            mode_a             = mode_a | (left_row_select[i] ? left_mode[i] : 4'd0);
        end
        for (int i = 0; i < 3; i++) begin
            target_above_right = target_above_right | (above_right_column_select[i] ? above_px[32*i + 32 +: 32] : 32'd0);
        end
        for (int i = 1; i < 4; i++) begin
            target_corner = target_corner | (corner_column_select[i] ? above_px[32*i - 8 +: 8] : 8'd0);
            target_corner = target_corner | (corner_row_select[i] ? left_px[32*i - 8 +: 8] : 8'd0);
        end

        // availability
        target_left_ok        = left_inside || left_ok;
        target_above_ok       = above_inside || above_ok;
        target_above_right_ok = above_right_inside_ok || (above_right_from_mb ? above_right_ok : !above_inside && above_ok);
        if (left_inside && above_inside) begin
            target_corner_ok = 1'b1;
        end else if (corner_from_mb) begin
            target_corner_ok = corner_ok;
        end else if (left_inside) begin
            target_corner_ok = above_ok;
        end else begin
            target_corner_ok = left_ok;
        end
        target_no_diag        = target_is_block5 && no_diag_b5 && above_right_ok;

        // most probable mode, blocks of the MB above count as unavailable
        if (target_left_ok && above_inside) begin
            target_mpm = mode_a < mode_b ? mode_a : mode_b;
        end else begin
            target_mpm = MODE_DC;
        end
    end

    logic [31:0]  neighbor_left;
    logic [31:0]  neighbor_above;
    logic [31:0]  neighbor_above_right;
    logic [7:0]   neighbor_corner;
    logic         neighbor_left_ok;
    logic         neighbor_above_ok;
    logic         neighbor_above_right_ok;
    logic         neighbor_corner_ok;
    logic         neighbor_no_diag;
    logic [3:0]   neighbor_mpm;

    always_ff @(posedge clk) begin
        if (neighbor_load) begin
            neighbor_left           <= target_left;
            neighbor_above          <= target_above;
            neighbor_above_right    <= target_above_right;
            neighbor_corner         <= target_corner;
            neighbor_left_ok        <= target_left_ok;
            neighbor_above_ok       <= target_above_ok;
            neighbor_above_right_ok <= target_above_right_ok;
            neighbor_corner_ok      <= target_corner_ok;
            neighbor_no_diag        <= target_no_diag;
            neighbor_mpm            <= target_mpm;
        end
    end

    // ========================================================================
    // Predictions
    // ========================================================================
    // Ports 0..N-1 feed the SATD lanes and port N gives the winner. The
    // transforms see the lanes' predictions one cycle later, from a copy,
    // because the neighbors never change during the issue phase.
    logic [PORTS-1:0][3:0]      port_mode;
    logic [PORTS-1:0][127:0]    port_pred;
    logic [I4_LANES-1:0][127:0] replay_pred;
    logic [8:0]                 allowed;

    always_comb begin
        for (int l = 0; l < I4_LANES; l++) begin
            port_mode[l] = issue_mode[l];
        end
        port_mode[RECON_PORT] = running_mode;
    end

    always_ff @(posedge clk) begin
        replay_pred <= port_pred[I4_LANES-1:0];
    end

    mdu_i4_pred #(
        .PORTS (PORTS)
    ) u_i4_pred (
        .clk,
        .left_px        (neighbor_left),
        .above_px       (neighbor_above),
        .above_right_px (neighbor_above_right),
        .corner_px      (neighbor_corner),
        .left_ok        (neighbor_left_ok),
        .above_ok       (neighbor_above_ok),
        .above_right_ok (neighbor_above_right_ok),
        .corner_ok      (neighbor_corner_ok),
        .no_diag        (neighbor_no_diag),
        .mode           (port_mode),
        .pred_blk       (port_pred),
        .allowed
    );

    // ========================================================================
    // SATD lanes and forward transforms
    // ========================================================================
    logic [I4_LANES-1:0]              lane_valid;
    logic [I4_LANES-1:0][TAG_W-1:0]   lane_tag;
    logic [I4_LANES-1:0][14:0]        lane_satd;
    logic [I4_LANES-1:0][15:0][14:0]  lane_coefficient;

    for (genvar l = 0; l < I4_LANES; l++) begin : g_lane
        mdu_satd_lane #(
            .TAG_W (TAG_W)
        ) u_satd_lane (
            .clk,
            .rst,
            .in_valid  (token_valid[l]),
            .in_tag    (token_tag[l]),
            .src_blk,
            .pred_blk  (port_pred[l]),
            .out_valid (lane_valid[l]),
            .out_tag   (lane_tag[l]),
            .satd      (lane_satd[l])
        );

        // Lane 0's transform also serves the tail
        if (l == 0) begin : g_shared
            mdu_xform_fwd u_fwd (
                .clk,
                .src_blk     (tail_phase ? tail_src_blk : src_blk),
                .pred_blk    (tail_phase ? tail_pred_blk : replay_pred[0]),
                .coefficient (lane_coefficient[0])
            );
        end else begin : g_own
            mdu_xform_fwd u_fwd (
                .clk,
                .src_blk,
                .pred_blk    (replay_pred[l]),
                .coefficient (lane_coefficient[l])
            );
        end
    end

    // ========================================================================
    // Cost and running minimum
    // ========================================================================
    // Each candidate's cost is its SATD plus its price, and every pair of
    // entries is compared as one signed sum, so the cost add and the
    // minimum share a cycle. Entry 0 is the running minimum, entries 1..N
    // the lanes in mode order, so a lower entry wins a tie.
    localparam int ENTRIES = I4_LANES + 1;

    logic                               running_valid;
    logic [15:0]                        running_cost;
    logic [15:0][14:0]                  running_coefficient;
    logic                               slot_first;
    logic                               slot_last;
    logic [ENTRIES-1:0]                 entry_valid;
    logic [ENTRIES-1:0][15:0]           entry_base;
    logic [ENTRIES-1:0][8:0]            entry_price;
    logic [ENTRIES-1:0][15:0]           entry_cost;
    logic [ENTRIES-1:0][3:0]            entry_mode;
    logic [ENTRIES-1:0][15:0][14:0]     entry_coefficient;
    logic [ENTRIES-1:0][ENTRIES-1:0]    entry_below;
    logic [ENTRIES-1:0]                 entry_wins;
    logic [17:0]                        difference;
    logic                               best_valid;
    logic [15:0]                        best_cost;
    logic [3:0]                         best_mode;
    logic [15:0][14:0]                  best_coefficient;

    always_comb begin
        slot_first           = lane_tag[0][5];
        slot_last            = lane_tag[0][4];
        entry_valid[0]       = running_valid && !slot_first;
        entry_base[0]        = running_cost;
        entry_price[0]       = '0;
        entry_mode[0]        = running_mode;
        entry_coefficient[0] = running_coefficient;
        for (int l = 0; l < I4_LANES; l++) begin
            entry_valid[l + 1]       = lane_valid[l] && allowed[lane_tag[l][3:0]];
            entry_base[l + 1]        = 16'(lane_satd[l]);
            entry_price[l + 1]       = lane_tag[l][3:0] == neighbor_mpm ? 9'(lambda) : {lambda, 2'd0};
            entry_mode[l + 1]        = lane_tag[l][3:0];
            entry_coefficient[l + 1] = lane_coefficient[l];
        end
        for (int i = 0; i < ENTRIES; i++) begin
            entry_cost[i] = entry_base[i] + 16'(entry_price[i]);
        end

        // entry_below[j][i] is set when entry j costs less than entry i
        for (int i = 0; i < ENTRIES; i++) begin
            for (int j = 0; j < ENTRIES; j++) begin
                difference = 18'(entry_base[j]) + 18'(entry_price[j]) - 18'(entry_base[i]) - 18'(entry_price[i]);
                entry_below[j][i] = difference[17];
            end
        end
        for (int i = 0; i < ENTRIES; i++) begin
            entry_wins[i] = entry_valid[i];
            for (int j = 0; j < ENTRIES; j++) begin
                if (j < i && entry_valid[j] && !entry_below[i][j]) begin
                    entry_wins[i] = 1'b0;
                end
                if (j > i && entry_valid[j] && entry_below[j][i]) begin
                    entry_wins[i] = 1'b0;
                end
            end
        end
        best_valid       = |entry_valid;
        best_cost        = '0;
        best_mode        = '0;
        best_coefficient = '0;
        for (int i = 0; i < ENTRIES; i++) begin
            best_cost        = best_cost | (entry_wins[i] ? entry_cost[i] : 16'd0);
            best_mode        = best_mode | (entry_wins[i] ? entry_mode[i] : 4'd0);
            best_coefficient = best_coefficient | (entry_wins[i] ? entry_coefficient[i] : '0);
        end
    end

    logic block_done;

    always_ff @(posedge clk) begin
        if (rst) begin
            block_done <= 1'b0;
        end else begin
            block_done <= lane_valid[0] && slot_last;
        end
    end

    always_ff @(posedge clk) begin
        if (lane_valid[0]) begin
            running_valid       <= best_valid;
            running_cost        <= best_cost;
            running_mode        <= best_mode;
            running_coefficient <= best_coefficient;
        end
    end

    // ========================================================================
    // Intra 4x4 MB totals
    // ========================================================================
    logic [19:0] i4_cost_sum;
    logic [6:0]  i4_price_sum;
    logic [12:0] i4_coefficient_bits;

    always_ff @(posedge clk) begin
        if (mb_start) begin
            i4_cost_sum  <= '0;
            i4_price_sum <= '0;
        end else if (block_done) begin
            i4_cost_sum  <= i4_cost_sum + 20'(running_cost);
            i4_price_sum <= i4_price_sum + (running_mode == neighbor_mpm ? 7'd1 : 7'd4);
        end
        if (block_done) begin
            block_mode[window_raster] <= running_mode;
        end
        i4_cost <= i4_cost_sum + 20'(lambda) * 20'd5;
        i4_bits <= 13'd5 + 13'(i4_price_sum) + i4_coefficient_bits;
    end

    // ========================================================================
    // Tail input
    // ========================================================================
    // The forward transform takes the tail's source and prediction straight
    // from the feed, so only the block's tags are kept here.
    logic       tail_valid_q;
    logic       tail_pass_q;
    logic [3:0] tail_blk_q;
    logic       tail_stage_valid;
    logic       tail_stage_pass;
    logic [1:0][3:0] tail_stage_blk;

    always_ff @(posedge clk) begin
        if (rst) begin
            tail_valid_q     <= 1'b0;
            tail_stage_valid <= 1'b0;
        end else begin
            tail_valid_q     <= tail_blk_valid;
            tail_stage_valid <= tail_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        if (tail_blk_valid) begin
            tail_pass_q <= tail_pass;
            tail_blk_q  <= tail_blk;
        end
        tail_stage_pass <= tail_pass_q;
        tail_stage_blk  <= {tail_stage_blk[0], tail_blk_q};
    end

    // Only the bottom row and right column of the prediction are needed
    // after the inverse transform, so only those seven pixels are delayed.
    logic [55:0]        tail_edge;
    logic [7:0][55:0]   tail_edge_delay;

    always_comb begin
        tail_edge = {tail_pred_blk[127:96], tail_pred_blk[95:88], tail_pred_blk[63:56], tail_pred_blk[31:24]};
    end

    always_ff @(posedge clk) begin
        tail_edge_delay <= {tail_edge_delay[6:0], tail_edge};
    end

    // Q1 and gather selects are registered a cycle ahead of the coefficients
    logic tail_gather;
    logic tail_final;

    always_ff @(posedge clk) begin
        if (rst) begin
            tail_gather <= 1'b0;
            tail_final  <= 1'b0;
        end else begin
            tail_gather <= tail_stage_valid && tail_type == TYPE_I16 && !tail_stage_pass;
            tail_final  <= tail_stage_valid && !(tail_type == TYPE_I16 && !tail_stage_pass);
        end
    end

    // ========================================================================
    // DC Hadamard path
    // ========================================================================
    // One register feeds the Hadamard both ways. It gathers the DC
    // coefficients of pass 0, then takes the dequantized DC levels two rows
    // a cycle, and the inverse stays at the Hadamard output for all of
    // pass 1. The DC block passes the quantizer and dequantizer like any
    // other block. The Hadamard's row stage takes rows 0-1 with the last
    // gather and rows 2-3 in the next cycle, and on the way back each pair
    // one cycle after it is loaded.
    logic [15:0][17:0] hadamard_source;
    logic [3:0]        gather_count;
    logic              dc_start;
    logic              hadamard_valid;
    logic              dc_forward_select;
    logic              dc_mode;
    logic [15:0][21:0] hadamard_out;
    logic              dc_load;
    logic              dc_load_half;
    logic              dc_loaded_first;
    logic              dc_loaded_second;
    logic              hadamard_first;
    logic              hadamard_second;
    logic [7:0][17:0]  dq_product;

    always_ff @(posedge clk) begin
        if (rst) begin
            gather_count      <= '0;
            dc_start          <= 1'b0;
            hadamard_valid    <= 1'b0;
            dc_forward_select <= 1'b0;
            dc_mode           <= 1'b0;
            dc_loaded_first   <= 1'b0;
            dc_loaded_second  <= 1'b0;
        end else begin
            if (decided) begin
                gather_count <= '0;
            end else if (tail_gather) begin
                gather_count <= gather_count + 4'd1;
            end
            dc_start          <= tail_gather && gather_count == 4'd15;
            hadamard_valid    <= dc_start;
            dc_forward_select <= hadamard_valid;
            dc_mode           <= hadamard_valid || dc_forward_select;
            dc_loaded_first   <= dc_load && !dc_load_half;
            dc_loaded_second  <= dc_load && dc_load_half;
        end
    end

    always_comb begin
        hadamard_first  = (tail_gather && gather_count == 4'd15) || dc_loaded_first;
        hadamard_second = dc_start || dc_loaded_second;
    end

    always_ff @(posedge clk) begin
        if (tail_gather) begin
            hadamard_source[tail_stage_blk[1]] <= 18'($signed(lane_coefficient[0][0]));
        end else if (dc_load) begin
            for (int i = 0; i < 8; i++) begin
                hadamard_source[8*dc_load_half + i] <= dq_product[i];
            end
        end
    end

    mdu_xform_hadamard u_hadamard (
        .clk,
        .value       (hadamard_source),
        .load_first  (hadamard_first),
        .load_second (hadamard_second),
        .transformed (hadamard_out)
    );

    // ========================================================================
    // Quantization
    // ========================================================================
    // Every block takes the quantizer for two cycles, rows 0-1 and then
    // rows 2-3, and the halves follow each other down to the column stage
    // of the inverse transform. The selects of the second half are those
    // of the first, one cycle later.
    logic              q1_inject;
    logic [1:0]        q1_inject_kind;
    logic [3:0]        q1_inject_blk;
    logic              q1_second;
    logic [1:0]        q1_held_kind;
    logic [3:0]        q1_held_blk;
    logic              second_running;
    logic              second_lane;
    logic              second_dc;
    logic              lane_position0;
    logic              q1_intra;
    logic [7:0][15:0]  q1_in;

    always_comb begin
        q1_inject = block_done || tail_final || dc_forward_select;
        if (dc_forward_select) begin
            q1_inject_kind = KIND_DC;
        end else if (tail_final) begin
            q1_inject_kind = tail_type == TYPE_INTER ? KIND_INTER : KIND_I16;
        end else begin
            q1_inject_kind = KIND_I4;
        end
        q1_inject_blk = tail_final ? tail_stage_blk[1] : window_raster;
        q1_second     = second_running || second_lane || second_dc;
        q1_intra      = !(tail_phase && tail_type == TYPE_INTER);

        // Position 0 of an intra 16x16 block is coded in the DC block, so
        // it enters as zero and leaves a zero level.
        lane_position0 = tail_final && tail_type == TYPE_INTER;
        for (int i = 0; i < 8; i++) begin
            q1_in[i] = (block_done ? 16'($signed(running_coefficient[i])) : 16'd0)
                     | (second_running ? 16'($signed(running_coefficient[8 + i])) : 16'd0)
                     | ((i == 0 ? lane_position0 : tail_final) ? 16'($signed(lane_coefficient[0][i])) : 16'd0)
                     | (second_lane ? 16'($signed(lane_coefficient[0][8 + i])) : 16'd0)
                     | (dc_forward_select ? 16'($signed(hadamard_out[i]) >>> 1) : 16'd0)
                     | (second_dc ? 16'($signed(hadamard_out[8 + i]) >>> 1) : 16'd0);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            second_running <= 1'b0;
            second_lane    <= 1'b0;
            second_dc      <= 1'b0;
        end else begin
            second_running <= block_done;
            second_lane    <= tail_final;
            second_dc      <= dc_forward_select;
        end
        if (q1_inject) begin
            q1_held_kind <= q1_inject_kind;
            q1_held_blk  <= q1_inject_blk;
        end
    end

    logic              q1_valid;
    logic              q1_half;
    logic [1:0]        q1_kind;
    logic [3:0]        q1_blk;
    logic              q2_valid;
    logic              q2_half;
    logic [1:0]        q2_kind;
    logic [3:0]        q2_blk;
    logic [7:0][12:0]  q2_magnitude;
    logic [7:0][14:0]  q2_folded;
    logic [7:0]        q2_negative;

    mdu_xform_quant u_quant (
        .clk,
        .coefficient   (q1_in),
        .dc_mode,
        .intra         (q1_intra),
        .qp_div,
        .multiplier,
        .multiplier_triple,
        .round_intra,
        .round_inter,
        .magnitude     (q2_magnitude),
        .scaled_folded (q2_folded),
        .negative      (q2_negative)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            q1_valid <= 1'b0;
            q2_valid <= 1'b0;
        end else begin
            q1_valid <= q1_inject || q1_second;
            q2_valid <= q1_valid;
        end
        q1_half <= q1_second;
        q1_kind <= q1_second ? q1_held_kind : q1_inject_kind;
        q1_blk  <= q1_second ? q1_held_blk : q1_inject_blk;
        q2_half <= q1_half;
        q2_kind <= q1_kind;
        q2_blk  <= q1_blk;
    end

    // ========================================================================
    // Dequantization
    // ========================================================================
    // A negative level arrives inverted with its +1 as a carry, which the
    // dequantizer adds inside its product. The DC block's product goes to
    // the Hadamard source instead of the inverse transform.
    logic [2:0][4:0]   dq_scale;
    logic [7:0][15:0]  dequantized;
    logic              dq_valid;
    logic              dq_half;
    logic [1:0]        dq_kind;
    logic [3:0]        dq_blk;

    mdu_xform_dequant u_dequant (
        .level       (q2_folded),
        .level_carry (q2_negative),
        .scale       (dq_scale),
        .coefficient (dq_product)
    );

    always_comb begin
        dc_load      = q2_valid && q2_kind == KIND_DC;
        dc_load_half = q2_half;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            dq_valid <= 1'b0;
        end else begin
            dq_valid <= q2_valid && q2_kind != KIND_DC;
        end
        dq_half <= q2_half;
        dq_kind <= q2_kind;
        dq_blk  <= q2_blk;
        for (int i = 0; i < 8; i++) begin
            dequantized[i] <= dq_product[i][15:0];
        end
        for (int c = 0; c < 3; c++) begin
            dq_scale[c] <= q1_kind == KIND_DC ? scale[0] : scale[c];
        end
    end

    // ========================================================================
    // Inverse transform and store write
    // ========================================================================
    // The offset carries the +32 of the final rounding and, for intra
    // 16x16, the block's DC, rounded as (x + 2) >> 2 with the 32 folded in.
    // It is taken one stage ahead, with rows 0-1, from the Hadamard output.
    // Whole blocks leave the row stages with rows 2-3. The prediction
    // enters with them, the clipped result leaves two stages later and is
    // written in the same cycle as the next block's neighbors are loaded.
    logic [19:0]       offset;
    logic              pair_valid;
    logic              pair_half;
    logic [1:0]        pair_kind;
    logic [3:0]        pair_blk;
    logic [127:0]      inverse_pred;
    logic [127:0]      recon_blk;
    logic [2:0]        inverse_valid;
    logic [2:0][1:0]   inverse_kind;
    logic [2:0][3:0]   inverse_blk;
    logic              store_write;
    logic [3:0]        store_blk;

    always_ff @(posedge clk) begin
        if (dq_half) begin
            offset <= '0;
        end else if (dq_kind == KIND_I16) begin
            offset <= 20'(($signed(hadamard_out[dq_blk]) + 22'sd130) >>> 2);
        end else begin
            offset <= 20'd32;
        end
    end

    always_comb begin
        if (pair_kind == KIND_I4) begin
            inverse_pred = port_pred[RECON_PORT];
        end else begin
            inverse_pred = '0;
            inverse_pred[127:96] = tail_edge_delay[7][55:24];
            inverse_pred[95:88]  = tail_edge_delay[7][23:16];
            inverse_pred[63:56]  = tail_edge_delay[7][15:8];
            inverse_pred[31:24]  = tail_edge_delay[7][7:0];
        end
        store_write = inverse_valid[2];
        store_blk   = inverse_blk[2];
        new_bottom  = recon_blk[127:96];
        new_right   = {recon_blk[127:120], recon_blk[95:88], recon_blk[63:56], recon_blk[31:24]};
        loop_close  = store_write && inverse_kind[2] == KIND_I4 && window_k != 4'd15;
    end

    mdu_xform_inv u_inv (
        .clk,
        .coefficient (dequantized),
        .offset,
        .pred_blk    (inverse_pred),
        .recon_blk
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            pair_valid    <= 1'b0;
            inverse_valid <= '0;
        end else begin
            pair_valid    <= dq_valid;
            inverse_valid <= {inverse_valid[1:0], pair_valid && pair_half};
        end
        pair_half    <= dq_half;
        pair_kind    <= dq_kind;
        pair_blk     <= dq_blk;
        inverse_kind <= {inverse_kind[1:0], pair_kind};
        inverse_blk  <= {inverse_blk[1:0], pair_blk};
    end

    always_ff @(posedge clk) begin
        if (store_write) begin
            store_bottom[store_blk] <= new_bottom;
            store_right[store_blk]  <= new_right[23:0];
        end
    end

    // ========================================================================
    // Coefficient bits
    // ========================================================================
    // Each non-zero level costs 1 + min(|level|, 15), and each block 1 more,
    // counted with its rows 0-1. The DC position of an intra 16x16 block
    // always leaves a zero level, because it is coded in the DC block.
    logic [7:0][4:0]  position_bits;
    logic [1:0][6:0]  bits_partial_next;
    logic [1:0][6:0]  bits_partial;
    logic             bits_valid;
    logic             bits_first;
    logic             bits_i4;
    logic [7:0]       half_bits;
    logic [3:0]       final_count;

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            if (q2_magnitude[i] == 13'd0) begin
                position_bits[i] = 5'd0;
            end else if (q2_magnitude[i] >= 13'd15) begin
                position_bits[i] = 5'd16;
            end else begin
                position_bits[i] = 5'(q2_magnitude[i]) + 5'd1;
            end
        end
        for (int g = 0; g < 2; g++) begin
            bits_partial_next[g] = 7'(position_bits[4*g + 0]) + 7'(position_bits[4*g + 1])
                                 + 7'(position_bits[4*g + 2]) + 7'(position_bits[4*g + 3]);
        end
        half_bits = 8'(bits_first) + 8'(bits_partial[0]) + 8'(bits_partial[1]);
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            bits_valid <= 1'b0;
        end else begin
            bits_valid <= q2_valid;
        end
        bits_first   <= !q2_half;
        bits_i4      <= q2_kind == KIND_I4;
        bits_partial <= bits_partial_next;
    end

    always_ff @(posedge clk) begin
        if (mb_start) begin
            i4_coefficient_bits <= '0;
        end else if (bits_valid && bits_i4) begin
            i4_coefficient_bits <= i4_coefficient_bits + 13'(half_bits);
        end
        if (decided) begin
            tail_bits <= '0;
        end else if (bits_valid && !bits_i4) begin
            tail_bits <= tail_bits + 13'(half_bits);
        end
    end

    // ========================================================================
    // Tail handshakes
    // ========================================================================
    // Pass 1 is released two gathers before the last. Its first block is
    // fed four cycles later, reaches the quantizer one cycle after the DC
    // block has left it, and takes its DC from the Hadamard output in the
    // first cycle that holds the inverse.
    always_ff @(posedge clk) begin
        if (rst) begin
            final_count   <= '0;
            tail_done     <= 1'b0;
            tail_dc_ready <= 1'b0;
        end else begin
            if (decided) begin
                final_count <= '0;
            end else if (store_write && inverse_kind[2] != KIND_I4) begin
                final_count <= final_count + 4'd1;
            end
            tail_done <= store_write && inverse_kind[2] != KIND_I4 && final_count == 4'd15;
            if (mb_start || decided) begin
                tail_dc_ready <= 1'b0;
            end else if (tail_gather && gather_count == 4'd13) begin
                tail_dc_ready <= 1'b1;
            end
        end
    end

endmodule
