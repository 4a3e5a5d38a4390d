// Frame sequence, budget, spend curve and threshold of the rate partition.
module rate_control (
  input  logic        clk,
  input  logic        rst_n,             // from the pin flop, copied here

  // BLOCK START, AT BEAT 0
  input  logic        block_start,
  input  logic        block_frame_start,
  input  logic [23:0] cfg_frame_cap,
  input  logic [13:0] cfg_blocks_per_frame,
  input  logic [7:0]  cfg_start_threshold,

  // SEARCH SETTINGS
  output logic [7:0]  threshold,
  output logic [7:0]  reference,
  output logic [12:0] limit,
  output logic        block_framed,

  // SEARCH RESULT
  input  logic        done,
  input  logic [12:0] done_length,
  input  logic [12:0] done_predicted,

  // ACTUAL LENGTHS
  input  logic        act_valid,
  input  logic [1:0]  act_frame,
  input  logic [10:0] act_bytes,

  // HISTOGRAM
  output logic        swap,
  output logic        scan_start,
  output logic [29:0] scan_budget,
  input  logic        scan_done,
  input  logic        scan_hit,
  input  logic [7:0]  scan_bin,
  output logic        entry_valid,
  output logic [5:0]  entry_word,
  output logic [29:0] entry_value,
  output logic        curve_request,
  output logic [5:0]  curve_word,
  input  logic        curve_ready,
  input  logic [29:0] curve_value
);

  localparam logic [12:0] SEGMENT_LIMIT = 13'd7680;
  localparam logic [11:0] RATIO_RESET = 12'd1024;

  // RESET COPIES
  // One for the budget and limit, one for the sequence.
  logic reset_budget_n;
  logic reset_n;

  (* keep *) always_ff @(posedge clk) begin
    reset_budget_n <= rst_n;
  end

  (* keep *) always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  logic        frame_start;

  assign frame_start = block_start && block_frame_start;

  // SETTINGS AND THRESHOLDS
  logic        threshold_set;
  logic [7:0]  current_threshold;
  logic [7:0]  start_threshold;
  logic        hit_valid;
  logic [7:0]  hit_threshold;
  logic [7:0]  predicted_threshold;  // T_pred
  logic [23:0] guarded_cap;          // FRAME_CAP less its guard band
  logic [13:0] blocks_per_frame;
  logic [8:0]  interval;             // Q

  // FRAME STATE
  logic        framed;
  logic [1:0]  frame_low;
  logic [1:0]  frame_starts;         // saturates at 3
  logic [11:0] ratio;                // K
  logic [29:0] budget;               // B
  logic [29:0] spent;                // S
  logic [31:0] target;               // X
  logic [29:0] predicted;            // Pc
  logic [1:0]  block_index;          // saturates at 2
  logic [8:0]  phase;
  logic [6:0]  checkpoint;           // completed intervals, saturates at 64
  logic [13:0] straight_left;

  // FRAMES IN FLIGHT
  // Only the running frame and the one before it can have returns out, because a frame
  // start finds the frame two back complete.
  logic [7:0]  outstanding_current;
  logic [7:0]  outstanding_closed;
  logic [29:0] estimated_current;    // E, bits
  logic [29:0] estimated_closed;
  logic [29:0] actual_current;       // A, bytes
  logic [29:0] actual_closed;
  logic        return_current;
  logic        return_closed;

  assign return_current = act_valid && act_frame == frame_low;
  assign return_closed = act_valid && act_frame == frame_low - 2'd1;

  // CURVES BY ROLE
  // m and P64 of the accumulating macro's frame and of the previous frame. They move with
  // the frame at its start, as the valid vectors do.
  logic [6:0]  current_entries;      // m
  logic [29:0] current_end;          // P64
  logic [6:0]  previous_entries;
  logic [29:0] previous_end;

  // SEARCH SETTINGS
  logic [29:0] unspent;              // B - S, kept as a register
  logic [29:0] budget_next;

  assign threshold = current_threshold;
  assign reference = (block_index < 2'd2) ? current_threshold : predicted_threshold;
  assign scan_budget = budget;

  // BUDGET PRODUCT
  // B of a new frame is ready three cycles after its start, in time for the comparison of
  // block 0's first beat.
  logic [2:0]  budget_stage;
  logic [29:0] budget_low;
  logic [29:0] budget_high;

  always_ff @(posedge clk) begin
    if (!reset_budget_n) begin
      budget_stage <= '0;
      budget_low <= '0;
      budget_high <= '0;
      budget <= '0;
    end else begin
      budget_stage[0] <= frame_start;
      budget_stage[1] <= budget_stage[0];
      budget_stage[2] <= budget_stage[1];
      budget_low <= 30'(guarded_cap) * 30'(ratio[5:0]);
      budget_high <= 30'(guarded_cap) * 30'(ratio[11:6]);
      if (budget_stage[1]) begin
        budget <= budget_next;
      end
    end
  end

  assign budget_next = 30'(({6'd0, budget_high} << 6) + {6'd0, budget_low} >> 7);

  // S restarts at a frame start, and B follows two cycles later. LIM can never be passed, so
  // the unspent budget only saturates in principle.
  always_ff @(posedge clk) begin
    if (!reset_budget_n) begin
      unspent <= '0;
      limit <= SEGMENT_LIMIT;
    end else begin
      if (frame_start) begin
        unspent <= budget;
      end else if (budget_stage[1]) begin
        unspent <= budget_next;
      end else if (done && framed) begin
        unspent <= (unspent >= 30'(done_length)) ? unspent - 30'(done_length) : 30'd0;
      end
      if (!block_framed || unspent > 30'(SEGMENT_LIMIT)) begin
        limit <= SEGMENT_LIMIT;
      end else begin
        limit <= unspent[12:0];
      end
    end
  end

  // UNIT SHIFT
  // B and BLOCKS_PER_FRAME settle long before the first correction, so sh is formed over two
  // registered steps.
  logic [4:0] budget_log;
  logic [4:0] blocks_log;
  logic [4:0] unit_shift;            // sh

  always_ff @(posedge clk) begin
    logic [4:0] budget_top;
    logic [4:0] blocks_top;
    budget_top = '0;
    for (int b = 0; b < 30; b++) begin
      if (budget[b]) budget_top = 5'(b);
    end
    blocks_top = '0;
    for (int b = 0; b < 14; b++) begin
      if (blocks_per_frame[b]) blocks_top = 5'(b);
    end
    if (!reset_budget_n) begin
      budget_log <= '0;
      blocks_log <= '0;
      unit_shift <= '0;
    end else begin
      budget_log <= budget_top;
      blocks_log <= blocks_top;
      unit_shift <= ({1'b0, budget_log} + 6'd1 > {1'b0, blocks_log}) ? budget_log + 5'd1 - blocks_log : 5'd0;
    end
  end

  // SERIAL UNITS
  // One divider serves the straight step, R and K, and one multiplier the curve scale and
  // the curve steps. A result goes to the request that started it. A frame start drops
  // every request still open, since K of the frame two back must be ready by then.
  localparam logic [1:0] OWNER_NONE = 2'd0;
  localparam logic [1:0] OWNER_STRAIGHT = 2'd1;
  localparam logic [1:0] OWNER_SCALE = 2'd2;
  localparam logic [1:0] OWNER_RATIO = 2'd3;

  logic        divide_start;
  logic [38:0] divide_remainder;
  logic [30:0] divide_low;
  logic [4:0]  divide_steps;
  logic [38:0] divide_divisor;
  logic        divide_busy;
  logic        divide_done;
  logic [30:0] divide_quotient;
  logic [1:0]  divide_owner;
  logic        multiply_start;
  logic [30:0] multiply_multiplicand;
  logic [29:0] multiply_multiplier;
  logic        multiply_busy;
  logic        multiply_done;
  logic [61:0] multiply_product;
  logic        multiply_curve;       // the running product is a curve step

  rate_divider u_divider (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (divide_start),
    .remainder_start (divide_remainder),
    .dividend_low    (divide_low),
    .steps           (divide_steps),
    .divisor         (divide_divisor),
    .busy            (divide_busy),
    .done            (divide_done),
    .quotient        (divide_quotient)
  );

  rate_multiplier u_multiplier (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (multiply_start),
    .multiplicand (multiply_multiplicand),
    .multiplier   (multiply_multiplier),
    .busy         (multiply_busy),
    .done         (multiply_done),
    .product      (multiply_product)
  );

  // FRAME LINE
  typedef enum logic [2:0] {
    SETUP_IDLE,
    SETUP_BUDGET,
    SETUP_SCAN,
    SETUP_PRODUCT,
    SETUP_SCALE
  } setup_t;

  setup_t      setup;
  logic        straight_request;
  logic        straight_done;
  logic        scale_request;
  logic        shaped;
  logic        line_ready;
  logic [30:0] line_step;            // B / BLOCKS_PER_FRAME, or R for a shaped frame

  // K FOR THE FRAME AFTER NEXT
  logic        closed_waiting;
  logic        closed_real;
  logic        ratio_request;
  logic        ratio_next_valid;
  logic [11:0] ratio_next;
  logic        closed_complete;

  assign closed_complete = closed_waiting && (outstanding_closed == '0) && !frame_start;

  // X STEPS WAITING FOR THE LINE
  logic [1:0]  step_count;
  logic [6:0]  step_interval [2];
  logic        step_straight [2];
  logic        step_correct [2];
  logic        step_push;
  logic        step_pop;
  logic        step_slot;
  logic        step_ready;
  logic [31:0] step_value;

  // CURVE STEP d_k
  typedef enum logic [2:0] {
    CURVE_IDLE,
    CURVE_LOW,
    CURVE_HIGH,
    CURVE_MULTIPLY,
    CURVE_WAIT
  } curve_t;

  curve_t      curve_state;
  logic        curve_valid;
  logic        curve_needed;
  logic [6:0]  curve_index;
  logic [31:0] curve_step;
  logic [29:0] curve_difference;     // P(k) first, then P(k+1) - P(k)

  // CORRECTION
  logic        correct_start;
  logic        correct_scale;
  logic        correct_stage;
  logic [31:0] correct_distance;     // |S - X|
  logic [6:0]  error_units;
  logic [6:0]  correct_error;        // error units, saturated at 70
  logic        correct_below;
  logic [7:0]  corrected;

  assign step_push = done && framed;
  assign step_slot = (step_count == 2'd2) || (step_count == 2'd1 && !step_pop);
  assign curve_needed = (step_count != 2'd0) && line_ready && shaped && (step_interval[0] < 7'd64)
                     && !(curve_valid && curve_index == step_interval[0]);
  assign step_ready = line_ready && (step_count != 2'd0)
                   && (!shaped || step_interval[0] >= 7'd64 || (curve_valid && curve_index == step_interval[0]));
  assign step_pop = step_ready && !correct_start && !correct_scale && !correct_stage;
  assign step_value = shaped ? ((step_interval[0] >= 7'd64) ? 32'd0 : curve_step)
                    : (step_straight[0] ? 32'(line_step) : 32'd0);

  // DIVIDER AND MULTIPLIER OPERANDS
  // Operands come from registers that hold still while their owner's operation runs.
  always_comb begin
    case (divide_owner)
      OWNER_SCALE: begin
        divide_remainder = 39'(budget >> 7);
        divide_low = {budget[6:0], 24'd0};
        divide_steps = 5'd31;
        divide_divisor = multiply_product[38:0];
      end
      OWNER_RATIO: begin
        divide_remainder = 39'(estimated_closed >> 5);
        divide_low = {estimated_closed[4:0], 26'd0};
        divide_steps = 5'd12;
        divide_divisor = 39'(actual_closed);
      end
      default: begin
        divide_remainder = '0;
        divide_low = {budget, 1'b0};
        divide_steps = 5'd30;
        divide_divisor = 39'(blocks_per_frame);
      end
    endcase
    multiply_multiplicand = multiply_curve ? line_step : {1'b0, previous_end};
    multiply_multiplier = multiply_curve ? curve_difference : 30'(interval);
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      threshold_set <= 1'b0;
      current_threshold <= '0;
      start_threshold <= '0;
      hit_valid <= 1'b0;
      hit_threshold <= '0;
      predicted_threshold <= '0;
      guarded_cap <= '0;
      blocks_per_frame <= 14'd1;
      interval <= 9'd1;
      framed <= 1'b0;
      block_framed <= 1'b0;
      frame_low <= '0;
      frame_starts <= '0;
      ratio <= RATIO_RESET;
      spent <= '0;
      target <= '0;
      predicted <= '0;
      block_index <= '0;
      phase <= '0;
      checkpoint <= '0;
      straight_left <= '0;
      outstanding_current <= '0;
      outstanding_closed <= '0;
      estimated_current <= '0;
      estimated_closed <= '0;
      actual_current <= '0;
      actual_closed <= '0;
      current_entries <= '0;
      current_end <= '0;
      previous_entries <= '0;
      previous_end <= '0;
      swap <= 1'b0;
      scan_start <= 1'b0;
      entry_valid <= 1'b0;
      entry_word <= '0;
      entry_value <= '0;
      setup <= SETUP_IDLE;
      straight_request <= 1'b0;
      straight_done <= 1'b0;
      scale_request <= 1'b0;
      shaped <= 1'b0;
      line_ready <= 1'b0;
      line_step <= '0;
      closed_waiting <= 1'b0;
      closed_real <= 1'b0;
      ratio_request <= 1'b0;
      ratio_next_valid <= 1'b0;
      ratio_next <= RATIO_RESET;
      divide_start <= 1'b0;
      divide_owner <= OWNER_NONE;
      multiply_start <= 1'b0;
      multiply_curve <= 1'b0;
      step_count <= '0;
      for (int i = 0; i < 2; i++) begin
        step_interval[i] <= '0;
        step_straight[i] <= 1'b0;
        step_correct[i] <= 1'b0;
      end
      curve_state <= CURVE_IDLE;
      curve_valid <= 1'b0;
      curve_index <= '0;
      curve_step <= '0;
      curve_difference <= '0;
      curve_request <= 1'b0;
      curve_word <= '0;
      correct_start <= 1'b0;
      correct_scale <= 1'b0;
      correct_stage <= 1'b0;
      correct_distance <= '0;
      correct_error <= '0;
      correct_below <= 1'b0;
    end else begin
      swap <= 1'b0;
      scan_start <= 1'b0;
      entry_valid <= 1'b0;
      divide_start <= 1'b0;
      multiply_start <= 1'b0;
      curve_request <= 1'b0;
      correct_start <= 1'b0;

      // BLOCK START
      if (block_start) begin
        if (!threshold_set) begin
          threshold_set <= 1'b1;
          current_threshold <= cfg_start_threshold;
          start_threshold <= cfg_start_threshold;
        end
        block_framed <= framed || block_frame_start;
      end

      // SETUP OF THE NEW FRAME
      case (setup)
        SETUP_BUDGET: begin
          if (budget_stage[2]) begin
            scan_start <= 1'b1;
            straight_request <= 1'b1;
            setup <= SETUP_SCAN;
          end
        end
        SETUP_SCAN: begin
          if (scan_done) begin
            if (scan_hit) begin
              hit_valid <= 1'b1;
              hit_threshold <= scan_bin;
              predicted_threshold <= scan_bin;
            end else begin
              predicted_threshold <= hit_valid ? hit_threshold : start_threshold;
            end
            if (scan_hit && previous_end != '0 && {previous_end, 6'd0} >= 36'(budget)) begin
              shaped <= 1'b1;
              multiply_start <= 1'b1;
              multiply_curve <= 1'b0;
              setup <= SETUP_PRODUCT;
            end else begin
              setup <= SETUP_IDLE;
            end
          end
        end
        SETUP_PRODUCT: begin
          if (multiply_done) begin
            scale_request <= 1'b1;
            setup <= SETUP_SCALE;
          end
        end
        default: begin
        end
      endcase

      if (setup == SETUP_IDLE && framed && !line_ready && (shaped ? !scale_request && divide_owner != OWNER_SCALE
                                                                  : straight_done)) begin
        line_ready <= 1'b1;
      end

      // DIVIDER
      if (divide_done) begin
        divide_owner <= OWNER_NONE;
        case (divide_owner)
          OWNER_STRAIGHT: begin
            line_step <= divide_quotient;
            straight_done <= 1'b1;
          end
          OWNER_SCALE: begin
            line_step <= divide_quotient;
            setup <= SETUP_IDLE;
          end
          OWNER_RATIO: begin
            ratio_next <= divide_quotient[11:0];
            ratio_next_valid <= 1'b1;
          end
          default: begin
          end
        endcase
      end else if (!divide_busy && !divide_start && divide_owner == OWNER_NONE) begin
        if (straight_request) begin
          straight_request <= 1'b0;
          divide_start <= 1'b1;
          divide_owner <= OWNER_STRAIGHT;
        end else if (scale_request) begin
          scale_request <= 1'b0;
          divide_start <= 1'b1;
          divide_owner <= OWNER_SCALE;
        end else if (ratio_request) begin
          ratio_request <= 1'b0;
          divide_start <= 1'b1;
          divide_owner <= OWNER_RATIO;
        end
      end

      // K: CLAMPS DIRECTLY, THE MIDDLE RANGE BY DIVISION
      if (closed_complete) begin
        closed_waiting <= 1'b0;
        if (!closed_real || estimated_closed == '0 || actual_closed == '0) begin
          ratio_next <= ratio;
          ratio_next_valid <= 1'b1;
        end else if (35'(estimated_closed) >= {actual_closed, 5'd0}) begin
          ratio_next <= 12'd4095;
          ratio_next_valid <= 1'b1;
        end else if (31'(estimated_closed) < {actual_closed, 1'b0}) begin
          ratio_next <= 12'd256;
          ratio_next_valid <= 1'b1;
        end else begin
          ratio_request <= 1'b1;
        end
      end

      // RETURNS
      if (return_closed) begin
        outstanding_closed <= outstanding_closed - 8'd1;
        actual_closed <= actual_closed + 30'(act_bytes);
      end
      if (return_current) begin
        actual_current <= actual_current + 30'(act_bytes);
      end
      if (done && !return_current) begin
        outstanding_current <= outstanding_current + 8'd1;
      end else if (return_current && !done) begin
        outstanding_current <= outstanding_current - 8'd1;
      end

      // BLOCK DONE
      if (done) begin
        if (framed) begin
          spent <= spent + 30'(done_length);
          estimated_current <= estimated_current + 30'(done_length);
          predicted <= predicted + 30'(done_predicted);
          if (phase + 9'd1 == interval) begin
            phase <= '0;
            if (checkpoint != 7'd64) begin
              checkpoint <= checkpoint + 7'd1;
              entry_valid <= 1'b1;
              entry_word <= checkpoint[5:0];
              entry_value <= predicted + 30'(done_predicted);
              current_entries <= checkpoint + 7'd1;
              if (checkpoint == 7'd63) begin
                current_end <= predicted + 30'(done_predicted);
              end
            end
          end else begin
            phase <= phase + 9'd1;
          end
          if (straight_left != '0) begin
            straight_left <= straight_left - 14'd1;
          end
          block_index <= (block_index == 2'd2) ? 2'd2 : block_index + 2'd1;
        end
      end

      // X STEPS
      if (step_push && !step_pop) begin
        step_count <= step_count + 2'd1;
      end else if (step_pop && !step_push) begin
        step_count <= step_count - 2'd1;
      end
      if (step_pop) begin
        step_interval[0] <= step_interval[1];
        step_straight[0] <= step_straight[1];
        step_correct[0] <= step_correct[1];
        target <= target + step_value;
        correct_start <= step_correct[0];
      end
      if (step_push) begin
        step_interval[step_slot] <= checkpoint;
        step_straight[step_slot] <= (straight_left != '0);
        step_correct[step_slot] <= (block_index != 2'd0);
      end

      // CURVE STEP
      case (curve_state)
        CURVE_IDLE: begin
          if (curve_needed && !multiply_busy && !multiply_start) begin
            curve_valid <= 1'b0;
            curve_index <= step_interval[0];
            curve_state <= CURVE_LOW;
            if (step_interval[0] != 7'd0 && step_interval[0] <= previous_entries) begin
              curve_request <= 1'b1;
              curve_word <= 6'(step_interval[0] - 7'd1);
            end
          end
        end
        CURVE_LOW: begin
          if (curve_index == 7'd0 || curve_index > previous_entries || curve_ready) begin
            curve_difference <= (curve_index == 7'd0) ? 30'd0 : (curve_index > previous_entries) ? previous_end : curve_value;
            curve_state <= CURVE_HIGH;
            if (curve_index + 7'd1 <= previous_entries) begin
              curve_request <= 1'b1;
              curve_word <= curve_index[5:0];
            end
          end
        end
        CURVE_HIGH: begin
          if (curve_index + 7'd1 > previous_entries || curve_ready) begin
            curve_difference <= ((curve_index + 7'd1 > previous_entries) ? previous_end : curve_value) - curve_difference;
            curve_state <= CURVE_MULTIPLY;
          end
        end
        CURVE_MULTIPLY: begin
          multiply_start <= 1'b1;
          multiply_curve <= 1'b1;
          curve_state <= CURVE_WAIT;
        end
        CURVE_WAIT: begin
          if (multiply_done && multiply_curve) begin
            curve_step <= 32'(multiply_product[61:24]);
            curve_valid <= 1'b1;
            curve_state <= CURVE_IDLE;
          end
        end
        default: begin
          curve_state <= CURVE_IDLE;
        end
      endcase

      // CORRECTION
      correct_scale <= correct_start;
      correct_stage <= correct_scale;
      if (correct_start) begin
        correct_distance <= ({2'b00, spent} >= target) ? {2'b00, spent} - target : target - {2'b00, spent};
        correct_below <= ({2'b00, spent} < target);
      end
      if (correct_scale) begin
        correct_error <= error_units;
      end
      if (correct_stage) begin
        current_threshold <= corrected;
      end

      // FRAME START
      // Last in the block so that its resets win over the work of the frame before.
      if (frame_start) begin
        previous_entries <= current_entries;
        previous_end <= (framed && current_entries != 7'd64) ? predicted : current_end;
        current_entries <= '0;
        current_end <= '0;
        guarded_cap <= cfg_frame_cap - (cfg_frame_cap >> 5);
        blocks_per_frame <= (cfg_blocks_per_frame == '0) ? 14'd1 : cfg_blocks_per_frame;
        interval <= 9'((((cfg_blocks_per_frame == '0) ? 15'd1 : 15'(cfg_blocks_per_frame)) + 15'd63) >> 6);
        start_threshold <= cfg_start_threshold;
        outstanding_closed <= outstanding_current + 8'(done) - 8'(return_current);
        estimated_closed <= estimated_current;
        actual_closed <= actual_current + (return_current ? 30'(act_bytes) : 30'd0);
        outstanding_current <= '0;
        estimated_current <= '0;
        actual_current <= '0;
        if (frame_starts >= 2'd2 && ratio_next_valid) begin
          ratio <= ratio_next;
        end
        closed_waiting <= 1'b1;
        closed_real <= framed;
        ratio_next_valid <= 1'b0;
        frame_low <= frame_low + 2'd1;
        frame_starts <= (frame_starts == 2'd3) ? 2'd3 : frame_starts + 2'd1;
        swap <= 1'b1;
        framed <= 1'b1;
        spent <= '0;
        target <= '0;
        predicted <= '0;
        block_index <= '0;
        phase <= '0;
        checkpoint <= '0;
        straight_left <= (cfg_blocks_per_frame == '0) ? 14'd1 : cfg_blocks_per_frame;
        setup <= SETUP_BUDGET;
        straight_request <= 1'b0;
        straight_done <= 1'b0;
        scale_request <= 1'b0;
        shaped <= 1'b0;
        line_ready <= 1'b0;
        step_count <= '0;
        curve_valid <= 1'b0;
        curve_state <= CURVE_IDLE;
        multiply_curve <= 1'b0;
        correct_start <= 1'b0;
        correct_scale <= 1'b0;
        correct_stage <= 1'b0;
        ratio_request <= 1'b0;
        divide_owner <= OWNER_NONE;
      end
    end
  end

  // FRAME TWO BACK
  // The rate partition keeps no estimate streams, so it cannot hold a frame-start block. The
  // dispatcher holds it instead until the frame two back has returned every block.
  always_ff @(posedge clk) begin
    if (reset_n && frame_start && frame_starts != 2'd0) begin
      assert (outstanding_closed == '0 && (frame_starts == 2'd1 || ratio_next_valid))
        else $error("frame start before every block of the frame two back has returned");
    end
    if (reset_n && act_valid) begin
      assert (return_current || return_closed && outstanding_closed != '0)
        else $error("return for a frame with no block out");
    end
  end

  // CORRECTED THRESHOLD
  // Errors of 70 units or more all give the largest step, so they are kept saturated.
  always_comb begin
    logic [31:0] shifted;
    shifted = correct_distance >> unit_shift;
    error_units = (shifted >= 32'd70) ? 7'd70 : shifted[6:0];
  end

  always_comb begin
    logic [8:0] step;
    logic signed [10:0] moved;
    if (correct_error <= 7'd8) begin
      step = 9'(correct_error);
    end else if (correct_error >= 7'd70) begin
      step = 9'd255;
    end else begin
      step = 9'({correct_error, 2'b00} - 9'd24);
    end
    moved = correct_below ? 11'(predicted_threshold) - 11'(step) : 11'(predicted_threshold) + 11'(step);
    if (moved < 0) begin
      corrected = 8'd0;
    end else if (moved > 11'sd255) begin
      corrected = 8'd255;
    end else begin
      corrected = moved[7:0];
    end
  end

endmodule
