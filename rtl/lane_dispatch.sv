// Dispatcher: column FIFO, coder choice from credits, and the load bus.
module lane_dispatch
  import matane_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // COLUMNS FROM THE INPUT STAGE
  input  logic                           col_push,
  input  logic [63:0]                    col_data,
  input  logic                           col_first,
  input  logic                           col_last,
  input  logic [23:0]                    col_tag,
  input  logic [4:0]                     col_width_m1,
  input  logic [4:0]                     col_height_m1,
  input  logic [15:0]                    col_frame,
  input  logic [15:0]                    col_stamp,
  output logic [3:0]                     fifo_count,

  // RATE SETTINGS FROM THE INPUT STAGE
  input  logic                           rate_valid,
  input  logic                           rate_confirm,
  input  logic [23:0]                    rate_frame_cap,
  input  logic [13:0]                    rate_blocks_per_frame,
  input  logic [7:0]                     rate_start_threshold,
  input  logic [255:0]                   rate_band_weight,
  input  logic [31:0]                    rate_comp_weight,
  output logic [23:0]                    cfg_frame_cap,
  output logic [13:0]                    cfg_blocks_per_frame,
  output logic [7:0]                     cfg_start_threshold,

  // RELEASES FROM THE CODER PARTITIONS
  input  logic [PARTITIONS-1:0]          rel_valid,
  input  logic [PARTITIONS*CW-1:0]       rel_coder,

  // BLOCKS FREED BY THE PACKER, AND THEIR RETURNS
  input  logic                           free_valid,
  input  logic [LANE_CW-1:0]             free_coder,
  input  logic                           act_valid,
  input  logic [1:0]                     act_frame,

  // LOAD BUS
  output logic [PARTITIONS-1:0]          ld_valid,
  output logic [CW-1:0]                  ld_coder,
  output logic                           ld_first,
  output logic                           ld_last,
  output logic [63:0]                    ld_data,
  output logic [4:0]                     ld_width,
  output logic [4:0]                     ld_height,
  output logic [1:0]                     ld_band,
  output logic [9:0]                     ld_weight,
  output logic                           ld_frame_start,

  // WHOLE BLOCKS
  output logic                           commit_valid,
  output logic [LANE_CW-1:0]             commit_coder,
  output logic [23:0]                    commit_tag,
  output logic [15:0]                    commit_frame,
  output logic [15:0]                    commit_stamp
);

  localparam int C = CODERS_PER_PARTITION;
  localparam int SIDE_BITS = 34;
  localparam int ENTRY_BITS = 64 + 2 + SIDE_BITS;
  localparam logic [1:0] CREDITS = 2'd2;
  localparam logic [1:0] HELD_MAX = 2'd3;    // depth of the tag table per coder

  // COLUMN FIFO
  // The side field holds the tag and block size on a first column, and the
  // frame count and acceptance time on a last column. The frame count sits
  // under the tag's low bits, so the frame-start bit that the head decision
  // reads never comes through the frame count's increment.
  logic [SIDE_BITS-1:0]  push_side;
  logic [ENTRY_BITS-1:0] head;
  logic                  head_valid;
  logic                  pop;

  assign push_side = col_first ? {col_height_m1, col_width_m1, col_tag} : {2'b00, col_stamp, col_frame};

  lane_column_fifo #(
    .WIDTH (ENTRY_BITS)
  ) u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (col_push),
    .push_entry ({push_side, col_last, col_first, col_data}),
    .pop        (pop),
    .head       (head),
    .head_valid (head_valid),
    .count      (fifo_count)
  );

  logic [63:0] head_data;
  logic        head_first;
  logic        head_last;
  logic [23:0] head_tag;
  logic [4:0]  head_width_m1;
  logic [4:0]  head_height_m1;
  logic [15:0] head_frame;
  logic [15:0] head_stamp;

  assign head_data      = head[63:0];
  assign head_first     = head[64];
  assign head_last      = head[65];
  assign head_tag       = head[66 +: 24];
  assign head_width_m1  = head[90 +: 5];
  assign head_height_m1 = head[95 +: 5];
  assign head_frame     = head[66 +: 16];
  assign head_stamp     = head[82 +: 16];

  // RELEASE INPUT FLOPS
  logic [PARTITIONS-1:0]    rel_valid_q;
  logic [PARTITIONS*CW-1:0] rel_coder_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_valid_q <= '0;
    end else begin
      rel_valid_q <= rel_valid;
    end
    rel_coder_q <= rel_coder;
  end

  // DISPATCH
  logic [CODERS-1:0]  [1:0] credit;
  logic [CODERS-1:0]  [1:0] held;
  logic                     choice_valid;
  logic                     choice_stale;
  logic [LANE_CW-1:0]       choice;
  logic [LANE_CW-1:0]       last_slot;
  logic [LANE_CW-1:0]       choice_slot;
  logic                     open;
  logic [LANE_CW-1:0]       open_coder;
  logic [23:0]              open_tag;
  logic                     frame_hold;
  logic [3:0] [4:0]         frame_out;
  logic [1:0]               last_frame;      // frame count of the last whole block
  logic                     act_valid_q;
  logic [1:0]               act_frame_q;
  logic                     dispatch;
  logic                     start;
  logic                     cut;
  logic [LANE_CW-1:0]       target;

  assign dispatch = head_valid && (!head_first || (choice_valid && !choice_stale && !frame_hold));
  assign start    = dispatch && head_first;
  assign cut      = start && open;
  assign pop      = dispatch;
  assign target   = head_first ? choice : open_coder;

  // FRAME HOLD
  // Blocks dispatched whole and not yet returned, by frame count modulo 4. A
  // frame-start block waits at the head while the frame two back has any out,
  // because rate control needs that frame's actual bytes at the frame start.
  assign frame_hold = head_first && head_tag[23] && frame_out[last_frame - 2'd1] != 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_valid_q <= 1'b0;
      last_frame  <= '0;
    end else begin
      act_valid_q <= act_valid;
      if (dispatch && head_last)
        last_frame <= head_frame[1:0];
    end
    act_frame_q <= act_frame;
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < 4; f++) begin
      if (!rst_n) begin
        frame_out[f] <= '0;
      end else begin
        frame_out[f] <= frame_out[f] + {4'd0, dispatch && head_last && head_frame[1:0] == 2'(f)}
                                     - {4'd0, act_valid_q && act_frame_q == 2'(f)};
      end
    end
  end

  // A block cut short leaves its coder's load open. That coder abandons it at
  // its next ld_first, so its half is free again and the credit comes back here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open        <= 1'b0;
      last_slot   <= LANE_CW'(CODERS - 1);
    end else if (start) begin
      open        <= 1'b1;
      last_slot   <= choice_slot;
    end else if (dispatch && head_last) begin
      open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      open_coder <= choice;
      open_tag   <= head_tag;
    end
  end

  // CREDITS AND HELD BLOCKS
  always_ff @(posedge clk) begin
    for (int c = 0; c < CODERS; c++) begin
      logic take;
      logic back;
      logic released;
      logic freed;
      take     = start && choice == LANE_CW'(c);
      back     = cut && open_coder == LANE_CW'(c);
      released = rel_valid_q[c / C] && rel_coder_q[(c / C)*CW +: CW] == CW'(c % C);
      freed    = free_valid && free_coder == LANE_CW'(c);
      if (!rst_n) begin
        credit[c] <= CREDITS;
        held[c]   <= '0;
      end else begin
        credit[c] <= credit[c] - {1'b0, take} + {1'b0, back} + {1'b0, released};
        held[c]   <= held[c] + {1'b0, take} - {1'b0, back} - {1'b0, freed};
      end
    end
  end

  // ESTIMATE STREAMS
  // A partition's one estimator sends a whole block's estimates until 27
  // cycles after the partition samples the block's last column, which is two
  // cycles after the column leaves here. A new first column would restart it,
  // so that partition takes none for STREAM_WAIT cycles. With the registered
  // choice its next first column leaves 33 cycles after the last one, and
  // reaches the estimator once the stream has gone. A block cut short sends no
  // stream, so the block after it may go anywhere else. The partition is held
  // one-hot in flops, so the choice reads it without a compare.
  localparam logic [4:0] STREAM_WAIT = 5'd31;

  logic [4:0]            stream_wait;
  logic [PARTITIONS-1:0] stream_busy;   // partition whose stream is still owed

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_wait <= '0;
      stream_busy <= '0;
    end else if (dispatch && head_last) begin
      stream_wait <= STREAM_WAIT;
      stream_busy <= PARTITIONS'(1) << (last_slot % PARTITIONS);
    end else if (stream_wait != '0) begin
      stream_wait <= stream_wait - 5'd1;
      if (stream_wait == 5'd1)
        stream_busy <= '0;
    end
  end

  // CODER CHOICE
  // Round robin over slots that take the partitions in turn (slot s is coder
  // s/4 of partition s mod 4), from the slot after the last one chosen. No coder
  // of the last block's partition is a candidate, because its load is open or
  // its estimates are still going out, nor one of a partition whose stream is
  // still owed. The choice is registered, so it is stale for one cycle after a
  // block starts.
  logic [CODERS-1:0]  eligible;
  logic [CODERS-1:0]  above;
  logic [CODERS-1:0]  below;
  logic               next_valid;
  logic [LANE_CW-1:0] next_slot;
  logic [LANE_CW-1:0] next_choice;

  always_comb begin
    for (int s = 0; s < CODERS; s++) begin
      int c;
      c           = (s % PARTITIONS) * C + s / PARTITIONS;
      eligible[s] = credit[c] != 2'd0 && held[c] != HELD_MAX && (s % PARTITIONS) != (last_slot % PARTITIONS)
                  && !stream_busy[s % PARTITIONS];
      above[s]    = eligible[s] && LANE_CW'(s) > last_slot;
      below[s]    = eligible[s] && LANE_CW'(s) < last_slot;
    end

    next_valid = |above || |below;
    next_slot  = '0;
    for (int s = CODERS - 1; s >= 0; s--) begin
      if (below[s])
        next_slot = LANE_CW'(s);
    end
    for (int s = CODERS - 1; s >= 0; s--) begin
      if (above[s])
        next_slot = LANE_CW'(s);
    end
    next_choice = LANE_CW'((next_slot % PARTITIONS) * C + next_slot / PARTITIONS);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choice_valid <= 1'b0;
      choice_stale <= 1'b0;
      choice       <= '0;
      choice_slot  <= '0;
    end else begin
      choice_valid <= next_valid;
      choice_stale <= start;
      choice       <= next_choice;
      choice_slot  <= next_slot;
    end
  end

  // ACTIVE RATE SETTINGS
  // A frame-start block and all that follow use the settings latched when its
  // first column was accepted, once the block has been accepted whole. They
  // load here as its last column enters the FIFO, while the input stage still
  // holds them, so a frame-start block cut short latches nothing. Its own first
  // column takes its weight from the input stage. The rate partition latches
  // cfg_ at the frame-start block's first estimate beat, which comes later,
  // and the previous frame start's beat went out long before.
  logic         active_valid;
  logic         active_load;
  logic         active_clk;
  logic [255:0] active_band_weight;
  logic [31:0]  active_comp_weight;

  assign active_load = rate_confirm || (rate_valid && !active_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_valid <= 1'b0;
    end else if (active_load) begin
      active_valid <= 1'b1;
    end
  end

  clock_gate u_gate_active (
    .clk         (clk),
    .enable      (active_load),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    cfg_frame_cap        <= rate_frame_cap;
    cfg_blocks_per_frame <= rate_blocks_per_frame;
    cfg_start_threshold  <= rate_start_threshold;
    active_band_weight   <= rate_band_weight;
    active_comp_weight   <= rate_comp_weight;
  end

  // LOAD BUS STAGE A
  logic                      a_valid;
  logic [1:0]                a_part;
  logic [CW-1:0]             a_local;
  logic                      a_first;
  logic                      a_last;
  logic [63:0]               a_data;
  logic [4:0]                a_width_m1;
  logic [4:0]                a_height_m1;
  logic [1:0]                a_band;
  logic                      a_frame_start;
  logic                      a_own_settings;    // first column of a frame-start block
  logic [4:0]                a_band_index;      // level and band
  logic [1:0]                a_component;
  logic [1:0]                target_part;
  logic [CW-1:0]             target_local;

  always_comb begin
    target_part  = '0;
    target_local = '0;
    for (int c = 0; c < CODERS; c++) begin
      if (target == LANE_CW'(c)) begin
        target_part  = 2'(c / C);
        target_local = CW'(c % C);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= dispatch;
    end
  end

  always_ff @(posedge clk) begin
    a_part         <= target_part;
    a_local        <= target_local;
    a_first        <= head_first;
    a_last         <= head_last;
    a_data         <= head_data;
    a_width_m1     <= head_width_m1;
    a_height_m1    <= head_height_m1;
    a_band         <= head_tag[22:21];
    a_frame_start  <= head_tag[23];
    a_own_settings <= head_first && head_tag[23];
    a_band_index   <= {head_tag[20:18], head_tag[22:21]};
    a_component    <= head_tag[17:16];
  end

  // LOAD BUS STAGE B
  logic [7:0] band_weight_selected;
  logic [7:0] comp_weight_selected;

  assign band_weight_selected = a_own_settings ? rate_band_weight[a_band_index*8 +: 8]
                                               : active_band_weight[a_band_index*8 +: 8];
  assign comp_weight_selected = a_own_settings ? rate_comp_weight[a_component*8 +: 8]
                                               : active_comp_weight[a_component*8 +: 8];

  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      if (!rst_n) begin
        ld_valid[p] <= 1'b0;
      end else begin
        ld_valid[p] <= a_valid && a_part == 2'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    ld_coder       <= a_local;
    ld_first       <= a_first;
    ld_last        <= a_last;
    ld_data        <= a_data;
    ld_width       <= a_width_m1;
    ld_height      <= a_height_m1;
    ld_band        <= a_band;
    ld_frame_start <= a_frame_start;
    ld_weight      <= {{2{band_weight_selected[7]}}, band_weight_selected}
                    + {{2{comp_weight_selected[7]}}, comp_weight_selected};
  end

  // COMMIT OF A WHOLE BLOCK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_valid <= 1'b0;
    end else begin
      commit_valid <= dispatch && head_last;
    end
  end

  always_ff @(posedge clk) begin
    commit_coder <= open_coder;
    commit_tag   <= open_tag;
    commit_frame <= head_frame;
    commit_stamp <= head_stamp;
  end

endmodule
