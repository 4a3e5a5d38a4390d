// Load side of one coder: ping-pong buffer writes, block records and truncation points.
module coder_load (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // load bus columns for this coder
  input  logic        ld_valid,
  input  logic        ld_first,
  input  logic        ld_last,
  input  logic [63:0] ld_data,
  input  logic [4:0]  ld_width,       // width less one
  input  logic [4:0]  ld_height,      // height less one
  input  logic [1:0]  ld_band,

  input  logic        tp_valid,
  input  logic [5:0]  tp_passes,

  // buffer write for the next cycle, registered at the SRAM
  output logic        write_valid,
  output logic        write_half,
  output logic [7:0]  write_addr,

  // oldest block not yet taken by the controller
  output logic        ready,
  output logic        ready_half,
  output logic [4:0]  ready_width,
  output logic [4:0]  ready_height,
  output logic [1:0]  ready_band,
  output logic        ready_empty,    // every existing sample is zero
  output logic [3:0]  ready_top,
  input  logic        take,

  // truncation point of the block being coded
  input  logic        coding_half,
  output logic        point_valid,
  output logic [5:0]  point,

  input  logic        release_half    // the block being coded is done with its half
);

  // HALF RECORDS
  logic [1:0] loaded;                 // committed and not yet released
  logic [1:0] queued;                 // committed and not yet taken
  logic [4:0] width [2];
  logic [4:0] height [2];
  logic [1:0] band [2];
  logic       empty [2];
  logic [3:0] top [2];
  logic [1:0] point_have;
  logic [5:0] points [2];
  logic       older;                  // half committed first among the queued
  logic       newest;                 // half committed last

  // OPEN LOAD
  logic        open;
  logic        half;
  logic [7:0]  column;
  logic [14:0] magnitudes;            // OR of the existing magnitudes so far
  logic [4:0]  open_width;
  logic [4:0]  open_height;
  logic [1:0]  open_band;

  // An ld_first while a load is open restarts that load in the same half.
  logic       start_half;
  logic [4:0] width_now;
  logic [4:0] height_now;
  logic [7:0] column_now;

  assign start_half = open ? half : (loaded[0] ? 1'b1 : 1'b0);
  assign width_now = ld_first ? ld_width : open_width;
  assign height_now = ld_first ? ld_height : open_height;
  assign column_now = ld_first ? 8'd0 : column;

  // existing magnitudes of this column
  logic [14:0] column_or;

  always_comb begin
    column_or = '0;
    for (int row = 0; row < 4; row++) begin
      if ((5'(column_now[4:0]) <= width_now) && (5'({column_now[7:5], 2'(row)}) <= height_now)) begin
        column_or = column_or | ld_data[16 * row +: 15];
      end
    end
  end

  function automatic logic [3:0] top_bit(input logic [14:0] value);
    logic [3:0] index;
    index = '0;
    for (int b = 0; b < 15; b++) begin
      if (value[b]) begin
        index = 4'(b);
      end
    end
    return index;
  endfunction

  logic [14:0] magnitudes_now;

  assign magnitudes_now = (ld_first ? 15'd0 : magnitudes) | column_or;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      half <= 1'b0;
      column <= '0;
      magnitudes <= '0;
      open_width <= '0;
      open_height <= '0;
      open_band <= '0;
    end else begin
      if (ld_valid) begin
        magnitudes <= magnitudes_now;
        column <= column_now + 8'd1;
        if (ld_first) begin
          half <= start_half;
          open_width <= ld_width;
          open_height <= ld_height;
          open_band <= ld_band;
        end
        open <= !ld_last;
      end
    end
  end

  assign write_valid = ld_valid;
  assign write_half = ld_first ? start_half : half;
  assign write_addr = column_now;

  // COMMIT, TAKE AND RELEASE
  logic commit;
  logic commit_half;

  assign commit = ld_valid && ld_last;
  assign commit_half = ld_first ? start_half : half;

  // A half's record and truncation point load through clock gates.
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic       record_clk;
    logic       point_clk;
    logic [4:0] record_width;
    logic [4:0] record_height;
    logic [1:0] record_band;
    logic       record_empty;
    logic [3:0] record_top;
    logic [5:0] record_point;

    clock_gate u_record_gate (
      .clk         (clk),
      .enable      (!rst_n || (commit && commit_half == 1'(h))),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      if (!rst_n) begin
        record_width <= '0;
        record_height <= '0;
        record_band <= '0;
        record_empty <= 1'b1;
        record_top <= '0;
      end else begin
        record_width <= width_now;
        record_height <= height_now;
        record_band <= ld_first ? ld_band : open_band;
        record_empty <= (magnitudes_now == '0);
        record_top <= top_bit(magnitudes_now);
      end
    end

    clock_gate u_point_gate (
      .clk         (clk),
      .enable      (!rst_n || (tp_valid && newest == 1'(h))),
      .test_enable (scan_en),
      .gated_clk   (point_clk)
    );

    always_ff @(posedge point_clk) begin
      if (!rst_n) begin
        record_point <= '0;
      end else begin
        record_point <= tp_passes;
      end
    end

    assign width[h] = record_width;
    assign height[h] = record_height;
    assign band[h] = record_band;
    assign empty[h] = record_empty;
    assign top[h] = record_top;
    assign points[h] = record_point;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= '0;
      queued <= '0;
      older <= 1'b0;
      newest <= 1'b0;
      point_have <= '0;
    end else begin
      if (commit) begin
        loaded[commit_half] <= 1'b1;
        queued[commit_half] <= 1'b1;
        point_have[commit_half] <= 1'b0;
        newest <= commit_half;
      end
      if (take) begin
        queued[older] <= 1'b0;
        older <= !older;
      end
      // a block committed with no other waiting becomes the oldest
      if (commit && (queued & ~(take ? (2'b01 << older) : 2'b00)) == 2'b00) begin
        older <= commit_half;
      end
      if (release_half) begin
        loaded[coding_half] <= 1'b0;
      end
      // Points come in load order, each well before the next load ends.
      if (tp_valid) begin
        point_have[newest] <= 1'b1;
      end
    end
  end

  assign ready = queued[older];
  assign ready_half = older;
  assign ready_width = width[older];
  assign ready_height = height[older];
  assign ready_band = band[older];
  assign ready_empty = empty[older];
  assign ready_top = top[older];

  assign point_valid = point_have[coding_half];
  assign point = points[coding_half];

endmodule
