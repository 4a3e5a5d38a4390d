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

  // The head sits in a register of its own, so the dispatcher's decision
  // starts from flops and not from the read mux. A push into an empty FIFO
  // goes straight to the head and costs no cycle.
  logic [2:0]       write_index;
  logic [2:0]       read_index;
  logic [3:0]       stored;                  // entries behind the head
  logic [WIDTH-1:0] entries [DEPTH];
  logic [DEPTH-1:0] entry_clk;
  logic             take_head;
  logic             from_store;
  logic             bypass;
  logic             push_store;
  logic             head_clk;

  assign take_head  = !head_valid || pop;
  assign from_store = take_head && stored != 4'd0;
  assign bypass     = take_head && stored == 4'd0 && push;
  assign push_store = push && !bypass;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      stored      <= '0;
      count       <= '0;
      head_valid  <= 1'b0;
    end else begin
      if (push_store)
        write_index <= write_index + 3'd1;
      if (from_store)
        read_index <= read_index + 3'd1;
      stored     <= stored + {3'd0, push_store} - {3'd0, from_store};
      count      <= count + {3'd0, push} - {3'd0, pop};
      head_valid <= from_store || bypass || !take_head;
    end
  end

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WIDTH-1:0] entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push_store && write_index == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      entry <= push_entry;
    end

    assign entries[i] = entry;
  end

  // HEAD
  clock_gate u_gate_head (
    .clk         (clk),
    .enable      (from_store || bypass),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= from_store ? entries[read_index] : push_entry;
  end

endmodule
