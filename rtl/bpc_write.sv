// State write-back of the bit-plane coder, with the boundary-row copies of neighbouring words.
module bpc_write
  import coder_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,          // a new block
  input  logic        retire_valid,
  input  logic [1:0]  retire_kind,
  input  logic [5:0]  retire_word,
  input  state_word_t retire_state,
  input  logic        retire_row0,
  input  logic        retire_row3,
  output logic        retire_ready,

  output logic        wr_en,
  output logic [5:0]  wr_addr,
  output logic [63:0] wr_data,
  output logic [63:0] wr_mask,

  output logic [63:0] live,           // words written since the block started
  input  logic [5:0]  check_pick,     // words about to be read
  input  logic [5:0]  check_side,
  output logic        pending_pick,   // the word has a write not yet done
  output logic        pending_side,
  output logic        empty
);

  localparam int DEPTH = 4;

  // COPY QUEUE
  // A copy carries row 3 into the word below, or row 0 into the word above.
  logic [5:0] copy_word [DEPTH];
  logic       copy_below [DEPTH];     // into the below field of the word above
  logic [7:0] copy_row [DEPTH];       // signs, then significance
  logic [2:0] copy_count;
  logic [1:0] copy_head;

  function automatic logic [7:0] row_of(input state_word_t st, input int row);
    logic [15:0] sign;
    logic [15:0] significant;
    sign = st.sign;
    significant = st.sig;
    return {sign[12 + row], sign[8 + row], sign[4 + row], sign[row],
            significant[12 + row], significant[8 + row], significant[4 + row], significant[row]};
  endfunction

  logic       own_write;
  logic       push_down;
  logic       push_up;
  logic [2:0] push_count;

  assign own_write = retire_valid && retire_kind != REFINEMENT;
  assign push_down = retire_valid && retire_row3 && retire_word[5:3] != 3'd7;
  assign push_up = retire_valid && retire_row0 && retire_word[5:3] != 3'd0;
  assign push_count = 3'(push_down) + 3'(push_up);
  assign retire_ready = (copy_count <= 3'(DEPTH - 2));

  logic pop;

  assign pop = !own_write && copy_count != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      for (int k = 0; k < DEPTH; k++) begin
        copy_word[k] <= '0;
        copy_below[k] <= 1'b0;
        copy_row[k] <= '0;
      end
      copy_count <= '0;
      copy_head <= '0;
    end else begin
      logic [1:0] tail;
      tail = copy_head + 2'(copy_count);
      if (push_down) begin
        copy_word[tail] <= retire_word + 6'd8;
        copy_below[tail] <= 1'b0;
        copy_row[tail] <= row_of(retire_state, 3);
        tail = tail + 2'd1;
      end
      if (push_up) begin
        copy_word[tail] <= retire_word - 6'd8;
        copy_below[tail] <= 1'b1;
        copy_row[tail] <= row_of(retire_state, 0);
      end
      copy_count <= copy_count + push_count - 3'(pop);
      if (pop) begin
        copy_head <= copy_head + 2'd1;
      end
    end
  end

  // WRITE PORT
  // The first write to a word after the block starts writes all of it, so the
  // old block's state never shows through.
  logic [5:0]  next_addr;
  logic [63:0] next_data;
  logic [63:0] next_mask;
  logic        next_en;

  always_comb begin
    next_en = own_write || pop;
    next_addr = retire_word;
    next_data = retire_state;
    next_mask = {16'd0, {48{1'b1}}};
    if (!own_write) begin
      next_addr = copy_word[copy_head];
      if (copy_below[copy_head]) begin
        next_data = {copy_row[copy_head], 56'd0};
        next_mask = {8'hFF, 56'd0};
      end else begin
        next_data = {8'd0, copy_row[copy_head], 48'd0};
        next_mask = {8'd0, 8'hFF, 48'd0};
      end
    end
    if (!live[next_addr]) begin
      next_mask = '1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      wr_en <= 1'b0;
      wr_addr <= '0;
      wr_data <= '0;
      wr_mask <= '0;
      live <= '0;
    end else begin
      wr_en <= next_en;
      wr_addr <= next_addr;
      wr_data <= next_data;
      wr_mask <= next_mask;
      if (next_en) begin
        live[next_addr] <= 1'b1;
      end
    end
  end

  // HAZARDS
  // A word with a write queued, in the write register or entering it must
  // not be read until the write is done.
  function automatic logic pending_at(input logic [5:0] word);
    logic found;
    found = (wr_en && wr_addr == word) || (next_en && next_addr == word)
            || (push_down && retire_word + 6'd8 == word) || (push_up && retire_word - 6'd8 == word);
    for (int k = 0; k < DEPTH; k++) begin
      if (3'(k) < copy_count && copy_word[2'(copy_head + 2'(k))] == word) begin
        found = 1'b1;
      end
    end
    return found;
  endfunction

  // The function reads the write state beyond its argument, so it is called
  // from always_comb: a continuous assignment is re-evaluated only when the
  // argument changes in some simulators, and there it kept an unknown.
  always_comb begin
    pending_pick = pending_at(check_pick);
    pending_side = pending_at(check_side);
  end

  assign empty = !wr_en && copy_count == 3'd0;

endmodule
