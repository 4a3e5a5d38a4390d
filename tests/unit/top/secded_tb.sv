// Exhaustive single and double errors through the SEC-DED encoder and decoder.
module secded_tb;

  logic [31:0] data;
  logic [6:0]  check;
  logic [38:0] word;
  logic [31:0] fixed;
  logic        corrected;
  logic        uncorrectable;
  int          errors;
  int          words_tried;
  int          row_weight [7];

  lane_secded_encode u_encode (
    .data  (data),
    .check (check)
  );

  lane_secded_decode u_decode (
    .word          (word),
    .data          (fixed),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  task automatic expect_result(input string what, input logic [31:0] want_data, input logic want_corrected,
                               input logic want_uncorrectable);
    #1;
    if ((!want_uncorrectable && fixed !== want_data) || corrected !== want_corrected
        || uncorrectable !== want_uncorrectable) begin
      errors++;
      if (errors < 10)
        $display("FAIL %s: data %08h word %010h gave %08h corrected %b uncorrectable %b", what, data, word, fixed,
                 corrected, uncorrectable);
    end
  endtask

  initial begin
    logic [31:0] patterns [8];
    errors = 0;
    words_tried = 0;
    patterns[0] = 32'h0000_0000;
    patterns[1] = 32'hFFFF_FFFF;
    patterns[2] = 32'h314D_90FF;
    patterns[3] = 32'hA5A5_5A5A;
    patterns[4] = 32'h0000_0001;
    patterns[5] = 32'h8000_0000;
    patterns[6] = 32'h1234_5678;
    patterns[7] = 32'hDEAD_BEEF;

    // Columns: odd weight, distinct, rows within one of each other
    for (int r = 0; r < 7; r++)
      row_weight[r] = 0;
    for (int i = 0; i < 32; i++) begin
      data = 32'd1 << i;
      #1;
      for (int r = 0; r < 7; r++)
        row_weight[r] += check[r];
      if (check[0] + check[1] + check[2] + check[3] + check[4] + check[5] + check[6] != 3) begin
        errors++;
        $display("FAIL column %0d has weight other than 3: %b", i, check);
      end
    end
    for (int r = 0; r < 7; r++) begin
      if (row_weight[r] < 13 || row_weight[r] > 14) begin
        errors++;
        $display("FAIL row %0d weight %0d", r, row_weight[r]);
      end
    end

    for (int n = 0; n < 40; n++) begin
      data = n < 8 ? patterns[n] : $urandom;
      #1;
      words_tried++;

      word = {check, data};
      expect_result("clean", data, 1'b0, 1'b0);

      for (int a = 0; a < 39; a++) begin
        word = {check, data} ^ (39'd1 << a);
        expect_result("single", data, 1'b1, 1'b0);
        for (int b = a + 1; b < 39; b++) begin
          word = {check, data} ^ (39'd1 << a) ^ (39'd1 << b);
          expect_result("double", data, 1'b0, 1'b1);
        end
      end
    end

    $display("secded: %0d words, 39 single and 741 double errors each, %0d failures", words_tried, errors);
    if (errors != 0)
      $fatal(1, "TEST FAIL");
    $display("TEST PASS");
    $finish;
  end

endmodule
