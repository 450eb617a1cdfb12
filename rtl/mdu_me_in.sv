// ----------------------------------------------------------------------------
// mdu_me_in.sv  Candidate stream intake into the predictor buffers
// ----------------------------------------------------------------------------

module mdu_me_in (
  input  logic         clk,
  input  logic         rst,

  // candidate stream
  input  logic         me_valid,
  input  logic         me_sof,
  input  logic [1:0]   me_fnum,
  input  logic [127:0] me_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  me_desc,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         me_ready,

  // start-of-frame alignment
  input  logic         hold,
  output logic         at_sof,
  output logic [1:0]   sof_fnum,
  input  logic         go,
  input  logic         skip,

  // buffer writes
  output logic         pb0_wen,
  output logic [6:0]   pb0_waddr,
  output logic [63:0]  pb0_wdata,
  output logic         pb1_wen,
  output logic [6:0]   pb1_waddr,
  output logic [63:0]  pb1_wdata,

  // set occupancy
  output logic [1:0]   sets_ready,
  output logic         head_set,
  output logic [467:0] head_desc,
  input  logic         release_set
);

  // --------------------------------------------------------------------------
  // Alignment state
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    DROP = 2'd0,
    HELD = 2'd1,
    RUN  = 2'd2
  } state_t;

  state_t       state;
  state_t       state_next;
  logic         discard;
  logic         accept;
  logic [5:0]   beat;
  logic [5:0]   beat_next;
  logic         tail_set;
  logic [1:0]   sets_used;
  logic [1:0]   sets_used_next;
  logic         allocate;

  assign accept = me_valid & me_ready;

  // While dropping, ready is raised only for a beat already seen waiting
  // without its start-of-frame flag, so the first start-of-frame beat stays
  // on the stream with ready low. After a skip that beat is taken once and
  // discarded.
  always_comb begin
    state_next = state;
    case (state)
      DROP: begin
        if (me_valid && me_sof && !me_ready && !discard) begin
          state_next = HELD;
        end
      end
      HELD: begin
        if (go) begin
          state_next = RUN;
        end else if (skip) begin
          state_next = DROP;
        end
      end
      default: begin
        state_next = RUN;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state   <= DROP;
      discard <= 1'b0;
    end else begin
      state <= state_next;
      if (state == HELD && skip && !go) begin
        discard <= 1'b1;
      end else if (accept) begin
        discard <= 1'b0;
      end
    end
  end

  assign at_sof = (state == HELD);

  always_ff @(posedge clk) begin
    if (state == DROP) begin
      sof_fnum <= me_fnum;
    end
  end

  // --------------------------------------------------------------------------
  // Beat count and set allocation
  // --------------------------------------------------------------------------

  assign allocate = (state == RUN) && accept && (beat == 6'd0);

  always_comb begin
    beat_next = beat;
    if (state == RUN && accept) begin
      beat_next = beat + 6'd1;
    end
  end

  assign sets_used_next = sets_used + {1'b0, allocate} - {1'b0, release_set};

  always_ff @(posedge clk) begin
    if (rst) begin
      beat      <= 6'd0;
      sets_used <= 2'd0;
      tail_set  <= 1'b0;
    end else begin
      beat      <= beat_next;
      sets_used <= sets_used_next;
      if (state == RUN && accept && beat == 6'd63) begin
        tail_set <= ~tail_set;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Row pair and write-out
  // --------------------------------------------------------------------------

  logic [127:0] row_even;
  logic [255:0] pair;
  logic [255:0] pair_words;
  logic [2:0]   left;
  logic [2:0]   left_next;
  logic         take_pair;
  logic [1:0]   pair_shape;
  logic [1:0]   pair_block_row;
  logic         pair_half;
  logic         pair_set;

  always_comb begin
    for (int bx = 0; bx < 4; bx++) begin
      pair_words[64*bx +: 32]      = row_even[32*bx +: 32];
      pair_words[64*bx + 32 +: 32] = me_data[32*bx +: 32];
    end
  end

  assign take_pair = (state == RUN) && accept && beat[0];

  always_comb begin
    left_next = left;
    if (take_pair) begin
      left_next = 3'd4;
    end else if (left != 3'd0) begin
      left_next = left - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == RUN && !beat[0] && accept) begin
      row_even <= me_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      left <= 3'd0;
    end else begin
      left <= left_next;
    end
  end

  always_ff @(posedge clk) begin
    if (take_pair) begin
      pair           <= pair_words;
      pair_shape     <= beat[5:4];
      pair_block_row <= beat[3:2];
      pair_half      <= beat[1];
      pair_set       <= tail_set;
    end else if (left != 3'd0) begin
      pair <= {64'd0, pair[255:64]};
    end
  end

  // Ready register. Every set fills one buffer through its one write port,
  // two words a beat, so an odd row waits until the pair is nearly out.
  always_ff @(posedge clk) begin
    if (rst) begin
      me_ready <= 1'b0;
    end else begin
      case (state_next)
        DROP: begin
          me_ready <= ~hold && me_valid && !accept && (discard || !me_sof);
        end
        RUN: begin
          if (beat_next[0]) begin
            me_ready <= ~hold && (left_next <= 3'd1);
          end else begin
            me_ready <= ~hold && (beat_next != 6'd0 || sets_used_next != 2'd2);
          end
        end
        default: begin
          me_ready <= 1'b0;
        end
      endcase
    end
  end

  // Write registers
  logic        write_enable;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic        write_set;
  logic        last_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= (left != 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    write_address <= {pair_shape, pair_block_row, 2'd0 - left[1:0], pair_half};
    write_data    <= pair[63:0];
    write_set     <= pair_set;
  end

  assign pb0_wen   = write_enable & ~write_set;
  assign pb0_waddr = write_address;
  assign pb0_wdata = write_data;
  assign pb1_wen   = write_enable & write_set;
  assign pb1_waddr = write_address;
  assign pb1_wdata = write_data;

  assign last_write = write_enable && (write_address == 7'd127);

  // --------------------------------------------------------------------------
  // Descriptors
  // --------------------------------------------------------------------------

  logic [467:0] desc_set0;
  logic [467:0] desc_set1;
  logic         desc_write;
  logic [3:0]   partition;

  // Partition of this beat: shape base plus beat, while below the count
  always_comb begin
    desc_write = 1'b0;
    partition  = 4'd0;
    case (beat[5:4])
      2'd0: begin
        desc_write = (beat[3:0] == 4'd0);
        partition  = 4'd0;
      end
      2'd1: begin
        desc_write = (beat[3:0] < 4'd2);
        partition  = 4'd1 + beat[3:0];
      end
      2'd2: begin
        desc_write = (beat[3:0] < 4'd2);
        partition  = 4'd3 + beat[3:0];
      end
      default: begin
        desc_write = (beat[3:0] < 4'd4);
        partition  = 4'd5 + beat[3:0];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (state == RUN && accept && desc_write) begin
      for (int p = 0; p < 9; p++) begin
        if (partition == p[3:0] && !tail_set) begin
          desc_set0[52*p +: 52] <= me_desc[51:0];
        end
        if (partition == p[3:0] && tail_set) begin
          desc_set1[52*p +: 52] <= me_desc[51:0];
        end
      end
    end
  end

  assign head_desc = head_set ? desc_set1 : desc_set0;

  // --------------------------------------------------------------------------
  // Complete sets
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      sets_ready <= 2'd0;
      head_set   <= 1'b0;
    end else begin
      sets_ready <= sets_ready + {1'b0, last_write} - {1'b0, release_set};
      if (release_set) begin
        head_set <= ~head_set;
      end
    end
  end

endmodule
