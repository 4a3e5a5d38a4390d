// Per-plane sample counts of one code-block, taken from its stripe columns.
module estimator_count
  import matane_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         in_valid,
  input  logic                         in_first,
  input  logic                         in_last,
  input  logic [63:0]                  in_data,
  input  logic [4:0]                   in_width,
  input  logic [4:0]                   in_height,
  output logic                         count_end,   // last step, added at the next edge
  output logic [3:0]                   count_top,   // top plane plus one
  output logic [MAG_PLANES*3-1:0]      count_step,  // last step of the SIG counts
  output logic [MAG_PLANES*10-1:0]     count_sig,   // top == p
  output logic [(MAG_PLANES-1)*10-1:0] count_nbr,   // top <= p < nbr
  output logic [(MAG_PLANES-1)*10-1:0] count_sign   // top == p < nbr
);

  localparam int P = MAG_PLANES;

  // Top plane plus one of a magnitude, 0 for zero.
  function automatic logic [3:0] top_code(input logic [14:0] magnitude);
    logic [3:0] code;
    code = 4'd0;
    for (int b = 0; b < 15; b++) begin
      if (magnitude[b]) begin
        code = 4'(b + 1);
      end
    end
    return code;
  endfunction

  // Thermometer of a code, bit p set when top >= p.
  function automatic logic [P:0] thermometer(input logic [3:0] code);
    logic [P:0] level;
    for (int p = 0; p <= P; p++) begin
      level[p] = (code > 4'(p));
    end
    return level;
  endfunction

  // Code of a thermometer, read bit by bit instead of by priority.
  function automatic logic [3:0] thermometer_code(input logic [P:0] level);
    logic [3:0] code;
    code = '0;
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j * (2 << k) < 16; j++) begin
        code[k] = code[k] | (level[j * (2 << k) + (1 << k) - 1] & ~level[(j + 1) * (2 << k) - 1]);
      end
    end
    return code;
  endfunction

  // Number of set bits among five, as two full adders and a half adder.
  function automatic logic [2:0] ones(input logic [4:0] bits);
    logic first_sum;
    logic first_carry;
    logic second_sum;
    logic second_carry;
    first_sum = bits[0] ^ bits[1] ^ bits[2];
    first_carry = (bits[0] & bits[1]) | (bits[0] & bits[2]) | (bits[1] & bits[2]);
    second_sum = first_sum ^ bits[3] ^ bits[4];
    second_carry = (first_sum & bits[3]) | (first_sum & bits[4]) | (bits[3] & bits[4]);
    return {first_carry & second_carry, first_carry ^ second_carry, second_sum};
  endfunction

  // Counter plus a step of up to five, as a ripple to keep the counters small.
  function automatic logic [9:0] accumulate(input logic [9:0] total, input logic [2:0] step);
    logic [9:0] sum;
    logic       carry;
    carry = 1'b0;
    for (int b = 0; b < 10; b++) begin
      logic addend;
      addend = (b < 3) ? step[b] : 1'b0;
      sum[b] = total[b] ^ addend ^ carry;
      carry = (total[b] & addend) | (total[b] & carry) | (addend & carry);
    end
    return sum;
  endfunction

  // BLOCK SIZE AND COLUMN INDEX
  logic [4:0] width_last;
  logic [4:0] height_last;
  logic [7:0] right_column;          // column of the newest input, 255 after reset
  logic [7:0] column_index;
  logic [4:0] width_now;
  logic [4:0] height_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      width_last <= '0;
      height_last <= '0;
    end else if (in_valid && in_first) begin
      width_last <= in_width;
      height_last <= in_height;
    end
  end

  assign column_index = in_first ? 8'd0 : right_column + 8'd1;
  assign width_now = in_first ? in_width : width_last;
  assign height_now = in_first ? in_height : height_last;

  // INPUT CODES
  // Samples outside the block are forced to zero so that they never act as neighbours.
  logic [4:0]      column_x;
  logic [2:0]      column_stripe;
  logic [3:0][3:0] input_code;

  assign column_x = column_index[4:0];
  assign column_stripe = column_index[7:5];

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      if ((column_x <= width_now) && ({column_stripe, 2'(r)} <= height_now)) begin
        input_code[r] = top_code(in_data[16*r +: 15]);
      end else begin
        input_code[r] = 4'd0;
      end
    end
  end

  // TOP PLANE
  logic [P:0] seen_level;
  logic [P:0] column_level;

  assign column_level = thermometer(input_code[0]) | thermometer(input_code[1])
                      | thermometer(input_code[2]) | thermometer(input_code[3]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_level <= '0;
    end else if (in_valid) begin
      seen_level <= (in_first ? '0 : seen_level) | column_level;
    end
  end

  assign count_top = thermometer_code(seen_level);

  // COLUMN WINDOW
  // A block's last column is pushed through by one extra shift, which needs no input.
  logic            flush;
  logic            advance;
  logic [3:0][3:0] right_code;
  logic [3:0][3:0] center_code;
  logic [3:0][3:0] left_code;
  logic [7:0]      center_column;
  logic            right_real;
  logic            count_center;

  assign advance = in_valid | flush;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush <= 1'b0;
      right_real <= 1'b0;
      count_center <= 1'b0;
    end else begin
      flush <= in_valid & in_last;
      if (advance) begin
        right_real <= in_valid;
      end
      count_center <= advance & right_real;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      right_code <= '0;
      right_column <= 8'd255;
    end else if (in_valid) begin
      right_code <= input_code;
      right_column <= column_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      center_code <= '0;
      left_code <= '0;
      center_column <= '0;
    end else if (advance) begin
      center_code <= right_code;
      left_code <= center_code;
      center_column <= right_column;
    end
  end

  // LINE OF LAST ROWS
  // Entry 31 is the row above the centre column, entry 30 the one to its right, and the
  // entry that left the line last is the one to its left.
  logic [31:0][3:0] line_top;
  logic [31:0][3:0] line_partial;
  logic [3:0]       line_gone;
  logic [3:0]       partial_code;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_top <= '0;
      line_partial <= '0;
      line_gone <= '0;
    end else if (count_center) begin
      line_top <= {line_top[30:0], center_code[3]};
      line_partial <= {line_partial[30:0], partial_code};
      line_gone <= line_top[31];
    end
  end

  // NEIGHBOURHOODS
  logic [4:0]   x;
  logic [2:0]   stripe;
  logic         has_left;
  logic         has_right;
  logic         has_above;
  logic [3:0]   row_in;
  logic         above_in;
  logic [P:0]   level_left [4];
  logic [P:0]   level_center [4];
  logic [P:0]   level_right [4];
  logic [P:0]   level_above_left;
  logic [P:0]   level_above;
  logic [P:0]   level_above_right;
  logic [P:0]   level_above_partial;
  logic [P:0]   partial_level;
  logic [P:0]   sample_level [5];
  logic [P:0]   neighbour_level [5];
  logic [4:0]   sample_in;

  assign x = center_column[4:0];
  assign stripe = center_column[7:5];
  assign has_left = (x != 5'd0);
  assign has_right = (x != 5'd31);
  assign has_above = (stripe != 3'd0);

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      row_in[r] = (x <= width_last) && ({stripe, 2'(r)} <= height_last);
      level_center[r] = thermometer(center_code[r]);
      level_left[r] = thermometer(has_left ? left_code[r] : 4'd0);
      level_right[r] = thermometer(has_right ? right_code[r] : 4'd0);
    end
  end

  assign above_in = has_above && (x <= width_last) && ({stripe - 3'd1, 2'd3} <= height_last);
  assign level_above = thermometer(has_above ? line_top[31] : 4'd0);
  assign level_above_partial = thermometer(has_above ? line_partial[31] : 4'd0);
  assign level_above_left = thermometer((has_above && has_left) ? line_gone : 4'd0);
  assign level_above_right = thermometer((has_above && has_right) ? line_top[30] : 4'd0);

  assign partial_level = level_left[2] | level_center[2] | level_right[2] | level_left[3] | level_right[3];
  assign partial_code = thermometer_code(partial_level);

  // Sample 0 is the last row of the stripe above, samples 1 to 3 rows 0 to 2, and sample 4
  // row 3, which counts here only in the bottom stripe and otherwise waits in the line.
  assign sample_level[0] = level_above;
  assign neighbour_level[0] = level_above_partial | level_left[0] | level_center[0] | level_right[0];
  assign sample_in[0] = count_center && above_in;

  assign sample_level[1] = level_center[0];
  assign neighbour_level[1] = level_above_left | level_above | level_above_right | level_left[0] | level_right[0]
                            | level_left[1] | level_center[1] | level_right[1];
  assign sample_in[1] = count_center && row_in[0];

  assign sample_level[2] = level_center[1];
  assign neighbour_level[2] = level_left[0] | level_center[0] | level_right[0] | level_left[1] | level_right[1]
                            | level_left[2] | level_center[2] | level_right[2];
  assign sample_in[2] = count_center && row_in[1];

  assign sample_level[3] = level_center[2];
  assign neighbour_level[3] = level_left[1] | level_center[1] | level_right[1] | level_left[2] | level_right[2]
                            | level_left[3] | level_center[3] | level_right[3];
  assign sample_in[3] = count_center && row_in[2];

  assign sample_level[4] = level_center[3];
  assign neighbour_level[4] = partial_level;
  assign sample_in[4] = count_center && row_in[3] && (stripe == 3'd7);

  // CLASSES AND PARTIAL SUMS
  logic [4:0]          hit_sig [P];
  logic [4:0]          hit_nbr [P-1];
  logic [4:0]          hit_sign [P-1];
  logic [P-1:0][2:0]   step_sig;
  logic [P-2:0][2:0]   step_nbr;
  logic [P-2:0][2:0]   step_sign;
  logic                step_first;
  logic                step_last;

  always_comb begin
    for (int p = 0; p < P; p++) begin
      for (int i = 0; i < 5; i++) begin
        hit_sig[p][i] = sample_in[i] & sample_level[i][p] & ~sample_level[i][p+1];
      end
    end
    for (int p = 0; p < P - 1; p++) begin
      for (int i = 0; i < 5; i++) begin
        hit_nbr[p][i] = sample_in[i] & ~sample_level[i][p+1] & neighbour_level[i][p+1];
        hit_sign[p][i] = hit_sig[p][i] & neighbour_level[i][p+1];
      end
    end
  end

  // Samples count only while a column is at the centre, so idle cycles add zero and the
  // counters need no enable.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_sig <= '0;
      step_nbr <= '0;
      step_sign <= '0;
      step_first <= 1'b0;
      step_last <= 1'b0;
    end else begin
      for (int p = 0; p < P; p++) begin
        step_sig[p] <= ones(hit_sig[p]);
      end
      for (int p = 0; p < P - 1; p++) begin
        step_nbr[p] <= ones(hit_nbr[p]);
        step_sign[p] <= ones(hit_sign[p]);
      end
      step_first <= count_center && (center_column == 8'd0);
      step_last <= count_center && (center_column == 8'd255);
    end
  end

  // COUNTERS
  // A count can only reach 1,024 when every sample of the block is in it. NBR and SIGN never
  // can, and SIG only on the top plane, whose count is read before its last step is added.
  // Ten bits therefore hold every count that is read.
  logic [P-1:0][9:0] total_sig;
  logic [P-2:0][9:0] total_nbr;
  logic [P-2:0][9:0] total_sign;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_sig <= '0;
      total_nbr <= '0;
      total_sign <= '0;
    end else begin
      for (int p = 0; p < P; p++) begin
        total_sig[p] <= accumulate(step_first ? 10'd0 : total_sig[p], step_sig[p]);
      end
      for (int p = 0; p < P - 1; p++) begin
        total_nbr[p] <= accumulate(step_first ? 10'd0 : total_nbr[p], step_nbr[p]);
        total_sign[p] <= accumulate(step_first ? 10'd0 : total_sign[p], step_sign[p]);
      end
    end
  end

  assign count_end = step_last;
  assign count_step = step_sig;
  assign count_sig = total_sig;
  assign count_nbr = total_nbr;
  assign count_sign = total_sign;

endmodule
