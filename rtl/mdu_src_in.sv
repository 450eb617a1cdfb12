// ----------------------------------------------------------------------------
// mdu_src_in.sv  Source stream intake into the source buffers
// ----------------------------------------------------------------------------

module mdu_src_in (
  input  logic         clk,
  input  logic         rst,

  // source stream
  input  logic         src_valid,
  input  logic         src_sof,
  input  logic [1:0]   src_fnum,
  input  logic [127:0] src_data,
  output logic         src_ready,

  // start-of-frame alignment
  input  logic         hold,
  output logic         at_sof,
  output logic [1:0]   sof_fnum,
  input  logic         go,
  input  logic         skip,

  // buffer writes
  output logic         buf0_wen,
  output logic [5:0]   buf0_waddr,
  output logic [63:0]  buf0_wdata,
  output logic         buf1_wen,
  output logic [5:0]   buf1_waddr,
  output logic [63:0]  buf1_wdata,

  // slot occupancy
  output logic [2:0]   mbs_ready,
  output logic [1:0]   head_slot,
  input  logic         release_slot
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
  logic [3:0]   row;
  logic [3:0]   row_next;
  logic [1:0]   tail_slot;
  logic [2:0]   slots_used;
  logic [2:0]   slots_used_next;
  logic         allocate;

  assign accept = src_valid & src_ready;

  // While dropping, ready is raised only for a beat already seen waiting
  // without its start-of-frame flag, so the first start-of-frame beat stays
  // on the stream with ready low. After a skip that beat is taken once and
  // discarded.
  always_comb begin
    state_next = state;
    case (state)
      DROP: begin
        if (src_valid && src_sof && !src_ready && !discard) begin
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
      sof_fnum <= src_fnum;
    end
  end

  // --------------------------------------------------------------------------
  // Row count and slot allocation
  // --------------------------------------------------------------------------

  assign allocate = (state == RUN) && accept && (row == 4'd0);

  always_comb begin
    row_next = row;
    if (state == RUN && accept) begin
      row_next = row + 4'd1;
    end
  end

  assign slots_used_next = slots_used + {2'b00, allocate} - {2'b00, release_slot};

  always_ff @(posedge clk) begin
    if (rst) begin
      row        <= 4'd0;
      slots_used <= 3'd0;
      tail_slot  <= 2'd0;
    end else begin
      row        <= row_next;
      slots_used <= slots_used_next;
      if (state == RUN && accept && row == 4'd15) begin
        tail_slot <= tail_slot + 2'd1;
      end
    end
  end

  // Ready register
  always_ff @(posedge clk) begin
    if (rst) begin
      src_ready <= 1'b0;
    end else begin
      case (state_next)
        DROP:    src_ready <= ~hold && src_valid && !accept && (discard || !src_sof);
        RUN:     src_ready <= ~hold && (row_next != 4'd0 || slots_used_next != 3'd4);
        default: src_ready <= 1'b0;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Row pairs
  // --------------------------------------------------------------------------

  logic [127:0] row_even;
  logic [255:0] pair0;
  logic [255:0] pair1;
  logic [2:0]   left0;
  logic [2:0]   left1;
  logic [1:0]   block_row0;
  logic [1:0]   block_row1;
  logic [1:0]   slot0;
  logic [1:0]   slot1;
  logic [255:0] pair_words;
  logic         take_pair0;
  logic         take_pair1;

  // Words of a row pair, block bx at [64bx +: 64]
  always_comb begin
    for (int bx = 0; bx < 4; bx++) begin
      pair_words[64*bx +: 32]      = row_even[32*bx +: 32];
      pair_words[64*bx + 32 +: 32] = src_data[32*bx +: 32];
    end
  end

  assign take_pair0 = (state == RUN) && accept && (row[1:0] == 2'd1);
  assign take_pair1 = (state == RUN) && accept && (row[1:0] == 2'd3);

  always_ff @(posedge clk) begin
    if (state == RUN && !row[0] && accept) begin
      row_even <= src_data;
    end
  end

  // A new pair is taken at most every fourth beat, so a pair has always been
  // written out by the time the next one of its kind is taken.
  always_ff @(posedge clk) begin
    if (rst) begin
      left0 <= 3'd0;
      left1 <= 3'd0;
    end else begin
      if (take_pair0) begin
        left0 <= 3'd4;
      end else if (left0 != 3'd0) begin
        left0 <= left0 - 3'd1;
      end
      if (take_pair1) begin
        left1 <= 3'd4;
      end else if (left1 != 3'd0) begin
        left1 <= left1 - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_pair0) begin
      pair0      <= pair_words;
      block_row0 <= row[3:2];
      slot0      <= tail_slot;
    end else if (left0 != 3'd0) begin
      pair0 <= {64'd0, pair0[255:64]};
    end
    if (take_pair1) begin
      pair1      <= pair_words;
      block_row1 <= row[3:2];
      slot1      <= tail_slot;
    end else if (left1 != 3'd0) begin
      pair1 <= {64'd0, pair1[255:64]};
    end
  end

  // --------------------------------------------------------------------------
  // Buffer write registers
  // --------------------------------------------------------------------------

  logic last_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      buf0_wen <= 1'b0;
      buf1_wen <= 1'b0;
    end else begin
      buf0_wen <= (left0 != 3'd0);
      buf1_wen <= (left1 != 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    buf0_waddr <= {slot0, block_row0, 2'd0 - left0[1:0]};
    buf0_wdata <= pair0[63:0];
    buf1_waddr <= {slot1, block_row1, 2'd0 - left1[1:0]};
    buf1_wdata <= pair1[63:0];
  end

  assign last_write = buf1_wen && (buf1_waddr[3:0] == 4'd15);

  // --------------------------------------------------------------------------
  // Complete MBs
  // --------------------------------------------------------------------------

  // An MB counts as ready at the edge that writes its last word
  always_ff @(posedge clk) begin
    if (rst) begin
      mbs_ready <= 3'd0;
      head_slot <= 2'd0;
    end else begin
      mbs_ready <= mbs_ready + {2'b00, last_write} - {2'b00, release_slot};
      if (release_slot) begin
        head_slot <= head_slot + 2'd1;
      end
    end
  end

endmodule
