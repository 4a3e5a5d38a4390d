// Rate estimate of one code-block, counted while it loads and streamed to the rate partition.
module estimator
  import matane_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic                in_first,
  input  logic                in_last,
  input  logic [63:0]         in_data,
  input  logic [4:0]          in_width,
  input  logic [4:0]          in_height,
  input  logic [9:0]          in_weight,
  input  logic                in_frame_start,
  output logic                est_valid,
  output logic                est_first,
  output logic                est_last,
  output logic [EST_BITS-1:0] est_data
);

  // BLOCK INFORMATION
  logic [10:0] samples;
  logic [9:0]  weight;
  logic        frame_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      samples <= '0;
      weight <= '0;
      frame_start <= 1'b0;
    end else if (in_valid && in_first) begin
      samples <= (11'(in_width) + 11'd1) * (11'(in_height) + 11'd1);
      weight <= in_weight;
      frame_start <= in_frame_start;
    end
  end

  // COUNTS
  logic                         count_end;
  logic [3:0]                   count_top;
  logic [MAG_PLANES*3-1:0]      count_step;
  logic [MAG_PLANES*10-1:0]     count_sig;
  logic [(MAG_PLANES-1)*10-1:0] count_nbr;
  logic [(MAG_PLANES-1)*10-1:0] count_sign;

  estimator_count u_count (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_first   (in_first),
    .in_last    (in_last),
    .in_data    (in_data),
    .in_width   (in_width),
    .in_height  (in_height),
    .count_end  (count_end),
    .count_top  (count_top),
    .count_step (count_step),
    .count_sig  (count_sig),
    .count_nbr  (count_nbr),
    .count_sign (count_sign)
  );

  // BEATS
  estimator_beats u_beats (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (count_end),
    .top         (count_top),
    .step        (count_step),
    .sig         (count_sig),
    .nbr         (count_nbr),
    .sign        (count_sign),
    .samples     (samples),
    .weight      (weight),
    .frame_start (frame_start),
    .est_valid   (est_valid),
    .est_first   (est_first),
    .est_last    (est_last),
    .est_data    (est_data)
  );

endmodule
