// Matane-T1 lane: four coder partitions, the rate partition and the top's own units.
module matane_lane
  import matane_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   reg_clk,
  input  logic                   reg_rst_n,

  // COEFFICIENTS
  input  logic [63:0]            coef_data,
  input  logic [23:0]            coef_tag,
  input  logic                   coef_first,
  input  logic                   coef_valid,
  output logic                   coef_ready,

  // CODESTREAM
  output logic [63:0]            cs_tdata,
  output logic [7:0]             cs_tkeep,
  output logic                   cs_tlast,
  output logic                   cs_tvalid,
  input  logic                   cs_tready,

  // REGISTER PORT
  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [7:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  // SCAN
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int RATE_CHAIN_BASE = PARTITIONS * CODER_SCAN_CHAINS;
  localparam int TOP_CHAIN_BASE = RATE_CHAIN_BASE + RATE_SCAN_CHAINS;

  // RESETS
  logic [PARTITIONS-1:0] coder_rst_n;
  logic                  rate_rst_n;
  logic                  west_rst_n;
  logic                  east_rst_n;
  logic                  reg_domain_rst_n;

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

  // REGISTER DOMAIN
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

  lane_registers u_registers (
    .reg_clk               (reg_clk),
    .rst_n                 (reg_domain_rst_n),
    .scan_en               (scan_en),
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

  // CORE CONFIGURATION AND STATUS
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
  logic [31:0]  blocks_in;
  logic [31:0]  blocks_dropped;
  logic [31:0]  packets_out;
  logic [31:0]  bytes_out;
  logic [31:0]  sec_corrected;
  logic [31:0]  ded_detected;
  logic [15:0]  latency_max;
  logic [15:0]  frame_count_last;
  logic         ded_seen;

  lane_core_config u_core_config (
    .clk                   (clk),
    .rst_n                 (east_rst_n),
    .scan_en               (scan_en),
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
    .blocks_in             (blocks_in),
    .blocks_dropped        (blocks_dropped),
    .packets_out           (packets_out),
    .bytes_out             (bytes_out),
    .sec_corrected         (sec_corrected),
    .ded_detected          (ded_detected),
    .trunc_latency_max     (latency_max),
    .frame_count           (frame_count_last),
    .ded_seen              (ded_seen),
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

  // INPUT STAGE
  logic [3:0]  fifo_count;
  logic        col_push;
  logic [63:0] col_data;
  logic        col_first;
  logic        col_last;
  logic [23:0] col_tag;
  logic [4:0]  col_width_m1;
  logic [4:0]  col_height_m1;
  logic [15:0] col_frame;
  logic [15:0] col_stamp;
  logic [15:0]  cycle;
  logic         rate_valid;
  logic         rate_confirm;
  logic [23:0]  rate_frame_cap;
  logic [13:0]  rate_blocks_per_frame;
  logic [7:0]   rate_start_threshold;
  logic [255:0] rate_band_weight;
  logic [31:0]  rate_comp_weight;
  logic [23:0]  cfg_frame_cap;
  logic [13:0]  cfg_blocks_per_frame;
  logic [7:0]   cfg_start_threshold;

  lane_input u_input (
    .clk                    (clk),
    .rst_n                  (west_rst_n),
    .scan_en                (scan_en),
    .coef_data              (coef_data),
    .coef_tag               (coef_tag),
    .coef_first             (coef_first),
    .coef_valid             (coef_valid),
    .coef_ready             (coef_ready),
    .ctrl_enable            (ctrl_enable),
    .cfg_landed             (cfg_landed),
    .edge_size              (edge_size),
    .frame_cap              (frame_cap),
    .blocks_per_frame       (blocks_per_frame),
    .start_threshold        (start_threshold),
    .band_weight            (band_weight),
    .comp_weight            (comp_weight),
    .rate_valid             (rate_valid),
    .rate_confirm           (rate_confirm),
    .rate_frame_cap         (rate_frame_cap),
    .rate_blocks_per_frame  (rate_blocks_per_frame),
    .rate_start_threshold   (rate_start_threshold),
    .rate_band_weight       (rate_band_weight),
    .rate_comp_weight       (rate_comp_weight),
    .fifo_count             (fifo_count),
    .col_push               (col_push),
    .col_data               (col_data),
    .col_first              (col_first),
    .col_last               (col_last),
    .col_tag                (col_tag),
    .col_width_m1           (col_width_m1),
    .col_height_m1          (col_height_m1),
    .col_frame              (col_frame),
    .col_stamp              (col_stamp),
    .cycle                  (cycle),
    .blocks_in              (blocks_in),
    .blocks_dropped         (blocks_dropped),
    .frame_count_last       (frame_count_last)
  );

  // DISPATCHER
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
  logic [PARTITIONS-1:0]    rel_valid;
  logic [PARTITIONS*CW-1:0] rel_coder;
  logic                     free_valid;
  logic [LANE_CW-1:0]       free_coder;
  logic                     act_valid;
  logic [1:0]               act_frame;
  logic                     commit_valid;
  logic [LANE_CW-1:0]       commit_coder;
  logic [23:0]              commit_tag;
  logic [15:0]              commit_frame;
  logic [15:0]              commit_stamp;

  lane_dispatch u_dispatch (
    .clk                   (clk),
    .rst_n                 (west_rst_n),
    .scan_en               (scan_en),
    .col_push              (col_push),
    .col_data              (col_data),
    .col_first             (col_first),
    .col_last              (col_last),
    .col_tag               (col_tag),
    .col_width_m1          (col_width_m1),
    .col_height_m1         (col_height_m1),
    .col_frame             (col_frame),
    .col_stamp             (col_stamp),
    .fifo_count            (fifo_count),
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
    .rel_valid             (rel_valid),
    .rel_coder             (rel_coder),
    .free_valid            (free_valid),
    .free_coder            (free_coder),
    .act_valid             (act_valid),
    .act_frame             (act_frame),
    .ld_valid              (ld_valid),
    .ld_coder              (ld_coder),
    .ld_first              (ld_first),
    .ld_last               (ld_last),
    .ld_data               (ld_data),
    .ld_width              (ld_width),
    .ld_height             (ld_height),
    .ld_band               (ld_band),
    .ld_weight             (ld_weight),
    .ld_frame_start        (ld_frame_start),
    .commit_valid          (commit_valid),
    .commit_coder          (commit_coder),
    .commit_tag            (commit_tag),
    .commit_frame          (commit_frame),
    .commit_stamp          (commit_stamp)
  );

  // TAG TABLE AND TRUNCATION LATENCY
  logic [LANE_CW-1:0]       table_coder;
  logic [23:0]              table_tag;
  logic [15:0]              table_frame;
  logic [PARTITIONS-1:0]    tp_valid;
  logic [PARTITIONS*CW-1:0] tp_coder;
  logic [PARTITIONS*6-1:0]  tp_passes;

  lane_tag_table u_tag_table (
    .clk          (clk),
    .rst_n        (east_rst_n),
    .scan_en      (scan_en),
    .commit_valid (commit_valid),
    .commit_coder (commit_coder),
    .commit_tag   (commit_tag),
    .commit_frame (commit_frame),
    .read_coder   (table_coder),
    .read_tag     (table_tag),
    .read_frame   (table_frame),
    .pop_valid    (free_valid),
    .pop_coder    (free_coder)
  );

  lane_latency u_latency (
    .clk          (clk),
    .rst_n        (west_rst_n),
    .scan_en      (scan_en),
    .cycle        (cycle),
    .commit_valid (commit_valid),
    .commit_coder (commit_coder),
    .commit_stamp (commit_stamp),
    .tp_valid     (tp_valid),
    .tp_coder     (tp_coder),
    .latency_max  (latency_max)
  );

  // PACKER
  logic [PARTITIONS-1:0]    dn_valid;
  logic [PARTITIONS*CW-1:0] dn_coder;
  logic [PARTITIONS-1:0]    rd_valid;
  logic [CW-1:0]            rd_coder;
  logic [8:0]               rd_addr;
  logic [PARTITIONS-1:0]    rr_valid;
  logic [PARTITIONS*32-1:0] rr_data;
  logic [PARTITIONS-1:0]    fr_valid;
  logic [CW-1:0]            fr_coder;
  logic [10:0]              act_bytes;
  logic                     wr_valid;
  logic [63:0]              wr_data;
  logic                     wr_header_target;
  logic                     wr_segment_target;
  logic [11:0]              free_words;
  logic                     desc_room;
  logic                     desc_push;
  logic [7:0]               desc_words;
  logic [10:0]              desc_bytes;

  lane_packer u_packer (
    .clk               (clk),
    .rst_n             (east_rst_n),
    .dn_valid          (dn_valid),
    .dn_coder          (dn_coder),
    .rd_valid          (rd_valid),
    .rd_coder          (rd_coder),
    .rd_addr           (rd_addr),
    .rr_valid          (rr_valid),
    .rr_data           (rr_data),
    .fr_valid          (fr_valid),
    .fr_coder          (fr_coder),
    .act_valid         (act_valid),
    .act_frame         (act_frame),
    .act_bytes         (act_bytes),
    .table_coder       (table_coder),
    .table_tag         (table_tag),
    .table_frame       (table_frame),
    .free_valid        (free_valid),
    .free_coder        (free_coder),
    .wr_valid          (wr_valid),
    .wr_data           (wr_data),
    .wr_header_target  (wr_header_target),
    .wr_segment_target (wr_segment_target),
    .free_words        (free_words),
    .desc_room         (desc_room),
    .desc_push         (desc_push),
    .desc_words        (desc_words),
    .desc_bytes        (desc_bytes)
  );

  // OUTPUT BUFFER AND STREAM
  logic        out_valid;
  logic [63:0] out_data;
  logic [7:0]  out_keep;
  logic        out_last;
  logic [10:0] out_bytes;
  logic        beat_taken;

  lane_output_buffer u_output_buffer (
    .clk               (clk),
    .rst_n             (east_rst_n),
    .scan_en           (scan_en),
    .wr_valid          (wr_valid),
    .wr_data           (wr_data),
    .wr_header_target  (wr_header_target),
    .wr_segment_target (wr_segment_target),
    .free_words        (free_words),
    .desc_push         (desc_push),
    .desc_words        (desc_words),
    .desc_bytes        (desc_bytes),
    .desc_room         (desc_room),
    .inject_enable     (inject_enable),
    .inject            (inject),
    .out_valid         (out_valid),
    .out_data          (out_data),
    .out_keep          (out_keep),
    .out_last          (out_last),
    .out_bytes         (out_bytes),
    .beat_taken        (beat_taken),
    .sec_corrected     (sec_corrected),
    .ded_detected      (ded_detected),
    .ded_seen          (ded_seen)
  );

  lane_stream_out u_stream_out (
    .clk         (clk),
    .rst_n       (east_rst_n),
    .scan_en     (scan_en),
    .in_valid    (out_valid),
    .in_data     (out_data),
    .in_keep     (out_keep),
    .in_last     (out_last),
    .in_bytes    (out_bytes),
    .beat_taken  (beat_taken),
    .cs_tdata    (cs_tdata),
    .cs_tkeep    (cs_tkeep),
    .cs_tlast    (cs_tlast),
    .cs_tvalid   (cs_tvalid),
    .cs_tready   (cs_tready),
    .packets_out (packets_out),
    .bytes_out   (bytes_out)
  );

  // CODER PARTITIONS
  logic [PARTITIONS-1:0]          est_valid;
  logic [PARTITIONS-1:0]          est_first;
  logic [PARTITIONS-1:0]          est_last;
  logic [PARTITIONS*CW-1:0]       est_coder;
  logic [PARTITIONS*EST_BITS-1:0] est_data;

  coder_part u_coder_nw (
    .clk            (clk),
    .rst_n          (coder_rst_n[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[0*CODER_SCAN_CHAINS +: CODER_SCAN_CHAINS]),
    .scan_out       (scan_out[0*CODER_SCAN_CHAINS +: CODER_SCAN_CHAINS]),
    .ld_valid       (ld_valid[0]),
    .ld_coder       (ld_coder),
    .ld_first       (ld_first),
    .ld_last        (ld_last),
    .ld_data        (ld_data),
    .ld_width       (ld_width),
    .ld_height      (ld_height),
    .ld_band        (ld_band),
    .ld_weight      (ld_weight),
    .ld_frame_start (ld_frame_start),
    .rel_valid      (rel_valid[0]),
    .rel_coder      (rel_coder[0*CW +: CW]),
    .est_valid      (est_valid[0]),
    .est_first      (est_first[0]),
    .est_last       (est_last[0]),
    .est_coder      (est_coder[0*CW +: CW]),
    .est_data       (est_data[0*EST_BITS +: EST_BITS]),
    .tp_valid       (tp_valid[0]),
    .tp_coder       (tp_coder[0*CW +: CW]),
    .tp_passes      (tp_passes[0*6 +: 6]),
    .dn_valid       (dn_valid[0]),
    .dn_coder       (dn_coder[0*CW +: CW]),
    .rd_valid       (rd_valid[0]),
    .rd_coder       (rd_coder),
    .rd_addr        (rd_addr),
    .rr_valid       (rr_valid[0]),
    .rr_data        (rr_data[0*32 +: 32]),
    .fr_valid       (fr_valid[0]),
    .fr_coder       (fr_coder)
  );

  coder_part u_coder_ne (
    .clk            (clk),
    .rst_n          (coder_rst_n[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[1*CODER_SCAN_CHAINS +: CODER_SCAN_CHAINS]),
    .scan_out       (scan_out[1*CODER_SCAN_CHAINS +: CODER_SCAN_CHAINS]),
    .ld_valid       (ld_valid[1]),
    .ld_coder       (ld_coder),
    .ld_first       (ld_first),
    .ld_last        (ld_last),
    .ld_data        (ld_data),
    .ld_width       (ld_width),
    .ld_height      (ld_height),
    .ld_band        (ld_band),
    .ld_weight      (ld_weight),
    .ld_frame_start (ld_frame_start),
    .rel_valid      (rel_valid[1]),
    .rel_coder      (rel_coder[1*CW +: CW]),
    .est_valid      (est_valid[1]),
    .est_first      (est_first[1]),
    .est_last       (est_last[1]),
    .est_coder      (est_coder[1*CW +: CW]),
    .est_data       (est_data[1*EST_BITS +: EST_BITS]),
    .tp_valid       (tp_valid[1]),
    .tp_coder       (tp_coder[1*CW +: CW]),
    .tp_passes      (tp_passes[1*6 +: 6]),
    .dn_valid       (dn_valid[1]),
    .dn_coder       (dn_coder[1*CW +: CW]),
    .rd_valid       (rd_valid[1]),
    .rd_coder       (rd_coder),
    .rd_addr        (rd_addr),
    .rr_valid       (rr_valid[1]),
    .rr_data        (rr_data[1*32 +: 32]),
    .fr_valid       (fr_valid[1]),
    .fr_coder       (fr_coder)
  );

  coder_part u_coder_sw (
    .clk            (clk),
    .rst_n          (coder_rst_n[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[2*CODER_SCAN_CHAINS +: CODER_SCAN_CHAINS]),
    .scan_out       (scan_out[2*CODER_SCAN_CHAINS +: CODER_SCAN_CHAINS]),
    .ld_valid       (ld_valid[2]),
    .ld_coder       (ld_coder),
    .ld_first       (ld_first),
    .ld_last        (ld_last),
    .ld_data        (ld_data),
    .ld_width       (ld_width),
    .ld_height      (ld_height),
    .ld_band        (ld_band),
    .ld_weight      (ld_weight),
    .ld_frame_start (ld_frame_start),
    .rel_valid      (rel_valid[2]),
    .rel_coder      (rel_coder[2*CW +: CW]),
    .est_valid      (est_valid[2]),
    .est_first      (est_first[2]),
    .est_last       (est_last[2]),
    .est_coder      (est_coder[2*CW +: CW]),
    .est_data       (est_data[2*EST_BITS +: EST_BITS]),
    .tp_valid       (tp_valid[2]),
    .tp_coder       (tp_coder[2*CW +: CW]),
    .tp_passes      (tp_passes[2*6 +: 6]),
    .dn_valid       (dn_valid[2]),
    .dn_coder       (dn_coder[2*CW +: CW]),
    .rd_valid       (rd_valid[2]),
    .rd_coder       (rd_coder),
    .rd_addr        (rd_addr),
    .rr_valid       (rr_valid[2]),
    .rr_data        (rr_data[2*32 +: 32]),
    .fr_valid       (fr_valid[2]),
    .fr_coder       (fr_coder)
  );

  coder_part u_coder_se (
    .clk            (clk),
    .rst_n          (coder_rst_n[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3*CODER_SCAN_CHAINS +: CODER_SCAN_CHAINS]),
    .scan_out       (scan_out[3*CODER_SCAN_CHAINS +: CODER_SCAN_CHAINS]),
    .ld_valid       (ld_valid[3]),
    .ld_coder       (ld_coder),
    .ld_first       (ld_first),
    .ld_last        (ld_last),
    .ld_data        (ld_data),
    .ld_width       (ld_width),
    .ld_height      (ld_height),
    .ld_band        (ld_band),
    .ld_weight      (ld_weight),
    .ld_frame_start (ld_frame_start),
    .rel_valid      (rel_valid[3]),
    .rel_coder      (rel_coder[3*CW +: CW]),
    .est_valid      (est_valid[3]),
    .est_first      (est_first[3]),
    .est_last       (est_last[3]),
    .est_coder      (est_coder[3*CW +: CW]),
    .est_data       (est_data[3*EST_BITS +: EST_BITS]),
    .tp_valid       (tp_valid[3]),
    .tp_coder       (tp_coder[3*CW +: CW]),
    .tp_passes      (tp_passes[3*6 +: 6]),
    .dn_valid       (dn_valid[3]),
    .dn_coder       (dn_coder[3*CW +: CW]),
    .rd_valid       (rd_valid[3]),
    .rd_coder       (rd_coder),
    .rd_addr        (rd_addr),
    .rr_valid       (rr_valid[3]),
    .rr_data        (rr_data[3*32 +: 32]),
    .fr_valid       (fr_valid[3]),
    .fr_coder       (fr_coder)
  );

  // RATE PARTITION
  rate_part u_rate (
    .clk                  (clk),
    .rst_n                (rate_rst_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[RATE_CHAIN_BASE +: RATE_SCAN_CHAINS]),
    .scan_out             (scan_out[RATE_CHAIN_BASE +: RATE_SCAN_CHAINS]),
    .est_valid            (est_valid),
    .est_first            (est_first),
    .est_last             (est_last),
    .est_coder            (est_coder),
    .est_data             (est_data),
    .tp_valid             (tp_valid),
    .tp_coder             (tp_coder),
    .tp_passes            (tp_passes),
    .act_valid            (act_valid),
    .act_frame            (act_frame),
    .act_bytes            (act_bytes),
    .cfg_frame_cap        (cfg_frame_cap),
    .cfg_blocks_per_frame (cfg_blocks_per_frame),
    .cfg_start_threshold  (cfg_start_threshold)
  );

  // TOP SCAN CHAINS
  // The top's own chains are stitched after synthesis, which drives these outputs.
  assign scan_out[TOP_CHAIN_BASE +: TOP_CLK_CHAINS + TOP_REG_CHAINS] = '0;

endmodule
