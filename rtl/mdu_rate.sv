// ----------------------------------------------------------------------------
// mdu_rate.sv  Rate estimator, bit report intake, QP and lambda
// ----------------------------------------------------------------------------

module mdu_rate (
  input  logic        clk,
  input  logic        rst,

  // bit reports
  input  logic        bits_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] bits_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        dec_fire,
  output logic [15:0] dropped,
  output logic        budget_ok,

  // MB start
  input  logic        mb_start,
  input  logic [7:0]  x,
  input  logic [3:0]  K,
  input  logic [5:0]  qp_init,
  input  logic [5:0]  qp_min,
  input  logic [5:0]  qp_max,
  input  logic [3:0]  shift,
  input  logic [15:0] T,
  output logic [5:0]  qp,
  output logic [6:0]  lambda,

  // charge
  input  logic        mb_charge,
  input  logic [11:0] est_bits
);

  // --------------------------------------------------------------------------
  // Input registers and events
  // --------------------------------------------------------------------------

  // The report and the decision transfer are delayed alike, so a report in
  // the cycle of its own decision is still dropped.
  logic        report_valid;
  logic [7:0]  report_tag;
  logic [15:0] report_bits;
  logic        fire;
  logic        start_level;
  logic        charge_level;
  logic        start_event;
  logic        charge_event;

  always_ff @(posedge clk) begin
    if (rst) begin
      report_valid <= 1'b0;
      fire         <= 1'b0;
      start_level  <= 1'b0;
      charge_level <= 1'b0;
    end else begin
      report_valid <= bits_valid;
      fire         <= dec_fire;
      start_level  <= mb_start;
      charge_level <= mb_charge;
    end
  end

  always_ff @(posedge clk) begin
    report_tag  <= bits_data[7:0];
    report_bits <= bits_data[23:8];
  end

  // The estimator runs on the free clock. A start or charge pulse that the
  // stall stretches over several cycles counts once, at its rising edge.
  assign start_event  = mb_start & ~start_level;
  assign charge_event = mb_charge & ~charge_level;

  // --------------------------------------------------------------------------
  // Report intake
  // --------------------------------------------------------------------------

  logic [4:0]  outstanding;
  logic [4:0]  unreported;
  logic [4:0]  unreported_next;
  logic [7:0]  oldest_tag;
  logic        take;
  logic [15:0] actual [8];

  assign take = report_valid && (outstanding != 5'd0) && (report_tag == oldest_tag);

  assign unreported_next = unreported + {4'd0, start_event} - {4'd0, take};

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= 5'd0;
      unreported  <= 5'd0;
      oldest_tag  <= 8'd0;
      dropped     <= 16'd0;
      budget_ok   <= 1'b0;
    end else begin
      outstanding <= outstanding + {4'd0, fire} - {4'd0, take};
      unreported  <= unreported_next;
      budget_ok   <= (unreported_next < {1'b0, K});
      if (take) begin
        oldest_tag <= oldest_tag + 8'd1;
      end
      if (report_valid && !take && dropped != 16'hFFFF) begin
        dropped <= dropped + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      actual[oldest_tag[2:0]] <= report_bits;
    end
  end

  // --------------------------------------------------------------------------
  // Charge
  // --------------------------------------------------------------------------

  logic [2:0]         start_index;
  logic [2:0]         current_index;
  logic [11:0]        estimate [8];
  logic [15:0]        target;
  logic signed [16:0] charge_amount;
  logic               charge_due;

  always_ff @(posedge clk) begin
    if (charge_event) begin
      estimate[current_index] <= est_bits;
      charge_amount           <= $signed({5'd0, est_bits}) - $signed({1'b0, target});
    end
  end

  // --------------------------------------------------------------------------
  // Start: report application
  // --------------------------------------------------------------------------

  // A row start clears the deficit, so every report of an earlier row is
  // passed over. Inside a row the lag from the last applied MB is then at
  // most K, and one report is applied for each start once it reaches K.
  logic [2:0]         apply_index;
  logic [3:0]         lag;
  logic               row_start;
  logic               apply_due;
  logic signed [16:0] correction;
  logic [3:0]         shift_held;
  logic [5:0]         qp_init_held;
  logic [5:0]         qp_min_held;
  logic [5:0]         qp_max_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_index   <= 3'd0;
      current_index <= 3'd0;
      apply_index   <= 3'd0;
      lag           <= 4'd0;
      row_start     <= 1'b0;
      apply_due     <= 1'b0;
      charge_due    <= 1'b0;
    end else begin
      row_start  <= 1'b0;
      apply_due  <= 1'b0;
      charge_due <= charge_event;
      if (start_event) begin
        start_index   <= start_index + 3'd1;
        current_index <= start_index;
        if (x == 8'd0) begin
          row_start   <= 1'b1;
          apply_index <= start_index;
          lag         <= 4'd1;
        end else if (lag >= K) begin
          apply_due   <= 1'b1;
          apply_index <= apply_index + 3'd1;
        end else begin
          lag <= lag + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_event) begin
      correction   <= $signed({1'b0, actual[apply_index]}) - $signed({5'd0, estimate[apply_index]});
      target       <= T;
      shift_held   <= shift;
      qp_init_held <= qp_init;
      qp_min_held  <= qp_min;
      qp_max_held  <= qp_max;
    end
  end

  // --------------------------------------------------------------------------
  // Deficit
  // --------------------------------------------------------------------------

  logic signed [25:0] deficit;
  logic signed [17:0] adjustment;
  logic               clear_due;

  // A charge and the next start may fall in one cycle, so both amounts are
  // summed first. A row start discards the charge, which belongs to the row
  // before.
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_due <= 1'b0;
    end else begin
      clear_due <= row_start;
    end
  end

  always_ff @(posedge clk) begin
    adjustment <= (apply_due ? 18'(correction) : 18'sd0) + (charge_due ? 18'(charge_amount) : 18'sd0);
  end

  always_ff @(posedge clk) begin
    if (rst || clear_due) begin
      deficit <= 26'sd0;
    end else begin
      deficit <= deficit + 26'(adjustment);
    end
  end

  // --------------------------------------------------------------------------
  // QP pipeline
  // --------------------------------------------------------------------------

  logic [5:0]         stage;
  logic signed [25:0] shifted;
  logic signed [26:0] unclamped;
  logic [5:0]         qp_formula;
  logic [5:0]         qp_clamped;
  logic [6:0]         lambda_next;

  // stage[i] is set i + 1 cycles after the start event. The deficit is
  // final from stage[2] on, and QP and lambda change at stage[5].
  always_ff @(posedge clk) begin
    if (rst) begin
      stage <= 6'd0;
    end else begin
      stage <= {stage[4:0], start_event};
    end
  end

  always_ff @(posedge clk) begin
    shifted   <= deficit >>> shift_held;
    unclamped <= $signed({21'd0, qp_init_held}) + 27'(shifted);
  end

  always_comb begin
    if (qp_min_held > qp_max_held) begin
      qp_formula = qp_max_held;
    end else if (unclamped < $signed({21'd0, qp_min_held})) begin
      qp_formula = qp_min_held;
    end else if (unclamped > $signed({21'd0, qp_max_held})) begin
      qp_formula = qp_max_held;
    end else begin
      qp_formula = unclamped[5:0];
    end
  end

  // Step limit inside a row. qp still holds the MB before until stage[5].
  // lag is 1 from a row start to the next start and at least 2 otherwise,
  // since K is never below 2, so it stands in for a row flag.
  always_ff @(posedge clk) begin
    if (lag == 4'd1) begin
      qp_clamped <= qp_formula;
    end else if ({1'b0, qp_formula} > {1'b0, qp} + 7'd2) begin
      qp_clamped <= qp + 6'd2;
    end else if ({1'b0, qp_formula} + 7'd2 < {1'b0, qp}) begin
      qp_clamped <= qp - 6'd2;
    end else begin
      qp_clamped <= qp_formula;
    end
  end

  // QP and lambda change together and hold until the next start
  always_ff @(posedge clk) begin
    if (rst) begin
      qp     <= 6'd0;
      lambda <= 7'd1;
    end else if (stage[5]) begin
      qp     <= qp_clamped;
      lambda <= lambda_next;
    end
  end

  always_comb begin
    case (qp_clamped)
      6'd16, 6'd17, 6'd18, 6'd19: lambda_next = 7'd2;
      6'd20, 6'd21, 6'd22:        lambda_next = 7'd3;
      6'd23, 6'd24, 6'd25:        lambda_next = 7'd4;
      6'd26:                      lambda_next = 7'd5;
      6'd27, 6'd28:               lambda_next = 7'd6;
      6'd29:                      lambda_next = 7'd7;
      6'd30:                      lambda_next = 7'd8;
      6'd31:                      lambda_next = 7'd9;
      6'd32:                      lambda_next = 7'd10;
      6'd33:                      lambda_next = 7'd11;
      6'd34:                      lambda_next = 7'd13;
      6'd35:                      lambda_next = 7'd14;
      6'd36:                      lambda_next = 7'd16;
      6'd37:                      lambda_next = 7'd18;
      6'd38:                      lambda_next = 7'd20;
      6'd39:                      lambda_next = 7'd23;
      6'd40:                      lambda_next = 7'd25;
      6'd41:                      lambda_next = 7'd29;
      6'd42:                      lambda_next = 7'd32;
      6'd43:                      lambda_next = 7'd36;
      6'd44:                      lambda_next = 7'd40;
      6'd45:                      lambda_next = 7'd45;
      6'd46:                      lambda_next = 7'd51;
      6'd47:                      lambda_next = 7'd57;
      6'd48:                      lambda_next = 7'd64;
      6'd49:                      lambda_next = 7'd72;
      6'd50:                      lambda_next = 7'd81;
      6'd51:                      lambda_next = 7'd91;
      default:                    lambda_next = 7'd1;
    endcase
  end

endmodule
