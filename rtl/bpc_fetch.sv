// Word selection and fetch: state and magnitude reads that prepare the engine's next word.
module bpc_fetch
  import coder_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,          // a new block
  input  logic        pass_start,
  input  logic [1:0]  pass_kind,
  input  logic [3:0]  plane,
  input  logic [4:0]  width_last,
  input  logic [4:0]  height_last,

  input  logic [63:0] exists,
  input  logic [63:0] work,
  input  logic [63:0] coded_live,
  input  logic [63:0] state_live,     // words written since the block started
  input  logic [63:0] pending,        // words with a write not yet done

  input  logic        retire_valid,
  input  logic [5:0]  retire_word,

  // state two-port read
  output logic        state_rd_en,
  output logic [5:0]  state_rd_addr,
  input  logic [63:0] state_rd_data,

  // magnitude buffer read
  output logic        data_rd_en,
  output logic [7:0]  data_rd_addr,
  input  logic [63:0] data_rd_data,

  // words and magnitude columns for the engine
  output logic        load_valid,
  output slot_t       load_slot,
  output logic [3:0]  load_have,
  input  logic        load_ready,
  output logic        column_valid,
  output logic [5:0]  column_word,
  output logic [1:0]  column_index,
  output column_t     column_data,

  output logic        idle            // selection of the pass done and every word handed on
);

  localparam int SLOTS = 2;

  // SELECTION
  logic        selecting;
  logic [6:0]  select_from;
  logic [63:0] in_flight;
  logic [1:0]  queued;               // words selected and not yet handed to the engine
  logic        prev_valid;
  logic [5:0]  prev_word;

  logic [63:0] stale;
  logic [63:0] propagate;
  logic [63:0] candidate;

  always_comb begin
    for (int w = 0; w < 64; w++) begin
      stale[w] = 1'b0;
      if (w >= 8) begin
        stale[w] = in_flight[w - 8];
        if (w % 8 > 0) stale[w] = stale[w] | in_flight[w - 9];
        if (w % 8 < 7) stale[w] = stale[w] | in_flight[w - 7];
      end
      propagate[w] = (pass_kind == SIGNIFICANCE) && (w % 8 > 0) && in_flight[w - (w % 8 > 0 ? 1 : 0)];
      candidate[w] = exists[w] && (7'(w) >= select_from)
                     && (work[w] || (pass_kind == SIGNIFICANCE && (stale[w] || propagate[w])));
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

  // Words whose flags or neighbours can still change wait for the words in flight.
  logic [5:0] pick_word;
  logic       pick_wait;
  logic       pick_ready;
  logic       issuing;

  assign pick_word = pick[5:0];
  assign pick_wait = stale[pick_word] || (propagate[pick_word] && !work[pick_word]);
  assign pick_ready = selecting && !pick[6] && !pick_wait && (queued < 2'(SLOTS))
                      && (!issuing || (request_go && request_last));

  // READ REQUESTS OF A WORD
  logic       issue_left;
  logic       issue_own;
  logic       issue_right;
  logic [5:0] issue_word;
  logic       issue_linked;

  logic       want_left;
  logic       want_right;

  assign want_left = (pick_word[2:0] != 3'd0) && !(prev_valid && prev_word == pick_word - 6'd1);
  assign want_right = (pick_word[2:0] != 3'd7) && (5'({pick_word[2:0], 2'b00}) + 5'd4 <= width_last);

  logic [1:0] request;                // 0 left, 1 own, 2 right
  logic [5:0] request_word;
  logic       request_valid;
  logic       request_last;

  always_comb begin
    request_valid = issuing;
    request_last = 1'b0;
    request = 2'd1;
    request_word = issue_word;
    if (issue_left) begin
      request = 2'd0;
      request_word = issue_word - 6'd1;
    end else if (issue_own) begin
      request = 2'd1;
      request_last = !issue_right;
    end else begin
      request = 2'd2;
      request_word = issue_word + 6'd1;
      request_last = 1'b1;
    end
  end

  logic request_go;

  assign request_go = request_valid && !pending[request_word];

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      selecting <= 1'b0;
      select_from <= '0;
      in_flight <= '0;
      queued <= '0;
      prev_valid <= 1'b0;
      prev_word <= '0;
      issuing <= 1'b0;
      issue_left <= 1'b0;
      issue_own <= 1'b0;
      issue_right <= 1'b0;
      issue_word <= '0;
      issue_linked <= 1'b0;
    end else begin
      if (pass_start) begin
        selecting <= 1'b1;
        select_from <= '0;
        prev_valid <= 1'b0;
      end else if (selecting && pick[6] && !issuing) begin
        selecting <= 1'b0;
      end
      if (pick_ready) begin
        select_from <= pick + 7'd1;
        prev_valid <= 1'b1;
        prev_word <= pick_word;
        issuing <= 1'b1;
        issue_left <= want_left;
        issue_own <= 1'b1;
        issue_right <= want_right;
        issue_word <= pick_word;
        issue_linked <= prev_valid && prev_word == pick_word - 6'd1 && pick_word[2:0] != 3'd0;
      end else if (request_go) begin
        if (issue_left) begin
          issue_left <= 1'b0;
        end else if (issue_own) begin
          issue_own <= 1'b0;
          issuing <= issue_right;
        end else begin
          issue_right <= 1'b0;
          issuing <= 1'b0;
        end
      end
      for (int w = 0; w < 64; w++) begin
        if (pick_ready && pick_word == 6'(w)) begin
          in_flight[w] <= 1'b1;
        end else if (retire_valid && retire_word == 6'(w)) begin
          in_flight[w] <= 1'b0;
        end
      end
      queued <= queued + 2'(pick_ready) - 2'(load_valid && load_ready);
    end
  end

  // STATE READ PIPELINE
  // request flops drive the SRAM, which answers one cycle later, and the
  // answer is captured before it is used
  logic [1:0]  s1_request;
  logic        s1_last;
  logic        s1_valid;
  logic [5:0]  s1_word;
  logic        s1_linked;
  logic [1:0]  s2_request;
  logic        s2_last;
  logic        s2_valid;
  logic [5:0]  s2_word;
  logic        s2_linked;
  logic        s2_live;
  logic        s2_coded;
  logic [1:0]  s3_request;
  logic        s3_last;
  logic        s3_valid;
  logic [5:0]  s3_word;
  logic        s3_linked;
  logic        s3_live;
  logic        s3_coded;
  logic [63:0] s3_data;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      state_rd_en <= 1'b0;
      state_rd_addr <= '0;
      s1_valid <= 1'b0;
      s1_request <= '0;
      s1_last <= 1'b0;
      s1_word <= '0;
      s1_linked <= 1'b0;
      s2_valid <= 1'b0;
      s2_request <= '0;
      s2_last <= 1'b0;
      s2_word <= '0;
      s2_linked <= 1'b0;
      s2_live <= 1'b0;
      s2_coded <= 1'b0;
      s3_valid <= 1'b0;
      s3_request <= '0;
      s3_last <= 1'b0;
      s3_word <= '0;
      s3_linked <= 1'b0;
      s3_live <= 1'b0;
      s3_coded <= 1'b0;
      s3_data <= '0;
    end else begin
      state_rd_en <= request_go;
      state_rd_addr <= request_word;
      s1_valid <= request_go;
      s1_request <= request;
      s1_last <= request_last;
      s1_word <= issue_word;
      s1_linked <= issue_linked;
      s2_valid <= s1_valid;
      s2_request <= s1_request;
      s2_last <= s1_last;
      s2_word <= s1_word;
      s2_linked <= s1_linked;
      s2_live <= state_live[state_rd_addr];
      s2_coded <= coded_live[state_rd_addr] && pass_kind != SIGNIFICANCE;
      s3_valid <= s2_valid;
      s3_request <= s2_request;
      s3_last <= s2_last;
      s3_word <= s2_word;
      s3_linked <= s2_linked;
      s3_live <= s2_live;
      s3_coded <= s2_coded;
      s3_data <= state_rd_data;
    end
  end

  // assembly
  state_word_t read_word;
  side_t       read_side;

  always_comb begin
    read_word = s3_live ? s3_data : '0;
    if (!s3_coded) begin
      read_word.coded = '0;
    end
    read_side.sig = (s3_request == 2'd0) ? read_word.sig[15:12] : read_word.sig[3:0];
    read_side.sign = (s3_request == 2'd0) ? read_word.sign[15:12] : read_word.sign[3:0];
    read_side.above = (s3_request == 2'd0) ? read_word.above_sig[3] : read_word.above_sig[0];
    read_side.below = (s3_request == 2'd0) ? read_word.below_sig[3] : read_word.below_sig[0];
  end

  slot_t assembly;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      assembly <= '0;
    end else if (s3_valid) begin
      if (s3_request == 2'd0) begin
        assembly <= '0;
        assembly.left <= read_side;
      end else if (s3_request == 2'd1) begin
        if (s3_word[2:0] == 3'd0 || s3_linked) begin
          assembly <= '0;
        end
        assembly.state <= read_word;
        assembly.right <= '0;
      end else begin
        assembly.right <= read_side;
      end
      assembly.word <= s3_word;
      assembly.linked <= s3_linked;
    end
  end

  logic  packet_valid;
  slot_t packet;

  always_comb begin
    packet = assembly;
    if (s3_request == 2'd0) begin
      packet.left = read_side;
    end else if (s3_request == 2'd1) begin
      if (s3_word[2:0] == 3'd0 || s3_linked) begin
        packet.left = '0;
      end
      packet.state = read_word;
      packet.right = '0;
    end else begin
      packet.right = read_side;
    end
    packet.word = s3_word;
    packet.linked = s3_linked;
    packet.exists = '0;
    packet.full = (5'({s3_word[5:3], 2'b11}) <= height_last);
    packet.data = '0;
  end

  assign packet_valid = s3_valid && s3_last;

  // COLUMNS TO READ
  // Columns that may hold a decision. In the significance pass a column is read
  // when it has an insignificant sample near a significant one, or follows such
  // a column, because significance spreads forward through the word.
  function automatic logic [3:0] needed(input slot_t slot, input logic [1:0] kind, input logic [15:0] present);
    logic [3:0]  need;
    logic [5:0]  near;
    logic        spread;
    for (int col = 0; col < 4; col++) begin
      near[col + 1] = |slot.state.sig[4 * col +: 4] || slot.state.above_sig[col] || slot.state.below_sig[col];
    end
    near[0] = slot.linked || |slot.left.sig || slot.left.above || slot.left.below;
    near[5] = 1'b1;
    spread = 1'b0;
    for (int col = 0; col < 4; col++) begin
      logic open_samples;
      open_samples = |(present[4 * col +: 4] & ~slot.state.sig[4 * col +: 4]);
      case (kind)
        SIGNIFICANCE: begin
          need[col] = open_samples && (near[col] || near[col + 1] || near[col + 2] || spread);
          spread = need[col];
        end
        REFINEMENT: need[col] = |(slot.state.sig[4 * col +: 4] & ~slot.state.coded[4 * col +: 4]);
        default: need[col] = |(present[4 * col +: 4] & ~slot.state.sig[4 * col +: 4]
                                & ~slot.state.coded[4 * col +: 4]);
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

  // WORDS WAITING FOR THE ENGINE
  slot_t       slot [SLOTS];
  logic [3:0]  slot_have [SLOTS];
  logic        slot_valid [SLOTS];
  logic        slot_head;
  logic        slot_tail;

  logic [15:0] packet_present;
  logic [3:0]  packet_need;

  assign packet_present = present_samples(packet.word, width_last, height_last);
  assign packet_need = needed(packet, pass_kind, packet_present);

  // MAGNITUDE REQUESTS
  // Columns are asked for in word order, from a queue filled as words arrive.
  localparam int ASKS = 4;
  logic [5:0] ask_word [ASKS];
  logic [3:0] ask_need [ASKS];
  logic [2:0] ask_count;
  logic [1:0] ask_head;
  logic       ask_valid;
  logic [1:0] ask_column;
  logic [3:0] ask_open;
  logic       ask_pop;

  assign ask_open = ask_need[ask_head];
  assign ask_valid = ask_count != 3'd0;
  assign ask_column = ask_open[0] ? 2'd0 : ask_open[1] ? 2'd1 : ask_open[2] ? 2'd2 : 2'd3;
  assign ask_pop = ask_valid && (ask_open & ~(4'd1 << ask_column)) == 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      for (int k = 0; k < ASKS; k++) begin
        ask_word[k] <= '0;
        ask_need[k] <= '0;
      end
      ask_count <= '0;
      ask_head <= '0;
    end else begin
      if (packet_valid && packet_need != 4'd0) begin
        ask_word[2'(ask_head + 2'(ask_count))] <= packet.word;
        ask_need[2'(ask_head + 2'(ask_count))] <= packet_need;
      end
      if (ask_valid) begin
        ask_need[ask_head][ask_column] <= 1'b0;
      end
      if (ask_pop) begin
        ask_head <= ask_head + 2'd1;
      end
      ask_count <= ask_count + 3'(packet_valid && packet_need != 4'd0) - 3'(ask_pop);
    end
  end

  // magnitude read pipeline
  logic        d1_valid;
  logic [5:0]  d1_word;
  logic [1:0]  d1_column;
  logic        d2_valid;
  logic [5:0]  d2_word;
  logic [1:0]  d2_column;
  logic        d3_valid;
  logic [5:0]  d3_word;
  logic [1:0]  d3_column;
  logic [63:0] d3_data;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      data_rd_en <= 1'b0;
      data_rd_addr <= '0;
      d1_valid <= 1'b0;
      d1_word <= '0;
      d1_column <= '0;
      d2_valid <= 1'b0;
      d2_word <= '0;
      d2_column <= '0;
      d3_valid <= 1'b0;
      d3_word <= '0;
      d3_column <= '0;
      d3_data <= '0;
    end else begin
      data_rd_en <= ask_valid;
      data_rd_addr <= {ask_word[ask_head], ask_column};
      d1_valid <= ask_valid;
      d1_word <= ask_word[ask_head];
      d1_column <= ask_column;
      d2_valid <= d1_valid;
      d2_word <= d1_word;
      d2_column <= d1_column;
      d3_valid <= d2_valid;
      d3_word <= d2_word;
      d3_column <= d2_column;
      d3_data <= data_rd_data;
    end
  end

  // bit-plane view of the column read
  column_t read_column;

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      logic [14:0] magnitude;
      magnitude = d3_data[16 * row +: 15];
      read_column.bits[row] = magnitude[plane];
      read_column.sign[row] = d3_data[16 * row + 15];
      read_column.refined[row] = |(magnitude >> (5'(plane) + 5'd2));
    end
  end

  assign column_valid = d3_valid;
  assign column_word = d3_word;
  assign column_index = d3_column;
  assign column_data = read_column;

  // HAND-OVER TO THE ENGINE
  // A word goes to the engine once its state is in; the magnitude columns
  // arriving in the same cycle go with it.
  slot_t      head_slot;
  logic [3:0] head_have;

  always_comb begin
    head_slot = slot[slot_head];
    head_have = slot_have[slot_head];
    if (d3_valid && head_slot.word == d3_word) begin
      head_slot.data[d3_column] = read_column;
      head_have[d3_column] = 1'b1;
    end
    head_slot.exists = present_samples(head_slot.word, width_last, height_last);
  end

  assign load_valid = slot_valid[slot_head];
  assign load_slot = head_slot;
  assign load_have = head_have;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      for (int k = 0; k < SLOTS; k++) begin
        slot[k] <= '0;
        slot_have[k] <= '0;
        slot_valid[k] <= 1'b0;
      end
      slot_head <= 1'b0;
      slot_tail <= 1'b0;
    end else begin
      for (int k = 0; k < SLOTS; k++) begin
        if (d3_valid && slot_valid[k] && slot[k].word == d3_word) begin
          slot[k].data[d3_column] <= read_column;
          slot_have[k][d3_column] <= 1'b1;
        end
      end
      if (packet_valid) begin
        slot[slot_tail] <= packet;
        slot_have[slot_tail] <= ~packet_need;
        slot_valid[slot_tail] <= 1'b1;
        slot_tail <= !slot_tail;
      end
      if (load_valid && load_ready) begin
        slot_valid[slot_head] <= 1'b0;
        slot_head <= !slot_head;
      end
    end
  end

  assign idle = !selecting && !issuing && !s1_valid && !s2_valid && !s3_valid && !slot_valid[0] && !slot_valid[1]
                && ask_count == 3'd0 && !d1_valid && !d2_valid && !d3_valid && queued == 2'd0;

endmodule
