// Coder partition against the reference model: segments, pass lengths and information words.
`timescale 1ns / 1ps
module tb_coder;
  import matane_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5555 clk = ~clk;

  // DUT
  logic                         scan_en = 1'b0;
  logic                         test_mode = 1'b0;
  logic [CODER_SCAN_CHAINS-1:0] scan_in = '0;
  logic [CODER_SCAN_CHAINS-1:0] scan_out;
  logic                         ld_valid = 1'b0;
  logic [CW-1:0]                ld_coder = '0;
  logic                         ld_first = 1'b0;
  logic                         ld_last = 1'b0;
  logic [63:0]                  ld_data = '0;
  logic [4:0]                   ld_width = '0;
  logic [4:0]                   ld_height = '0;
  logic [1:0]                   ld_band = '0;
  logic [9:0]                   ld_weight = '0;
  logic                         ld_frame_start = 1'b0;
  logic                         rel_valid;
  logic [CW-1:0]                rel_coder;
  logic                         est_valid;
  logic                         est_first;
  logic                         est_last;
  logic [CW-1:0]                est_coder;
  logic [EST_BITS-1:0]          est_data;
  logic                         tp_valid = 1'b0;
  logic [CW-1:0]                tp_coder = '0;
  logic [5:0]                   tp_passes = '0;
  logic                         dn_valid;
  logic [CW-1:0]                dn_coder;
  logic                         rd_valid = 1'b0;
  logic [CW-1:0]                rd_coder = '0;
  logic [8:0]                   rd_addr = '0;
  logic                         rr_valid;
  logic [31:0]                  rr_data;
  logic                         fr_valid = 1'b0;
  logic [CW-1:0]                fr_coder = '0;

  coder_part dut (.*);

  localparam int C = CODERS_PER_PARTITION;
  localparam int LATENCY = 5;

  // STIMULUS AND EXPECTED WORDS
  logic [63:0] stim [0:65535];
  logic [31:0] expect_word [0:65535];
  logic [55:0] expect_beat [0:65535];
  int          block_start [0:1023];      // first expected word of each block
  int          beat_start [0:1023];       // first expected estimate beat of each block
  int          blocks = 0;
  int          total = 0;
  int          errors = 0;
  int          cycle = 0;
  int          seed = 1;
  int          gap_percent = 0;
  int          hold_percent = 0;
  int          cut_percent = 0;
  int          wait_cycles = 0;           // before each done block is read
  string       dir;

  // The dispatcher leaves at least a whole block of other traffic between two
  // blocks into one partition, which the shared estimator relies on.
  localparam int SPACING = 256;

  always @(posedge clk) begin
    cycle++;
  end

  // blocks waiting for their done event, per coder
  int owed [C][$];
  int credits [C];
  int begin_cycle [1024];
  int finish_cycle [1024];

  // TRUNCATION POINTS
  typedef struct {
    int when;
    int coder;
    int point;
  } point_t;

  point_t points [$];

  // estimate streams owed, in load order
  typedef struct {
    int coder;
    int block;
  } owner_t;

  owner_t estimates [$];
  owner_t streaming;
  int     beat = -1;
  int     streams = 0;
  int     cuts = 0;

  always @(negedge clk) begin
    tp_valid = 1'b0;
    if (points.size() != 0 && points[0].when <= cycle) begin
      tp_valid = 1'b1;
      tp_coder = CW'(points[0].coder);
      tp_passes = 6'(points[0].point);
      void'(points.pop_front());
    end
  end

  // RELEASES
  always @(negedge clk) begin
    if (rst_n && rel_valid) begin
      credits[rel_coder]++;
    end
  end

  // LOADER
  initial begin
    int index;
    int last_coder;
    if (!$value$plusargs("dir=%s", dir)) begin
      dir = "build/unit/coder/coder";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("hold=%d", hold_percent));
    void'($value$plusargs("cut=%d", cut_percent));
    void'($value$plusargs("wait=%d", wait_cycles));
    void'($urandom(seed));
    $readmemh({dir, "/coder_stim.hex"}, stim);
    $readmemh({dir, "/coder_expect.hex"}, expect_word);
    $readmemh({dir, "/coder_estimate.hex"}, expect_beat);
    begin
      int w;
      int e;
      w = 0;
      e = 0;
      total = 0;
      while (stim[257 * total][63]) begin
        block_start[total] = w;
        w += int'(expect_word[w]) + 1;
        beat_start[total] = e;
        e += int'(expect_beat[e]) + 1;
        total++;
      end
    end
    for (int k = 0; k < C; k++) begin
      credits[k] = 2;
    end
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    index = 0;
    last_coder = C - 1;
    while (stim[index][63]) begin
      int coder;
      logic [63:0] header;
      header = stim[index];
      coder = (last_coder + 1) % C;
      while (credits[coder] == 0) begin
        @(negedge clk);
      end
      // a load cut short, into this coder or another one with a free half
      if ($urandom_range(99) < cut_percent) begin
        int target;
        int length;
        target = $urandom_range(C - 1);
        if (credits[target] == 0) begin
          target = coder;
        end
        length = $urandom_range(255, 1);
        cuts++;
        for (int c = 0; c < length; c++) begin
          ld_valid = 1'b1;
          ld_coder = CW'(target);
          ld_first = (c == 0);
          ld_last = 1'b0;
          ld_data = stim[index + 1 + 255 - c];
          ld_width = 5'($urandom_range(31));
          ld_height = 5'($urandom_range(31));
          ld_band = 2'($urandom_range(3));
          ld_weight = 10'($urandom_range(1023));
          ld_frame_start = 1'($urandom_range(1));
          @(negedge clk);
        end
        ld_valid = 1'b0;
        repeat (SPACING) @(negedge clk);
      end
      credits[coder]--;
      owed[coder].push_back(blocks);
      for (int c = 0; c < 256; c++) begin
        while ($urandom_range(99) < gap_percent) begin
          ld_valid = 1'b0;
          @(negedge clk);
        end
        ld_valid = 1'b1;
        ld_coder = CW'(coder);
        ld_first = (c == 0);
        ld_last = (c == 255);
        ld_data = stim[index + 1 + c];
        ld_width = header[20:16];
        ld_height = header[12:8];
        ld_band = header[7:6];
        ld_weight = (c == 0) ? header[41:32] : 10'($urandom_range(1023));
        ld_frame_start = (c == 0) ? header[42] : 1'($urandom_range(1));
        @(negedge clk);
      end
      estimates.push_back('{coder: coder, block: blocks});
      ld_valid = 1'b0;
      ld_first = 1'b0;
      ld_last = 1'b0;
      repeat (SPACING) @(negedge clk);
      begin
        point_t p;
        p.when = cycle + 8 + $urandom_range(50);
        p.coder = coder;
        p.point = int'(header[5:0]);
        points.push_back(p);
      end
      begin_cycle[blocks] = cycle;
      blocks++;
      last_coder = coder;
      index += 257;
    end
  end

  // ESTIMATES
  // Every committed block gives one estimate stream, in load order, tagged
  // with its coder; a load cut short gives none.
  always @(negedge clk) begin
    if (rst_n && est_valid) begin
      int first;
      int count;
      if (beat < 0) begin
        if (estimates.size() == 0) begin
          $display("estimate beat with no committed block at cycle %0d", cycle);
          errors++;
        end else begin
          streaming = estimates.pop_front();
          beat = 0;
        end
      end
      if (beat >= 0) begin
        first = beat_start[streaming.block];
        count = int'(expect_beat[first]);
        if (est_coder !== CW'(streaming.coder) || est_first !== (beat == 0)
            || est_last !== (beat == count - 1) || est_data !== expect_beat[first + 1 + beat]) begin
          if (errors < 20) begin
            $display("block %0d estimate beat %0d: coder %0d first %b last %b data %014x, expected coder %0d data %014x",
                     streaming.block, beat, est_coder, est_first, est_last, est_data, streaming.coder,
                     expect_beat[first + 1 + beat]);
          end
          errors++;
        end
        beat++;
        if (beat == count) begin
          beat = -1;
          streams++;
        end
      end
    end
  end

  // READER
  typedef struct {
    int when;
    logic [31:0] data;
    int block;
    int word;
  } read_t;

  read_t reads [$];
  int    done_coders [$];
  int    finished = 0;

  // Outputs are read at the falling edge, half a cycle after they change.
  always @(negedge clk) begin
    if (rst_n && dn_valid) begin
      done_coders.push_back(int'(dn_coder));
    end
    if (rst_n && rr_valid) begin
      if (reads.size() == 0) begin
        $display("read response with no request at cycle %0d", cycle);
        errors++;
      end else begin
        read_t r;
        r = reads.pop_front();
        if (r.when + LATENCY != cycle) begin
          $display("block %0d word %0d: response after %0d cycles", r.block, r.word, cycle - r.when);
          errors++;
        end
        if (rr_data !== r.data) begin
          if (errors < 20) begin
            $display("block %0d word %0d: got %08x expected %08x", r.block, r.word, rr_data, r.data);
          end
          errors++;
        end
      end
    end else if (rst_n && reads.size() != 0 && reads[0].when + LATENCY < cycle) begin
      $display("block %0d word %0d: no response", reads[0].block, reads[0].word);
      errors++;
      void'(reads.pop_front());
    end
  end

  initial begin
    @(posedge rst_n);
    forever begin
      int coder;
      int block;
      int first;
      int words;
      int passes;
      @(negedge clk);
      rd_valid = 1'b0;
      fr_valid = 1'b0;
      if (done_coders.size() != 0) begin
        coder = done_coders.pop_front();
        block = owed[coder].pop_front();
        finish_cycle[block] = cycle;
        first = block_start[block];
        words = int'(expect_word[first]);
        passes = int'(expect_word[first + 1][9:4]);
        repeat (wait_cycles) @(negedge clk);
        while ($urandom_range(99) < hold_percent) begin
          repeat (20) @(negedge clk);
        end
        for (int w = 0; w < words; w++) begin
          read_t r;
          while ($urandom_range(99) < gap_percent) begin
            rd_valid = 1'b0;
            @(negedge clk);
          end
          rd_valid = 1'b1;
          rd_coder = CW'(coder);
          if (w == 0) begin
            rd_addr = 9'h100;
          end else if (w <= (passes + 1) / 2) begin
            rd_addr = 9'(9'h100 + w);
          end else begin
            rd_addr = 9'(w - 1 - (passes + 1) / 2);
          end
          r.when = cycle;
          r.data = expect_word[first + 1 + w];
          r.block = block;
          r.word = w;
          reads.push_back(r);
          @(negedge clk);
        end
        rd_valid = 1'b0;
        repeat (LATENCY) @(negedge clk);
        fr_valid = 1'b1;
        fr_coder = CW'(coder);
        finished++;
      end
    end
  end

  // END
  initial begin
    @(posedge rst_n);
    wait (blocks > 0);
    wait (finished == total);
    repeat (20) @(negedge clk);
    for (int b = 0; b < total; b++) begin
      $display("BLOCK %0d cycles %0d", b, finish_cycle[b] - begin_cycle[b]);
    end
    if (streams != total || beat >= 0) begin
      $display("%0d estimate streams for %0d blocks", streams, total);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_coder: %0d blocks, %0d coders, %0d estimate streams, %0d loads cut short", total, C,
               streams, cuts);
    end else begin
      $fatal(1, "FAIL tb_coder: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "FAIL tb_coder: timeout, %0d blocks done", finished);
  end

endmodule
