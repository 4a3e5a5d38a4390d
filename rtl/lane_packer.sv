// Packer: reads each finished block from its coder and writes its packet into the output buffer.
module lane_packer
  import matane_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // CODER PARTITIONS
  input  logic [PARTITIONS-1:0]    dn_valid,
  input  logic [PARTITIONS*CW-1:0] dn_coder,
  output logic [PARTITIONS-1:0]    rd_valid,
  output logic [CW-1:0]            rd_coder,
  output logic [8:0]               rd_addr,
  input  logic [PARTITIONS-1:0]    rr_valid,
  input  logic [PARTITIONS*32-1:0] rr_data,
  output logic [PARTITIONS-1:0]    fr_valid,
  output logic [CW-1:0]            fr_coder,

  // RATE PARTITION
  output logic                     act_valid,
  output logic [1:0]               act_frame,
  output logic [10:0]              act_bytes,

  // TAG TABLE
  output logic [LANE_CW-1:0]       table_coder,
  input  logic [23:0]              table_tag,
  input  logic [15:0]              table_frame,
  output logic                     free_valid,
  output logic [LANE_CW-1:0]       free_coder,

  // OUTPUT BUFFER
  output logic                     wr_valid,
  output logic [63:0]              wr_data,
  output logic                     wr_header_target,
  output logic                     wr_segment_target,
  input  logic [11:0]              free_words,
  input  logic                     desc_room,
  output logic                     desc_push,
  output logic [7:0]               desc_words,
  output logic [10:0]              desc_bytes
);

  localparam int C = CODERS_PER_PARTITION;
  localparam int DONE_DEPTH = 2 ** LANE_CW;
  localparam logic [31:0] SYNC_PATTERN = 32'h314D_90FF;   // bytes FF 90 4D 31
  localparam logic [8:0]  INFO_ADDR = 9'h100;
  localparam logic [8:0]  PASS_ADDR = 9'h101;

  // FINISHED CODERS
  // Up to one coder per partition finishes in a cycle. They are queued in
  // partition order, and the queue never holds a coder twice.
  logic [PARTITIONS-1:0]    dn_valid_q;
  logic [PARTITIONS*CW-1:0] dn_coder_q;
  logic [LANE_CW-1:0]       done_entries [DONE_DEPTH];
  logic [LANE_CW-1:0]       done_write;
  logic [LANE_CW-1:0]       done_read;
  logic [LANE_CW:0]         done_count;
  logic                     done_pop;
  logic [2:0]               done_pushes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dn_valid_q <= '0;
    end else begin
      dn_valid_q <= dn_valid;
    end
    dn_coder_q <= dn_coder;
  end

  always_comb begin
    done_pushes = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      done_pushes = done_pushes + {2'd0, dn_valid_q[p]};
    end
  end

  always_ff @(posedge clk) begin
    logic [LANE_CW-1:0] slot;
    slot = done_write;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (dn_valid_q[p]) begin
        done_entries[slot] <= LANE_CW'(p * C) + LANE_CW'(dn_coder_q[p*CW +: CW]);
        slot = slot + LANE_CW'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_write <= '0;
      done_read  <= '0;
      done_count <= '0;
    end else begin
      done_write <= done_write + LANE_CW'(done_pushes);
      if (done_pop)
        done_read <= done_read + LANE_CW'(1);
      done_count <= done_count + (LANE_CW+1)'(done_pushes) - (LANE_CW+1)'(done_pop);
    end
  end

  // BLOCK STATE
  typedef enum logic [2:0] {
    PACK_IDLE,
    PACK_INFO,
    PACK_SPACE,
    PACK_HEAD0,
    PACK_HEAD1,
    PACK_READ,
    PACK_DRAIN
  } pack_state_t;

  pack_state_t        state;
  logic [LANE_CW-1:0] current;
  logic [1:0]         current_part;
  logic [CW-1:0]      current_local;
  logic [1:0]         head_part;
  logic [CW-1:0]      head_local;
  logic [3:0]         zero_planes;
  logic [5:0]         passes;
  logic [10:0]        segment_bytes;
  logic               limit_flag;
  logic [4:0]         pass_reads;
  logic [8:0]         segment_reads;
  logic [4:0]         pass_issued;
  logic [8:0]         segment_issued;
  logic [7:0]         packet_words;
  logic               issue;
  logic               finish;
  logic               body_done;

  always_comb begin
    head_part  = '0;
    head_local = '0;
    for (int c = 0; c < CODERS; c++) begin
      if (done_entries[done_read] == LANE_CW'(c)) begin
        head_part  = 2'(c / C);
        head_local = CW'(c % C);
      end
    end
  end

  assign done_pop     = state == PACK_IDLE && done_count != '0;
  assign packet_words = 8'd2 + 8'((8'd3 + {2'd0, passes}) >> 2) + 8'((12'd7 + {1'b0, segment_bytes}) >> 3);
  assign issue        = state == PACK_READ && (pass_issued != pass_reads || segment_issued != segment_reads);
  assign finish       = state == PACK_DRAIN && body_done;
  assign table_coder  = current;

  // RESPONSE FLOPS
  logic        resp_valid;
  logic [31:0] resp_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_valid <= 1'b0;
    end else begin
      resp_valid <= rr_valid[current_part];
    end
    resp_data <= rr_data[current_part*32 +: 32];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= PACK_IDLE;
    end else begin
      case (state)
        PACK_IDLE: begin
          if (done_pop)
            state <= PACK_INFO;
        end
        PACK_INFO: begin
          if (resp_valid)
            state <= PACK_SPACE;
        end
        PACK_SPACE: begin
          if (free_words >= {4'd0, packet_words} && desc_room)
            state <= PACK_HEAD0;
        end
        PACK_HEAD0: begin
          state <= PACK_HEAD1;
        end
        PACK_HEAD1: begin
          state <= PACK_READ;
        end
        PACK_READ: begin
          if (!issue)
            state <= PACK_DRAIN;
        end
        default: begin
          if (finish)
            state <= PACK_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (done_pop) begin
      current       <= done_entries[done_read];
      current_part  <= head_part;
      current_local <= head_local;
    end
    if (state == PACK_INFO && resp_valid) begin
      zero_planes   <= resp_data[3:0];
      passes        <= resp_data[9:4];
      segment_bytes <= resp_data[20:10];
      limit_flag    <= resp_data[21];
      pass_reads    <= 5'((7'd1 + resp_data[9:4]) >> 1);
      segment_reads <= 9'((12'd3 + resp_data[20:10]) >> 2);
    end
    if (state == PACK_HEAD1) begin
      pass_issued    <= '0;
      segment_issued <= '0;
    end else if (issue) begin
      if (pass_issued != pass_reads)
        pass_issued <= pass_issued + 5'd1;
      else
        segment_issued <= segment_issued + 9'd1;
    end
  end

  // READ REQUESTS
  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      if (!rst_n) begin
        rd_valid[p] <= 1'b0;
      end else begin
        rd_valid[p] <= (done_pop && head_part == 2'(p)) || (issue && current_part == 2'(p));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (done_pop) begin
      rd_coder <= head_local;
      rd_addr  <= INFO_ADDR;
    end else begin
      rd_coder <= current_local;
      rd_addr  <= pass_issued != pass_reads ? PASS_ADDR + 9'(pass_issued) : segment_issued;
    end
  end

  // RESPONSES
  // Pass-length and segment words arrive as 32-bit halves. Each section pairs
  // them into 64-bit words and closes an odd count with a zero high half.
  logic [4:0]  pass_left;
  logic [8:0]  segment_left;
  logic [5:0]  entries_left;
  logic [10:0] bytes_left;
  logic        high_half;
  logic [31:0] low_half;
  logic        first_segment_word;
  logic        body;
  logic        in_pass;
  logic        section_last;
  logic [31:0] value;
  logic        body_write;

  assign body         = resp_valid && (state == PACK_READ || state == PACK_DRAIN);
  assign in_pass      = pass_left != '0;
  assign section_last = in_pass ? pass_left == 5'd1 : segment_left == 9'd1;
  assign body_write   = body && (high_half || section_last);
  assign body_done    = pass_left == '0 && segment_left == '0;

  always_comb begin
    if (in_pass) begin
      value = {entries_left >= 6'd2 ? resp_data[31:16] : 16'd0, resp_data[15:0]};
    end else begin
      for (int b = 0; b < 4; b++) begin
        value[b*8 +: 8] = bytes_left > 11'(b) ? resp_data[b*8 +: 8] : 8'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_left    <= '0;
      segment_left <= '0;
    end else if (state == PACK_INFO && resp_valid) begin
      pass_left    <= 5'((7'd1 + resp_data[9:4]) >> 1);
      segment_left <= 9'((12'd3 + resp_data[20:10]) >> 2);
    end else if (body) begin
      if (in_pass)
        pass_left <= pass_left - 5'd1;
      else
        segment_left <= segment_left - 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == PACK_INFO && resp_valid) begin
      entries_left       <= resp_data[9:4];
      bytes_left         <= resp_data[20:10];
      high_half          <= 1'b0;
      first_segment_word <= 1'b1;
    end else if (body) begin
      if (in_pass)
        entries_left <= entries_left - 6'd2;
      else
        bytes_left <= bytes_left - 11'd4;
      high_half <= !body_write;
      if (!body_write)
        low_half <= value;
      if (body_write && !in_pass)
        first_segment_word <= 1'b0;
    end
  end

  // WRITES TO THE OUTPUT BUFFER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= state == PACK_HEAD0 || state == PACK_HEAD1 || body_write;
    end
  end

  always_ff @(posedge clk) begin
    wr_header_target  <= state == PACK_HEAD1;
    wr_segment_target <= body_write && !in_pass && first_segment_word;
    if (state == PACK_HEAD0)
      wr_data <= {16'd0, table_frame, SYNC_PATTERN};
    else if (state == PACK_HEAD1)
      wr_data <= {7'd0, limit_flag, 5'd0, segment_bytes, 2'd0, passes, 4'd0, zero_planes, table_tag};
    else
      wr_data <= high_half ? {value, low_half} : {32'd0, value};
  end

  // BLOCK DONE
  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      if (!rst_n) begin
        fr_valid[p] <= 1'b0;
      end else begin
        fr_valid[p] <= finish && current_part == 2'(p);
      end
    end
    if (!rst_n) begin
      act_valid  <= 1'b0;
      free_valid <= 1'b0;
      desc_push  <= 1'b0;
    end else begin
      act_valid  <= finish;
      free_valid <= finish;
      desc_push  <= finish;
    end
  end

  always_ff @(posedge clk) begin
    fr_coder   <= current_local;
    act_frame  <= table_frame[1:0];
    act_bytes  <= segment_bytes;
    free_coder <= current;
    desc_words <= packet_words;
    desc_bytes <= segment_bytes;
  end

endmodule
