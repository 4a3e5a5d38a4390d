// Dispatcher block alignment, coder choice and rate settings across a core reset and blocks cut short.
`timescale 1ps/1ps
module dispatch_tb
  import matane_pkg::*;
;

  localparam int CLK_PS = 1111;
  localparam int BLOCKS = 48;
  localparam int RESET_BLOCK = 6;            // core reset at its column 100
  localparam int RELEASE_DELAY = 4500;       // long enough to run every coder out of halves
  localparam int STREAM_CYCLES = 27;         // est_last at most this long after the partition samples ld_last

  // Columns sent of a block cut short by the next one, 0 for a whole block.
  // Blocks 8 and 27 carry frame_start and are cut, one ahead of the first
  // frame start after the reset and one in the middle of a frame. Blocks 31
  // to 34 and 41 to 44 follow a whole block one column apart.
  function automatic int cut_at(input int b);
    if (b == 14)
      return 50;
    if (b == 8 || b == 27)
      return 12;
    if (b == 20 || (b >= 31 && b <= 34) || (b >= 41 && b <= 44))
      return 1;
    return 0;
  endfunction

  logic clk = 1'b0;
  logic rst_pin_n = 1'b0;
  logic rst_n;

  always #(CLK_PS / 2) clk = !clk;

  // Registered reset, as the top's distribution gives it
  always_ff @(posedge clk) begin
    rst_n <= rst_pin_n;
  end

  // DESIGN UNDER TEST
  logic [63:0]              coef_data;
  logic [23:0]              coef_tag;
  logic                     coef_first;
  logic                     coef_valid;
  logic                     coef_ready;
  logic [3:0]               fifo_count;
  logic                     col_push;
  logic [63:0]              col_data;
  logic                     col_first;
  logic                     col_last;
  logic [23:0]              col_tag;
  logic [4:0]               col_width_m1;
  logic [4:0]               col_height_m1;
  logic [15:0]              col_frame;
  logic [15:0]              col_stamp;
  logic [15:0]              cycle;
  logic [31:0]              blocks_in;
  logic [31:0]              blocks_dropped;
  logic [15:0]              frame_count_last;
  logic [255:0]             band_weight;
  logic [31:0]              comp_weight;
  logic [23:0]              frame_cap;
  logic [7:0]               start_threshold;
  logic [159:0]             edge_size;
  logic                     rate_valid;
  logic                     rate_confirm;
  logic [23:0]              rate_frame_cap;
  logic [13:0]              rate_blocks_per_frame;
  logic [7:0]               rate_start_threshold;
  logic [255:0]             rate_band_weight;
  logic [31:0]              rate_comp_weight;
  logic [23:0]              cfg_frame_cap;
  logic [13:0]              cfg_blocks_per_frame;
  logic [7:0]               cfg_start_threshold;
  logic [PARTITIONS-1:0]    rel_valid;
  logic [PARTITIONS*CW-1:0] rel_coder;
  logic                     free_valid;
  logic [LANE_CW-1:0]       free_coder;
  logic                     act_valid;
  logic [1:0]               act_frame;
  logic [PARTITIONS-1:0]    ld_valid;
  logic [CW-1:0]            ld_coder;
  logic                     ld_first;
  logic                     ld_last;
  logic [63:0]              ld_data;
  logic [4:0]               ld_width;
  logic [4:0]               ld_height;
  logic [1:0]               ld_band;
  logic [9:0]               ld_weight;
  logic                     ld_frame_start;
  logic                     commit_valid;
  logic [LANE_CW-1:0]       commit_coder;
  logic [23:0]              commit_tag;
  logic [15:0]              commit_frame;
  logic [15:0]              commit_stamp;

  lane_input u_input (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .coef_data        (coef_data),
    .coef_tag         (coef_tag),
    .coef_first       (coef_first),
    .coef_valid       (coef_valid),
    .coef_ready       (coef_ready),
    .ctrl_enable      (1'b1),
    .cfg_landed       (1'b1),
    .edge_size        (edge_size),
    .frame_cap        (frame_cap),
    .blocks_per_frame (14'd100),
    .start_threshold  (start_threshold),
    .band_weight      (band_weight),
    .comp_weight      (comp_weight),
    .rate_valid            (rate_valid),
    .rate_confirm          (rate_confirm),
    .rate_frame_cap        (rate_frame_cap),
    .rate_blocks_per_frame (rate_blocks_per_frame),
    .rate_start_threshold  (rate_start_threshold),
    .rate_band_weight      (rate_band_weight),
    .rate_comp_weight      (rate_comp_weight),
    .fifo_count       (fifo_count),
    .col_push         (col_push),
    .col_data         (col_data),
    .col_first        (col_first),
    .col_last         (col_last),
    .col_tag          (col_tag),
    .col_width_m1     (col_width_m1),
    .col_height_m1    (col_height_m1),
    .col_frame        (col_frame),
    .col_stamp        (col_stamp),
    .cycle            (cycle),
    .blocks_in        (blocks_in),
    .blocks_dropped   (blocks_dropped),
    .frame_count_last (frame_count_last)
  );

  lane_dispatch u_dispatch (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .col_push       (col_push),
    .col_data       (col_data),
    .col_first      (col_first),
    .col_last       (col_last),
    .col_tag        (col_tag),
    .col_width_m1   (col_width_m1),
    .col_height_m1  (col_height_m1),
    .col_frame      (col_frame),
    .col_stamp      (col_stamp),
    .fifo_count     (fifo_count),
    .rate_valid            (rate_valid),
    .rate_confirm          (rate_confirm),
    .rate_frame_cap        (rate_frame_cap),
    .rate_blocks_per_frame (rate_blocks_per_frame),
    .rate_start_threshold  (rate_start_threshold),
    .rate_band_weight      (rate_band_weight),
    .rate_comp_weight      (rate_comp_weight),
    .cfg_frame_cap         (cfg_frame_cap),
    .cfg_blocks_per_frame  (cfg_blocks_per_frame),
    .cfg_start_threshold   (cfg_start_threshold),
    .rel_valid      (rel_valid),
    .rel_coder      (rel_coder),
    .free_valid     (free_valid),
    .free_coder     (free_coder),
    .act_valid      (act_valid),
    .act_frame      (act_frame),
    .ld_valid       (ld_valid),
    .ld_coder       (ld_coder),
    .ld_first       (ld_first),
    .ld_last        (ld_last),
    .ld_data        (ld_data),
    .ld_width       (ld_width),
    .ld_height      (ld_height),
    .ld_band        (ld_band),
    .ld_weight      (ld_weight),
    .ld_frame_start (ld_frame_start),
    .commit_valid   (commit_valid),
    .commit_coder   (commit_coder),
    .commit_tag     (commit_tag),
    .commit_frame   (commit_frame),
    .commit_stamp   (commit_stamp)
  );

  // TRUNCATION LATENCY
  // The rate partition's model returns each whole block's point 30 to 36
  // cycles after its ld_last, one partition at a time.
  logic [PARTITIONS-1:0]    tp_valid;
  logic [PARTITIONS*CW-1:0] tp_coder;
  logic [15:0]              latency_max;

  lane_latency u_latency (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .cycle        (cycle),
    .commit_valid (commit_valid),
    .commit_coder (commit_coder),
    .commit_stamp (commit_stamp),
    .tp_valid     (tp_valid),
    .tp_coder     (tp_coder),
    .latency_max  (latency_max)
  );

  // CONFIGURATION
  // Band weight of level l and band b is 4*l + b - 20 + 40*e, component weight
  // 3*c - 4, frame cap 1000 + e and start threshold 100 + 10*e, for
  // configuration e. Edge blocks of level l are 3 + l wide (low pass) and 7 + l
  // high (high pass). The configuration passes through a flop, as it does in the
  // lane, because gated flops latch it. Blocks ahead of the first frame start
  // after the reset keep configuration 0, which lands with the reset's end.
  // Configuration 1 lands before the cut frame-start block 8, so it serves from
  // block 10. Configuration 2 lands in the cycle after frame-start block 25's
  // first column is accepted, so block 25 keeps configuration 1 and block 30
  // takes the new one.
  localparam int CHANGE_BLOCK = 25;

  int epoch = 0;

  always_ff @(posedge clk) begin
    for (int l = 0; l < 8; l++) begin
      for (int b = 0; b < 4; b++)
        band_weight[l*32 + b*8 +: 8] <= 8'(4*l + b - 20 + 40*epoch);
      edge_size[l*20 +: 20] <= {5'(7 + l), 5'd0, 5'd0, 5'(3 + l)};
    end
    for (int c = 0; c < 4; c++)
      comp_weight[c*8 +: 8] <= 8'(3*c - 4);
    frame_cap <= 24'(1000 + epoch);
    start_threshold <= 8'(100 + 10*epoch);
  end

  function automatic int epoch_of(input int b);
    return b >= 30 ? 2 : b >= 10 ? 1 : 0;
  endfunction

  function automatic logic [23:0] tag_of(input int block);
    logic [2:0] level;
    logic       frame_start;
    level       = 3'(block % 8);
    frame_start = block % 5 == 0 || block == 8 || block == 27;
    return {frame_start, 2'(block % 4), level, 2'(block % 3), block % 7 == 3, 1'b0, 7'(block), 7'(block / 3)};
  endfunction

  // SENDER
  // Runs on whatever the lane does: a reset moves it on to the next column,
  // never back to a block start.
  int block = 0;
  int column = 0;
  int sent_first [BLOCKS];

  assign coef_first = column == 0;
  assign coef_tag   = tag_of(block);
  assign coef_data  = {16'hB10C, 16'(block), 16'hC01, 16'(column)};

  always_ff @(posedge clk) begin
    if (coef_valid && coef_ready) begin
      if (cut_at(block) != 0 && column == cut_at(block) - 1) begin
        block  <= block + 1;
        column <= 0;
      end else if (column == 255) begin
        block  <= block + 1;
        column <= 0;
      end else begin
        column <= column + 1;
      end
    end
  end

  // Cycles from a last column's acceptance to ld_last on the load bus
  int accept_cycle [BLOCKS];
  int cycle_count = 0;
  int load_latency_min = 1000;
  int point_at [$];
  int point_coder [$];
  int point_block [$];
  int expected_latency_max = 0;

  // A point set here is on tp_valid in the next cycle and in the coder's input
  // flop the cycle after, which is where the interface stops the count
  always_ff @(posedge clk) begin
    tp_valid <= '0;
    if (!rst_n) begin
      point_at.delete();
      point_coder.delete();
      point_block.delete();
      expected_latency_max = 0;
    end else if (point_at.size() != 0 && point_at[0] == cycle_count) begin
      tp_valid[point_coder[0] / CODERS_PER_PARTITION] <= 1'b1;
      tp_coder[(point_coder[0] / CODERS_PER_PARTITION)*CW +: CW] <= CW'(point_coder[0] % CODERS_PER_PARTITION);
      if (cycle_count + 2 - accept_cycle[point_block[0]] > expected_latency_max)
        expected_latency_max = cycle_count + 2 - accept_cycle[point_block[0]];
      void'(point_at.pop_front());
      void'(point_coder.pop_front());
      void'(point_block.pop_front());
    end
  end

  always_ff @(posedge clk) begin
    cycle_count <= cycle_count + 1;
    if (coef_valid && coef_ready && column == 255)
      accept_cycle[block] <= cycle_count;
  end

  int stall_draw;
  always_ff @(posedge clk) begin
    stall_draw <= $urandom_range(0, 9);
  end
  assign coef_valid = block < BLOCKS && stall_draw != 0;

  // CODERS
  // Each coder loads into one of two halves and releases a half a while after
  // the block's last column; the packer frees it later.
  int   loading_block [CODERS];
  int   loading_column [CODERS];
  int   halves_used [CODERS];
  int   held [CODERS];
  int   release_at [CODERS][$];
  int   free_at [$];
  int   free_id [$];
  int   previous_coder = -1;
  int   coder_frames [CODERS][$];           // frame counts of each coder's whole blocks, oldest first
  int   out_by_frame [4];
  int   tb_last_frame = 0;
  int   holds_seen = 0;
  int   errors = 0;
  int   whole_seen = 0;
  int   frames_seen = 0;
  int   whole_end [PARTITIONS];              // cycle of the last whole block's ld_last
  logic block_done [BLOCKS];

  task automatic fail(input string message);
    errors++;
    if (errors < 20)
      $display("FAIL at %0t: %s", $time, message);
  endtask

  always_ff @(posedge clk) begin
    rel_valid  <= '0;
    free_valid <= 1'b0;
    act_valid  <= 1'b0;

    if (!rst_n) begin
      for (int c = 0; c < CODERS; c++) begin
        loading_block[c]  = -1;
        loading_column[c] = 0;
        halves_used[c]    = 0;
        held[c]           = 0;
        release_at[c].delete();
        coder_frames[c].delete();
      end
      for (int f = 0; f < 4; f++)
        out_by_frame[f] = 0;
      for (int p = 0; p < PARTITIONS; p++)
        whole_end[p] = -1000;
      tb_last_frame = 0;
      free_at.delete();
      free_id.delete();
      previous_coder = -1;
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        if (ld_valid[p]) begin
          int c;
          int b;
          int col;
          c   = p * CODERS_PER_PARTITION + int'(ld_coder);
          b   = int'(ld_data[47:32]);
          col = int'(ld_data[15:0]);
          if (ld_first) begin
            if (ld_frame_start && out_by_frame[(tb_last_frame + 3) % 4] != 0)
              fail($sformatf("frame-start block %0d dispatched with %0d blocks of the frame two back out", b,
                             out_by_frame[(tb_last_frame + 3) % 4]));
            if (previous_coder >= 0 && p == previous_coder / CODERS_PER_PARTITION)
              fail($sformatf("partition %0d got two blocks in a row (coder %0d)", p, c));
            if (cycle_count - whole_end[p] <= STREAM_CYCLES)
              fail($sformatf("block %0d reached partition %0d %0d cycles after a whole block's last column, while its estimates are still going out",
                             b, p, cycle_count - whole_end[p]));
            previous_coder = c;
            if (loading_block[c] < 0) begin
              halves_used[c]++;
              held[c]++;
            end
            if (halves_used[c] > 2)
              fail($sformatf("coder %0d loaded into a third half", c));
            if (held[c] > 3)
              fail($sformatf("coder %0d holds more than three blocks", c));
            loading_block[c]  = b;
            loading_column[c] = 0;
            if (col != 0)
              fail($sformatf("ld_first on column %0d of block %0d", col, b));
            if (ld_width != (tag_of(b)[15] && b % 2 == 0 ? 5'(2 + b % 8) : 5'd31))
              fail($sformatf("block %0d width %0d", b, ld_width));
            if (ld_height != 5'd31)
              fail($sformatf("block %0d height %0d", b, ld_height));
            if (ld_band != 2'(b % 4) || ld_frame_start != tag_of(b)[23])
              fail($sformatf("block %0d band or frame start", b));
            if (cut_at(b) == 0 && ld_weight != 10'(4*(b % 8) + (b % 4) - 20 + 40*epoch_of(b) + 3*(b % 3) - 4))
              fail($sformatf("block %0d weight %0d, expected that of configuration %0d", b, $signed(ld_weight),
                             epoch_of(b)));
          end
          if (loading_block[c] != b || loading_column[c] != col)
            fail($sformatf("coder %0d got block %0d column %0d, expected block %0d column %0d",
                           c, b, col, loading_block[c], loading_column[c]));
          loading_column[c]++;
          if (ld_last != (col == 255))
            fail($sformatf("ld_last on column %0d", col));
          if (ld_last) begin
            if (cfg_frame_cap != 24'(1000 + epoch_of(b)) || cfg_start_threshold != 8'(100 + 10*epoch_of(b)))
              fail($sformatf("block %0d with frame cap %0d and start threshold %0d at its last column", b,
                             cfg_frame_cap, cfg_start_threshold));
            if (cycle_count - accept_cycle[b] < load_latency_min)
              load_latency_min = cycle_count - accept_cycle[b];
            point_at.push_back(cycle_count + 30 + b % 7);
            point_coder.push_back(c);
            point_block.push_back(b);
            loading_block[c] = -1;
            whole_end[p] = cycle_count;
            whole_seen++;
            block_done[b] = 1'b1;
            release_at[c].push_back(int'(cycle) + RELEASE_DELAY + 37 * (c % 5));
          end
        end
      end

      // Releases and frees, at most one per partition and one free in a cycle
      for (int c = 0; c < CODERS; c++) begin
        if (release_at[c].size() != 0 && 16'(release_at[c][0]) == cycle && !rel_valid[c / CODERS_PER_PARTITION]) begin
          void'(release_at[c].pop_front());
          halves_used[c]--;
          rel_valid[c / CODERS_PER_PARTITION] <= 1'b1;
          rel_coder[(c / CODERS_PER_PARTITION)*CW +: CW] <= CW'(c % CODERS_PER_PARTITION);
          free_at.push_back(int'(cycle) + 50);
          free_id.push_back(c);
        end else if (release_at[c].size() != 0 && 16'(release_at[c][0]) == cycle) begin
          release_at[c][0] = release_at[c][0] + 1;
        end
      end
      if (free_at.size() != 0 && 16'(free_at[0]) == cycle) begin
        void'(free_at.pop_front());
        free_valid <= 1'b1;
        free_coder <= LANE_CW'(free_id[0]);
        act_valid  <= 1'b1;
        act_frame  <= 2'(coder_frames[free_id[0]][0]);
        out_by_frame[coder_frames[free_id[0]][0] % 4]--;
        void'(coder_frames[free_id[0]].pop_front());
        held[free_id.pop_front()]--;
      end
    end
  end

  // Whole blocks reach the tag table with their tag and frame count
  int expected_frame = 0;
  always_ff @(posedge clk) begin
    if (commit_valid) begin
      int b;
      b = int'(commit_tag[13:7]);
      if (commit_tag != tag_of(b))
        fail($sformatf("commit tag %06h", commit_tag));
      if (b == RESET_BLOCK || cut_at(b) != 0)
        fail($sformatf("block %0d committed", b));
      if (commit_tag[23])
        expected_frame++;
      if (int'(commit_frame) != expected_frame)
        fail($sformatf("block %0d frame %0d, expected %0d", b, commit_frame, expected_frame));
      coder_frames[commit_coder].push_back(int'(commit_frame));
      out_by_frame[commit_frame % 4]++;
      tb_last_frame = int'(commit_frame);
    end
  end

  // Frame holds seen at the head of the FIFO
  always_ff @(posedge clk) begin
    if (rst_n && u_dispatch.frame_hold && u_dispatch.choice_valid && !u_dispatch.choice_stale)
      holds_seen++;
  end

  // STIMULUS
  int expected_in = 0;
  int expected_dropped = 0;

  initial begin
    repeat (5) @(posedge clk);
    rst_pin_n <= 1'b1;

    // Core reset at column 100 of one block, the sender running on
    wait (block == RESET_BLOCK && column == 100);
    @(negedge clk);
    rst_pin_n = 1'b0;
    expected_frame = 0;
    repeat (6) @(posedge clk);
    rst_pin_n <= 1'b1;

    // Configuration 1 lands once the reset's own has been latched
    wait (rst_n && u_input.rate_valid);
    @(posedge clk);
    epoch = 1;

    // A configuration change lands just after a frame-start column is accepted
    wait (u_input.block_start && u_input.in_tag == tag_of(CHANGE_BLOCK));
    epoch = 2;

    wait (block == BLOCKS);
    repeat (RELEASE_DELAY + 600) @(posedge clk);

    for (int b = 0; b < BLOCKS; b++) begin
      if (b != RESET_BLOCK && cut_at(b) == 0 && !block_done[b])
        fail($sformatf("block %0d never loaded whole", b));
      if (b > RESET_BLOCK && cut_at(b) == 0)
        expected_in++;
      if (b > RESET_BLOCK && cut_at(b) != 0)
        expected_dropped++;
    end
    if (blocks_in != 32'(expected_in))
      fail($sformatf("BLOCKS_IN %0d, expected %0d", blocks_in, expected_in));
    if (blocks_dropped != 32'(expected_dropped))
      fail($sformatf("BLOCKS_DROPPED %0d, expected %0d", blocks_dropped, expected_dropped));

    // Every credit and tag-table slot has come back, cut blocks' too
    for (int c = 0; c < CODERS; c++) begin
      if (u_dispatch.credit[c] != 2'd2 || u_dispatch.held[c] != 2'd0)
        fail($sformatf("coder %0d ends with %0d credits and %0d held blocks", c, u_dispatch.credit[c],
                       u_dispatch.held[c]));
    end

    if (int'(latency_max) != expected_latency_max)
      fail($sformatf("TRUNC_LATENCY_MAX %0d, expected %0d", latency_max, expected_latency_max));
    if (load_latency_min != 4)
      fail($sformatf("last column reaches ld_last in %0d cycles at best, expected 4", load_latency_min));
    if (holds_seen == 0)
      fail("no frame-start block was ever held");

    $display("dispatch: %0d whole blocks loaded, %0d cycles of frame hold, last column to ld_last in %0d cycles, %0d failures",
             whole_seen, holds_seen, load_latency_min, errors);
    $display("dispatch: largest truncation latency %0d cycles", latency_max);
    if (errors != 0)
      $fatal(1, "TEST FAIL");
    $display("TEST PASS");
    $finish;
  end

  initial begin
    for (int b = 0; b < BLOCKS; b++)
      block_done[b] = 1'b0;
    #100_000_000;
    $fatal(1, "TEST FAIL: watchdog");
  end

endmodule
