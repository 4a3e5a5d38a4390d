// Bit-plane coder engine: one context and decision a cycle from the current and next word.
module bpc_engine
  import coder_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        go,
  input  logic        start,          // a new block
  input  logic [1:0]  band,

  // next word from the fetch unit, and magnitude columns as they arrive
  input  logic        load_valid,
  input  slot_t       load_slot,
  input  logic [3:0]  load_have,
  output logic        load_ready,
  input  logic        column_valid,
  input  logic [3:0]  column_order,
  input  logic [1:0]  column_index,
  input  column_t     column_data,
  input  logic        side_valid,
  input  logic [3:0]  side_order,
  input  side_t       side_data,
  output logic        demand_valid,
  output logic [3:0]  demand_order,
  output logic [5:0]  demand_word,
  output logic [1:0]  demand_column,
  output logic [3:0]  demand_plane,
  input  logic        demand_taken,

  // pass ends, each after the word of a order number
  input  logic        mark_push,
  input  logic [3:0]  mark_order,
  output logic        mark_room,
  input  logic        mark_allowed,
  output logic        mark_sent,

  // decisions to the MQ coder
  output logic        token_valid,
  output logic        token_mark,
  output logic [4:0]  token_context,
  output logic        token_decision,

  // word leaves the engine
  output logic        retire_valid,
  output logic [5:0]  retire_word,
  output logic [3:0]  retire_order,
  output state_word_t retire_state,
  output logic [15:0] retire_exists,
  output logic [1:0]  retire_kind,
  output logic        retire_row0,    // a sample of row 0 became significant
  output logic        retire_row3,    // a sample of row 3 became significant
  input  logic        retire_ready,

  output logic        busy
);

  // ENGINE STATE
  localparam logic [2:0] NORMAL = 3'd0;
  localparam logic [2:0] SIGN = 3'd1;
  localparam logic [2:0] UNIFORM_HIGH = 3'd2;
  localparam logic [2:0] UNIFORM_LOW = 3'd3;

  logic        c_valid;
  slot_t       c_slot;
  logic [3:0]  c_have;             // columns whose magnitudes have arrived
  logic        n_valid;
  slot_t       n_slot;
  logic [3:0]  n_have;
  logic [4:0]  pos;
  logic [2:0]  step;
  logic [3:0]  held;               // sample of a pending sign or run
  logic [1:0]  run_row;
  logic        row0_changed;
  logic        row3_changed;
  side_t       last_column;        // column 3 of the word that left last

  // NEIGHBOURHOOD GRIDS
  // Grid position (gc, gr) = (column + 1, row + 1), so columns -1 to 4 and rows
  // -1 to 4 of the word.
  function automatic logic [35:0] sig_grid(input state_word_t st, input side_t left, input side_t right);
    logic [35:0] grid;
    logic [15:0] own;
    logic [3:0]  above;
    logic [3:0]  below;
    logic [3:0]  left_column;
    logic [3:0]  right_column;
    own = st.sig;
    above = st.above_sig;
    below = st.below_sig;
    left_column = left.sig;
    right_column = right.sig;
    grid = '0;
    for (int col = 0; col < 4; col++) begin
      for (int row = 0; row < 4; row++) begin
        grid[(col + 1) * 6 + row + 1] = own[4 * col + row];
      end
      grid[(col + 1) * 6] = above[col];
      grid[(col + 1) * 6 + 5] = below[col];
    end
    for (int row = 0; row < 4; row++) begin
      grid[row + 1] = left_column[row];
      grid[30 + row + 1] = right_column[row];
    end
    grid[0] = left.above;
    grid[5] = left.below;
    grid[30] = right.above;
    grid[35] = right.below;
    return grid;
  endfunction

  function automatic logic [35:0] sign_grid(input state_word_t st, input side_t left, input side_t right);
    logic [35:0] grid;
    logic [15:0] own;
    logic [3:0]  above;
    logic [3:0]  below;
    logic [3:0]  left_column;
    logic [3:0]  right_column;
    own = st.sign;
    above = st.above_sign;
    below = st.below_sign;
    left_column = left.sign;
    right_column = right.sign;
    grid = '0;
    for (int col = 0; col < 4; col++) begin
      for (int row = 0; row < 4; row++) begin
        grid[(col + 1) * 6 + row + 1] = own[4 * col + row];
      end
      grid[(col + 1) * 6] = above[col];
      grid[(col + 1) * 6 + 5] = below[col];
    end
    for (int row = 0; row < 4; row++) begin
      grid[row + 1] = left_column[row];
      grid[30 + row + 1] = right_column[row];
    end
    return grid;
  endfunction

  // window of a sample: significance of nw, n, ne, w, e, sw, s, se, then signs of w, e, n, s
  function automatic logic [11:0] window(input logic [35:0] sig, input logic [35:0] sign, input int i);
    int gc;
    int gr;
    gc = i / 4 + 1;
    gr = i % 4 + 1;
    return {sign[(gc + 0) * 6 + gr + 1], sign[(gc + 0) * 6 + gr - 1],
            sign[(gc + 1) * 6 + gr], sign[(gc - 1) * 6 + gr],
            sig[(gc + 1) * 6 + gr + 1], sig[gc * 6 + gr + 1], sig[(gc - 1) * 6 + gr + 1],
            sig[(gc + 1) * 6 + gr], sig[(gc - 1) * 6 + gr],
            sig[(gc + 1) * 6 + gr - 1], sig[gc * 6 + gr - 1], sig[(gc - 1) * 6 + gr - 1]};
  endfunction

  // no significant sample in grid columns col to col + 2
  function automatic logic quiet_column(input logic [35:0] sig, input int col);
    return ~|sig[col * 6 +: 18];
  endfunction

  // CONTEXT TABLES
  function automatic logic [4:0] zero_context(input logic [11:0] win, input logic [1:0] band_code);
    logic [1:0] h;
    logic [1:0] v;
    logic [2:0] d;
    logic [1:0] swap;
    logic [2:0] hv;
    logic [4:0] context_label;
    h = 2'(win[3]) + 2'(win[4]);
    v = 2'(win[1]) + 2'(win[6]);
    d = 3'(win[0]) + 3'(win[2]) + 3'(win[5]) + 3'(win[7]);
    if (band_code == 2'd1) begin
      swap = h;
      h = v;
      v = swap;
    end
    hv = 3'(h) + 3'(v);
    if (band_code == 2'd3) begin
      if (d >= 3'd3) context_label = 5'd8;
      else if (d == 3'd2) context_label = (hv >= 3'd1) ? 5'd7 : 5'd6;
      else if (d == 3'd1) context_label = (hv >= 3'd2) ? 5'd5 : (hv == 3'd1) ? 5'd4 : 5'd3;
      else context_label = (hv >= 3'd2) ? 5'd2 : 5'(hv);
    end else begin
      if (h == 2'd2) context_label = 5'd8;
      else if (h == 2'd1) context_label = (v != 2'd0) ? 5'd7 : (d != 3'd0) ? 5'd6 : 5'd5;
      else if (v == 2'd2) context_label = 5'd4;
      else if (v == 2'd1) context_label = 5'd3;
      else context_label = (d >= 3'd2) ? 5'd2 : 5'(d);
    end
    return context_label;
  endfunction

  // sign context and the bit that the sign is XORed with
  function automatic logic [5:0] sign_context(input logic [11:0] win);
    logic signed [2:0] h;
    logic signed [2:0] v;
    logic flip;
    logic [4:0] context_label;
    h = (win[3] ? (win[8] ? -3'sd1 : 3'sd1) : 3'sd0) + (win[4] ? (win[9] ? -3'sd1 : 3'sd1) : 3'sd0);
    v = (win[1] ? (win[10] ? -3'sd1 : 3'sd1) : 3'sd0) + (win[6] ? (win[11] ? -3'sd1 : 3'sd1) : 3'sd0);
    if (h > 3'sd1) h = 3'sd1;
    if (h < -3'sd1) h = -3'sd1;
    if (v > 3'sd1) v = 3'sd1;
    if (v < -3'sd1) v = -3'sd1;
    flip = (h < 3'sd0) || (h == 3'sd0 && v < 3'sd0);
    if (flip) begin
      h = -h;
      v = -v;
    end
    context_label = (h == 3'sd0) ? 5'(9 + v) : 5'(12 + v);
    return {flip, context_label};
  endfunction

  // EVENTS OF A WORD
  // An event is a sample to code, or a column run in the cleanup pass at row 0.
  function automatic logic [3:0] runs_of(input slot_t slot, input logic [35:0] sig, input logic [1:0] kind,
                                         input logic [4:0] from);
    logic [3:0]  runs;
    logic [15:0] exists;
    logic [15:0] coded;
    exists = slot.exists;
    coded = slot.state.coded;
    for (int col = 0; col < 4; col++) begin
      runs[col] = (kind == CLEANUP) && slot.full && (from <= 5'(4 * col)) && quiet_column(sig, col)
                  && (&exists[4 * col +: 4]) && !(|coded[4 * col +: 4]);
    end
    return runs;
  endfunction

  function automatic logic [15:0] events(input slot_t slot, input logic [35:0] sig, input logic [1:0] kind,
                                         input logic [4:0] from, input logic [3:0] runs);
    logic [15:0] found;
    logic [15:0] exists;
    logic [15:0] significant;
    logic [15:0] coded;
    exists = slot.exists;
    significant = slot.state.sig;
    coded = slot.state.coded;
    for (int i = 0; i < 16; i++) begin
      logic [11:0] win;
      win = window(sig, '0, i);
      case (kind)
        SIGNIFICANCE: found[i] = exists[i] && !significant[i] && (|win[7:0]);
        REFINEMENT: found[i] = significant[i] && !coded[i];
        default: found[i] = exists[i] && !significant[i] && !coded[i] && !(runs[i / 4] && i % 4 != 0);
      endcase
      if (5'(i) < from) begin
        found[i] = 1'b0;
      end
    end
    return found;
  endfunction

  function automatic logic [4:0] first_set(input logic [15:0] bits);
    logic [4:0] index;
    index = 5'd16;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        index = 5'(i);
      end
    end
    return index;
  endfunction

  function automatic side_t column_zero(input slot_t slot);
    side_t side;
    side.sig = slot.state.sig[3:0];
    side.sign = slot.state.sign[3:0];
    side.above = slot.state.above_sig[0];
    side.below = slot.state.below_sig[0];
    return side;
  endfunction

  function automatic side_t column_three(input slot_t slot);
    side_t side;
    side.sig = slot.state.sig[15:12];
    side.sign = slot.state.sign[15:12];
    side.above = slot.state.above_sig[3];
    side.below = slot.state.below_sig[3];
    return side;
  endfunction

  // CURRENT AND NEXT WORD
  // Column 3 waits for the column to its right, which may be the next word.
  side_t       n_left;
  side_t       c_right;
  logic        c_right_ready;
  logic        n_right_ready;
  logic [35:0] c_sig;
  logic [35:0] c_sign;
  logic [35:0] n_sig;
  logic [35:0] n_sign;
  logic [15:0] c_events;
  logic [15:0] n_events;
  logic [3:0]  c_runs;
  logic [3:0]  n_runs;
  logic [4:0]  c_first;
  logic [4:0]  n_first;

  assign n_left = n_slot.linked ? (c_valid ? column_three(c_slot) : last_column) : n_slot.left;
  assign c_right = c_slot.right_next ? (n_valid ? column_zero(n_slot) : '0) : c_slot.right;
  assign c_right_ready = c_slot.right_next ? n_valid : c_slot.right_have;
  assign n_right_ready = !n_slot.right_next && n_slot.right_have;
  assign c_sig = sig_grid(c_slot.state, c_slot.left, c_right);
  assign c_sign = sign_grid(c_slot.state, c_slot.left, c_right);
  assign n_sig = sig_grid(n_slot.state, n_left, n_slot.right);
  assign n_sign = sign_grid(n_slot.state, n_left, n_slot.right);

  assign c_runs = runs_of(c_slot, c_sig, c_slot.kind, pos);
  assign n_runs = runs_of(n_slot, n_sig, n_slot.kind, 5'd0);

  always_comb begin
    c_events = events(c_slot, c_sig, c_slot.kind, pos, c_runs);
    n_events = events(n_slot, n_sig, n_slot.kind, 5'd0, n_runs);
    if (!c_valid) begin
      c_events = '0;
    end
    if (!n_valid) begin
      n_events = '0;
    end
    if (!c_right_ready) begin
      c_events[15:12] = '0;
    end
    if (!n_right_ready) begin
      n_events[15:12] = '0;
    end
  end

  assign c_first = first_set(c_events);
  assign n_first = first_set(n_events);

  // PASS-END MARKS
  logic [3:0] mark_queue [2];
  logic [1:0] mark_count;
  logic       mark_head;
  logic [3:0] retired;               // order number of the word that left last
  logic       mark_due;

  // SELECTION
  logic       normal;
  logic       code_c;         // next event is in the current word
  logic       code_n;         // the next word takes over and codes its first event
  logic       leave;          // the current word is done
  logic       enter;          // the next word becomes current
  logic       emit_mark;

  assign normal = (step == NORMAL);

  // An event waits for the magnitudes of its column, and the next pass's
  // words wait for the mark of the pass before.
  assign code_c = normal && c_valid && !c_first[4] && c_have[c_first[3:2]];
  assign leave = normal && c_valid && c_first[4] && c_right_ready && retire_ready;
  assign mark_due = (mark_count != 2'd0)
                    && ((leave && mark_queue[mark_head] == c_slot.order)
                        || (!c_valid && mark_queue[mark_head] == retired));
  assign code_n = normal && (leave || !c_valid) && !mark_due && n_valid && !n_first[4]
                  && n_have[n_first[3:2]];
  assign enter = normal && (leave || !c_valid) && !mark_due && n_valid;
  assign emit_mark = normal && mark_due && mark_allowed;

  // a column that significance reached during the pass, not read in advance
  logic [3:0] c_asked;

  assign c_asked = c_slot.asked;
  assign demand_valid = normal && c_valid && !c_first[4] && !c_have[c_first[3:2]]
                        && !c_asked[c_first[3:2]];
  assign demand_order = c_slot.order;
  assign demand_word = c_slot.word;
  assign demand_column = c_first[3:2];
  assign demand_plane = c_slot.plane;
  assign mark_room = (mark_count != 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      mark_queue[0] <= '0;
      mark_queue[1] <= '0;
      mark_count <= '0;
      mark_head <= 1'b0;
      retired <= '0;
    end else begin
      if (mark_push) begin
        mark_queue[mark_head ^ (mark_count != 2'd0)] <= mark_order;
      end
      if (go && emit_mark) begin
        mark_head <= !mark_head;
      end
      mark_count <= mark_count + 2'(mark_push) - 2'(go && emit_mark);
      if (go && leave) begin
        retired <= c_slot.order;
      end
    end
  end

  // sample coded this cycle
  slot_t       w_slot;
  logic [35:0] w_sig;
  logic [35:0] w_sign;
  logic [3:0]  w_runs;
  logic [3:0]  w_index;

  assign w_slot = (normal && !code_c) ? n_slot : c_slot;
  assign w_sig = (normal && !code_c) ? n_sig : c_sig;
  assign w_sign = (normal && !code_c) ? n_sign : c_sign;
  assign w_runs = (normal && !code_c) ? n_runs : c_runs;
  assign w_index = !normal ? held : code_c ? c_first[3:0] : n_first[3:0];

  logic [11:0] w_window;
  column_t     w_column;
  logic        w_bit;
  logic        w_sample_sign;
  logic        w_refined;
  logic        w_run;
  logic [3:0]  run_bits;
  logic [1:0]  run_first;

  always_comb begin
    w_window = '0;
    for (int i = 0; i < 16; i++) begin
      if (w_index == 4'(i)) begin
        w_window = window(w_sig, w_sign, i);
      end
    end
  end

  logic [3:0] w_bits;
  logic [3:0] w_signs;
  logic [3:0] w_refines;

  assign w_column = column_of(w_slot.data, w_index[3:2]);
  assign w_bits = w_column.bits;
  assign w_signs = w_column.sign;
  assign w_refines = w_column.refined;
  assign w_bit = w_bits[w_index[1:0]];
  assign w_sample_sign = w_signs[w_index[1:0]];
  assign w_refined = w_refines[w_index[1:0]];
  assign w_run = w_runs[w_index[3:2]] && (w_index[1:0] == 2'd0) && normal;
  assign run_bits = w_column.bits;
  assign run_first = run_bits[0] ? 2'd0 : run_bits[1] ? 2'd1 : run_bits[2] ? 2'd2 : 2'd3;

  // CONTEXT AND DECISION
  logic       coding;
  logic [4:0] context_label;
  logic       decision;
  logic [5:0] sign_label;

  assign coding = code_c || code_n || !normal;
  assign sign_label = sign_context(w_window);

  always_comb begin
    case (step)
      SIGN: begin
        context_label = sign_label[4:0];
        decision = w_sample_sign ^ sign_label[5];
      end
      UNIFORM_HIGH: begin
        context_label = 5'd18;
        decision = run_row[1];
      end
      UNIFORM_LOW: begin
        context_label = 5'd18;
        decision = run_row[0];
      end
      default: begin
        if (w_run) begin
          context_label = 5'd17;
          decision = |run_bits;
        end else if (w_slot.kind == REFINEMENT) begin
          context_label = w_refined ? 5'd16 : (|w_window[7:0]) ? 5'd15 : 5'd14;
          decision = w_bit;
        end else begin
          context_label = zero_context(w_window, band);
          decision = w_bit;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      token_valid <= 1'b0;
      token_mark <= 1'b0;
      token_context <= '0;
      token_decision <= 1'b0;
    end else if (go) begin
      token_valid <= coding || emit_mark;
      token_mark <= emit_mark;
      token_context <= context_label;
      token_decision <= decision;
    end
  end

  assign mark_sent = go && emit_mark;

  // STATE UPDATE
  // The word coded this cycle, after its update, becomes the current word.
  slot_t      next_slot;
  logic [4:0] next_pos;
  logic [2:0] next_step;
  logic [3:0] next_held;
  logic [3:0] sample;
  logic       becomes;

  logic        sample_sign;
  logic [15:0] sample_hot;
  logic [15:0] index_hot;

  assign sample = w_run ? {w_index[3:2], run_first} : w_index;
  assign sample_sign = w_signs[sample[1:0]];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      sample_hot[i] = (sample == 4'(i));
      index_hot[i] = (w_index == 4'(i));
    end
  end

  always_comb begin
    next_slot = enter && !code_c ? n_slot : c_slot;
    if (enter && !code_c) begin
      next_slot.left = n_left;
      next_slot.linked = 1'b0;
    end else if (c_slot.right_next && n_valid) begin
      next_slot.right = c_right;
      next_slot.right_next = 1'b0;
      next_slot.right_have = 1'b1;
    end
    next_pos = enter && !code_c ? 5'd0 : pos;
    next_step = step;
    next_held = held;
    becomes = 1'b0;
    case (step)
      SIGN: begin
        next_step = NORMAL;
      end
      UNIFORM_HIGH: begin
        next_step = UNIFORM_LOW;
      end
      UNIFORM_LOW: begin
        next_step = SIGN;
      end
      default: begin
        if (code_c || code_n) begin
          if (w_run) begin
            if (|run_bits) begin
              becomes = 1'b1;
              next_step = UNIFORM_HIGH;
              next_held = sample;
              next_pos = 5'(sample) + 5'd1;
            end else begin
              next_pos = 5'(w_index) + 5'd4;
            end
          end else begin
            next_pos = 5'(w_index) + 5'd1;
            if (w_slot.kind != REFINEMENT && w_bit) begin
              becomes = 1'b1;
              next_step = SIGN;
              next_held = sample;
            end
            if (w_slot.kind == SIGNIFICANCE) begin
              next_slot.state.coded = next_slot.state.coded | index_hot;
            end
          end
        end
      end
    endcase
    if (becomes) begin
      next_slot.state.sig = next_slot.state.sig | sample_hot;
      next_slot.state.sign = (next_slot.state.sign & ~sample_hot) | (sample_hot & {16{sample_sign}});
    end
  end

  // magnitudes land in whichever slot holds their word, also while stalled
  slot_t      c_after;
  logic [3:0] c_have_after;
  slot_t      n_after;
  logic [3:0] n_have_after;
  logic       n_valid_after;
  logic       c_valid_after;

  always_comb begin
    c_after = c_slot;
    c_have_after = c_have;
    c_valid_after = c_valid;
    n_after = n_slot;
    n_have_after = n_have;
    n_valid_after = n_valid;
    if (go) begin
      if (enter || coding) begin
        c_after = next_slot;
      end
      if (enter) begin
        c_have_after = n_have;
        c_valid_after = 1'b1;
        n_valid_after = 1'b0;
      end else if (leave) begin
        c_valid_after = 1'b0;
      end
    end
    if (demand_taken) begin
      c_after.asked = c_after.asked | (4'd1 << demand_column);
    end
    if (column_valid && c_valid_after && c_after.order == column_order) begin
      c_after.data = with_column(c_after.data, column_index, column_data);
      c_have_after[column_index] = 1'b1;
    end
    if (side_valid && c_valid_after && c_after.order == side_order) begin
      c_after.right = side_data;
      c_after.right_have = 1'b1;
    end
    if (load_valid && load_ready) begin
      n_after = load_slot;
      n_have_after = load_have;
      n_valid_after = 1'b1;
    end else begin
      if (column_valid && n_valid_after && n_after.order == column_order) begin
        n_after.data = with_column(n_after.data, column_index, column_data);
        n_have_after[column_index] = 1'b1;
      end
      if (side_valid && n_valid_after && n_after.order == side_order) begin
        n_after.right = side_data;
        n_after.right_have = 1'b1;
      end
    end
  end

  assign load_ready = !n_valid || (go && enter);

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      c_valid <= 1'b0;
      c_slot <= '0;
      c_have <= '0;
      n_valid <= 1'b0;
      n_slot <= '0;
      n_have <= '0;
    end else begin
      c_valid <= c_valid_after;
      c_slot <= c_after;
      c_have <= c_have_after;
      n_valid <= n_valid_after;
      n_slot <= n_after;
      n_have <= n_have_after;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      pos <= '0;
      step <= NORMAL;
      held <= '0;
      run_row <= '0;
      row0_changed <= 1'b0;
      row3_changed <= 1'b0;
      last_column <= '0;
    end else if (go) begin
      if (leave) begin
        last_column <= column_three(c_slot);
      end
      if (enter || coding) begin
        pos <= next_pos;
        step <= next_step;
        held <= next_held;
      end
      if (code_c || code_n) begin
        run_row <= run_first;
      end
      if (enter) begin
        row0_changed <= becomes && (sample[1:0] == 2'd0);
        row3_changed <= becomes && (sample[1:0] == 2'd3);
      end else if (becomes) begin
        row0_changed <= row0_changed || (sample[1:0] == 2'd0);
        row3_changed <= row3_changed || (sample[1:0] == 2'd3);
      end
    end
  end

  // RETIRE
  assign retire_valid = go && leave;
  assign retire_word = c_slot.word;
  assign retire_order = c_slot.order;
  assign retire_state = c_slot.state;
  assign retire_exists = c_slot.exists;
  assign retire_kind = c_slot.kind;
  assign retire_row0 = row0_changed;
  assign retire_row3 = row3_changed;

  assign busy = c_valid || n_valid || !normal || mark_count != 2'd0;

endmodule
