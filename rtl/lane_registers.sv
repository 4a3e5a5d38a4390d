// Register port, configuration registers and status mirror on reg_clk.
module lane_registers (
  input  logic         reg_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // REGISTER PORT
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // CONFIGURATION TRANSFER
  output logic         cfg_req,              // toggles once per transfer
  input  logic         cfg_ack,              // core toggle, asynchronous
  input  logic         core_needs_config,    // core level, asynchronous
  input  logic         core_running,         // core level, asynchronous
  input  logic         core_status_clear,    // core level, asynchronous
  output logic [1:0]   snap_ctrl,
  output logic [23:0]  snap_frame_cap,
  output logic [13:0]  snap_blocks_per_frame,
  output logic [7:0]   snap_start_threshold,
  output logic [15:0]  snap_inject,
  output logic [255:0] snap_band_weight,
  output logic [31:0]  snap_comp_weight,
  output logic [159:0] snap_edge,

  // STATUS TRANSFER
  input  logic         sts_req,              // core toggle, asynchronous
  output logic         sts_ack,
  input  logic [31:0]  sts_blocks_in,
  input  logic [31:0]  sts_blocks_dropped,
  input  logic [31:0]  sts_packets_out,
  input  logic [31:0]  sts_bytes_out,
  input  logic [31:0]  sts_sec_corrected,
  input  logic [31:0]  sts_ded_detected,
  input  logic [15:0]  sts_trunc_latency_max,
  input  logic [15:0]  sts_frame_count,
  input  logic         sts_ded_seen
);

  localparam logic [23:0] FRAME_CAP_RESET = 24'd1_300_000;
  localparam logic [13:0] BLOCKS_PER_FRAME_RESET = 14'd12_960;
  localparam logic [7:0]  START_THRESHOLD_RESET = 8'd128;
  localparam logic [31:0] LANE_ID = 32'h4D54_3101;

  // REQUEST STAGE
  logic        req_q;
  logic        write_q;
  logic [5:0]  word_q;
  logic [31:0] wdata_q;
  logic        served;
  logic        access;
  logic        config_write;

  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    write_q <= reg_write;
    word_q  <= reg_addr[7:2];
    wdata_q <= reg_wdata;
  end

  assign access = req_q && !served;

  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      served <= 1'b0;
    end else if (access) begin
      served <= 1'b1;
    end else if (!req_q) begin
      served <= 1'b0;
    end
  end

  // CONFIGURATION REGISTERS
  logic [1:0]   ctrl;
  logic [23:0]  frame_cap;
  logic [13:0]  blocks_per_frame;
  logic [7:0]   start_threshold;
  logic [15:0]  inject;                      // packed BIT_A, EN_A, BIT_B, EN_B, HALF, TARGET
  logic [255:0] band_weight;
  logic [31:0]  comp_weight;
  logic [159:0] edge_size;                   // per level: width lo, width hi, height lo, height hi

  logic write_ctrl;
  logic write_frame_cap;
  logic write_blocks_per_frame;
  logic write_start_threshold;
  logic write_inject;
  logic write_comp_weight;
  logic [7:0] write_band_weight;
  logic [7:0] write_edge;

  assign write_ctrl             = access && write_q && word_q == 6'h00;
  assign write_frame_cap        = access && write_q && word_q == 6'h01;
  assign write_blocks_per_frame = access && write_q && word_q == 6'h02;
  assign write_start_threshold  = access && write_q && word_q == 6'h03;
  assign write_inject           = access && write_q && word_q == 6'h04;
  assign write_comp_weight      = access && write_q && word_q == 6'h10;

  always_comb begin
    for (int level = 0; level < 8; level++) begin
      write_band_weight[level] = access && write_q && word_q == 6'h08 + 6'(level);
      write_edge[level]        = access && write_q && word_q == 6'h18 + 6'(level);
    end
  end

  assign config_write = write_ctrl | write_frame_cap | write_blocks_per_frame | write_start_threshold
                      | write_inject | write_comp_weight | (|write_band_weight) | (|write_edge);

  // Each register is written through its own clock gate, which also opens
  // during reset to load the reset value.
  localparam int REGISTERS = 22;             // CTRL to COMP_WEIGHT, 8 band weights, 8 edge sizes

  logic [REGISTERS-1:0] register_write;
  logic [REGISTERS-1:0] register_clk;

  assign register_write = {write_edge, write_band_weight, write_comp_weight, write_inject, write_start_threshold,
                           write_blocks_per_frame, write_frame_cap, write_ctrl};

  for (genvar i = 0; i < REGISTERS; i++) begin : g_register_gate
    clock_gate u_gate (
      .clk         (reg_clk),
      .enable      (register_write[i] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (register_clk[i])
    );
  end

  always_ff @(posedge register_clk[0]) begin
    ctrl <= rst_n ? wdata_q[1:0] : 2'b01;
  end

  always_ff @(posedge register_clk[1]) begin
    frame_cap <= rst_n ? wdata_q[23:0] : FRAME_CAP_RESET;
  end

  always_ff @(posedge register_clk[2]) begin
    blocks_per_frame <= rst_n ? wdata_q[13:0] : BLOCKS_PER_FRAME_RESET;
  end

  always_ff @(posedge register_clk[3]) begin
    start_threshold <= rst_n ? wdata_q[7:0] : START_THRESHOLD_RESET;
  end

  always_ff @(posedge register_clk[4]) begin
    inject <= rst_n ? {wdata_q[17], wdata_q[16], wdata_q[14], wdata_q[13:8], wdata_q[6], wdata_q[5:0]} : 16'd0;
  end

  always_ff @(posedge register_clk[5]) begin
    comp_weight <= rst_n ? wdata_q : 32'd0;
  end

  for (genvar level = 0; level < 8; level++) begin : g_level
    logic [31:0] weight;
    logic [19:0] size;

    always_ff @(posedge register_clk[6 + level]) begin
      weight <= rst_n ? wdata_q : 32'd0;
    end

    always_ff @(posedge register_clk[14 + level]) begin
      size <= rst_n ? {wdata_q[28:24], wdata_q[20:16], wdata_q[12:8], wdata_q[4:0]} : 20'd0;
    end

    assign band_weight[level*32 +: 32] = weight;
    assign edge_size[level*20 +: 20]   = size;
  end

  // CROSSING SYNCHRONISERS
  logic cfg_ack_sync;
  logic needs_config_sync;
  logic core_running_sync;
  logic status_clear_sync;
  logic sts_req_sync;

  sync_bit u_sync_cfg_ack (
    .clk   (reg_clk),
    .rst_n (rst_n),
    .d     (cfg_ack),
    .q     (cfg_ack_sync)
  );

  sync_bit u_sync_needs_config (
    .clk   (reg_clk),
    .rst_n (rst_n),
    .d     (core_needs_config),
    .q     (needs_config_sync)
  );

  // The next two follow the core through a register reset, so that STATUS.0 and
  // the status copy go on showing the core as it is.
  sync_bit u_sync_core_running (
    .clk   (reg_clk),
    .rst_n (1'b1),
    .d     (core_running),
    .q     (core_running_sync)
  );

  sync_bit u_sync_status_clear (
    .clk   (reg_clk),
    .rst_n (1'b1),
    .d     (core_status_clear),
    .q     (status_clear_sync)
  );

  sync_bit u_sync_sts_req (
    .clk   (reg_clk),
    .rst_n (rst_n),
    .d     (sts_req),
    .q     (sts_req_sync)
  );

  // CONFIGURATION TRANSFER
  typedef enum logic [1:0] {
    XFER_IDLE,
    XFER_SEND,
    XFER_WAIT,
    XFER_SETTLE
  } xfer_state_t;

  xfer_state_t xfer_state;
  logic        pending;
  logic        snapshot_load;
  logic        snapshot_clk;

  // The core's need for a configuration is read only in XFER_IDLE. XFER_SETTLE
  // gives its synchroniser a cycle to catch up with the acknowledge, which can
  // resolve one cycle earlier, so a transfer that has just landed is not sent twice.
  assign snapshot_load = xfer_state == XFER_IDLE && (pending || needs_config_sync) && cfg_ack_sync == cfg_req;

  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      xfer_state <= XFER_IDLE;
      pending    <= 1'b1;
      cfg_req    <= 1'b0;
    end else begin
      if (config_write)
        pending <= 1'b1;
      else if (snapshot_load)
        pending <= 1'b0;

      case (xfer_state)
        XFER_IDLE: begin
          if (snapshot_load)
            xfer_state <= XFER_SEND;
        end
        XFER_SEND: begin
          cfg_req    <= !cfg_req;
          xfer_state <= XFER_WAIT;
        end
        XFER_WAIT: begin
          if (cfg_ack_sync == cfg_req)
            xfer_state <= XFER_SETTLE;
        end
        default: begin
          xfer_state <= XFER_IDLE;
        end
      endcase
    end
  end

  // The snapshot is the held data of the crossing. It is loaded a cycle before
  // the request toggles and then stays still until the acknowledge returns.
  clock_gate u_gate_snapshot (
    .clk         (reg_clk),
    .enable      (snapshot_load),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snap_ctrl             <= ctrl;
    snap_frame_cap        <= frame_cap;
    snap_blocks_per_frame <= blocks_per_frame;
    snap_start_threshold  <= start_threshold;
    snap_inject           <= inject;
    snap_band_weight      <= band_weight;
    snap_comp_weight      <= comp_weight;
    snap_edge             <= edge_size;
  end

  // STATUS MIRROR
  // A register reset leaves the copy with the last snapshot that crossed,
  // because the core's counters go on. During the reset the copy is cleared
  // only while the core reports every status source zero, as after a core
  // reset. That gives it a value at power-up, before any snapshot has crossed.
  logic         status_load;
  logic         status_zero;
  logic         status_clk;
  logic [31:0]  blocks_in;
  logic [31:0]  blocks_dropped;
  logic [31:0]  packets_out;
  logic [31:0]  bytes_out;
  logic [31:0]  sec_corrected;
  logic [31:0]  ded_detected;
  logic [15:0]  trunc_latency_max;
  logic [15:0]  frame_count;
  logic         ded_seen;

  assign status_load = rst_n && sts_req_sync != sts_ack;
  assign status_zero = !rst_n && status_clear_sync;

  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      sts_ack <= 1'b0;
    end else if (status_load) begin
      sts_ack <= sts_req_sync;
    end
  end

  clock_gate u_gate_status (
    .clk         (reg_clk),
    .enable      (status_load || status_zero),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (status_zero) begin
      blocks_in         <= '0;
      blocks_dropped    <= '0;
      packets_out       <= '0;
      bytes_out         <= '0;
      sec_corrected     <= '0;
      ded_detected      <= '0;
      trunc_latency_max <= '0;
      frame_count       <= '0;
      ded_seen          <= 1'b0;
    end else begin
      blocks_in         <= sts_blocks_in;
      blocks_dropped    <= sts_blocks_dropped;
      packets_out       <= sts_packets_out;
      bytes_out         <= sts_bytes_out;
      sec_corrected     <= sts_sec_corrected;
      ded_detected      <= sts_ded_detected;
      trunc_latency_max <= sts_trunc_latency_max;
      frame_count       <= sts_frame_count;
      ded_seen          <= sts_ded_seen;
    end
  end

  // READ DATA
  logic [31:0] read_value;
  logic        transfer_pending;

  assign transfer_pending = pending || needs_config_sync || xfer_state == XFER_SEND || xfer_state == XFER_WAIT;

  always_comb begin
    read_value = '0;
    case (word_q)
      6'h00: read_value = {30'd0, ctrl};
      6'h01: read_value = {8'd0, frame_cap};
      6'h02: read_value = {18'd0, blocks_per_frame};
      6'h03: read_value = {24'd0, start_threshold};
      6'h04: read_value = {14'd0, inject[15], inject[14], 1'b0, inject[13], inject[12:7], 1'b0, inject[6], inject[5:0]};
      6'h10: read_value = comp_weight;
      6'h20: read_value = {29'd0, ded_seen, transfer_pending, !core_running_sync};
      6'h21: read_value = blocks_in;
      6'h22: read_value = blocks_dropped;
      6'h23: read_value = packets_out;
      6'h24: read_value = bytes_out;
      6'h25: read_value = sec_corrected;
      6'h26: read_value = ded_detected;
      6'h27: read_value = {16'd0, trunc_latency_max};
      6'h28: read_value = {16'd0, frame_count};
      6'h3F: read_value = LANE_ID;
      default: begin
        for (int level = 0; level < 8; level++) begin
          if (word_q == 6'h08 + 6'(level))
            read_value = band_weight[level*32 +: 32];
          if (word_q == 6'h18 + 6'(level)) begin
            read_value = {3'd0, edge_size[level*20+15 +: 5], 3'd0, edge_size[level*20+10 +: 5],
                          3'd0, edge_size[level*20+5 +: 5], 3'd0, edge_size[level*20 +: 5]};
          end
        end
      end
    endcase
  end

  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack   <= access;
      reg_rdata <= (access && !write_q) ? read_value : '0;
    end
  end

endmodule
