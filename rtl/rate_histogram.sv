// Slope histograms of this frame and the last in two SRAMs, with their valid vectors.
module rate_histogram (
  input  logic        clk,
  input  logic        rst_n,           // from the pin flop, copied here

  // ADDITIONS AND CHECKPOINTS
  input  logic [1:0]  add_valid,
  input  logic [7:0]  add_bin [2],
  input  logic [12:0] add_length [2],
  input  logic        entry_valid,
  input  logic [5:0]  entry_word,
  input  logic [29:0] entry_value,
  output logic        idle,

  // ROLES
  input  logic        swap,

  // SCAN OF THE LAST FRAME
  input  logic        scan_start,
  input  logic [29:0] scan_budget,
  output logic        scan_done,
  output logic        scan_hit,
  output logic [7:0]  scan_bin,

  // CURVE ENTRIES OF THE LAST FRAME
  input  logic        curve_request,
  input  logic [5:0]  curve_word,
  output logic        curve_ready,
  output logic [29:0] curve_value
);

  localparam int QUEUE = 16;

  // RESET COPIES
  // One for each addition queue and each valid vector, and one for the rest.
  logic       reset_n;
  logic [1:0] reset_queue_n;
  logic [1:0] reset_valid_n;

  (* keep *) always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  for (genvar k = 0; k < 2; k++) begin : g_reset
    (* keep *) always_ff @(posedge clk) begin
      reset_queue_n[k] <= rst_n;
    end

    (* keep *) always_ff @(posedge clk) begin
      reset_valid_n[k] <= rst_n;
    end
  end

  // ADDITION QUEUES
  // A block brings up to 43 additions, two a cycle, and they leave at one per two cycles,
  // so up to 32 wait. Two queues of 16 with one write port each hold them: a pair goes one
  // to each, a single addition to the shorter queue, and the longer queue is served first.
  logic [7:0]  queue_bin [2][QUEUE];
  logic [12:0] queue_length [2][QUEUE];
  logic [3:0]  queue_head [2];
  logic [3:0]  queue_tail [2];
  logic [4:0]  queue_count [2];
  logic        queue_push [2];
  logic [7:0]  queue_push_bin [2];
  logic [12:0] queue_push_length [2];
  logic        queue_pop;
  logic        queue_side;           // queue served next
  logic        queue_any;
  logic        single_side;

  assign single_side = (queue_count[1] < queue_count[0]);
  assign queue_any = (queue_count[0] != '0) || (queue_count[1] != '0);
  assign queue_side = (queue_count[1] > queue_count[0]);

  always_comb begin
    if (add_valid == 2'b11) begin
      queue_push[0] = 1'b1;
      queue_push[1] = 1'b1;
      queue_push_bin[0] = add_bin[0];
      queue_push_bin[1] = add_bin[1];
      queue_push_length[0] = add_length[0];
      queue_push_length[1] = add_length[1];
    end else begin
      queue_push[0] = (add_valid != 2'b00) && !single_side;
      queue_push[1] = (add_valid != 2'b00) && single_side;
      queue_push_bin[0] = add_valid[0] ? add_bin[0] : add_bin[1];
      queue_push_bin[1] = queue_push_bin[0];
      queue_push_length[0] = add_valid[0] ? add_length[0] : add_length[1];
      queue_push_length[1] = queue_push_length[0];
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 2; q++) begin
      logic pop;
      pop = queue_pop && (queue_side == 1'(q));
      if (!reset_queue_n[q]) begin
        for (int e = 0; e < QUEUE; e++) begin
          queue_bin[q][e] <= '0;
          queue_length[q][e] <= '0;
        end
        queue_tail[q] <= '0;
        queue_head[q] <= '0;
        queue_count[q] <= '0;
      end else begin
        if (queue_push[q]) begin
          queue_bin[q][queue_tail[q]] <= queue_push_bin[q];
          queue_length[q][queue_tail[q]] <= queue_push_length[q];
        end
        queue_tail[q] <= queue_tail[q] + 4'(queue_push[q]);
        queue_head[q] <= queue_head[q] + 4'(pop);
        queue_count[q] <= queue_count[q] + 5'(queue_push[q]) - 5'(pop);
      end
    end
  end

  // A full queue can take a push in the cycle it is served, since the head is read before
  // the write lands.
  always_ff @(posedge clk) begin
    if (reset_n) begin
      for (int q = 0; q < 2; q++) begin
        assert (!(queue_push[q] && queue_count[q] == 5'(QUEUE) && !(queue_pop && queue_side == 1'(q))))
          else $error("histogram addition queue overflow");
      end
    end
  end

  // CHECKPOINT REQUEST
  // The request stays until its write, which takes the value from here.
  logic        entry_pending;
  logic        entry_issued;
  logic [5:0]  entry_pending_word;
  logic [29:0] entry_pending_value;
  logic        entry_pop;
  logic        entry_written;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_pending <= 1'b0;
      entry_issued <= 1'b0;
      entry_pending_word <= '0;
      entry_pending_value <= '0;
    end else if (entry_valid) begin
      entry_pending <= 1'b1;
      entry_issued <= 1'b0;
      entry_pending_word <= entry_word;
      entry_pending_value <= entry_value;
    end else if (entry_written) begin
      entry_pending <= 1'b0;
      entry_issued <= 1'b0;
    end else if (entry_pop) begin
      entry_issued <= 1'b1;
    end
  end

  // MACRO PORTS
  // Every SRAM input comes straight from a flop, and every output is registered before use.
  // The output words are taken by role, so later stages need no macro select.
  logic        memory_ce [2];
  logic        memory_we [2];
  logic [7:0]  memory_addr [2];
  logic [63:0] memory_wdata;         // only the accumulating macro writes
  logic [63:0] memory_rdata [2];
  logic [63:0] accumulating_word;
  logic [61:0] last_word;            // bits 63:62 are always zero
  logic        accumulating;         // macro that takes this frame's additions

  logic        acc_ce;
  logic        acc_we;
  logic [7:0]  acc_addr;
  logic [63:0] acc_wdata;
  logic        last_ce;
  logic [7:0]  last_addr;

  sram_256x64 u_histogram_0 (
    .clk   (clk),
    .ce    (memory_ce[0]),
    .we    (memory_we[0]),
    .addr  (memory_addr[0]),
    .wdata (memory_wdata),
    .rdata (memory_rdata[0])
  );

  sram_256x64 u_histogram_1 (
    .clk   (clk),
    .ce    (memory_ce[1]),
    .we    (memory_we[1]),
    .addr  (memory_addr[1]),
    .wdata (memory_wdata),
    .rdata (memory_rdata[1])
  );

  // No read returns within two cycles of a swap, so the role of the cycle before selects
  // the words correctly.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int m = 0; m < 2; m++) begin
        memory_ce[m] <= 1'b0;
        memory_we[m] <= 1'b0;
        memory_addr[m] <= '0;
      end
      memory_wdata <= '0;
      accumulating_word <= '0;
      last_word <= '0;
    end else begin
      memory_wdata <= acc_wdata;
      for (int m = 0; m < 2; m++) begin
        if (accumulating == 1'(m)) begin
          memory_ce[m] <= acc_ce;
          memory_we[m] <= acc_we;
          memory_addr[m] <= acc_addr;
        end else begin
          memory_ce[m] <= last_ce;
          memory_we[m] <= 1'b0;
          memory_addr[m] <= last_addr;
        end
      end
      accumulating_word <= accumulating ? memory_rdata[1] : memory_rdata[0];
      last_word <= accumulating ? memory_rdata[0][61:0] : memory_rdata[1][61:0];
    end
  end

  // ROLES AND VALID VECTORS
  // A cleared vector stands for a cleared macro, so a frame start costs no SRAM writes. Each
  // vector is kept by role and moves with its macro at the swap. The scan clears the bits of
  // the last frame's vector as it takes them, a group of 16 bins at a time.
  logic [255:0] valid_accumulating;
  logic [255:0] valid_last;
  logic         set_valid;
  logic [7:0]   set_bin;
  logic         group_load;
  logic [15:0]  group_top;           // highest group with a valid bin, one-hot

  always_ff @(posedge clk) begin
    if (!reset_valid_n[0]) begin
      accumulating <= 1'b0;
      valid_accumulating <= '0;
    end else if (swap) begin
      accumulating <= !accumulating;
      valid_accumulating <= '0;
    end else if (set_valid) begin
      valid_accumulating[set_bin] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_valid_n[1]) begin
      valid_last <= '0;
    end else if (swap) begin
      valid_last <= valid_accumulating;
    end else if (group_load) begin
      for (int g = 0; g < 16; g++) begin
        if (group_top[g]) begin
          valid_last[16*g +: 16] <= '0;
        end
      end
    end
  end

  // READ-MODIFY-WRITE
  // Reads and writes alternate. Data comes back three cycles after a read is issued and the
  // write follows, so a read issued two cycles after another can miss that one's write. Its
  // sum then takes the word just written instead of the SRAM word, which keeps the rate at
  // one addition per two cycles even when a block puts every pass in one bin. Both choices,
  // and the bin's valid bit, are made a cycle before the sum. No valid bit can change in
  // between, because reads are never issued in consecutive cycles. The sum is a 13-bit
  // addition whose carry picks bits 31:13 of the old word or those plus one, which for a
  // forwarded word are formed a cycle earlier.
  logic        write_turn;
  logic        issue;
  logic        issue_entry;
  logic        issued_before;        // a read was issued in the cycle before last
  logic [7:0]  issue_bin;
  logic        stage_read [3];
  logic        stage_entry [3];
  logic        stage_behind [2];     // issued two cycles after another read
  logic [7:0]  stage_bin [3];
  logic [12:0] stage_length [3];
  logic        stage_forward;        // stage 2 takes the word just written
  logic        stage_valid;          // stage 2 takes the SRAM word
  logic [63:0] written_word;
  logic [18:0] written_above;        // bits 31:13 of written_word plus one, a cycle later
  logic [7:0]  written_bin;
  logic [63:0] old_word;
  logic [18:0] old_above;
  logic [13:0] low_part;
  logic [31:0] low_sum;
  logic [63:0] new_word;

  assign issue_entry = entry_pending && !entry_issued;
  assign issue_bin = issue_entry ? {2'b00, entry_pending_word} : queue_bin[queue_side][queue_head[queue_side]];
  assign issue = !write_turn && !stage_read[2] && (issue_entry || queue_any);
  assign entry_pop = issue && issue_entry;
  assign queue_pop = issue && !issue_entry;
  assign entry_written = stage_read[2] && stage_entry[2];

  assign old_word = stage_forward ? written_word : stage_valid ? accumulating_word : 64'd0;
  assign old_above = stage_forward ? written_above : stage_valid ? accumulating_word[31:13] + 19'd1 : 19'd1;
  assign low_part = 14'(old_word[12:0]) + 14'(stage_length[2]);
  assign low_sum = {low_part[13] ? old_above : old_word[31:13], low_part[12:0]};
  assign new_word = stage_entry[2] ? {2'b00, entry_pending_value, old_word[31:0]} : {old_word[63:32], low_sum};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_turn <= 1'b0;
      issued_before <= 1'b0;
      for (int s = 0; s < 3; s++) begin
        stage_read[s] <= 1'b0;
        stage_entry[s] <= 1'b0;
        stage_bin[s] <= '0;
        stage_length[s] <= '0;
      end
      for (int s = 0; s < 2; s++) begin
        stage_behind[s] <= 1'b0;
      end
      stage_forward <= 1'b0;
      stage_valid <= 1'b0;
      written_word <= '0;
      written_above <= '0;
      written_bin <= '0;
    end else begin
      write_turn <= issue;
      issued_before <= write_turn;
      stage_read[0] <= issue;
      stage_entry[0] <= issue_entry;
      stage_behind[0] <= issued_before;
      stage_bin[0] <= issue_bin;
      stage_length[0] <= queue_length[queue_side][queue_head[queue_side]];
      for (int s = 1; s < 3; s++) begin
        stage_read[s] <= stage_read[s-1];
        stage_entry[s] <= stage_entry[s-1];
        stage_bin[s] <= stage_bin[s-1];
        stage_length[s] <= stage_length[s-1];
      end
      stage_behind[1] <= stage_behind[0];
      stage_forward <= stage_behind[1] && (written_bin == stage_bin[1]);
      stage_valid <= !(stage_behind[1] && (written_bin == stage_bin[1])) && valid_accumulating[stage_bin[1]];
      written_above <= written_word[31:13] + 19'd1;
      if (stage_read[2]) begin
        written_word <= new_word;
        written_bin <= stage_bin[2];
      end
    end
  end

  assign set_valid = stage_read[2];
  assign set_bin = stage_bin[2];

  always_comb begin
    if (stage_read[2]) begin
      acc_ce = 1'b1;
      acc_we = 1'b1;
      acc_addr = stage_bin[2];
      acc_wdata = new_word;
    end else begin
      acc_ce = issue;
      acc_we = 1'b0;
      acc_addr = issue_bin;
      acc_wdata = '0;
    end
  end

  assign idle = !queue_any && !entry_pending && !stage_read[0] && !stage_read[1] && !stage_read[2];

  // SCAN AND CURVE READS
  // Bins are read from 255 down and summed until the sum passes the budget. Bins whose
  // valid bit is clear read as zero, so the scan skips them, and a short frame's scan then
  // ends well before the next frame can start. The highest group of 16 that has a valid bin
  // is taken out of the vector into a register, and one bin of that group is read a cycle.
  // The next group is taken in the cycle its last bin is read, so only the first group costs
  // a cycle. A read's data is in last_word three cycles after the read is issued.
  logic        scan_active;
  logic        scanning;
  logic [15:0] group_bits;           // valid bins of the group being read
  logic [3:0]  group_index;
  logic        groups_left;
  logic [15:0] group_next_bits;
  logic [3:0]  group_next_index;
  logic [15:0] bin_top;              // highest bin of the group, one-hot
  logic [3:0]  bin_index;
  logic        group_single;         // at most one bin left in the group
  logic        scan_take;
  logic [7:0]  scan_next;
  logic [2:0]  scan_read;
  logic [7:0]  scan_read_bin [3];
  logic [34:0] scan_left;            // budget less the bins read, negative once passed
  logic [2:0]  curve_read;

  always_comb begin
    logic [15:0] group_any;
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |valid_last[16*g +: 16];
    end
    for (int g = 0; g < 16; g++) begin
      group_top[g] = group_any[g] && !(|(group_any >> (g + 1)));
    end
    group_next_bits = '0;
    group_next_index = '0;
    for (int g = 0; g < 16; g++) begin
      if (group_top[g]) begin
        group_next_bits = group_next_bits | valid_last[16*g +: 16];
        group_next_index = group_next_index | 4'(g);
      end
    end
    groups_left = |group_any;
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      bin_top[i] = group_bits[i] && !(|(group_bits >> (i + 1)));
    end
    bin_index = '0;
    for (int i = 0; i < 16; i++) begin
      if (bin_top[i]) begin
        bin_index = bin_index | 4'(i);
      end
    end
    group_single = (group_bits & (group_bits - 16'd1)) == '0;
  end

  assign scan_take = scanning && (group_bits != '0);
  assign group_load = scanning && group_single && groups_left;
  assign scan_next = {group_index, bin_index};
  assign last_ce = scan_take || curve_request;
  assign last_addr = scanning ? scan_next : {2'b00, curve_word};

  // The scan counts the budget down, so the sum has passed it when the count is negative.
  logic        scan_summed;
  logic [7:0]  scan_summed_bin;
  logic        scan_over;

  assign scan_over = scan_summed && scan_left[34];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      scan_active <= 1'b0;
      scanning <= 1'b0;
      group_bits <= '0;
      group_index <= '0;
      for (int s = 0; s < 3; s++) begin
        scan_read[s] <= 1'b0;
        scan_read_bin[s] <= '0;
      end
      scan_left <= '0;
      scan_summed <= 1'b0;
      scan_summed_bin <= '0;
      scan_done <= 1'b0;
      scan_hit <= 1'b0;
      scan_bin <= '0;
      curve_read <= '0;
      curve_ready <= 1'b0;
      curve_value <= '0;
    end else begin
      scan_done <= 1'b0;
      if (scan_start) begin
        scanning <= 1'b1;
        group_bits <= '0;
      end else if (scanning) begin
        scanning <= group_load || !group_single;
        if (group_load) begin
          group_bits <= group_next_bits;
          group_index <= group_next_index;
        end else begin
          group_bits <= group_bits & ~bin_top;
        end
      end
      scan_read[0] <= scan_take;
      scan_read_bin[0] <= scan_next;
      for (int s = 1; s < 3; s++) begin
        scan_read[s] <= scan_read[s-1];
        scan_read_bin[s] <= scan_read_bin[s-1];
      end
      scan_summed <= scan_read[2];
      scan_summed_bin <= scan_read_bin[2];
      if (scan_start) begin
        scan_left <= 35'(scan_budget);
      end else if (scan_read[2]) begin
        scan_left <= scan_left - 35'(last_word[31:0]);
      end

      if (scan_over) begin
        scanning <= 1'b0;
        scan_read <= '0;
        scan_summed <= 1'b0;
        scan_done <= 1'b1;
        scan_hit <= 1'b1;
        scan_bin <= scan_summed_bin;
      end else if (scan_active && !scanning && !scan_read[0] && !scan_read[1] && !scan_read[2] && !scan_summed) begin
        scan_done <= 1'b1;
        scan_hit <= 1'b0;
        scan_bin <= '0;
      end
      if (scan_start) begin
        scan_active <= 1'b1;
        scan_read <= '0;
        scan_summed <= 1'b0;
      end else if (scan_over || scan_active && !scanning && !scan_read[0] && !scan_read[1] && !scan_read[2]
                   && !scan_summed) begin
        scan_active <= 1'b0;
      end

      curve_read[0] <= curve_request && !scanning;
      curve_read[1] <= curve_read[0];
      curve_read[2] <= curve_read[1];
      curve_ready <= curve_read[2];
      if (curve_read[2]) begin
        curve_value <= last_word[61:32];
      end
    end
  end

endmodule
