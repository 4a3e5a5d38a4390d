// Block and pass sequencing of one coder, with the segment limit and the pass-length table.
module coder_control
  import coder_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // loaded blocks
  input  logic        ready,
  input  logic        ready_half,
  input  logic [4:0]  ready_width,
  input  logic [4:0]  ready_height,
  input  logic [1:0]  ready_band,
  input  logic        ready_empty,
  input  logic [3:0]  ready_top,
  output logic        take,
  output logic        coding_half,
  input  logic        point_valid,
  input  logic [5:0]  point,
  output logic        release_half,

  // bit-plane coder and MQ coder
  output logic        core_on,         // clock enable of the coding core
  output logic        start,           // block start of the MQ coder
  output logic        clear,           // block start, and the stop of the bit-plane coder
  output logic [4:0]  width_last,
  output logic [4:0]  height_last,
  output logic [1:0]  band,
  output logic [3:0]  top_plane,
  output logic [5:0]  pass_limit,
  output logic        mark_allowed,
  input  logic        pass_done,
  output logic        kill,
  input  logic        over,

  // termination of each pass end
  input  logic        term_valid,
  input  logic [10:0] term_length,
  input  logic [10:0] term_count,
  input  logic [23:0] term_tail,
  input  logic [1:0]  term_bytes_count,
  input  logic [23:0] term_bytes,

  // byte ring
  output logic        block_start,
  output logic        flush,
  output logic [10:0] flush_count,
  output logic [23:0] flush_tail,
  output logic [1:0]  flush_term_count,
  output logic [23:0] flush_term,
  output logic [10:0] flush_length,
  input  logic        flush_done,
  output logic        hold,
  input  logic        held,

  // pass lengths and information of the block being coded
  output logic        length_write,
  output logic [5:0]  length_index,
  output logic [10:0] length_value,
  output logic [21:0] info,            // as read at address 0x100

  output logic        done             // the block is readable
);

  typedef enum logic [2:0] {IDLE, START, CODE, ABORT, FLUSH, CLOSE} state_t;
  state_t state;

  logic [5:0]  passes;                 // passes of the block, 3T + 1
  logic        empty;
  logic [5:0]  kept;                   // passes retained so far
  logic        too_long;               // a pass end passed the segment limit
  logic        overflow;               // the byte count passed it within a pass
  logic [1:0]  settle;                 // cycles for pass ends already in the MQ coder
  logic        marked;                 // the first pass end has gone to the MQ coder

  // kept state
  logic [10:0] kept_count;
  logic [23:0] kept_tail;
  logic [1:0]  kept_term_count;
  logic [23:0] kept_term;
  logic [10:0] kept_length;

  logic [5:0] target;                  // passes to retain, once the point is known
  logic [5:0] finish_target;           // the target when the block finished, as the
                                       // half is released then and takes the next point

  assign target = (point > passes) ? passes : point;
  assign pass_limit = (state == CODE) ? (point_valid ? target : 6'(passes != 6'd0)) : 6'd0;

  // The previous block's table is held until the packer frees it, so the
  // first pass end waits for that.
  assign mark_allowed = !held || marked;

  assign take = (state == IDLE) && ready;
  assign start = (state == START);
  assign clear = (state == START) || (state == ABORT);
  assign block_start = (state == START);
  assign kill = (state != CODE);

  // A pass end is kept while every pass end before it fits the limit; its
  // termination comes back two cycles after it leaves the MQ coder.
  logic accept;
  logic finished;

  assign accept = term_valid && !too_long && term_length <= 11'(SEG_MAX)
                  && kept < ((state == ABORT) ? finish_target : (point_valid ? target : 6'd1));
  // Before its point a block may keep pass 0, so a point below the kept
  // count also ends it, and the kept count is cut back to the point.
  assign finished = (state == CODE)
                    && (empty || (point_valid && (kept >= target || too_long || overflow)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      coding_half <= 1'b0;
      width_last <= '0;
      height_last <= '0;
      band <= '0;
      top_plane <= '0;
      passes <= '0;
      empty <= 1'b0;
      kept <= '0;
      too_long <= 1'b0;
      overflow <= 1'b0;
      settle <= '0;
      marked <= 1'b0;
      finish_target <= '0;
      release_half <= 1'b0;
      flush <= 1'b0;
      hold <= 1'b0;
      done <= 1'b0;
      core_on <= 1'b0;
    end else begin
      release_half <= 1'b0;
      flush <= 1'b0;
      hold <= 1'b0;
      done <= 1'b0;
      if ((state == CODE || state == ABORT) && accept) begin
        kept <= kept + 6'd1;
      end else if (finished && kept > target) begin
        kept <= target;
      end
      case (state)
        IDLE: begin
          if (ready) begin
            state <= START;
            core_on <= 1'b1;
            coding_half <= ready_half;
            width_last <= ready_width;
            height_last <= ready_height;
            band <= ready_band;
            top_plane <= ready_top;
            empty <= ready_empty;
            passes <= ready_empty ? 6'd0 : 6'(3 * ready_top + 1);
          end
        end
        START: begin
          state <= CODE;
          kept <= '0;
          too_long <= 1'b0;
          overflow <= 1'b0;
          marked <= 1'b0;
        end
        CODE: begin
          if (pass_done) begin
            marked <= 1'b1;
          end
          if (term_valid && term_length > 11'(SEG_MAX)) begin
            too_long <= 1'b1;
          end
          if (over) begin
            overflow <= 1'b1;
          end
          if (finished) begin
            state <= ABORT;
            settle <= 2'd3;
            release_half <= 1'b1;
            finish_target <= target;
          end
        end
        // Pass ends already past the MQ coder are still evaluated.
        ABORT: begin
          settle <= settle - 2'd1;
          if (term_valid && term_length > 11'(SEG_MAX)) begin
            too_long <= 1'b1;
          end
          if (settle == 2'd0) begin
            state <= FLUSH;
            flush <= 1'b1;
            core_on <= 1'b0;
          end
        end
        FLUSH: begin
          if (flush_done) begin
            state <= CLOSE;
          end
        end
        // The block becomes readable once the previous one is freed.
        CLOSE: begin
          if (!held) begin
            state <= IDLE;
            hold <= 1'b1;
            done <= 1'b1;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // The kept state loads through a clock gate.
  logic kept_clk;

  clock_gate u_kept_gate (
    .clk         (clk),
    .enable      (!rst_n || length_write),
    .test_enable (scan_en),
    .gated_clk   (kept_clk)
  );

  always_ff @(posedge kept_clk) begin
    if (!rst_n) begin
      kept_count <= '0;
      kept_tail <= '0;
      kept_term_count <= '0;
      kept_term <= '0;
      kept_length <= '0;
    end else begin
      kept_count <= term_count;
      kept_tail <= term_tail;
      kept_term_count <= term_bytes_count;
      kept_term <= term_bytes;
      kept_length <= term_length;
    end
  end

  assign flush_count = kept_count;
  assign flush_tail = kept_tail;
  assign flush_term_count = kept_term_count;
  assign flush_term = kept_term;
  assign flush_length = (kept == 6'd0) ? 11'd0 : kept_length;

  // PASS-LENGTH TABLE WRITES
  assign length_write = (state == CODE || state == ABORT) && accept;
  assign length_index = kept;
  assign length_value = term_length;

  // INFORMATION WORD
  logic [3:0] zero_planes;
  logic       limit_flag;

  assign zero_planes = empty ? 4'd15 : 4'd14 - top_plane;
  assign limit_flag = kept < finish_target;
  assign info = {limit_flag, flush_length, kept, zero_planes};

endmodule
