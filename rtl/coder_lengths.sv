// Pass-length table and information word of one coder, read at addresses 0x100 to 0x116.
module coder_lengths (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write,
  input  logic [5:0]  index,
  input  logic [10:0] value,

  input  logic        hold,            // the finished block becomes readable
  input  logic [21:0] info,

  input  logic [4:0]  read_word,       // address less 0x100
  output logic [31:0] read_data
);

  // Pass 42 is the last, so entry 43 of the last pair always reads as zero.
  localparam int ENTRIES = 43;

  // ENTRIES
  // Every entry loads the same value, so each has a clock gate instead of an
  // enable, and the gates are open during reset to load the reset value.
  logic [10:0] table_entry [ENTRIES];
  logic [21:0] held_info;

  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    logic        entry_clk;
    logic [10:0] entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || (write && index == 6'(k))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= value;
      end
    end

    assign table_entry[k] = entry;
  end

  logic info_clk;

  clock_gate u_info_gate (
    .clk         (clk),
    .enable      (!rst_n || hold),
    .test_enable (scan_en),
    .gated_clk   (info_clk)
  );

  always_ff @(posedge info_clk) begin
    if (!rst_n) begin
      held_info <= '0;
    end else begin
      held_info <= info;
    end
  end

  // Entries past the retained passes read as zero.
  logic [5:0]  retained;
  logic [4:0]  pair;
  logic [10:0] low;
  logic [10:0] high;

  assign retained = held_info[9:4];
  assign pair = read_word - 5'd1;

  always_comb begin
    low = '0;
    high = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      if (pair == 5'(k / 2) && k % 2 == 0) begin
        low = table_entry[k];
      end
      if (pair == 5'(k / 2) && k % 2 == 1) begin
        high = table_entry[k];
      end
    end
    if (read_word == 5'd0) begin
      read_data = {10'd0, held_info};
    end else begin
      read_data = {5'd0, ({pair, 1'b1} < retained) ? high : 11'd0,
                   5'd0, ({pair, 1'b0} < retained) ? low : 11'd0};
    end
  end

endmodule
