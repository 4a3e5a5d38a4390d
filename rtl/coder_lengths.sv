// Pass-length table and information word of one coder, read at addresses 0x100 to 0x116.
module coder_lengths (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write,
  input  logic [5:0]  index,
  input  logic [10:0] value,

  input  logic        hold,            // the finished block becomes readable
  input  logic [21:0] info,

  input  logic [4:0]  read_word,       // address less 0x100
  output logic [31:0] read_data
);

  localparam int ENTRIES = 44;

  logic [10:0] table_entry [ENTRIES];
  logic [21:0] held_info;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < ENTRIES; k++) begin
        table_entry[k] <= '0;
      end
      held_info <= '0;
    end else begin
      if (write) begin
        table_entry[index] <= value;
      end
      if (hold) begin
        held_info <= info;
      end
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
    for (int i = 0; i < ENTRIES / 2; i++) begin
      if (pair == 5'(i)) begin
        low = table_entry[2 * i];
        high = table_entry[2 * i + 1];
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
