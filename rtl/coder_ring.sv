// Byte queue and 1,024-byte ring of one coder, shared with the packer's reads.
module coder_ring (
  input  logic        clk,
  input  logic        rst_n,

  // bytes from the MQ coder
  input  logic        in_valid,
  input  logic [1:0]  in_count,
  input  logic [23:0] in_bytes,        // first byte in bits 7:0
  output logic        room,            // the coder may run next cycle

  // block sequence
  input  logic        block_start,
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

  localparam int QUEUE = 12;

  // BYTE QUEUE
  // The queue holds bytes from a word boundary of the block onwards.
  logic [7:0]  queue [QUEUE];
  logic [3:0]  count;
  logic [10:0] head;                   // block position of queue[0]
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

  logic [10:0] rewind;                 // word boundary below the held byte

  assign rewind = (kept == 11'd0) ? 11'd0 : {kept[10:2] - 9'(kept[1:0] == 2'd0), 2'b00};

  // A word goes out when four bytes are in, or the last part-word at the end.
  logic write_word;
  logic write_last;

  assign write_word = (count >= 4'd4) && (phase == CODING || phase == DRAIN || phase == FINISH);
  assign write_last = (phase == FINISH) && (count != 4'd0) && (count < 4'd4);

  logic write_go;

  assign write_go = (write_word || write_last) && !read;

  // terminating bytes in order, after the part-word below the held byte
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < QUEUE; k++) begin
        queue[k] <= '0;
      end
      count <= '0;
      head <= '0;
      taken <= '0;
      base <= '0;
      next_base <= '0;
      held_base <= '0;
      held_words <= '0;
      held <= 1'b0;
      phase <= CLOSED;
      kept <= '0;
      kept_tail <= '0;
      kept_term_count <= '0;
      kept_term <= '0;
      length <= '0;
      flush_done <= 1'b0;
    end else begin
      logic [7:0] shifted [QUEUE];
      logic [3:0] left;
      flush_done <= 1'b0;

      // bytes leaving for the SRAM
      left = count;
      for (int k = 0; k < QUEUE; k++) begin
        shifted[k] = queue[k];
      end
      if (write_go && write_word) begin
        for (int k = 0; k < QUEUE; k++) begin
          shifted[k] = (k + 4 < QUEUE) ? queue[k + 4] : 8'd0;
        end
        left = count - 4'd4;
        head <= head + 11'd4;
      end else if (write_go && write_last) begin
        left = '0;
      end

      // bytes arriving from the MQ coder, dropped once the block is closing
      if (in_valid && phase == CODING) begin
        for (int k = 0; k < 3; k++) begin
          if (2'(k) < in_count) begin
            shifted[left + 4'(k)] = in_bytes[8 * k +: 8];
          end
        end
        left = left + 4'(in_count);
        taken <= taken + 12'(in_count);
      end

      for (int k = 0; k < QUEUE; k++) begin
        queue[k] <= shifted[k];
      end
      count <= left;

      case (phase)
        CODING: begin
          if (flush) begin
            phase <= DRAIN;
            kept <= flush_count;
            kept_tail <= flush_tail;
            kept_term_count <= flush_term_count;
            kept_term <= flush_term;
            length <= flush_length;
          end
        end
        // Full words below the rewind point still go out; then the queue
        // restarts at that point with the closing bytes.
        DRAIN: begin
          if (length == 11'd0) begin
            phase <= CLOSED;
            flush_done <= 1'b1;
            next_base <= base;
          end else if (head >= rewind && !(write_go && write_word)) begin
            phase <= FINISH;
            head <= rewind;
            for (int k = 0; k < QUEUE; k++) begin
              queue[k] <= (k < 6) ? closing[k] : 8'd0;
            end
            count <= 4'(closing_count);
          end
        end
        FINISH: begin
          if (count == 4'd0 || (write_go && (write_last || count == 4'd4))) begin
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
        head <= '0;
        taken <= '0;
        count <= '0;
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

  // The coder stops while the queue or the ring could not take the bytes
  // still on their way: three a cycle from the MQ coder's output register and
  // from its last decision before the stop.
  logic [11:0] ring_room;
  logic [3:0]  arriving;

  assign ring_room = 12'd1024 - {1'b0, held_words, 2'b00};
  assign arriving = (in_valid && phase == CODING) ? 4'(in_count) : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 1'b0;
    end else begin
      room <= (count + arriving <= 4'd6) && (taken + 12'(arriving) + 12'd6 <= ring_room);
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
      ram_addr <= read ? held_base + read_word : base + 8'(head[10:2]);
      ram_wdata <= {queue[3], queue[2], queue[1], queue[0]};
    end
  end

endmodule
