// Core side of the configuration and status crossings.
module lane_core_config (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // REGISTER DOMAIN, ASYNCHRONOUS
  input  logic         reg_running,
  input  logic         cfg_req,
  output logic         cfg_ack,
  output logic         needs_config,
  input  logic [1:0]   snap_ctrl,
  input  logic [23:0]  snap_frame_cap,
  input  logic [13:0]  snap_blocks_per_frame,
  input  logic [7:0]   snap_start_threshold,
  input  logic [15:0]  snap_inject,
  input  logic [255:0] snap_band_weight,
  input  logic [31:0]  snap_comp_weight,
  input  logic [159:0] snap_edge,
  output logic         sts_req,
  input  logic         sts_ack,
  output logic         status_clear,        // every status source is zero

  // CONFIGURATION AS LANDED
  output logic         cfg_landed,
  output logic         ctrl_enable,
  output logic         inject_enable,
  output logic [15:0]  inject,
  output logic [23:0]  frame_cap,
  output logic [13:0]  blocks_per_frame,
  output logic [7:0]   start_threshold,
  output logic [255:0] band_weight,
  output logic [31:0]  comp_weight,
  output logic [159:0] edge_size,

  // STATUS SOURCES
  input  logic [31:0]  blocks_in,
  input  logic [31:0]  blocks_dropped,
  input  logic [31:0]  packets_out,
  input  logic [31:0]  bytes_out,
  input  logic [31:0]  sec_corrected,
  input  logic [31:0]  ded_detected,
  input  logic [15:0]  trunc_latency_max,
  input  logic [15:0]  frame_count,
  input  logic         ded_seen,

  // STATUS SNAPSHOT, HELD FOR THE REGISTER DOMAIN
  output logic [31:0]  sts_blocks_in,
  output logic [31:0]  sts_blocks_dropped,
  output logic [31:0]  sts_packets_out,
  output logic [31:0]  sts_bytes_out,
  output logic [31:0]  sts_sec_corrected,
  output logic [31:0]  sts_ded_detected,
  output logic [15:0]  sts_trunc_latency_max,
  output logic [15:0]  sts_frame_count,
  output logic         sts_ded_seen
);

  // SYNCHRONISERS
  // These run through a core reset. Only a register-domain reset clears the two
  // handshakes, so a core reset alone can neither lose nor fake a transfer.
  logic reg_up;
  logic cfg_req_sync;
  logic sts_ack_sync;

  sync_bit u_sync_reg_running (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (reg_running),
    .q     (reg_up)
  );

  sync_bit u_sync_cfg_req (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (cfg_req),
    .q     (cfg_req_sync)
  );

  sync_bit u_sync_sts_ack (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (sts_ack),
    .q     (sts_ack_sync)
  );

  // CONFIGURATION CAPTURE
  logic cfg_capture;
  logic config_clk;

  assign cfg_capture = reg_up && cfg_req_sync != cfg_ack;

  always_ff @(posedge clk) begin
    if (!reg_up) begin
      cfg_ack <= 1'b0;
    end else if (cfg_capture) begin
      cfg_ack <= cfg_req_sync;
    end
  end

  clock_gate u_gate_config (
    .clk         (clk),
    .enable      (cfg_capture),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    ctrl_enable      <= snap_ctrl[0];
    inject_enable    <= snap_ctrl[1];
    inject           <= snap_inject;
    frame_cap        <= snap_frame_cap;
    blocks_per_frame <= snap_blocks_per_frame;
    start_threshold  <= snap_start_threshold;
    band_weight      <= snap_band_weight;
    comp_weight      <= snap_comp_weight;
    edge_size        <= snap_edge;
  end

  // A capture during a core reset does not count as landed, and a register
  // reset withdraws the landed state until its own transfer arrives.
  always_ff @(posedge clk) begin
    if (!rst_n || !reg_up) begin
      cfg_landed   <= 1'b0;
      needs_config <= 1'b1;
    end else if (cfg_capture) begin
      cfg_landed   <= 1'b1;
      needs_config <= 1'b0;
    end
  end

  // STATUS SNAPSHOT
  logic status_clk;
  logic status_load;
  logic status_send;

  assign status_load = reg_up && !status_send && sts_ack_sync == sts_req;

  always_ff @(posedge clk) begin
    if (!reg_up) begin
      status_send <= 1'b0;
      sts_req     <= 1'b0;
    end else begin
      status_send <= status_load;
      if (status_send)
        sts_req <= !sts_req;
    end
  end

  clock_gate u_gate_status (
    .clk         (clk),
    .enable      (status_load),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  // STATUS CLEAR
  // A level that the register domain reads only during its own reset, to give
  // its status copy a value at power-up. It needs no handshake.
  always_ff @(posedge clk) begin
    status_clear <= blocks_in == '0 && blocks_dropped == '0 && packets_out == '0 && bytes_out == '0
                 && sec_corrected == '0 && ded_detected == '0 && trunc_latency_max == '0 && frame_count == '0
                 && !ded_seen;
  end

  always_ff @(posedge status_clk) begin
    sts_blocks_in         <= blocks_in;
    sts_blocks_dropped    <= blocks_dropped;
    sts_packets_out       <= packets_out;
    sts_bytes_out         <= bytes_out;
    sts_sec_corrected     <= sec_corrected;
    sts_ded_detected      <= ded_detected;
    sts_trunc_latency_max <= trunc_latency_max;
    sts_frame_count       <= frame_count;
    sts_ded_seen          <= ded_seen;
  end

endmodule
