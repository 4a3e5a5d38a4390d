// Eight-entry FIFO of stripe columns between the input stage and the dispatcher.
module lane_column_fifo #(
  parameter int WIDTH = 100
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_entry,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             head_valid,
  output logic [3:0]       count
);

  localparam int DEPTH = 8;

  logic [2:0]       write_index;
  logic [2:0]       read_index;
  logic [WIDTH-1:0] entries [DEPTH];
  logic [DEPTH-1:0] entry_clk;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (push)
        write_index <= write_index + 3'd1;
      if (pop)
        read_index <= read_index + 3'd1;
      count <= count + {3'd0, push} - {3'd0, pop};
    end
  end

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_index == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= push_entry;
    end

    assign entries[i] = stored;
  end

  assign head       = entries[read_index];
  assign head_valid = count != 4'd0;

endmodule
