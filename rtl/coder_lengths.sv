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
  logic [5:0] retained;

  assign retained = held_info[9:4];

  always_comb begin
    read_data = '0;
    if (read_word == 5'd0) begin
      read_data = {10'd0, held_info};
    end else begin
      for (int i = 0; i < ENTRIES / 2; i++) begin
        if (read_word == 5'(i + 1)) begin
          if (6'(2 * i) < retained) begin
            read_data[10:0] = table_entry[2 * i];
          end
          if (6'(2 * i + 1) < retained) begin
            read_data[26:16] = table_entry[2 * i + 1];
          end
        end
      end
    end
  end

endmodule
