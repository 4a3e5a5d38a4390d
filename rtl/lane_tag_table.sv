// Tag and frame count of every whole block held by each coder, in block order.
module lane_tag_table
  import matane_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               commit_valid,
  input  logic [LANE_CW-1:0] commit_coder,
  input  logic [23:0]        commit_tag,
  input  logic [15:0]        commit_frame,
  input  logic [LANE_CW-1:0] read_coder,
  output logic [23:0]        read_tag,
  output logic [15:0]        read_frame,
  input  logic               pop_valid,
  input  logic [LANE_CW-1:0] pop_coder
);

  // A coder can hold a block being packed, one being coded and one loaded,
  // which the dispatcher's held count enforces.
  localparam int DEPTH = 3;

  logic [CODERS-1:0] [1:0]  write_index;
  logic [CODERS-1:0] [1:0]  read_index;
  logic [39:0]              entries [CODERS][DEPTH];
  logic [CODERS*DEPTH-1:0]  entry_clk;

  // POINTERS
  always_ff @(posedge clk) begin
    for (int c = 0; c < CODERS; c++) begin
      if (!rst_n) begin
        write_index[c] <= '0;
        read_index[c]  <= '0;
      end else begin
        if (commit_valid && commit_coder == LANE_CW'(c))
          write_index[c] <= write_index[c] == 2'(DEPTH - 1) ? 2'd0 : write_index[c] + 2'd1;
        if (pop_valid && pop_coder == LANE_CW'(c))
          read_index[c] <= read_index[c] == 2'(DEPTH - 1) ? 2'd0 : read_index[c] + 2'd1;
      end
    end
  end

  // ENTRIES
  for (genvar c = 0; c < CODERS; c++) begin : g_coder
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      clock_gate u_gate (
        .clk         (clk),
        .enable      (commit_valid && commit_coder == LANE_CW'(c) && write_index[c] == 2'(e)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk[c*DEPTH + e])
      );

      logic [39:0] stored;

      always_ff @(posedge entry_clk[c*DEPTH + e]) begin
        stored <= {commit_frame, commit_tag};
      end

      assign entries[c][e] = stored;
    end
  end

  // READ
  always_comb begin
    read_tag   = '0;
    read_frame = '0;
    for (int c = 0; c < CODERS; c++) begin
      if (read_coder == LANE_CW'(c)) begin
        for (int e = 0; e < DEPTH; e++) begin
          if (read_index[c] == 2'(e))
            {read_frame, read_tag} = entries[c][e];
        end
      end
    end
  end

endmodule
