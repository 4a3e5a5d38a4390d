// Hsiao (39,32) check bits of one half of an output buffer word.
module lane_secded_encode (
  input  logic [31:0] data,
  output logic [6:0]  check
);

  // Hsiao columns: the weight-3 patterns of 7 bits in ascending order, less
  // 0x23, 0x4C and 0x70, which leaves rows of 14, 14, 14, 14, 14, 13 and 13.
  function automatic logic [32*7-1:0] column_table();
    int count;
    count = 0;
    column_table = '0;
    for (int value = 0; value < 128; value++) begin
      if (value[0] + value[1] + value[2] + value[3] + value[4] + value[5] + value[6] == 3
          && value != 'h23 && value != 'h4C && value != 'h70 && count < 32) begin
        column_table[count*7 +: 7] = value[6:0];
        count++;
      end
    end
  endfunction

  localparam logic [32*7-1:0] COLUMNS = column_table();

  always_comb begin
    check = '0;
    for (int i = 0; i < 32; i++) begin
      check = check ^ (COLUMNS[i*7 +: 7] & {7{data[i]}});
    end
  end

endmodule
