// Byte queue and 1,024-byte ring of one coder, shared with the packer's reads.
module coder_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // bytes from the MQ coder
  input  logic        in_valid,
  input  logic [1:0]  in_count,
  input  logic [23:0] in_bytes,        // first byte in bits 7:0
  output logic        room,            // the coder may run next cycle

  // block sequence
  input  logic        block_start,
  // The kept state's fields stay still from the flush until the next block starts.
  input  logic        flush,           // write the termination of the kept state
  input  logic [10:0] flush_count,     // byte count of the kept state
  input  logic [23:0] flush_tail,      // last three bytes output, newest in bits 7:0
  input  logic [1:0]  flush_term_count,
  input  logic [23:0] flush_term,
  input  logic [10:0] flush_length,    // segment length, 0 when no pass is kept
  output logic        flush_done,
  input  logic        hold,            // the finished block becomes readable
  input  logic        free,            // the packer has finished with it
  output logic        held,

  // packer reads of the held block
  input  logic        read,
  input  logic [7:0]  read_word,

  // ring SRAM, driven from flops
  output logic        ram_ce,
  output logic        ram_we,
  output logic [7:0]  ram_addr,
  output logic [31:0] ram_wdata
);

  // BYTE ASSEMBLY
  // Bytes fill the lanes of the word at the block's write position; a word
  // that completes waits in a short queue for the ring port.
  localparam int WORDS = 4;

  logic [31:0] word_now;
  logic [1:0]  fill;                   // bytes in word_now
  logic [8:0]  word_index;             // block word that word_now belongs to
  logic [32*WORDS-1:0] waiting;         // queue of completed words, word k in bits 32k up
  logic [2:0]  waiting_count;
  logic [1:0]  waiting_head;
  logic [8:0]  write_index;            // block word of the oldest waiting word
  logic [11:0] taken;                  // bytes of the block taken in so far
  logic [7:0]  base;                   // ring word of the block's byte 0
  logic [7:0]  held_base;
  logic [8:0]  held_words;
  logic [7:0]  next_base;

  // FLUSH SEQUENCE
  typedef enum logic [1:0] {CODING, DRAIN, FINISH, CLOSED} phase_t;
  phase_t      phase;
  logic [10:0] kept;                   // byte count of the kept state
  logic [23:0] kept_tail;
  logic [1:0]  kept_term_count;
  logic [23:0] kept_term;
  logic [10:0] length;
  logic [8:0]  rewind;

  assign kept = flush_count;
  assign kept_tail = flush_tail;
  assign kept_term_count = flush_term_count;
  assign kept_term = flush_term;
  assign length = flush_length;                 // block word holding the byte below the held byte

  assign rewind = (kept == 11'd0) ? 9'd0 : 9'(kept[10:2] - 9'(kept[1:0] == 2'd0));

  // closing bytes from that word's start: the bytes below the held byte, then
  // the termination
  logic [1:0]  part;
  logic [7:0]  closing [6];
  logic [2:0]  closing_count;

  always_comb begin
    part = kept[1:0] - 2'(kept != 11'd0);
    for (int k = 0; k < 6; k++) begin
      closing[k] = '0;
    end
    case (part)
      2'd1: closing[0] = kept_tail[7:0];
      2'd2: begin
        closing[0] = kept_tail[15:8];
        closing[1] = kept_tail[7:0];
      end
      2'd3: begin
        closing[0] = kept_tail[23:16];
        closing[1] = kept_tail[15:8];
        closing[2] = kept_tail[7:0];
      end
      default: ;
    endcase
    for (int k = 0; k < 3; k++) begin
      if (2'(k) < kept_term_count) begin
        closing[3'(part) + 3'(k)] = kept_term[8 * k +: 8];
      end
    end
    closing_count = 3'(part) + 3'(kept_term_count);
  end

  // lanes of the incoming bytes
  logic [2:0]  arriving;
  logic [31:0] lanes_now;
  logic [31:0] lanes_next;
  logic        completes;

  assign arriving = (in_valid && phase == CODING) ? 3'(in_count) : 3'd0;
  assign completes = 3'(fill) + arriving >= 3'd4;

  always_comb begin
    lanes_now = word_now;
    lanes_next = '0;
    for (int k = 0; k < 3; k++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (3'(k) < arriving && fill + 2'(k) == 2'(lane)) begin
          if (3'(fill) + 3'(k) < 3'd4) begin
            lanes_now[8 * lane +: 8] = in_bytes[8 * k +: 8];
          end else begin
            lanes_next[8 * lane +: 8] = in_bytes[8 * k +: 8];
          end
        end
      end
    end
  end

  // a waiting word goes out whenever the packer does not read, and in the
  // finish the part-word at the end goes out too
  logic write_waiting;
  logic write_part;
  logic write_go;

  assign write_waiting = (waiting_count != 3'd0) && phase != CLOSED;
  assign write_part = (phase == FINISH) && (waiting_count == 3'd0) && (fill != 2'd0);
  assign write_go = (write_waiting || write_part) && !read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_now <= '0;
      fill <= '0;
      word_index <= '0;
      waiting_count <= '0;
      waiting_head <= '0;
      write_index <= '0;
      taken <= '0;
      base <= '0;
      next_base <= '0;
      held_base <= '0;
      held_words <= '0;
      held <= 1'b0;
      phase <= CLOSED;
      flush_done <= 1'b0;
    end else begin
      logic [2:0] count_next;
      flush_done <= 1'b0;
      count_next = waiting_count;

      if (write_go && write_waiting) begin
        waiting_head <= waiting_head + 2'd1;
        write_index <= write_index + 9'd1;
        count_next = count_next - 3'd1;
      end

      // bytes arriving from the MQ coder, dropped once the block is closing
      if (phase == CODING && arriving != 3'd0) begin
        taken <= taken + 12'(arriving);
        if (completes) begin
          count_next = count_next + 3'd1;
          word_now <= lanes_next;
          word_index <= word_index + 9'd1;
        end else begin
          word_now <= lanes_now;
        end
        fill <= 2'(3'(fill) + arriving);
      end
      waiting_count <= count_next;

      case (phase)
        CODING: begin
          if (flush) begin
            phase <= DRAIN;
          end
        end
        // Whole words below the rewind word still go out; the rest waiting is
        // past the kept state and is dropped.
        DRAIN: begin
          if (length == 11'd0) begin
            phase <= CLOSED;
            flush_done <= 1'b1;
            next_base <= base;
          end else if (write_index >= rewind) begin
            phase <= FINISH;
            waiting_count <= (closing_count >= 3'd4) ? 3'd1 : 3'd0;
            waiting_head <= '0;
            write_index <= rewind;
            word_index <= rewind + 9'(closing_count >= 3'd4);
            word_now <= (closing_count >= 3'd4) ? {16'd0, closing[5], closing[4]}
                                                 : {closing[3], closing[2], closing[1], closing[0]};
            fill <= 2'(closing_count);
          end
        end
        FINISH: begin
          if (write_go && write_part) begin
            fill <= '0;
          end
          if ((waiting_count == 3'd0 && fill == 2'd0)
              || (write_go && write_part)
              || (write_go && write_waiting && waiting_count == 3'd1 && fill == 2'd0)) begin
            phase <= CLOSED;
            flush_done <= 1'b1;
            next_base <= base + 8'((length + 11'd3) >> 2);
          end
        end
        default: ;
      endcase

      if (block_start) begin
        phase <= CODING;
        base <= next_base;
        word_index <= '0;
        write_index <= '0;
        waiting_count <= '0;
        waiting_head <= '0;
        fill <= '0;
        word_now <= '0;
        taken <= '0;
      end
      if (hold) begin
        held <= 1'b1;
        held_base <= base;
        held_words <= 9'(length[10:2]) + 9'(length[1:0] != 2'd0);
      end else if (free) begin
        held <= 1'b0;
        held_words <= '0;
      end
    end
  end

  // WAITING WORDS
  // Each word has a clock gate instead of an enable, since they all load the
  // same word: the one just completed, or the finish's first closing word.
  logic [1:0]  waiting_tail;
  logic        waiting_push;
  logic        closing_load;
  logic [31:0] waiting_word;

  assign waiting_tail = waiting_head + 2'(waiting_count);
  assign waiting_push = (phase == CODING) && (arriving != 3'd0) && completes;
  assign closing_load = (phase == DRAIN) && (length != 11'd0) && (write_index >= rewind);
  assign waiting_word = closing_load ? {closing[3], closing[2], closing[1], closing[0]} : lanes_now;

  for (genvar w = 0; w < WORDS; w++) begin : g_waiting
    logic        word_clk;
    logic [31:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || (waiting_push && waiting_tail == 2'(w)) || (closing_load && 2'(w) == 2'd0)),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= waiting_word;
      end
    end

    assign waiting[32 * w +: 32] = word;
  end

  // The coder stops while the queue or the ring could not take the bytes
  // still on their way: up to a word a cycle from the MQ coder's output
  // register and from its last decision before the stop.
  logic [11:0] ring_room;

  assign ring_room = 12'd1024 - {1'b0, held_words, 2'b00};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 1'b0;
    end else begin
      room <= (waiting_count + 3'(completes) <= 3'd2)
              && (taken + 12'(arriving) + 12'd6 <= ring_room);
    end
  end

  // RING PORT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
      ram_addr <= '0;
      ram_wdata <= '0;
    end else begin
      ram_ce <= read || write_go;
      ram_we <= !read && write_go;
      ram_addr <= read ? held_base + read_word : base + 8'(write_waiting ? write_index : word_index);
      ram_wdata <= write_waiting ? waiting[32 * waiting_head +: 32] : word_now;
    end
  end

endmodule
