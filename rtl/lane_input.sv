// Input stage: pin flops, column register, block alignment, frame count and coef_ready.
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
  output logic         rate_confirm,         // that frame-start block's last column is pushed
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
  // coef_valid lands in a plain flop like the other pins, and is qualified
  // after it by the coef_ready that was on the pin at that edge, so no gate
  // stands between a pin and its flop.
  logic        in_request;
  logic        ready_offered;
  logic        in_valid;
  logic [63:0] in_data;
  logic [23:0] in_tag;
  logic        in_first;

  always_ff @(posedge clk) begin
    in_request <= coef_valid;
    in_data    <= coef_data;
    in_tag     <= coef_tag;
    in_first   <= coef_first;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_offered <= 1'b0;
    end else begin
      ready_offered <= coef_ready;
    end
  end

  assign in_valid = in_request && ready_offered;

  // The column register ahead of the FIFO counts as one of its entries, so
  // three free entries still cover the column in the pin flops, the one
  // accepted in this cycle and the one accepted while this decision is on
  // coef_ready.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_ready <= 1'b0;
    end else begin
      coef_ready <= ctrl_enable && cfg_landed && fifo_count <= 4'd5;
    end
  end

  // RATE SETTINGS
  // Latched as a frame-start block's first column is accepted, and once the
  // first configuration after a core reset has landed. The dispatcher takes
  // them over with rate_confirm, as the block's last column is pushed. A later
  // frame start is accepted in that cycle at the earliest, and its settings
  // replace these only at the edge that ends it.
  logic block_start;
  logic rate_load;
  logic rate_clk;

  assign block_start = in_valid && in_first;
  assign rate_load   = (block_start && in_tag[23]) || (cfg_landed && !rate_valid);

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
  // Only the EDGE fields of the tag's level and band are picked as the column
  // is accepted. The decrement waits for the column register.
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

  // COLUMN REGISTER
  // One register stage between the pin flops and the dispatcher FIFO, which
  // it writes. The wire from the fenced pin flops to the FIFO in the channel
  // gets a cycle of its own, and block alignment works on this register.
  logic       col_valid;
  logic [4:0] col_width_field;
  logic [4:0] col_height_field;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      col_valid <= 1'b0;
    end else begin
      col_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    col_data         <= in_data;
    col_first        <= in_first;
    col_tag          <= in_tag;
    col_stamp        <= cycle;
    col_width_field  <= width_field;
    col_height_field <= height_field;
  end

  // A field of 0 means 32, which the 5-bit decrement gives as 31
  assign col_width_m1  = col_tag[15] ? col_width_field - 5'd1 : 5'd31;
  assign col_height_m1 = col_tag[14] ? col_height_field - 5'd1 : 5'd31;

  // BLOCK ALIGNMENT
  // The compare with column 255 is kept in a flop, so that col_last, which the
  // dispatcher reads at once when the FIFO is empty, is two gates deep.
  logic       open;                          // a block has started and is short of 256 columns
  logic [7:0] column;                        // index of the next column of the open block
  logic       column_end;                    // column is 255
  logic       open_frame_start;
  logic       col_start;
  logic       col_continue;
  logic       col_cut;

  assign col_start    = col_valid && col_first;
  assign col_continue = col_valid && !col_first && open;
  assign col_cut      = col_start && open;
  assign col_push     = col_start || col_continue;
  assign col_last     = col_continue && column_end;
  assign rate_confirm = col_last && open_frame_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open             <= 1'b0;
      column           <= '0;
      column_end       <= 1'b0;
      open_frame_start <= 1'b0;
    end else if (col_start) begin
      open             <= 1'b1;
      column           <= 8'd1;
      column_end       <= 1'b0;
      open_frame_start <= col_tag[23];
    end else if (col_continue) begin
      open       <= !col_last;
      column     <= column + 8'd1;
      column_end <= column == 8'd254;
    end
  end

  // FRAME COUNT
  logic [15:0] frame_count;

  assign col_frame = open_frame_start ? frame_count + 16'd1 : frame_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_count      <= '0;
      frame_count_last <= '0;
    end else if (col_last) begin
      frame_count      <= col_frame;
      frame_count_last <= col_frame;
    end
  end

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
      counted_whole <= col_last;
      counted_cut   <= col_cut;
      if (counted_whole)
        blocks_in <= blocks_in + 32'd1;
      if (counted_cut)
        blocks_dropped <= blocks_dropped + 32'd1;
    end
  end

endmodule
