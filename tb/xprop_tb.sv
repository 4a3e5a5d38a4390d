`timescale 1ns/1ps

module xprop_tb;
  import matane_pkg::*;

  localparam int IDLE_CYCLES = 400;
  localparam int BLOCK_COLUMNS = 256;
  localparam int DRAIN_CYCLES = 20000;
  localparam int SETTLE_CYCLES = 10;
  localparam int REPORT_LIMIT = 20;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always #0.5555 clk = ~clk;
  always #5 reg_clk = ~reg_clk;

  // PORTS
  logic [63:0] coef_data = '0;
  logic [23:0] coef_tag = '0;
  logic coef_first = 1'b0;
  logic coef_valid = 1'b0;
  logic coef_ready;
  logic [63:0] cs_tdata;
  logic [7:0] cs_tkeep;
  logic cs_tlast;
  logic cs_tvalid;
  logic cs_tready = 1'b1;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  matane_lane dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .coef_data  (coef_data),
    .coef_tag   (coef_tag),
    .coef_first (coef_first),
    .coef_valid (coef_valid),
    .coef_ready (coef_ready),
    .cs_tdata   (cs_tdata),
    .cs_tkeep   (cs_tkeep),
    .cs_tlast   (cs_tlast),
    .cs_tvalid  (cs_tvalid),
    .cs_tready  (cs_tready),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // UNKNOWN MONITORS
  // Each output is sampled mid-cycle in its own clock domain once checking has started.
  logic core_checking = 1'b0;
  logic register_checking = 1'b0;
  int unknown_samples = 0;
  int core_samples = 0;
  int register_samples = 0;
  int packets = 0;

  task automatic report_unknown(input string name, input logic [63:0] value);
    unknown_samples++;
    if (unknown_samples <= REPORT_LIMIT)
      $display("XPROP unknown %s = %b at %0.3f ns", name, value, $realtime);
  endtask

  always @(negedge clk) begin
    if (core_checking) begin
      core_samples++;
      if ($isunknown(coef_ready))
        report_unknown("coef_ready", 64'(coef_ready));
      if ($isunknown(cs_tvalid))
        report_unknown("cs_tvalid", 64'(cs_tvalid));
      if ($isunknown(cs_tlast))
        report_unknown("cs_tlast", 64'(cs_tlast));
      if ($isunknown(cs_tkeep))
        report_unknown("cs_tkeep", 64'(cs_tkeep));
      if (cs_tvalid === 1'b1 && cs_tready && cs_tlast === 1'b1)
        packets++;
    end
  end

  always @(negedge reg_clk) begin
    if (register_checking) begin
      register_samples++;
      if ($isunknown(reg_ack))
        report_unknown("reg_ack", 64'(reg_ack));
    end
  end

  // STATUS READS
  // STATUS and every counter, the first read raised during the resets and held
  // across their end, so that it is served in the first cycle the port allows.
  int status_reads = 0;

  initial begin
    for (int n = 0; n < 9; n++) begin
      reg_req <= 1'b1;
      reg_addr <= 8'h80 + 8'(4 * n);
      do
        @(posedge reg_clk);
      while (reg_ack !== 1'b1);
      if ($isunknown(reg_rdata))
        report_unknown($sformatf("reg_rdata of register %02h", reg_addr), 64'(reg_rdata));
      status_reads++;
      reg_req <= 1'b0;
      @(posedge reg_clk);
    end
  end

  // SAMPLES
  // Small magnitudes with mixed signs, so that the block has several bit-planes to code.
  function automatic logic [15:0] sample(input int column, input int row);
    int magnitude;
    magnitude = (column * 7 + row * 13) % 97;
    return {1'(((column + row) % 3) == 0), 15'(magnitude)};
  endfunction

  // SEQUENCE
  int column;
  int cycles;
  logic accepted;
  initial begin
    // Both resets for the specification's minimum of four cycles of their own clock, ending apart.
    repeat (4) @(posedge reg_clk);
    reg_rst_n <= 1'b1;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    repeat (SETTLE_CYCLES) @(posedge clk);
    core_checking = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge reg_clk);
    register_checking = 1'b1;

    // Idle
    repeat (IDLE_CYCLES) @(posedge clk);

    // One block
    column = 0;
    cycles = 0;
    while (column < BLOCK_COLUMNS && cycles < DRAIN_CYCLES) begin
      coef_valid <= 1'b1;
      coef_first <= (column == 0);
      coef_tag <= 24'h800000;
      for (int row = 0; row < 4; row++)
        coef_data[16 * row +: 16] <= sample(column, row);
      @(negedge clk);
      accepted = (coef_ready === 1'b1);
      @(posedge clk);
      cycles++;
      if (accepted)
        column++;
    end
    coef_valid <= 1'b0;
    coef_first <= 1'b0;
    if (column < BLOCK_COLUMNS)
      $display("XPROP block not accepted: %0d of %0d columns", column, BLOCK_COLUMNS);

    // Coding and output
    cycles = 0;
    while (packets == 0 && cycles < DRAIN_CYCLES) begin
      @(posedge clk);
      cycles++;
    end

    $display("FIGURE xprop_block_columns %0d", column);
    $display("FIGURE xprop_packets %0d", packets);
    $display("FIGURE xprop_core_samples %0d", core_samples);
    $display("FIGURE xprop_register_samples %0d", register_samples);
    $display("FIGURE xprop_status_reads %0d", status_reads);
    $display("FIGURE xprop_unknown_samples %0d", unknown_samples);
    $display("XPROP DONE");
    $finish;
  end

endmodule
