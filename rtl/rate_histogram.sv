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
  output logic        accumulating,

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
  logic        memory_ce [2];
  logic        memory_we [2];
  logic [7:0]  memory_addr [2];
  logic [63:0] memory_wdata;         // only the accumulating macro writes
  logic [63:0] memory_rdata [2];
  logic [63:0] read_word [2];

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

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int m = 0; m < 2; m++) begin
        memory_ce[m] <= 1'b0;
        memory_we[m] <= 1'b0;
        memory_addr[m] <= '0;
        read_word[m] <= '0;
      end
      memory_wdata <= '0;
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
        read_word[m] <= memory_rdata[m];
      end
    end
  end

  // ROLES AND VALID VECTORS
  // A cleared vector stands for a cleared macro, so a frame start costs no SRAM writes. Each
  // vector is kept by role and moves with its macro at the swap.
  logic [255:0] valid_accumulating;
  logic [255:0] valid_last;
  logic         set_valid;
  logic [7:0]   set_bin;
  logic         read_role;           // role a cycle late, for the output muxes; no read returns that soon after a swap

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_role <= 1'b0;
    end else begin
      read_role <= accumulating;
    end
  end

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
    end
  end

  // READ-MODIFY-WRITE
  // Reads and writes alternate. Data comes back three cycles after a read is issued and the
  // write follows, so a read issued two cycles after another can miss that one's write. Its
  // sum then takes the word just written instead of the SRAM word, which keeps the rate at
  // one addition per two cycles even when a block puts every pass in one bin.
  logic        write_turn;
  logic        issue;
  logic        issue_entry;
  logic        issued_before;        // a read was issued in the cycle before last
  logic [7:0]  issue_bin;
  logic        stage_read [3];
  logic        stage_entry [3];
  logic        stage_behind [3];     // issued two cycles after another read
  logic [7:0]  stage_bin [3];
  logic [12:0] stage_length [3];
  logic [63:0] written_word;
  logic [7:0]  written_bin;
  logic [63:0] old_word;
  logic [31:0] low_sum;
  logic [63:0] new_word;

  assign issue_entry = entry_pending && !entry_issued;
  assign issue_bin = issue_entry ? {2'b00, entry_pending_word} : queue_bin[queue_side][queue_head[queue_side]];
  assign issue = !write_turn && !stage_read[2] && (issue_entry || queue_any);
  assign entry_pop = issue && issue_entry;
  assign queue_pop = issue && !issue_entry;
  assign entry_written = stage_read[2] && stage_entry[2];

  assign old_word = (stage_behind[2] && written_bin == stage_bin[2]) ? written_word
                  : valid_accumulating[stage_bin[2]] ? read_word[read_role] : 64'd0;
  assign low_sum = old_word[31:0] + 32'(stage_length[2]);
  assign new_word = stage_entry[2] ? {2'b00, entry_pending_value, old_word[31:0]} : {old_word[63:32], low_sum};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_turn <= 1'b0;
      issued_before <= 1'b0;
      for (int s = 0; s < 3; s++) begin
        stage_read[s] <= 1'b0;
        stage_entry[s] <= 1'b0;
        stage_behind[s] <= 1'b0;
        stage_bin[s] <= '0;
        stage_length[s] <= '0;
      end
      written_word <= '0;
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
        stage_behind[s] <= stage_behind[s-1];
        stage_bin[s] <= stage_bin[s-1];
        stage_length[s] <= stage_length[s-1];
      end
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
  // ends well before the next frame can start. A read's data is in read_word three cycles
  // after the read is issued.
  logic        scan_active;
  logic        scanning;
  logic [8:0]  scan_position;        // highest bin not yet passed, plus one
  logic        scan_found;
  logic [7:0]  scan_next;
  logic [2:0]  scan_read;
  logic [7:0]  scan_read_bin [3];
  logic [33:0] scan_total;
  logic [33:0] scan_sum;
  logic [2:0]  curve_read;

  // Highest valid bin below scan_position: first in the current group of 16, else in the
  // highest lower group that has one.
  always_comb begin
    logic [255:0] bits;
    logic [15:0]  group_any;
    logic [3:0]   group;
    logic [15:0]  current_bits;
    logic [15:0]  lower;
    logic [3:0]   lower_group;
    logic         lower_found;
    logic [15:0]  lower_bits;
    logic [3:0]   low_index;
    logic [3:0]   current_index;
    logic         current_found;
    bits = valid_last;
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |bits[16*g +: 16];
    end
    group = scan_position[7:4];
    current_bits = '0;
    for (int i = 0; i < 16; i++) begin
      current_bits[i] = bits[{group, 4'(i)}] && (5'(i) < {1'b0, scan_position[3:0]}) && !scan_position[8];
    end
    current_found = |current_bits;
    current_index = '0;
    for (int i = 0; i < 16; i++) begin
      if (current_bits[i]) current_index = 4'(i);
    end
    lower = '0;
    for (int g = 0; g < 16; g++) begin
      lower[g] = group_any[g] && (scan_position[8] || 4'(g) < group);
    end
    lower_found = |lower;
    lower_group = '0;
    for (int g = 0; g < 16; g++) begin
      if (lower[g]) lower_group = 4'(g);
    end
    lower_bits = bits[16*lower_group +: 16];
    low_index = '0;
    for (int i = 0; i < 16; i++) begin
      if (lower_bits[i]) low_index = 4'(i);
    end
    scan_found = current_found || lower_found;
    scan_next = current_found ? {group, current_index} : {lower_group, low_index};
  end

  assign last_ce = (scanning && scan_found) || curve_request;
  assign last_addr = scanning ? scan_next : {2'b00, curve_word};
  assign scan_sum = scan_total + 34'(read_word[!read_role][31:0]);

  // The sum is compared with the budget a cycle after it is formed.
  logic        scan_summed;
  logic [7:0]  scan_summed_bin;
  logic        scan_over;

  assign scan_over = scan_summed && (scan_total > 34'(scan_budget));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      scan_active <= 1'b0;
      scanning <= 1'b0;
      scan_position <= '0;
      for (int s = 0; s < 3; s++) begin
        scan_read[s] <= 1'b0;
        scan_read_bin[s] <= '0;
      end
      scan_total <= '0;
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
        scan_position <= 9'd256;
      end else if (scanning) begin
        scanning <= scan_found && scan_next != 8'd0;
        scan_position <= {1'b0, scan_next};
      end
      scan_read[0] <= scanning && scan_found;
      scan_read_bin[0] <= scan_next;
      for (int s = 1; s < 3; s++) begin
        scan_read[s] <= scan_read[s-1];
        scan_read_bin[s] <= scan_read_bin[s-1];
      end
      scan_summed <= scan_read[2];
      scan_summed_bin <= scan_read_bin[2];
      if (scan_start) begin
        scan_total <= '0;
      end else if (scan_read[2]) begin
        scan_total <= scan_sum;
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
        curve_value <= read_word[!read_role][61:32];
      end
    end
  end

endmodule
