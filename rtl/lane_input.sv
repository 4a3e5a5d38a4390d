// Input stage: pin flops, block alignment, frame count and coef_ready.
module lane_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // WEST PINS
  input  logic [63:0]  coef_data,
  input  logic [23:0]  coef_tag,
  input  logic         coef_first,
  input  logic         coef_valid,
  output logic         coef_ready,

  // CONFIGURATION
  input  logic         ctrl_enable,
  input  logic         cfg_landed,
  input  logic [159:0] edge_size,
  input  logic [23:0]  frame_cap,
  input  logic [13:0]  blocks_per_frame,
  input  logic [7:0]   start_threshold,
  input  logic [255:0] band_weight,
  input  logic [31:0]  comp_weight,

  // RATE SETTINGS AS OF THE LAST FRAME START ACCEPTED
  output logic         rate_valid,
  output logic [23:0]  rate_frame_cap,
  output logic [13:0]  rate_blocks_per_frame,
  output logic [7:0]   rate_start_threshold,
  output logic [255:0] rate_band_weight,
  output logic [31:0]  rate_comp_weight,

  // COLUMN FIFO
  input  logic [3:0]   fifo_count,
  output logic         col_push,
  output logic [63:0]  col_data,
  output logic         col_first,
  output logic         col_last,
  output logic [23:0]  col_tag,
  output logic [4:0]   col_width_m1,
  output logic [4:0]   col_height_m1,
  output logic [15:0]  col_frame,
  output logic [15:0]  col_stamp,

  // TIME AND STATUS
  output logic [15:0]  cycle,
  output logic [31:0]  blocks_in,
  output logic [31:0]  blocks_dropped,
  output logic [15:0]  frame_count_last
);

  // PIN FLOPS
  logic        in_valid;
  logic [63:0] in_data;
  logic [23:0] in_tag;
  logic        in_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= coef_valid && coef_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_data  <= coef_data;
    in_tag   <= coef_tag;
    in_first <= coef_first;
  end

  // Three free entries cover the column in the pin flops, the one accepted in
  // this cycle and the one accepted while this decision is on coef_ready.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_ready <= 1'b0;
    end else begin
      coef_ready <= ctrl_enable && cfg_landed && fifo_count <= 4'd5;
    end
  end

  // BLOCK ALIGNMENT
  logic       open;                          // a block has started and is short of 256 columns
  logic [7:0] column;                        // index of the next column of the open block
  logic       open_frame_start;
  logic       block_start;
  logic       block_continue;
  logic       block_whole;
  logic       block_cut;

  assign block_start    = in_valid && in_first;
  assign block_continue = in_valid && !in_first && open;
  assign block_whole    = block_continue && column == 8'd255;
  assign block_cut      = block_start && open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open             <= 1'b0;
      column           <= '0;
      open_frame_start <= 1'b0;
    end else if (block_start) begin
      open             <= 1'b1;
      column           <= 8'd1;
      open_frame_start <= in_tag[23];
    end else if (block_continue) begin
      open   <= !block_whole;
      column <= column + 8'd1;
    end
  end

  // FRAME COUNT
  logic [15:0] frame_count;

  assign col_frame = open_frame_start ? frame_count + 16'd1 : frame_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_count      <= '0;
      frame_count_last <= '0;
    end else if (block_whole) begin
      frame_count      <= col_frame;
      frame_count_last <= col_frame;
    end
  end

  // RATE SETTINGS
  // Latched as a frame-start block's first column is accepted, and once the
  // first configuration after a core reset has landed. The dispatcher takes
  // them over when that column leaves the FIFO.
  logic rate_load;
  logic rate_clk;

  assign rate_load = (block_start && in_tag[23]) || (cfg_landed && !rate_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rate_valid <= 1'b0;
    end else if (rate_load) begin
      rate_valid <= 1'b1;
    end
  end

  clock_gate u_gate_rate (
    .clk         (clk),
    .enable      (rate_load),
    .test_enable (scan_en),
    .gated_clk   (rate_clk)
  );

  always_ff @(posedge rate_clk) begin
    rate_frame_cap        <= frame_cap;
    rate_blocks_per_frame <= blocks_per_frame;
    rate_start_threshold  <= start_threshold;
    rate_band_weight      <= band_weight;
    rate_comp_weight      <= comp_weight;
  end

  // BLOCK SIZE
  logic [2:0]  level;
  logic [1:0]  band;
  logic [19:0] level_edge;
  logic [4:0]  width_field;
  logic [4:0]  height_field;

  assign level        = in_tag[20:18];
  assign band         = in_tag[22:21];
  assign level_edge   = edge_size[level*20 +: 20];
  assign width_field  = band[0] ? level_edge[9:5] : level_edge[4:0];
  assign height_field = band[1] ? level_edge[19:15] : level_edge[14:10];

  // A field of 0 means 32, which the 5-bit decrement gives as 31
  assign col_width_m1  = in_tag[15] ? width_field - 5'd1 : 5'd31;
  assign col_height_m1 = in_tag[14] ? height_field - 5'd1 : 5'd31;

  // FIFO WRITE
  assign col_push  = block_start || block_continue;
  assign col_data  = in_data;
  assign col_first = in_first;
  assign col_last  = block_whole;
  assign col_tag   = in_tag;
  assign col_stamp = cycle;

  // COUNTERS
  // Block events are counted a cycle late, which keeps the column compare
  // off the adders.
  logic counted_whole;
  logic counted_cut;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle          <= '0;
      counted_whole  <= 1'b0;
      counted_cut    <= 1'b0;
      blocks_in      <= '0;
      blocks_dropped <= '0;
    end else begin
      cycle         <= cycle + 16'd1;
      counted_whole <= block_whole;
      counted_cut   <= block_cut;
      if (counted_whole)
        blocks_in <= blocks_in + 32'd1;
      if (counted_cut)
        blocks_dropped <= blocks_dropped + 32'd1;
    end
  end

endmodule
