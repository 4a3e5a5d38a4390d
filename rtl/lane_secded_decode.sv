// Hsiao (39,32) correction of one stored half-word.
module lane_secded_decode (
  input  logic [38:0] word,
  output logic [31:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  // Same columns as lane_secded_encode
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

  logic [6:0]  check;
  logic [6:0]  syndrome;
  logic [31:0] flip;
  logic        check_bit_error;

  lane_secded_encode u_encode (
    .data  (word[31:0]),
    .check (check)
  );

  assign syndrome = check ^ word[38:32];

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      flip[i] = syndrome == COLUMNS[i*7 +: 7];
    end
  end

  // A single flip among the check bits leaves the data as it is
  assign check_bit_error = syndrome != 7'd0 && (syndrome & (syndrome - 7'd1)) == 7'd0;

  assign data          = word[31:0] ^ flip;
  assign corrected     = (|flip) | check_bit_error;
  assign uncorrectable = syndrome != 7'd0 && !corrected;

endmodule
