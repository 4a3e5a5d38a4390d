// Slope pipeline: bins and gains of two passes a beat, and the running search for the truncation point.
module rate_search
  import matane_pkg::*;
  import rate_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,   // from the pin flop, copied here

  // BEATS
  input  logic                beat_valid,
  input  logic                beat_first,
  input  logic                beat_last,
  input  logic [EST_BITS-1:0] beat_data,
  input  logic [7:0]          threshold,   // held for the whole block
  input  logic [7:0]          reference,   // curve reference, held for the whole block
  input  logic [12:0]         limit,       // needed from the fourth cycle of the block

  // HISTOGRAM ADDITIONS
  output logic [1:0]          add_valid,
  output logic [7:0]          add_bin [2],
  output logic [12:0]         add_length [2],

  // RESULT
  output logic                finish,        // last comparison, for the port flops
  output logic [5:0]          finish_passes,
  output logic                done,
  output logic [12:0]         done_length,   // within LIM, so at most 7680
  output logic [12:0]         done_predicted
);

  // RESET COPY
  logic reset_n;

  (* keep *) always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  localparam logic [12:0] SEGMENT_LIMIT = 13'd7680;

  // DECODE AND LOGARITHMS
  // Slot 0 is the low half of a beat and slot 1 the high half. Beat 0 carries the block
  // information in the low half, which then counts as an empty pass.
  logic [9:0]  weight_block;
  logic [9:0]  weight;
  logic [27:0] slot [2];

  assign weight = beat_first ? beat_data[10:1] : weight_block;
  assign slot[0] = beat_first ? 28'd0 : beat_data[27:0];
  assign slot[1] = beat_data[55:28];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      weight_block <= '0;
    end else if (beat_valid && beat_first) begin
      weight_block <= beat_data[10:1];
    end
  end

  logic        log_valid;
  logic        log_first;
  logic        log_last;
  logic [12:0] log_length [2];
  logic [7:0]  log_distortion [2];   // EXP8 argument of the distortion term
  logic        log_distortion_on [2];
  logic [7:0]  log_penalty [2];      // EXP8 argument of the length term
  logic        log_above [2];        // bin above the curve reference

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      log_valid <= 1'b0;
      log_first <= 1'b0;
      log_last <= 1'b0;
      for (int i = 0; i < 2; i++) begin
        log_length[i] <= '0;
        log_distortion[i] <= '0;
        log_distortion_on[i] <= 1'b0;
        log_penalty[i] <= '0;
        log_above[i] <= 1'b0;
        add_bin[i] <= '0;
        add_length[i] <= '0;
      end
      add_valid <= '0;
    end else begin
      log_valid <= beat_valid;
      log_first <= beat_first;
      log_last <= beat_last;
      for (int i = 0; i < 2; i++) begin
        logic [12:0] length;
        logic [8:0]  log_d;
        logic        dv;
        logic [6:0]  log_l;
        logic signed [11:0] slope;
        logic signed [11:0] gain_x;
        logic [7:0]  bin;
        length = slot[i][12:0];
        log_d = slot[i][21:13];
        dv = slot[i][22];
        log_l = (length == '0) ? 7'd0 : log8(16'(length));
        slope = 12'(log_d) + 12'(signed'(weight)) - 12'(log_l) + 12'sd64;
        gain_x = 12'(log_d) + 12'(signed'(weight)) - 12'(threshold) + 12'sd128;
        if (!dv) begin
          bin = 8'd0;
        end else if (slope < 0) begin
          bin = 8'd0;
        end else if (slope > 12'sd255) begin
          bin = 8'd255;
        end else begin
          bin = slope[7:0];
        end
        log_length[i] <= length;
        log_distortion_on[i] <= dv && (gain_x >= 0);
        log_distortion[i] <= (gain_x > 12'sd216) ? 8'd216 : gain_x[7:0];
        log_penalty[i] <= {1'b0, log_l} + 8'd64;
        log_above[i] <= (bin > reference);
        add_valid[i] <= beat_valid && (length != '0);
        add_bin[i] <= bin;
        add_length[i] <= length;
      end
    end
  end

  // GAINS
  logic               gain_valid;
  logic               gain_first;
  logic               gain_last;
  logic signed [35:0] gain [2];
  logic [12:0]        gain_length [2];
  logic [13:0]        gain_above;        // length of this beat's passes above the reference

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      gain_valid <= 1'b0;
      gain_first <= 1'b0;
      gain_last <= 1'b0;
      for (int i = 0; i < 2; i++) begin
        gain[i] <= '0;
        gain_length[i] <= '0;
      end
      gain_above <= '0;
    end else begin
      gain_valid <= log_valid;
      gain_first <= log_first;
      gain_last <= log_last;
      for (int i = 0; i < 2; i++) begin
        logic [34:0] distortion;
        logic [34:0] penalty;
        distortion = log_distortion_on[i] ? exp8(log_distortion[i]) : 35'd0;
        penalty = (log_length[i] != '0) ? exp8(log_penalty[i]) : 35'd0;
        gain[i] <= signed'({1'b0, distortion}) - signed'({1'b0, penalty});
        gain_length[i] <= log_length[i];
      end
      gain_above <= (log_above[0] ? 14'(log_length[0]) : 14'd0) + (log_above[1] ? 14'(log_length[1]) : 14'd0);
    end
  end

  // RUNNING SUMS
  // The sums after slot 1 are the running totals of the block. They clear once the block's
  // last beat has been compared, so a block starts from zero without a select in the adders.
  logic               sum_valid;
  logic               sum_last;
  logic signed [40:0] sum_gain [2];      // J after slot 0 and after slot 1
  logic [17:0]        sum_length [2];    // C after slot 0 and after slot 1
  logic [5:0]         sum_count [2];     // pass count n of each slot
  logic [17:0]        predicted_total;
  logic               rising;            // slot 1 gains, so J after slot 1 exceeds J after slot 0

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sum_valid <= 1'b0;
      sum_last <= 1'b0;
      rising <= 1'b0;
      for (int i = 0; i < 2; i++) begin
        sum_gain[i] <= '0;
        sum_length[i] <= '0;
        sum_count[i] <= '0;
      end
      predicted_total <= '0;
    end else begin
      sum_valid <= gain_valid;
      sum_last <= gain_last;
      rising <= (gain[1] > 36'sd0);
      if (gain_valid) begin
        sum_gain[0] <= sum_gain[1] + 41'(gain[0]);
        sum_gain[1] <= sum_gain[1] + 41'(gain[0]) + 41'(gain[1]);
        sum_length[0] <= sum_length[1] + 18'(gain_length[0]);
        sum_length[1] <= sum_length[1] + 18'(gain_length[0]) + 18'(gain_length[1]);
        sum_count[0] <= sum_count[1] + 6'd1;
        sum_count[1] <= gain_first ? 6'd1 : sum_count[1] + 6'd2;
        predicted_total <= predicted_total + 18'(gain_above);
      end else if (sum_valid && sum_last) begin
        for (int i = 0; i < 2; i++) begin
          sum_gain[i] <= '0;
          sum_length[i] <= '0;
          sum_count[i] <= '0;
        end
        predicted_total <= '0;
      end
    end
  end

  // Streams are always more than a beat apart, so the clear never meets a first beat.
  always_ff @(posedge clk) begin
    if (reset_n && gain_valid && gain_first) begin
      assert (sum_gain[1] == '0 && sum_length[1] == '0 && predicted_total == '0)
        else $error("block starts before the last block's sums have cleared");
    end
  end

  // RUNNING COMPARISON
  // Slot 0 of beat 0 is the block information; its sums equal the base, so the strict
  // comparison never takes it. The best so far clears with the last beat, as the sums do.
  logic signed [40:0] best_gain;
  logic [5:0]         best_count;
  logic [17:0]        best_length;
  logic               take [2];
  logic               fits [2];
  logic signed [40:0] after_gain;
  logic [5:0]         after_count;
  logic [17:0]        after_length;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      fits[i] = (sum_length[i] <= 18'(limit));
    end
    take[0] = fits[0] && (sum_gain[0] > best_gain);
    take[1] = fits[1] && (take[0] ? rising : (sum_gain[1] > best_gain));
    after_gain = take[1] ? sum_gain[1] : take[0] ? sum_gain[0] : best_gain;
    after_count = take[1] ? sum_count[1] : take[0] ? sum_count[0] : best_count;
    after_length = take[1] ? sum_length[1] : take[0] ? sum_length[0] : best_length;
  end

  assign finish = sum_valid && sum_last;
  assign finish_passes = after_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      best_gain <= '0;
      best_count <= '0;
      best_length <= '0;
      done <= 1'b0;
      done_length <= '0;
      done_predicted <= '0;
    end else begin
      if (sum_valid && sum_last) begin
        best_gain <= '0;
        best_count <= '0;
        best_length <= '0;
      end else if (sum_valid) begin
        best_gain <= after_gain;
        best_count <= after_count;
        best_length <= after_length;
      end
      done <= sum_valid && sum_last;
      if (sum_valid && sum_last) begin
        done_length <= after_length[12:0];
        done_predicted <= (predicted_total > 18'(SEGMENT_LIMIT)) ? SEGMENT_LIMIT : predicted_total[12:0];
      end
    end
  end

endmodule
