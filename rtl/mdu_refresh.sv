// ----------------------------------------------------------------------------
// mdu_refresh.sv  Intra refresh column, maps and reference check
// ----------------------------------------------------------------------------

module mdu_refresh (
  input  logic         clk,
  input  logic         rst,
  output logic         sweep_busy,

  // MB context
  input  logic         mb_start,
  input  logic         first_of_frame,
  input  logic [7:0]   x,
  input  logic [7:0]   y,
  input  logic [7:0]   W,
  input  logic [7:0]   H,
  input  logic [7:0]   R,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [467:0] desc,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         mb_end,

  // results
  output logic         in_column,
  output logic         in_clean,
  output logic [7:0]   column_pos,
  output logic         check_done,
  output logic [3:0]   rejected,

  // map macros
  output logic         map0_ce,
  output logic         map0_we,
  output logic [7:0]   map0_addr,
  output logic [127:0] map0_wdata,
  input  logic [127:0] map0_rdata,
  output logic         map1_ce,
  output logic         map1_we,
  output logic [7:0]   map1_addr,
  output logic [127:0] map1_wdata,
  input  logic [127:0] map1_rdata
);

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------

  // The unit runs on the free clock. A pulse that the stall stretches over
  // several cycles counts once, at its rising edge, and every result is held
  // until the next start.
  logic start_level;
  logic end_level;
  logic start_event;
  logic end_event;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_level <= 1'b0;
      end_level   <= 1'b0;
    end else begin
      start_level <= mb_start;
      end_level   <= mb_end;
    end
  end

  assign start_event = mb_start & ~start_level;
  assign end_event   = mb_end & ~end_level;

  // --------------------------------------------------------------------------
  // Frame and column position
  // --------------------------------------------------------------------------

  logic       frame_seen;
  logic       current_map;
  logic [7:0] frame_width;
  logic [7:0] frame_height;
  logic [7:0] frame_refresh;
  logic [8:0] column_end;
  logic [7:0] mb_x;
  logic [7:0] mb_y;

  assign column_end = {1'b0, column_pos} + {1'b0, frame_refresh};

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_seen  <= 1'b0;
      column_pos  <= 8'd0;
      current_map <= 1'b0;
    end else if (start_event && first_of_frame) begin
      frame_seen  <= 1'b1;
      current_map <= ~current_map;
      if (frame_seen) begin
        if (column_end >= {1'b0, frame_width}) begin
          column_pos <= 8'd0;
        end else begin
          column_pos <= column_end[7:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_event && first_of_frame) begin
      frame_width   <= W;
      frame_height  <= H;
      frame_refresh <= R;
    end
    if (start_event) begin
      mb_x <= x;
      mb_y <= y;
    end
  end

  // Region flags, valid from the second cycle after the start. A refresh
  // width of 0 stops the forced column, but MBs left of it are still
  // checked, since the column resumes there when the width is raised again.
  logic region_due;

  always_ff @(posedge clk) begin
    if (rst) begin
      region_due <= 1'b0;
      in_column  <= 1'b0;
      in_clean   <= 1'b0;
    end else begin
      region_due <= start_event;
      if (region_due) begin
        in_column <= (frame_refresh != 8'd0) && (mb_x >= column_pos) && ({1'b0, mb_x} < column_end);
        in_clean  <= (mb_x < column_pos);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sweep
  // --------------------------------------------------------------------------

  logic [7:0] sweep_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_busy    <= 1'b1;
      sweep_address <= 8'd0;
    end else if (sweep_busy) begin
      sweep_address <= sweep_address + 8'd1;
      if (sweep_address == 8'd255) begin
        sweep_busy <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Map accumulator
  // --------------------------------------------------------------------------

  logic [14:0]  mb_index;
  logic [127:0] accumulator;
  logic [127:0] accumulator_next;
  logic         last_of_frame;
  logic         flush;
  logic         write_due;
  logic [7:0]   write_address;
  logic [127:0] write_word;
  logic         write_map;

  assign last_of_frame = (mb_x == frame_width - 8'd1) && (mb_y == frame_height - 8'd1);

  always_comb begin
    accumulator_next = accumulator;
    accumulator_next[mb_index[6:0]] = ({1'b0, mb_x} < column_end);
  end

  assign flush = end_event && (mb_index[6:0] == 7'd127 || last_of_frame);

  always_ff @(posedge clk) begin
    if (rst) begin
      mb_index    <= 15'd0;
      accumulator <= 128'd0;
      write_due   <= 1'b0;
    end else begin
      write_due <= flush;
      if (start_event && first_of_frame) begin
        mb_index    <= 15'd0;
        accumulator <= 128'd0;
      end else if (end_event) begin
        mb_index    <= mb_index + 15'd1;
        accumulator <= flush ? 128'd0 : accumulator_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      write_address <= mb_index[14:7];
      write_word    <= accumulator_next;
      write_map     <= current_map;
    end
  end

  // --------------------------------------------------------------------------
  // Reference check
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE   = 3'd0,
    SELECT = 3'd1,
    AREA   = 3'd2,
    WIDEN  = 3'd3,
    CLAMP  = 3'd4,
    ROW    = 3'd5,
    LOOKUP = 3'd6,
    DRAIN  = 3'd7
  } check_t;

  check_t             check_state;
  logic [3:0]         partition;
  logic [3:0]         offset_x;
  logic [3:0]         offset_y;
  logic [4:0]         size_x;
  logic [4:0]         size_y;
  logic [1:0]         shape;
  logic [13:0]        vector_x;
  logic [11:0]        vector_y;
  logic [3:0]         partition_offset_x;
  logic [3:0]         partition_offset_y;
  logic [4:0]         partition_size_x;
  logic [4:0]         partition_size_y;
  logic [1:0]         partition_shape;
  logic               fraction_x;
  logic               fraction_y;
  logic signed [7:0]  extent_x;
  logic signed [7:0]  extent_y;
  logic signed [15:0] base_x;
  logic signed [15:0] base_y;
  logic signed [15:0] area_x0;
  logic signed [15:0] area_x1;
  logic signed [15:0] area_y0;
  logic signed [15:0] area_y1;
  logic signed [15:0] limit_x;
  logic signed [15:0] limit_y;
  logic [7:0]         column_first;
  logic [7:0]         column_last;
  logic [7:0]         row_first;
  logic [7:0]         row_last;
  logic [7:0]         column;
  logic [7:0]         row;
  logic [14:0]        row_base;
  logic [14:0]        lookup_index;
  logic               read_enable;
  logic [7:0]         read_address;
  logic [6:0]         read_bit;
  logic [1:0]         read_shape;
  logic               read_check;
  logic [6:0]         check_bit;
  logic [1:0]         check_shape;
  logic [127:0]       reference_word;

  // Partition geometry
  always_comb begin
    offset_x = 4'd0;
    offset_y = 4'd0;
    size_x   = 5'd8;
    size_y   = 5'd8;
    shape    = 2'd3;
    case (partition)
      4'd0: begin size_x = 5'd16; size_y = 5'd16; shape = 2'd0; end
      4'd1: begin size_x = 5'd16; shape = 2'd1; end
      4'd2: begin size_x = 5'd16; offset_y = 4'd8; shape = 2'd1; end
      4'd3: begin size_y = 5'd16; shape = 2'd2; end
      4'd4: begin size_y = 5'd16; offset_x = 4'd8; shape = 2'd2; end
      4'd5: begin end
      4'd6: begin offset_x = 4'd8; end
      4'd7: begin offset_y = 4'd8; end
      default: begin offset_x = 4'd8; offset_y = 4'd8; end
    endcase
  end

  assign limit_x      = $signed({4'd0, frame_width, 4'd0}) - 16'sd1;
  assign limit_y      = $signed({4'd0, frame_height, 4'd0}) - 16'sd1;
  assign lookup_index = row_base + {7'd0, column};

  always_ff @(posedge clk) begin
    if (rst) begin
      check_state <= IDLE;
      check_done  <= 1'b0;
      rejected    <= 4'd0;
      partition   <= 4'd0;
    end else begin
      if (start_event) begin
        check_done <= 1'b0;
        rejected   <= 4'd0;
      end
      if (read_check && !reference_word[check_bit]) begin
        rejected[check_shape] <= 1'b1;
      end
      case (check_state)
        IDLE: begin
          if (region_due) begin
            partition <= 4'd0;
            if (mb_x < column_pos) begin
              check_state <= SELECT;
            end else begin
              check_done <= 1'b1;
            end
          end
        end
        SELECT: check_state <= AREA;
        AREA:   check_state <= WIDEN;
        WIDEN:  check_state <= CLAMP;
        CLAMP:  check_state <= ROW;
        ROW:    check_state <= LOOKUP;
        LOOKUP: begin
          if (column == column_last && row == row_last) begin
            if (partition == 4'd8) begin
              check_state <= DRAIN;
            end else begin
              partition   <= partition + 4'd1;
              check_state <= SELECT;
            end
          end
        end
        default: begin
          if (!read_enable && !read_check) begin
            check_done  <= 1'b1;
            check_state <= IDLE;
          end
        end
      endcase
    end
  end

  // Vector and geometry of the partition
  always_ff @(posedge clk) begin
    if (check_state == SELECT) begin
      vector_x      <= desc[52*partition +: 14];
      vector_y      <= desc[52*partition + 14 +: 12];
      partition_offset_x <= offset_x;
      partition_offset_y <= offset_y;
      partition_size_x   <= size_x;
      partition_size_y   <= size_y;
      partition_shape    <= shape;
    end
  end

  // Partition moved by the integer part of the vector
  always_ff @(posedge clk) begin
    if (check_state == AREA) begin
      base_x     <= $signed({4'd0, mb_x, partition_offset_x}) + 16'(signed'(vector_x[13:2]));
      base_y     <= $signed({4'd0, mb_y, partition_offset_y}) + 16'(signed'(vector_y[11:2]));
      fraction_x <= (vector_x[1:0] != 2'd0);
      fraction_y <= (vector_y[1:0] != 2'd0);
      extent_x   <= $signed({3'd0, partition_size_x}) + ((vector_x[1:0] != 2'd0) ? 8'sd2 : -8'sd1);
      extent_y   <= $signed({3'd0, partition_size_y}) + ((vector_y[1:0] != 2'd0) ? 8'sd2 : -8'sd1);
    end
  end

  // Widened by 2 before and 3 after where the vector has a fraction
  always_ff @(posedge clk) begin
    if (check_state == WIDEN) begin
      area_x0 <= base_x - (fraction_x ? 16'sd2 : 16'sd0);
      area_x1 <= base_x + 16'(extent_x);
      area_y0 <= base_y - (fraction_y ? 16'sd2 : 16'sd0);
      area_y1 <= base_y + 16'(extent_y);
    end
  end

  // Clamped to the frame, in MB units
  always_ff @(posedge clk) begin
    if (check_state == CLAMP) begin
      column_first <= (area_x0 < 0) ? 8'd0 : (area_x0 > limit_x) ? limit_x[11:4] : area_x0[11:4];
      column_last  <= (area_x1 < 0) ? 8'd0 : (area_x1 > limit_x) ? limit_x[11:4] : area_x1[11:4];
      row_first    <= (area_y0 < 0) ? 8'd0 : (area_y0 > limit_y) ? limit_y[11:4] : area_y0[11:4];
      row_last     <= (area_y1 < 0) ? 8'd0 : (area_y1 > limit_y) ? limit_y[11:4] : area_y1[11:4];
    end
  end

  // One map lookup a cycle over the touched MBs
  always_ff @(posedge clk) begin
    if (check_state == ROW) begin
      column   <= column_first;
      row      <= row_first;
      row_base <= 15'(row_first * frame_width);
    end else if (check_state == LOOKUP) begin
      if (column == column_last) begin
        column   <= column_first;
        row      <= row + 8'd1;
        row_base <= row_base + {7'd0, frame_width};
      end else begin
        column <= column + 8'd1;
      end
    end
  end

  // Read pipeline: address register, macro, bit select
  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable <= 1'b0;
      read_check  <= 1'b0;
    end else begin
      read_enable <= (check_state == LOOKUP);
      read_check  <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= lookup_index[14:7];
    read_bit     <= lookup_index[6:0];
    read_shape   <= partition_shape;
    check_bit    <= read_bit;
    check_shape  <= read_shape;
  end

  assign reference_word = current_map ? map0_rdata : map1_rdata;

  // --------------------------------------------------------------------------
  // Macro ports
  // --------------------------------------------------------------------------

  // The check reads the reference map and the accumulator writes the
  // current one, so one macro never sees both in a cycle.
  always_comb begin
    map0_ce    = 1'b0;
    map0_we    = 1'b0;
    map0_addr  = read_address;
    map0_wdata = write_word;
    map1_ce    = 1'b0;
    map1_we    = 1'b0;
    map1_addr  = read_address;
    map1_wdata = write_word;
    if (sweep_busy) begin
      map0_ce    = 1'b1;
      map0_we    = 1'b1;
      map0_addr  = sweep_address;
      map0_wdata = 128'd0;
      map1_ce    = 1'b1;
      map1_we    = 1'b1;
      map1_addr  = sweep_address;
      map1_wdata = 128'd0;
    end else begin
      if (write_due && !write_map) begin
        map0_ce   = 1'b1;
        map0_we   = 1'b1;
        map0_addr = write_address;
      end
      if (write_due && write_map) begin
        map1_ce   = 1'b1;
        map1_we   = 1'b1;
        map1_addr = write_address;
      end
      if (read_enable && current_map) begin
        map0_ce = 1'b1;
      end
      if (read_enable && !current_map) begin
        map1_ce = 1'b1;
      end
    end
  end

endmodule
