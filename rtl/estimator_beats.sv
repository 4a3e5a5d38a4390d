// Pass lengths and distortion logs of one block, sent two passes a beat.
module estimator_beats
  import matane_pkg::*;
  import rate_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         start,        // last count step in flight
  input  logic [3:0]                   top,          // top plane plus one, 0 for an all-zero block
  input  logic [MAG_PLANES*3-1:0]      step,
  input  logic [MAG_PLANES*10-1:0]     sig,
  input  logic [(MAG_PLANES-1)*10-1:0] nbr,
  input  logic [(MAG_PLANES-1)*10-1:0] sign,
  input  logic [10:0]                  samples,
  input  logic [9:0]                   weight,
  input  logic                         frame_start,
  output logic                         est_valid,
  output logic                         est_first,
  output logic                         est_last,
  output logic [EST_BITS-1:0]          est_data
);

  localparam int P = MAG_PLANES;
  localparam logic [1:0] SIGNIFICANCE = 2'd0;
  localparam logic [1:0] REFINEMENT = 2'd1;
  localparam logic [1:0] CLEANUP = 2'd2;

  // COUNTS BY PLANE
  // Plane 15 stands for plane -1 and reads as zero.
  logic [9:0] sig_of [16];
  logic [9:0] nbr_of [16];
  logic [9:0] sign_of [16];
  logic [2:0] step_of [16];

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      sig_of[p] = (p < P) ? sig[10*p +: 10] : 10'd0;
      step_of[p] = (p < P) ? step[3*p +: 3] : 3'd0;
      nbr_of[p] = (p < P - 1) ? nbr[10*p +: 10] : 10'd0;
      sign_of[p] = (p < P - 1) ? sign[10*p +: 10] : 10'd0;
    end
  end

  // PASS WALK
  // Slot A of a beat is pass 2k-1 at plane_a, slot B the pass after it. A step of two passes
  // moves significance to cleanup in the same plane, and the other two kinds one plane down.
  logic        walking;
  logic [3:0]  plane_a;
  logic [1:0]  kind_a;
  logic [10:0] ref_run;                  // REF of plane_a
  logic [10:0] sig_top;
  logic [9:0]  sig_a;
  logic        step_down;
  logic        walk_last;

  // COUNT READS
  // The walk visits a plane in two consecutive beats. NBR and SIGN are read for its
  // significance pass, at plane_a or, in a beat that starts with a cleanup pass, at the plane
  // below, and held for its cleanup pass in the next beat. One read of each count serves the
  // walk, and the SIG read also serves beat 0.
  logic [3:0]  read_plane;
  logic [3:0]  sig_plane;
  logic [9:0]  nbr_read;
  logic [9:0]  sign_read;
  logic [9:0]  nbr_held;
  logic [9:0]  sign_held;

  assign read_plane = (kind_a == CLEANUP) ? plane_a - 4'd1 : plane_a;
  assign sig_plane = start ? top - 4'd1 : plane_a;
  assign nbr_read = nbr_of[read_plane];
  assign sign_read = sign_of[read_plane];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nbr_held <= '0;
      sign_held <= '0;
    end else if (walking && kind_a != REFINEMENT) begin
      nbr_held <= nbr_read;
      sign_held <= sign_read;
    end
  end

  assign sig_a = sig_of[sig_plane];
  assign sig_top = 11'(sig_a) + 11'(step_of[top - 4'd1]);
  assign step_down = (kind_a != SIGNIFICANCE);
  assign walk_last = (plane_a == 4'd0) && step_down;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking <= 1'b0;
      plane_a <= '0;
      kind_a <= SIGNIFICANCE;
      ref_run <= '0;
    end else if (start) begin
      walking <= (top >= 4'd2);
      plane_a <= top - 4'd2;
      kind_a <= SIGNIFICANCE;
      ref_run <= sig_top;
    end else if (walking) begin
      walking <= !walk_last;
      if (step_down) begin
        plane_a <= plane_a - 4'd1;
        ref_run <= ref_run + 11'(sig_a);
      end
      kind_a <= (kind_a == SIGNIFICANCE) ? CLEANUP : (kind_a == REFINEMENT) ? SIGNIFICANCE : REFINEMENT;
    end
  end

  // OPERANDS
  // Every pass is formed from two counts: u feeds the length directly, v is the per-sample term.
  // Only the first slot's kind and plane are kept, since the second slot's follow from them.
  // Beat 0 keeps a refinement pass of the top plane there, which is not sent, so that its
  // second slot is the cleanup pass of that plane.
  logic        pick_valid;
  logic        pick_first;
  logic        pick_last;
  logic [1:0]  pick_active;
  logic [1:0]  pick_kind;
  logic [3:0]  pick_plane;
  logic [10:0] pick_u [2];
  logic [10:0] pick_v [2];

  logic [10:0] significance_u;
  logic [10:0] significance_v;
  logic [10:0] cleanup_u;
  logic [10:0] cleanup_v;
  logic [10:0] u_a;
  logic [10:0] v_a;
  logic [10:0] u_b;
  logic [10:0] v_b;

  assign significance_u = 11'(nbr_read) - 11'(sign_read);
  assign significance_v = 11'(sign_read);
  assign cleanup_u = samples - ref_run - 11'(nbr_held);
  assign cleanup_v = 11'(sig_a) - 11'(sign_held);

  always_comb begin
    case (kind_a)
      SIGNIFICANCE: begin
        u_a = significance_u;
        v_a = significance_v;
        u_b = ref_run;
        v_b = '0;
      end
      REFINEMENT: begin
        u_a = ref_run;
        v_a = '0;
        u_b = cleanup_u;
        v_b = cleanup_v;
      end
      default: begin
        u_a = cleanup_u;
        v_a = cleanup_v;
        u_b = significance_u;
        v_b = significance_v;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_first <= 1'b0;
      pick_last <= 1'b0;
      pick_active <= '0;
      pick_kind <= SIGNIFICANCE;
      pick_plane <= '0;
      for (int i = 0; i < 2; i++) begin
        pick_u[i] <= '0;
        pick_v[i] <= '0;
      end
    end else if (start) begin
      pick_valid <= 1'b1;
      pick_first <= 1'b1;
      pick_last <= (top <= 4'd1);
      pick_active <= {top != 4'd0, 1'b0};
      pick_kind <= REFINEMENT;
      pick_plane <= top - 4'd1;
      pick_u[1] <= samples;
      pick_v[1] <= sig_top;
    end else begin
      pick_valid <= walking;
      pick_first <= 1'b0;
      pick_last <= walk_last;
      pick_active <= {walking && !(kind_a == CLEANUP && plane_a == 4'd0), walking};
      pick_kind <= kind_a;
      pick_plane <= plane_a;
      pick_u[0] <= u_a;
      pick_v[0] <= v_a;
      pick_u[1] <= u_b;
      pick_v[1] <= v_b;
    end
  end

  // LENGTH AND DISTORTION
  // The kinds share one adder for the length and one for 9v: a refinement pass has v = 0.
  logic [1:0]  slot_kind [2];
  logic [3:0]  slot_plane [2];
  logic [27:0] slot [2];

  assign slot_kind[0] = pick_kind;
  assign slot_plane[0] = pick_plane;
  assign slot_kind[1] = (pick_kind == SIGNIFICANCE) ? REFINEMENT : (pick_kind == REFINEMENT) ? CLEANUP : SIGNIFICANCE;
  assign slot_plane[1] = (pick_kind == CLEANUP) ? pick_plane - 4'd1 : pick_plane;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      logic [12:0] scaled;
      logic [12:0] multiple;
      logic [12:0] length;
      logic [13:0] count;
      logic [8:0]  log_distortion;
      case (slot_kind[i])
        SIGNIFICANCE: scaled = 13'(pick_u[i] >> 2);
        REFINEMENT: scaled = 13'(pick_u[i]);
        default: scaled = 13'(pick_u[i] >> 4);
      endcase
      multiple = 13'(pick_v[i]) + ((slot_kind[i] == SIGNIFICANCE) ? 13'({pick_v[i], 1'b0}) : 13'({pick_v[i], 2'b00}));
      length = scaled + multiple;
      count = (slot_kind[i] == REFINEMENT) ? 14'(pick_u[i]) : 14'(pick_v[i]) + 14'({pick_v[i], 3'b000});
      log_distortion = 9'({slot_plane[i], 4'd0}) + 9'(log8(16'(count)));
      if (!pick_active[i]) begin
        slot[i] = '0;
      end else if (count == '0) begin
        slot[i] = {15'd0, length};
      end else begin
        slot[i] = {5'd0, 1'b1, log_distortion, length};
      end
    end
  end

  // BLOCK INFORMATION
  // The top plane, weight and frame flag hold until the next block loads, long after beat 0.
  logic [21:0] info;

  assign info[0] = frame_start;
  assign info[10:1] = weight;
  assign info[16:11] = (top == 4'd0) ? 6'd0 : 6'(3 * top - 2);
  assign info[20:17] = (top == 4'd0) ? 4'd0 : top - 4'd1;
  assign info[21] = (top == 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      est_valid <= 1'b0;
      est_first <= 1'b0;
      est_last <= 1'b0;
      est_data <= '0;
    end else begin
      est_valid <= pick_valid;
      est_first <= pick_valid & pick_first;
      est_last <= pick_valid & pick_last;
      est_data <= pick_first ? {slot[1], 6'd0, info} : {slot[1], slot[0]};
    end
  end

endmodule
