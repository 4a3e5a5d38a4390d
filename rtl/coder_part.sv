// Coder partition: the coders of one quadrant behind flops at every port.
module coder_part
  import matane_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [CODER_SCAN_CHAINS-1:0] scan_in,
  output logic [CODER_SCAN_CHAINS-1:0] scan_out,

  input  logic                         ld_valid,
  input  logic [CW-1:0]                ld_coder,
  input  logic                         ld_first,
  input  logic                         ld_last,
  input  logic [63:0]                  ld_data,
  input  logic [4:0]                   ld_width,
  input  logic [4:0]                   ld_height,
  input  logic [1:0]                   ld_band,
  input  logic [9:0]                   ld_weight,
  input  logic                         ld_frame_start,

  output logic                         rel_valid,
  output logic [CW-1:0]                rel_coder,

  output logic                         est_valid,
  output logic                         est_first,
  output logic                         est_last,
  output logic [CW-1:0]                est_coder,
  output logic [EST_BITS-1:0]          est_data,

  input  logic                         tp_valid,
  input  logic [CW-1:0]                tp_coder,
  input  logic [5:0]                   tp_passes,

  output logic                         dn_valid,
  output logic [CW-1:0]                dn_coder,

  input  logic                         rd_valid,
  input  logic [CW-1:0]                rd_coder,
  input  logic [8:0]                   rd_addr,
  output logic                         rr_valid,
  output logic [31:0]                  rr_data,

  input  logic                         fr_valid,
  input  logic [CW-1:0]                fr_coder
);

  localparam int C = CODERS_PER_PARTITION;

  // Chains are stitched into the netlist after synthesis.
  assign scan_out = '0;

  // RESET TREE
  // rst_n lands in a flop at the pin and fans out to a second rank of copies,
  // here and in every coder, each driving a few hundred flops, so every flop
  // sees the reset two cycles after the pin. The copies are alike by design,
  // so synthesis is told to keep them.
  logic reset_pin_n;
  logic reset_port_n;                   // port flops
  logic reset_estimator_n;

  always_ff @(posedge clk) begin
    reset_pin_n <= rst_n;
  end

  (* keep *) always_ff @(posedge clk) begin
    reset_port_n <= reset_pin_n;
  end

  (* keep *) always_ff @(posedge clk) begin
    reset_estimator_n <= reset_pin_n;
  end

  // INPUT FLOPS
  logic                ld_valid_q;
  logic [CW-1:0]       ld_coder_q;
  logic                ld_first_q;
  logic                ld_last_q;
  logic [63:0]         ld_data_q;
  logic [4:0]          ld_width_q;
  logic [4:0]          ld_height_q;
  logic [1:0]          ld_band_q;
  logic [9:0]          ld_weight_q;
  logic                ld_frame_start_q;
  logic                tp_valid_q;
  logic [CW-1:0]       tp_coder_q;
  logic [5:0]          tp_passes_q;
  logic                rd_valid_q;
  logic [CW-1:0]       rd_coder_q;
  logic [8:0]          rd_addr_q;
  logic                fr_valid_q;
  logic [CW-1:0]       fr_coder_q;

  always_ff @(posedge clk) begin
    if (!reset_port_n) begin
      ld_valid_q <= 1'b0;
      ld_coder_q <= '0;
      ld_first_q <= 1'b0;
      ld_last_q <= 1'b0;
      ld_data_q <= '0;
      ld_width_q <= '0;
      ld_height_q <= '0;
      ld_band_q <= '0;
      ld_weight_q <= '0;
      ld_frame_start_q <= 1'b0;
      tp_valid_q <= 1'b0;
      tp_coder_q <= '0;
      tp_passes_q <= '0;
      rd_valid_q <= 1'b0;
      rd_coder_q <= '0;
      rd_addr_q <= '0;
      fr_valid_q <= 1'b0;
      fr_coder_q <= '0;
    end else begin
      ld_valid_q <= ld_valid;
      ld_coder_q <= ld_coder;
      ld_first_q <= ld_first;
      ld_last_q <= ld_last;
      ld_data_q <= ld_data;
      ld_width_q <= ld_width;
      ld_height_q <= ld_height;
      ld_band_q <= ld_band;
      ld_weight_q <= ld_weight;
      ld_frame_start_q <= ld_frame_start;
      tp_valid_q <= tp_valid;
      tp_coder_q <= tp_coder;
      tp_passes_q <= tp_passes;
      rd_valid_q <= rd_valid;
      rd_coder_q <= rd_coder;
      rd_addr_q <= rd_addr;
      fr_valid_q <= fr_valid;
      fr_coder_q <= fr_coder;
    end
  end

  // CODERS
  logic [C-1:0] coder_rel;
  logic [C-1:0] coder_dn;
  logic [31:0]  coder_read [C];

  for (genvar k = 0; k < C; k++) begin : g_coder
    coder_unit u_coder (
      .clk            (clk),
      .rst_n          (reset_pin_n),
      .scan_en        (scan_en),
      .ld_valid       (ld_valid_q && ld_coder_q == CW'(k)),
      .ld_first       (ld_first_q),
      .ld_last        (ld_last_q),
      .ld_data        (ld_data_q),
      .ld_width       (ld_width_q),
      .ld_height      (ld_height_q),
      .ld_band        (ld_band_q),
      .tp_valid       (tp_valid_q && tp_coder_q == CW'(k)),
      .tp_passes      (tp_passes_q),
      .rel_valid      (coder_rel[k]),
      .dn_valid       (coder_dn[k]),
      .rd_valid       (rd_valid_q && rd_coder_q == CW'(k)),
      .rd_addr        (rd_addr_q),
      .read_data      (coder_read[k]),
      .fr_valid       (fr_valid_q && fr_coder_q == CW'(k))
    );
  end

  // RELEASE AND DONE EVENTS
  // Coders can finish in the same cycle, so each event waits in a pending
  // bit and leaves one a cycle, lowest coder first.
  logic [C-1:0] rel_pending;
  logic [C-1:0] dn_pending;
  logic [C-1:0] rel_all;
  logic [C-1:0] dn_all;
  logic [C-1:0] rel_pick;
  logic [C-1:0] dn_pick;

  assign rel_all = rel_pending | coder_rel;
  assign dn_all = dn_pending | coder_dn;
  assign rel_pick = rel_all & (~rel_all + C'(1));
  assign dn_pick = dn_all & (~dn_all + C'(1));

  function automatic logic [CW-1:0] index_of(input logic [C-1:0] onehot);
    logic [CW-1:0] index;
    index = '0;
    for (int k = 0; k < C; k++) begin
      if (onehot[k]) begin
        index = CW'(k);
      end
    end
    return index;
  endfunction

  always_ff @(posedge clk) begin
    if (!reset_port_n) begin
      rel_pending <= '0;
      dn_pending <= '0;
      rel_valid <= 1'b0;
      rel_coder <= '0;
      dn_valid <= 1'b0;
      dn_coder <= '0;
    end else begin
      rel_pending <= rel_all & ~rel_pick;
      dn_pending <= dn_all & ~dn_pick;
      rel_valid <= |rel_all;
      rel_coder <= index_of(rel_pick);
      dn_valid <= |dn_all;
      dn_coder <= index_of(dn_pick);
    end
  end

  // ESTIMATOR
  // One estimator counts whichever coder is loading. The dispatcher never sends
  // two blocks in a row to one partition, so a stream always ends before the
  // next first column, which latches the coder number.
  logic                estimate_valid;
  logic                estimate_first;
  logic                estimate_last;
  logic [EST_BITS-1:0] estimate_data;
  logic [CW-1:0]       estimate_coder;

  estimator u_estimator (
    .clk            (clk),
    .rst_n          (reset_estimator_n),
    .in_valid       (ld_valid_q),
    .in_first       (ld_first_q),
    .in_last        (ld_last_q),
    .in_data        (ld_data_q),
    .in_width       (ld_width_q),
    .in_height      (ld_height_q),
    .in_weight      (ld_weight_q),
    .in_frame_start (ld_frame_start_q),
    .est_valid      (estimate_valid),
    .est_first      (estimate_first),
    .est_last       (estimate_last),
    .est_data       (estimate_data)
  );

  always_ff @(posedge clk) begin
    if (!reset_port_n) begin
      estimate_coder <= '0;
    end else if (ld_valid_q && ld_first_q) begin
      estimate_coder <= ld_coder_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_port_n) begin
      est_valid <= 1'b0;
      est_first <= 1'b0;
      est_last <= 1'b0;
      est_coder <= '0;
      est_data <= '0;
    end else begin
      est_valid <= estimate_valid;
      est_first <= estimate_first;
      est_last <= estimate_last;
      est_coder <= estimate_coder;
      est_data <= estimate_data;
    end
  end

  // READ RESPONSES
  // rr_valid and rr_data follow rd_valid by five cycles: the input flop, the
  // SRAM request, the access, the capture and the output flop.
  logic [3:0]    read_valid;
  logic [CW-1:0] read_coder [4];

  always_ff @(posedge clk) begin
    if (!reset_port_n) begin
      read_valid <= '0;
      for (int k = 0; k < 4; k++) begin
        read_coder[k] <= '0;
      end
      rr_valid <= 1'b0;
      rr_data <= '0;
    end else begin
      read_valid <= {read_valid[2:0], rd_valid_q};
      read_coder[0] <= rd_coder_q;
      for (int k = 1; k < 4; k++) begin
        read_coder[k] <= read_coder[k - 1];
      end
      rr_valid <= read_valid[2];
      rr_data <= read_valid[2] ? coder_read[read_coder[2]] : 32'd0;
    end
  end

endmodule
