// Word selection and fetch: state and magnitude reads that prepare the engine's next words.
module bpc_fetch
  import coder_pkg::*;
(
  input  logic        clk,
  input  logic        free_clk,      // ungated clock for this unit's own gates
  input  logic        core_enable,   // the coding core's gate enable
  input  logic        rst_n,
  input  logic        rst_slots_n,    // reset copy of the word slots and the column queue
  input  logic        scan_en,
  input  logic        start,          // a new block
  input  logic [3:0]  top_plane,
  input  logic [5:0]  pass_limit,     // passes that may be coded
  input  logic [4:0]  width_last,
  input  logic [4:0]  height_last,

  // pass being selected, for the flags
  output logic [1:0]  select_kind,
  output logic        select_begin,   // a new pass starts

  input  logic [63:0] exists,
  input  logic [63:0] work,
  input  logic [63:0] open,           // words with an insignificant sample
  input  logic [63:0] coded_live,
  input  logic [63:0] state_live,     // words written since the block started
  output logic [5:0]  check_pick,     // words about to be read, for the write hazard
  output logic [5:0]  check_side,
  input  logic        pending_pick,
  input  logic        pending_side,

  input  logic        retire_valid,
  input  logic [5:0]  retire_word,
  input  logic [3:0]  retire_order,

  // pass ends, by the order number of the last word before them
  output logic        mark_push,
  output logic [3:0]  mark_order,
  input  logic        mark_room,

  // state two-port read
  output logic        state_rd_en,
  output logic [5:0]  state_rd_addr,
  input  logic [63:0] state_rd_data,

  // magnitude buffer read for the next cycle, registered at the SRAM
  output logic        data_ask,
  output logic [7:0]  data_ask_addr,
  input  logic [63:0] data_rd_data,

  // words and magnitude columns for the engine
  output logic        load_valid,
  output slot_t       load_slot,
  output logic [3:0]  load_have,
  input  logic        load_ready,
  output logic        column_valid,
  output logic [3:0]  column_order,
  output logic [1:0]  column_index,
  output column_t     column_data,
  input  logic        demand_valid,   // a column the engine needs that was not read
  input  logic [3:0]  demand_order,
  input  logic [5:0]  demand_word,
  input  logic [1:0]  demand_column,
  input  logic [3:0]  demand_plane,
  output logic        demand_taken,
  output logic        side_valid,     // a right column arrives after its word
  output logic [3:0]  side_order,
  output side_t       side_data,

  output logic        idle            // no word selected and not yet handed on
);

  localparam int SLOTS = 2;

  // PASS SEQUENCE
  logic [5:0] pass;                   // pass being selected
  logic [3:0] plane;
  logic       selecting;              // words of this pass are still to be selected
  logic [3:0] order_count;         // order number of the last word selected
  logic [63:0] current;               // words of this pass in flight
  logic [63:0] previous;              // words of the pass before in flight

  // CANDIDATES
  logic [6:0]  select_from;
  logic        prev_valid;
  logic [5:0]  prev_word;
  logic [1:0]  queued;                // words selected and not yet handed to the engine

  logic [63:0] across;               // a word of the pass before is in flight next to it
  logic [63:0] stale;                 // a word above is in flight
  logic [63:0] spread;                // the word before is in flight
  logic [63:0] candidate;

  always_comb begin
    for (int w = 0; w < 64; w++) begin
      across[w] = 1'b0;
      stale[w] = 1'b0;
      for (int ds = -1; ds <= 1; ds++) begin
        for (int dg = -1; dg <= 1; dg++) begin
          if (w / 8 + ds >= 0 && w / 8 + ds < 8 && w % 8 + dg >= 0 && w % 8 + dg < 8) begin
            across[w] = across[w] | previous[w + 8 * ds + dg];
            if (ds == -1) begin
              stale[w] = stale[w] | current[w + 8 * ds + dg];
            end
          end
        end
      end
      spread[w] = (w % 8 > 0) ? current[(w > 0) ? w - 1 : 0] : 1'b0;
      candidate[w] = exists[w] && (7'(w) >= select_from)
                     && (work[w] || (select_kind == SIGNIFICANCE && open[w] && (across[w] || stale[w] || spread[w])));
    end
  end

  logic [6:0] pick;

  always_comb begin
    pick = 7'd64;
    for (int w = 63; w >= 0; w--) begin
      if (candidate[w]) begin
        pick = 7'(w);
      end
    end
  end

  // A word whose flags or neighbours can still change waits for the words in
  // flight. Its reads start in the cycle it is picked: the column to its left
  // when that word is not the one before it in the engine, its own state, then
  // the column to its right when the next word is not certain to follow.
  logic [5:0] pick_word;
  logic       pick_wait;
  logic       pick_ready;
  logic       extra;                  // reads of the word before are pending

  logic       linked;
  logic       want_left;
  logic       right_exists;
  logic       right_next;

  assign pick_word = pick[5:0];
  assign linked = prev_valid && prev_word == pick_word - 6'd1 && pick_word[2:0] != 3'd0;
  assign want_left = (pick_word[2:0] != 3'd0) && !linked;
  assign right_exists = (pick_word[2:0] != 3'd7) && (5'({pick_word[2:0], 2'b00}) + 5'd4 <= width_last);
  // The next word is certain to follow when it has work, since flags only
  // change as their own word leaves the engine.
  assign right_next = right_exists && work[pick_word + 6'd1];

  // A refinement pass changes no state, so nothing waits on its words.
  assign pick_wait = (across[pick_word] && select_kind != CLEANUP)
                     || (stale[pick_word] && select_kind != REFINEMENT)
                     || (spread[pick_word] && !work[pick_word]);
  assign pick_ready = selecting && (pass < pass_limit) && !pick[6] && !pick_wait && (queued < 2'(SLOTS))
                      && !extra && !pending_pick;

  logic pass_over;                    // every word of the pass is selected
  logic advance;

  assign pass_over = selecting && (pass < pass_limit) && pick[6] && !extra && mark_room;
  assign advance = !selecting && (pass + 6'd1 < pass_limit) && previous == '0 && !extra;

  // READS OF A WORD
  logic       issue_own;
  logic       issue_right;
  logic [5:0] issue_word;
  logic [3:0] issue_order;
  logic       issue_linked;
  logic       issue_right_next;

  logic [1:0] request;                // 0 left, 1 own, 2 right
  logic [5:0] request_word;
  logic       request_go;

  always_comb begin
    if (issue_own) begin
      request = 2'd1;
      request_word = issue_word;
      request_go = !pending_side;
    end else if (issue_right) begin
      request = 2'd2;
      request_word = issue_word + 6'd1;
      request_go = !pending_side;
    end else begin
      request = want_left ? 2'd0 : 2'd1;
      request_word = want_left ? pick_word - 6'd1 : pick_word;
      request_go = pick_ready;
    end
  end

  assign extra = issue_own || issue_right;
  assign check_pick = want_left ? pick_word - 6'd1 : pick_word;
  assign check_side = issue_own ? issue_word : issue_word + 6'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      pass <= '0;
      plane <= top_plane;
      select_kind <= CLEANUP;
      selecting <= 1'b1;
      order_count <= '0;
      current <= '0;
      previous <= '0;
      select_from <= '0;
      prev_valid <= 1'b0;
      prev_word <= '0;
      queued <= '0;
      issue_own <= 1'b0;
      issue_right <= 1'b0;
      issue_word <= '0;
      issue_order <= '0;
      issue_linked <= 1'b0;
      issue_right_next <= 1'b0;
    end else begin
      if (pass_over) begin
        selecting <= 1'b0;
      end
      if (advance) begin
        selecting <= 1'b1;
        pass <= pass + 6'd1;
        select_from <= '0;
        prev_valid <= 1'b0;
        case (select_kind)
          SIGNIFICANCE: select_kind <= REFINEMENT;
          REFINEMENT: select_kind <= CLEANUP;
          default: begin
            select_kind <= SIGNIFICANCE;
            plane <= plane - 4'd1;
          end
        endcase
      end
      if (pick_ready) begin
        select_from <= pick + 7'd1;
        prev_valid <= 1'b1;
        prev_word <= pick_word;
        order_count <= order_count + 4'd1;
        issue_own <= want_left;
        issue_right <= right_exists && !right_next;
        issue_word <= pick_word;
        issue_order <= order_count + 4'd1;
        issue_linked <= linked;
        issue_right_next <= right_next;
      end else if (request_go) begin
        if (issue_own) begin
          issue_own <= 1'b0;
        end else begin
          issue_right <= 1'b0;
        end
      end
      // Words retire in the order they were picked, so a word in flight in
      // both passes retires first from the pass before: a retire clears only
      // the bit of the pass it belongs to.
      for (int w = 0; w < 64; w++) begin
        if (retire_valid && retire_word == 6'(w) && previous[w]) begin
          previous[w] <= 1'b0;
        end else if (advance) begin
          previous[w] <= previous[w] | (current[w] && !(retire_valid && retire_word == 6'(w)));
        end
        if (retire_valid && retire_word == 6'(w) && !previous[w]) begin
          current[w] <= 1'b0;
        end else if (advance) begin
          current[w] <= 1'b0;
        end else if (pick_ready && pick_word == 6'(w)) begin
          current[w] <= 1'b1;
        end
      end
      queued <= queued + 2'(pick_ready) - 2'(load_valid && load_ready);
    end
  end

  assign mark_push = pass_over;
  assign mark_order = order_count;

  // the first cycle of a new pass, with its kind and plane in place
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      select_begin <= 1'b0;
    end else begin
      select_begin <= advance;
    end
  end

  // STATE READ PIPELINE
  // Request flops drive the SRAM, which answers one cycle later, and the
  // answer is captured before it is used.
  typedef struct packed {
    logic [1:0] request;
    logic [5:0] word;
    logic [3:0] order;
    logic       linked;
    logic       right_follows;
    logic       right_next;
    logic [1:0] kind;
    logic [3:0] plane;
    logic       live;
    logic       coded;
  } tag_t;

  tag_t        s1;
  tag_t        s2;
  tag_t        s3;
  logic        s1_valid;
  logic        s2_valid;
  logic        s3_valid;
  logic [63:0] s3_data;
  tag_t        request_tag;

  always_comb begin
    request_tag.request = request;
    request_tag.word = extra ? issue_word : pick_word;
    request_tag.order = extra ? issue_order : order_count + 4'd1;
    request_tag.linked = extra ? issue_linked : linked;
    request_tag.right_follows = extra ? issue_right : (right_exists && !right_next);
    request_tag.right_next = extra ? issue_right_next : right_next;
    request_tag.kind = select_kind;
    request_tag.plane = plane;
    request_tag.live = state_live[request_word];
    request_tag.coded = coded_live[request_word] && select_kind != SIGNIFICANCE;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      state_rd_en <= 1'b0;
      state_rd_addr <= '0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s1 <= '0;
      s2 <= '0;
      s3 <= '0;
      s3_data <= '0;
    end else begin
      state_rd_en <= request_go;
      state_rd_addr <= request_word;
      s1_valid <= request_go;
      s1 <= request_tag;
      s2_valid <= s1_valid;
      s2 <= s1;
      s3_valid <= s2_valid;
      s3 <= s2;
      s3_data <= state_rd_data;
    end
  end

  // ASSEMBLY OF A WORD
  state_word_t read_word;
  side_t       read_side;

  always_comb begin
    read_word = s3.live ? s3_data : '0;
    if (!s3.coded) begin
      read_word.coded = '0;
    end
    read_side.sig = (s3.request == 2'd0) ? read_word.sig[15:12] : read_word.sig[3:0];
    read_side.sign = (s3.request == 2'd0) ? read_word.sign[15:12] : read_word.sign[3:0];
    read_side.above = (s3.request == 2'd0) ? read_word.above_sig[3] : read_word.above_sig[0];
    read_side.below = (s3.request == 2'd0) ? read_word.below_sig[3] : read_word.below_sig[0];
  end

  // The word is ready once its own state is in; a left column read just
  // before it is held for that cycle.
  side_t left_hold;
  slot_t packet;
  logic  packet_valid;

  always_comb begin
    packet = '0;
    packet.order = s3.order;
    packet.kind = s3.kind;
    packet.plane = s3.plane;
    packet.word = s3.word;
    packet.full = (5'({s3.word[5:3], 2'b11}) <= height_last);
    packet.state = read_word;
    packet.linked = s3.linked;
    packet.left = (s3.word[2:0] == 3'd0 || s3.linked) ? '0 : left_hold;
    packet.right_next = s3.right_next;
    packet.right_have = !s3.right_follows;
    packet_valid = s3_valid && s3.request == 2'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_slots_n || start) begin
      left_hold <= '0;
    end else if (s3_valid && s3.request == 2'd0) begin
      left_hold <= read_side;
    end
  end

  assign side_valid = s3_valid && s3.request == 2'd2;
  assign side_order = s3.order;
  assign side_data = read_side;

  // COLUMNS TO READ
  // Columns that may hold a decision. In the significance pass a column is read
  // when it has an insignificant sample near a significant one; a word before it
  // that is still in the engine counts as significant at its right edge when that
  // edge is read for decisions. Significance that spreads further during the
  // pass makes the engine ask for the column itself.
  function automatic logic [3:0] needed(input slot_t slot, input logic [15:0] present, input logic left_near);
    logic [3:0]  need;
    logic [5:0]  near;
    logic [15:0] significant;
    logic [15:0] coded;
    logic [3:0]  above;
    logic [3:0]  below;
    significant = slot.state.sig;
    coded = slot.state.coded;
    above = slot.state.above_sig;
    below = slot.state.below_sig;
    for (int col = 0; col < 4; col++) begin
      near[col + 1] = |significant[4 * col +: 4] || above[col] || below[col];
    end
    near[0] = slot.linked ? left_near : (|slot.left.sig || slot.left.above || slot.left.below);
    near[5] = 1'b1;
    // A column that may gain significance in this pass can spread it into the
    // open column to its right, which is then read too, so that the engine need
    // not ask for it and wait.
    for (int col = 0; col < 4; col++) begin
      logic open_samples;
      open_samples = |(present[4 * col +: 4] & ~significant[4 * col +: 4]);
      case (slot.kind)
        SIGNIFICANCE: need[col] = open_samples && (near[col] || near[col + 1] || near[col + 2]
                                                   || (col > 0 && need[(col > 0) ? col - 1 : 0]));
        REFINEMENT: need[col] = |(significant[4 * col +: 4] & ~coded[4 * col +: 4]);
        default: need[col] = |(present[4 * col +: 4] & ~significant[4 * col +: 4] & ~coded[4 * col +: 4]);
      endcase
    end
    return need;
  endfunction

  function automatic logic [15:0] present_samples(input logic [5:0] word, input logic [4:0] w_last,
                                                 input logic [4:0] h_last);
    logic [15:0] present;
    for (int col = 0; col < 4; col++) begin
      for (int row = 0; row < 4; row++) begin
        present[4 * col + row] = (5'({word[2:0], 2'b00}) + 5'(col) <= w_last)
                                 && (5'({word[5:3], 2'b00}) + 5'(row) <= h_last);
      end
    end
    return present;
  endfunction

  logic [3:0] packet_need;
  logic       edge_near;              // right edge of the word before may be significant

  assign packet_need = needed(packet, present_samples(packet.word, width_last, height_last), edge_near);

  always_ff @(posedge clk) begin
    if (!rst_slots_n || start) begin
      edge_near <= 1'b0;
    end else if (packet_valid) begin
      edge_near <= packet_need[3] || |packet.state.sig[15:12] || packet.state.above_sig[3]
                   || packet.state.below_sig[3];
    end
  end

  // MAGNITUDE REQUESTS
  // Columns are asked for in word order, from a queue filled as words become
  // ready; a word that finds the queue empty asks for its first column at once.
  // A word can leave the engine before the columns read only in case, so asks
  // of words that have left are dropped.
  localparam int ASKS = 8;
  logic [5:0] ask_word [ASKS];
  logic [3:0] ask_order [ASKS];
  logic [3:0] ask_plane [ASKS];
  logic [3:0] ask_need [ASKS];
  logic [3:0] ask_count;
  logic [2:0] ask_head;
  logic [2:0] ask_tail;
  logic [3:0] gone;                   // order of the word that left the engine last
  logic       ask_direct;
  logic       ask_stale;
  logic       ask_valid;
  logic [5:0] ask_at_word;
  logic [3:0] ask_at_order;
  logic [3:0] ask_at_plane;
  logic [3:0] ask_open;
  logic [1:0] ask_column;
  logic [3:0] ask_rest;
  logic       ask_pop;
  logic       ask_push;
  logic [3:0] push_need;
  logic [3:0] age;

  // A column the engine waits for goes first.
  assign demand_taken = demand_valid;
  assign ask_direct = (ask_count == 4'd0) && !demand_valid;
  assign age = gone - ask_order[ask_head];
  assign ask_stale = (ask_count != 4'd0) && !age[3];
  assign ask_open = ask_direct ? (packet_valid ? packet_need : 4'd0) : ask_need[ask_head];
  assign ask_valid = demand_valid || (!ask_stale && ask_open != 4'd0);
  assign ask_at_word = demand_valid ? demand_word : ask_direct ? packet.word : ask_word[ask_head];
  assign ask_at_order = demand_valid ? demand_order : ask_direct ? packet.order : ask_order[ask_head];
  assign ask_at_plane = demand_valid ? demand_plane : ask_direct ? s3.plane : ask_plane[ask_head];
  assign ask_column = demand_valid ? demand_column
                      : ask_open[0] ? 2'd0 : ask_open[1] ? 2'd1 : ask_open[2] ? 2'd2 : 2'd3;
  assign ask_rest = ask_open & ~(4'd1 << ask_column);
  assign ask_pop = (ask_count != 4'd0) && (ask_stale || (!demand_valid && ask_rest == 4'd0));
  assign push_need = ask_direct ? ask_rest : packet_need;
  assign ask_push = packet_valid && push_need != 4'd0;
  assign ask_tail = ask_head + 3'(ask_count);

  // The word, order and plane of an entry load through a clock gate, since
  // every entry takes them from the same packet.
  for (genvar a = 0; a < ASKS; a++) begin : g_ask
    logic        entry_clk;
    logic [13:0] entry;

    clock_gate u_gate (
      .clk         (free_clk),
      .enable      (core_enable && (!rst_slots_n || start || (ask_push && ask_tail == 3'(a)))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_slots_n || start) begin
        entry <= '0;
      end else begin
        entry <= {packet.word, packet.order, s3.plane};
      end
    end

    assign ask_word[a] = entry[13:8];
    assign ask_order[a] = entry[7:4];
    assign ask_plane[a] = entry[3:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_slots_n || start) begin
      for (int k = 0; k < ASKS; k++) begin
        ask_need[k] <= '0;
      end
      ask_count <= '0;
      ask_head <= '0;
      gone <= '0;
    end else begin
      if (ask_push) begin
        ask_need[ask_tail] <= push_need;
      end
      if (ask_count != 4'd0 && !demand_valid) begin
        ask_need[ask_head] <= ask_rest;
      end
      if (ask_pop) begin
        ask_head <= ask_head + 3'd1;
      end
      ask_count <= ask_count + 4'(ask_push) - 4'(ask_pop);
      if (retire_valid) begin
        gone <= retire_order;
      end
    end
  end

  assign data_ask = ask_valid;
  assign data_ask_addr = {ask_at_word, ask_column};

  // magnitude read pipeline
  // The SRAM's answer is reduced to the plane's view before its capture
  // register, which the read path's slack allows, so only 12 bits are held.
  logic        d1_valid;
  logic        d2_valid;
  logic        d3_valid;
  logic [3:0]  d1_order;
  logic [3:0]  d2_order;
  logic [3:0]  d3_order;
  logic [1:0]  d1_column;
  logic [1:0]  d2_column;
  logic [1:0]  d3_column;
  logic [3:0]  d1_plane;
  logic [3:0]  d2_plane;
  column_t     read_column;
  logic [3:0]  column_bits;
  logic [3:0]  column_sign;
  logic [3:0]  column_refined;

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      logic [14:0] magnitude;
      magnitude = data_rd_data[16 * row +: 15];
      column_bits[row] = magnitude[d2_plane];
      column_sign[row] = data_rd_data[16 * row + 15];
      column_refined[row] = |(magnitude >> (5'(d2_plane) + 5'd2));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      d1_valid <= 1'b0;
      d2_valid <= 1'b0;
      d3_valid <= 1'b0;
      d1_order <= '0;
      d2_order <= '0;
      d3_order <= '0;
      d1_column <= '0;
      d2_column <= '0;
      d3_column <= '0;
      d1_plane <= '0;
      d2_plane <= '0;
      read_column <= '0;
    end else begin
      d1_valid <= ask_valid;
      d1_order <= ask_at_order;
      d1_column <= ask_column;
      d1_plane <= ask_at_plane;
      d2_valid <= d1_valid;
      d2_order <= d1_order;
      d2_column <= d1_column;
      d2_plane <= d1_plane;
      d3_valid <= d2_valid;
      d3_order <= d2_order;
      d3_column <= d2_column;
      read_column <= {column_refined, column_sign, column_bits};
    end
  end

  assign column_valid = d3_valid;
  assign column_order = d3_order;
  assign column_index = d3_column;
  assign column_data = read_column;

  // WORDS WAITING FOR THE ENGINE
  slot_t      slot [SLOTS];
  logic [3:0] slot_have [SLOTS];
  logic       slot_valid [SLOTS];
  logic [3:0] slot_order [SLOTS];
  logic       slot_head;
  logic       slot_tail;

  // Magnitude columns are kept beside the slots, each behind a clock gate,
  // since all of them load the column just read. A column is valid only once
  // its have bit is set, so a new word needs no clearing.
  logic [47:0] slot_data [SLOTS];

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      slot_t held;
      held = slot[k];
      slot_order[k] = held.order;
    end
  end

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    for (genvar c = 0; c < 4; c++) begin : g_column
      logic    column_clk;
      column_t column;

      clock_gate u_gate (
        .clk         (free_clk),
        .enable      (core_enable && (!rst_slots_n || start
                      || (d3_valid && slot_valid[k] && slot_order[k] == d3_order && d3_column == 2'(c)))),
        .test_enable (scan_en),
        .gated_clk   (column_clk)
      );

      always_ff @(posedge column_clk) begin
        if (!rst_slots_n || start) begin
          column <= '0;
        end else begin
          column <= read_column;
        end
      end

      assign slot_data[k][12 * c +: 12] = column;
    end
  end

  // A word goes to the engine once its state is in, together with the
  // magnitude columns arriving in the same cycle.
  slot_t      head_slot;
  logic [3:0] head_have;

  always_comb begin
    head_slot = slot[slot_head];
    head_slot.data = slot_data[slot_head];
    head_have = slot_have[slot_head];
    if (d3_valid && head_slot.order == d3_order) begin
      head_slot.data = with_column(head_slot.data, d3_column, read_column);
      head_have[d3_column] = 1'b1;
    end
    if (side_valid && head_slot.order == side_order) begin
      head_slot.right = side_data;
      head_slot.right_have = 1'b1;
    end
    head_slot.exists = present_samples(head_slot.word, width_last, height_last);
  end

  assign load_valid = slot_valid[slot_head];
  assign load_slot = head_slot;
  assign load_have = head_have;

  // right sides land in whichever slot holds their word
  slot_t      slot_next [SLOTS];
  logic [3:0] have_next [SLOTS];

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      slot_t      held;
      logic [3:0] have;
      held = slot[k];
      have = slot_have[k];
      if (d3_valid && slot_valid[k] && held.order == d3_order) begin
        have[d3_column] = 1'b1;
      end
      if (side_valid && slot_valid[k] && held.order == side_order) begin
        held.right = side_data;
        held.right_have = 1'b1;
      end
      if (packet_valid && slot_tail == 1'(k)) begin
        held = packet;
        held.asked = packet_need;
        have = '0;
      end
      slot_next[k] = held;
      have_next[k] = have;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_slots_n || start) begin
      for (int k = 0; k < SLOTS; k++) begin
        slot[k] <= '0;
        slot_have[k] <= '0;
        slot_valid[k] <= 1'b0;
      end
      slot_head <= 1'b0;
      slot_tail <= 1'b0;
    end else begin
      for (int k = 0; k < SLOTS; k++) begin
        slot[k] <= slot_next[k];
        slot_have[k] <= have_next[k];
      end
      if (packet_valid) begin
        slot_valid[slot_tail] <= 1'b1;
        slot_tail <= !slot_tail;
      end
      if (load_valid && load_ready) begin
        slot_valid[slot_head] <= 1'b0;
        slot_head <= !slot_head;
      end
    end
  end

  assign idle = !selecting && !extra && !s1_valid && !s2_valid && !s3_valid && !slot_valid[0]
                && !slot_valid[1] && ask_count == 4'd0 && !d1_valid && !d2_valid && !d3_valid
                && queued == 2'd0;

endmodule
