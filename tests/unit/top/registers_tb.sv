// Register port and configuration transfer across each reset alone.
`timescale 1ps/1ps
module registers_tb;

  localparam int CLK_PS = 1111;
  localparam int REG_PS = 10000;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always #(CLK_PS / 2) clk = !clk;

  // The register clock starts at an odd phase to the core clock
  initial begin
    #3217;
    forever #(REG_PS / 2) reg_clk = !reg_clk;
  end

  // DESIGN UNDER TEST
  logic [3:0]   coder_rst_n;
  logic         rate_rst_n;
  logic         west_rst_n;
  logic         east_rst_n;
  logic         reg_domain_rst_n;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         cfg_req;
  logic         cfg_ack;
  logic         needs_config;
  logic         sts_req;
  logic         sts_ack;
  logic         status_clear;
  logic [1:0]   snap_ctrl;
  logic [23:0]  snap_frame_cap;
  logic [13:0]  snap_blocks_per_frame;
  logic [7:0]   snap_start_threshold;
  logic [15:0]  snap_inject;
  logic [255:0] snap_band_weight;
  logic [31:0]  snap_comp_weight;
  logic [159:0] snap_edge;
  logic [31:0]  sts_blocks_in;
  logic [31:0]  sts_blocks_dropped;
  logic [31:0]  sts_packets_out;
  logic [31:0]  sts_bytes_out;
  logic [31:0]  sts_sec_corrected;
  logic [31:0]  sts_ded_detected;
  logic [15:0]  sts_trunc_latency_max;
  logic [15:0]  sts_frame_count;
  logic         sts_ded_seen;
  logic         cfg_landed;
  logic         ctrl_enable;
  logic         inject_enable;
  logic [15:0]  inject;
  logic [23:0]  frame_cap;
  logic [13:0]  blocks_per_frame;
  logic [7:0]   start_threshold;
  logic [255:0] band_weight;
  logic [31:0]  comp_weight;
  logic [159:0] edge_size;
  logic [31:0]  core_cycles;

  lane_reset u_reset (
    .clk              (clk),
    .rst_n            (rst_n),
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .coder_rst_n      (coder_rst_n),
    .rate_rst_n       (rate_rst_n),
    .west_rst_n       (west_rst_n),
    .east_rst_n       (east_rst_n),
    .reg_domain_rst_n (reg_domain_rst_n)
  );

  lane_registers u_registers (
    .reg_clk               (reg_clk),
    .rst_n                 (reg_domain_rst_n),
    .scan_en               (1'b0),
    .reg_req               (reg_req),
    .reg_write             (reg_write),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_ack               (reg_ack),
    .reg_rdata             (reg_rdata),
    .cfg_req               (cfg_req),
    .cfg_ack               (cfg_ack),
    .core_needs_config     (needs_config),
    .core_running          (east_rst_n),
    .core_status_clear     (status_clear),
    .snap_ctrl             (snap_ctrl),
    .snap_frame_cap        (snap_frame_cap),
    .snap_blocks_per_frame (snap_blocks_per_frame),
    .snap_start_threshold  (snap_start_threshold),
    .snap_inject           (snap_inject),
    .snap_band_weight      (snap_band_weight),
    .snap_comp_weight      (snap_comp_weight),
    .snap_edge             (snap_edge),
    .sts_req               (sts_req),
    .sts_ack               (sts_ack),
    .sts_blocks_in         (sts_blocks_in),
    .sts_blocks_dropped    (sts_blocks_dropped),
    .sts_packets_out       (sts_packets_out),
    .sts_bytes_out         (sts_bytes_out),
    .sts_sec_corrected     (sts_sec_corrected),
    .sts_ded_detected      (sts_ded_detected),
    .sts_trunc_latency_max (sts_trunc_latency_max),
    .sts_frame_count       (sts_frame_count),
    .sts_ded_seen          (sts_ded_seen)
  );

  lane_core_config u_core_config (
    .clk                   (clk),
    .rst_n                 (east_rst_n),
    .scan_en               (1'b0),
    .reg_running           (reg_domain_rst_n),
    .cfg_req               (cfg_req),
    .cfg_ack               (cfg_ack),
    .needs_config          (needs_config),
    .snap_ctrl             (snap_ctrl),
    .snap_frame_cap        (snap_frame_cap),
    .snap_blocks_per_frame (snap_blocks_per_frame),
    .snap_start_threshold  (snap_start_threshold),
    .snap_inject           (snap_inject),
    .snap_band_weight      (snap_band_weight),
    .snap_comp_weight      (snap_comp_weight),
    .snap_edge             (snap_edge),
    .sts_req               (sts_req),
    .sts_ack               (sts_ack),
    .status_clear          (status_clear),
    .cfg_landed            (cfg_landed),
    .ctrl_enable           (ctrl_enable),
    .inject_enable         (inject_enable),
    .inject                (inject),
    .frame_cap             (frame_cap),
    .blocks_per_frame      (blocks_per_frame),
    .start_threshold       (start_threshold),
    .band_weight           (band_weight),
    .comp_weight           (comp_weight),
    .edge_size             (edge_size),
    .blocks_in             (core_cycles),
    .blocks_dropped        (~core_cycles),
    .packets_out           (32'd5),
    .bytes_out             (32'd6),
    .sec_corrected         (32'd7),
    .ded_detected          (32'd8),
    .trunc_latency_max     (16'd9),
    .frame_count           (16'd10),
    .ded_seen              (1'b1),
    .sts_blocks_in         (sts_blocks_in),
    .sts_blocks_dropped    (sts_blocks_dropped),
    .sts_packets_out       (sts_packets_out),
    .sts_bytes_out         (sts_bytes_out),
    .sts_sec_corrected     (sts_sec_corrected),
    .sts_ded_detected      (sts_ded_detected),
    .sts_trunc_latency_max (sts_trunc_latency_max),
    .sts_frame_count       (sts_frame_count),
    .sts_ded_seen          (sts_ded_seen)
  );

  // Status source: the core's cycle count, cleared by the core reset
  always_ff @(posedge clk) begin
    if (!east_rst_n)
      core_cycles <= '0;
    else
      core_cycles <= core_cycles + 32'd1;
  end

  // Every BLOCKS_IN value that a status snapshot has held
  bit held_blocks [logic [31:0]];

  always @(posedge clk) begin
    held_blocks[sts_blocks_in] = 1'b1;
  end

  // CHECKS
  int errors = 0;
  int captures = 0;
  logic [23:0] cap_now = 24'd1_300_000;      // FRAME_CAP as last written
  logic [23:0] cap_before = 24'd1_300_000;   // the value it replaced

  task automatic fail(input string message);
    errors++;
    $display("FAIL at %0t: %s", $time, message);
  endtask

  // Every transfer that lands carries a value that the registers held
  always @(posedge clk) begin
    if (u_core_config.cfg_capture) begin
      captures++;
      if (snap_frame_cap !== cap_now && snap_frame_cap !== cap_before)
        fail($sformatf("capture of FRAME_CAP %0d, registers held %0d or %0d", snap_frame_cap, cap_now, cap_before));
    end
  end

  // REGISTER MASTER
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited;
    reg_req   <= 1'b1;
    reg_write <= write;
    reg_addr  <= address;
    reg_wdata <= data;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (!reg_ack && waited < 40);
    read_data = reg_rdata;
    if (!reg_ack)
      fail($sformatf("no acknowledge for address %02h", address));
    reg_req <= 1'b0;
    @(posedge reg_clk);
    if (reg_ack)
      fail("acknowledge longer than one cycle");
  endtask

  task automatic write_reg(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    if (address == 8'h04) begin
      cap_before = cap_now;
      cap_now    = data[23:0];
    end
    access(1'b1, address, data, unused);
  endtask

  task automatic read_expect(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    access(1'b0, address, 32'd0, value);
    if (value !== expected)
      fail($sformatf("read %02h gave %08h, expected %08h", address, value, expected));
  endtask

  task automatic wait_landed();
    int cycles;
    logic [31:0] status;
    cycles = 0;
    do begin
      access(1'b0, 8'h80, 32'd0, status);
      cycles++;
    end while (status[1] && cycles < 200);
    if (status[1])
      fail("configuration transfer never landed");
  endtask

  task automatic expect_core(input logic [23:0] cap, input logic [31:0] comp, input string when);
    if (!cfg_landed)
      fail({"core has no landed configuration ", when});
    if (frame_cap !== cap)
      fail($sformatf("core FRAME_CAP %0d, expected %0d %s", frame_cap, cap, when));
    if (comp_weight !== comp)
      fail($sformatf("core COMP_WEIGHT %08h, expected %08h %s", comp_weight, comp, when));
  endtask

  // The first request on reg_clk after a reset, held across its end
  task automatic access_at_reset_end(input logic [7:0] address, input logic [31:0] expected);
    int waited;
    reg_req   <= 1'b1;
    reg_write <= 1'b0;
    reg_addr  <= address;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (!reg_ack && waited < 40);
    if (!reg_ack)
      fail("request held across the reset end was not served");
    else if (reg_rdata !== expected)
      fail($sformatf("first access after reset read %08h, expected %08h", reg_rdata, expected));
    reg_req <= 1'b0;
    @(posedge reg_clk);
  endtask

  // A read raised during a register reset and held across its end returns a
  // value that a snapshot of the core's status held, and a core that runs
  task automatic status_across_reset(input logic [7:0] address, input int reset_cycles);
    int waited;
    logic [31:0] value;
    logic        held;
    reg_rst_n <= 1'b0;
    repeat (2) @(posedge reg_clk);
    reg_req   <= 1'b1;
    reg_write <= 1'b0;
    reg_addr  <= address;
    repeat (reset_cycles - 2) @(posedge reg_clk);
    reg_rst_n <= 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (!reg_ack && waited < 40);
    value = reg_rdata;
    reg_req <= 1'b0;
    @(posedge reg_clk);
    case (address)
      8'h80: held = value[2] === 1'b1 && value[0] === 1'b0;
      8'h84: held = held_blocks.exists(value);
      8'h88: held = held_blocks.exists(~value);
      8'h8C: held = value === 32'd5;
      8'h90: held = value === 32'd6;
      8'h94: held = value === 32'd7;
      8'h98: held = value === 32'd8;
      8'h9C: held = value === 32'd9;
      default: held = value === 32'd10;
    endcase
    if (!reg_ack && waited >= 40)
      fail($sformatf("read %02h held across a register reset was not served", address));
    else if (!held)
      fail($sformatf("read %02h held across a register reset gave %08h, which no status snapshot held", address,
                     value));
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] age;
    int idle_start;
    logic [7:0] status_addresses [9] = '{8'h80, 8'h84, 8'h88, 8'h8C, 8'h90, 8'h94, 8'h98, 8'h9C, 8'hA0};

    // BOTH RESETS
    repeat (6) @(posedge reg_clk);
    rst_n     <= 1'b1;
    reg_rst_n <= 1'b1;
    repeat (3) @(posedge reg_clk);
    wait_landed();
    expect_core(24'd1_300_000, 32'd0, "after both resets");
    if (blocks_per_frame !== 14'd12_960 || start_threshold !== 8'd128 || ctrl_enable !== 1'b1)
      fail("core defaults");
    read_expect(8'hFC, 32'h4D54_3101);
    read_expect(8'h00, 32'h0000_0001);
    read_expect(8'h04, 32'd1_300_000);
    read_expect(8'h08, 32'd12_960);
    read_expect(8'h0C, 32'd128);
    read_expect(8'h44, 32'd0);

    // WRITES AND READ BACK
    write_reg(8'h04, 32'hFF12_3456);
    write_reg(8'h2C, 32'h1122_3344);
    write_reg(8'h68, 32'hFFFF_FFFF);
    write_reg(8'h10, 32'hFFFF_FFFF);
    read_expect(8'h04, 32'h0012_3456);
    read_expect(8'h2C, 32'h1122_3344);
    read_expect(8'h68, 32'h1F1F_1F1F);
    read_expect(8'h10, 32'h0003_7F7F);
    write_reg(8'h10, 32'h0000_0000);
    write_reg(8'h80, 32'hFFFF_FFFF);
    wait_landed();
    expect_core(24'h12_3456, 32'd0, "after writes");
    if (band_weight[3*32 +: 32] !== 32'h1122_3344 || edge_size[2*20 +: 20] !== 20'hFFFFF)
      fail("core band weight or edge size");

    // WRITES DURING A TRANSFER
    write_reg(8'h40, 32'd1);
    write_reg(8'h40, 32'd2);
    write_reg(8'h40, 32'd3);
    access(1'b0, 8'h80, 32'd0, value);
    if (!value[1])
      fail("STATUS.1 low right after a write");
    wait_landed();
    expect_core(24'h12_3456, 32'd3, "after writes during a transfer");

    // STATUS AGE
    repeat (20) @(posedge reg_clk);
    access(1'b0, 8'h84, 32'd0, value);
    age = core_cycles - value;
    $display("registers: BLOCKS_IN read %0d clk cycles old", age);
    if (age > 32'd100)
      fail($sformatf("BLOCKS_IN snapshot %0d clk cycles old", age));
    read_expect(8'h80, 32'h0000_0004);
    read_expect(8'h9C, 32'd9);

    // NO TRANSFER WHILE IDLE
    idle_start = captures;
    repeat (50) @(posedge reg_clk);
    if (captures != idle_start)
      fail($sformatf("%0d transfers while idle", captures - idle_start));

    // CORE RESET ALONE, SHORT, DURING A WRITE
    fork
      write_reg(8'h04, 32'd777);
      begin
        @(posedge clk);
        rst_n <= 1'b0;
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
      end
    join
    repeat (3) @(posedge clk);
    if (cfg_landed)
      fail("configuration still marked landed right after a core reset");
    wait_landed();
    expect_core(24'd777, 32'd3, "after a short core reset");

    // CORE RESET ALONE, LONG, WITH AN ACCESS IN THE FIRST CYCLE AFTER IT
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (120) @(posedge clk);
    access(1'b0, 8'h80, 32'd0, value);
    if (!value[0])
      fail("STATUS.0 low during a core reset");
    read_expect(8'h04, 32'd777);
    rst_n <= 1'b1;
    @(posedge reg_clk);
    read_expect(8'h04, 32'd777);
    wait_landed();
    expect_core(24'd777, 32'd3, "after a long core reset");
    access(1'b0, 8'h84, 32'd0, value);
    if (value > core_cycles)
      fail("BLOCKS_IN not cleared by the core reset");

    // REGISTER RESET ALONE, DURING A TRANSFER
    write_reg(8'h04, 32'd888);
    @(posedge reg_clk);
    cap_before = cap_now;
    cap_now    = 24'd1_300_000;
    reg_rst_n <= 1'b0;
    repeat (3) @(posedge reg_clk);
    if (frame_cap !== 24'd888 && frame_cap !== 24'd777)
      fail("core configuration changed during the register reset");
    repeat (2) @(posedge reg_clk);
    if (cfg_landed)
      fail("configuration marked landed during a register reset");
    reg_rst_n <= 1'b1;
    access_at_reset_end(8'h04, 32'd1_300_000);
    wait_landed();
    expect_core(24'd1_300_000, 32'd0, "after a register reset");
    read_expect(8'h40, 32'd0);

    // REGISTER RESET ALONE, IDLE
    write_reg(8'h04, 32'd999);
    wait_landed();
    cap_before = cap_now;
    cap_now    = 24'd1_300_000;
    reg_rst_n <= 1'b0;
    repeat (5) @(posedge reg_clk);
    reg_rst_n <= 1'b1;
    access_at_reset_end(8'h04, 32'd1_300_000);
    wait_landed();
    expect_core(24'd1_300_000, 32'd0, "after an idle register reset");

    // REGISTER RESETS ALONE, STATUS READ ACROSS THEIR END
    foreach (status_addresses[i]) begin
      repeat (30) @(posedge reg_clk);
      status_across_reset(status_addresses[i], 4 + i % 3);
    end
    wait_landed();

    // BOTH TOGETHER
    cap_before = 24'd1_300_000;
    write_reg(8'h04, 32'd4242);
    rst_n     <= 1'b0;
    reg_rst_n <= 1'b0;
    cap_before = cap_now;
    cap_now    = 24'd1_300_000;
    repeat (5) @(posedge reg_clk);
    rst_n     <= 1'b1;
    reg_rst_n <= 1'b1;
    access_at_reset_end(8'h00, 32'd1);
    wait_landed();
    expect_core(24'd1_300_000, 32'd0, "after both resets again");

    $display("registers: %0d transfers landed, %0d failures", captures, errors);
    if (errors != 0)
      $fatal(1, "TEST FAIL");
    $display("TEST PASS");
    $finish;
  end

  initial begin
    #50_000_000;
    $fatal(1, "TEST FAIL: watchdog");
  end

endmodule
