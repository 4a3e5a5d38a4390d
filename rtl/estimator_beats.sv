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
  input  logic [MAG_PLANES*11-1:0]     sig,
  input  logic [(MAG_PLANES-1)*11-1:0] nbr,
  input  logic [(MAG_PLANES-1)*11-1:0] sign,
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
  logic [10:0] sig_of [16];
  logic [10:0] nbr_of [16];
  logic [10:0] sign_of [16];
  logic [2:0]  step_of [16];

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      sig_of[p] = (p < P) ? sig[11*p +: 11] : 11'd0;
      step_of[p] = (p < P) ? step[3*p +: 3] : 3'd0;
      nbr_of[p] = (p < P - 1) ? nbr[11*p +: 11] : 11'd0;
      sign_of[p] = (p < P - 1) ? sign[11*p +: 11] : 11'd0;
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
  logic [10:0] sig_a;
  logic [10:0] nbr_a;
  logic [10:0] sign_a;
  logic [10:0] nbr_below;
  logic [10:0] sign_below;
  logic        step_down;
  logic        walk_last;

  assign sig_top = sig_of[top - 4'd1] + 11'(step_of[top - 4'd1]);
  assign sig_a = sig_of[plane_a];
  assign nbr_a = nbr_of[plane_a];
  assign sign_a = sign_of[plane_a];
  assign nbr_below = nbr_of[plane_a - 4'd1];
  assign sign_below = sign_of[plane_a - 4'd1];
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
        ref_run <= ref_run + sig_a;
      end
      kind_a <= (kind_a == SIGNIFICANCE) ? CLEANUP : (kind_a == REFINEMENT) ? SIGNIFICANCE : REFINEMENT;
    end
  end

  // OPERANDS
  // Every pass is formed from two counts: u feeds the length directly, v is the per-sample term.
  logic       pick_valid;
  logic       pick_first;
  logic       pick_last;
  logic [1:0] pick_active;
  logic [1:0] pick_kind [2];
  logic [3:0] pick_plane [2];
  logic [10:0] pick_u [2];
  logic [10:0] pick_v [2];
  logic [21:0] pick_info;

  logic [1:0]  kind_b;
  logic [3:0]  plane_b;
  logic [10:0] u_a;
  logic [10:0] v_a;
  logic [10:0] u_b;
  logic [10:0] v_b;

  always_comb begin
    case (kind_a)
      SIGNIFICANCE: begin
        u_a = nbr_a - sign_a;
        v_a = sign_a;
      end
      REFINEMENT: begin
        u_a = ref_run;
        v_a = '0;
      end
      default: begin
        u_a = samples - ref_run - nbr_a;
        v_a = sig_a - sign_a;
      end
    endcase

    case (kind_a)
      SIGNIFICANCE: begin
        kind_b = REFINEMENT;
        plane_b = plane_a;
        u_b = ref_run;
        v_b = '0;
      end
      REFINEMENT: begin
        kind_b = CLEANUP;
        plane_b = plane_a;
        u_b = samples - ref_run - nbr_a;
        v_b = sig_a - sign_a;
      end
      default: begin
        kind_b = SIGNIFICANCE;
        plane_b = plane_a - 4'd1;
        u_b = nbr_below - sign_below;
        v_b = sign_below;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_first <= 1'b0;
      pick_last <= 1'b0;
      pick_active <= '0;
      for (int i = 0; i < 2; i++) begin
        pick_kind[i] <= '0;
        pick_plane[i] <= '0;
        pick_u[i] <= '0;
        pick_v[i] <= '0;
      end
      pick_info <= '0;
    end else if (start) begin
      pick_valid <= 1'b1;
      pick_first <= 1'b1;
      pick_last <= (top <= 4'd1);
      pick_active <= {top != 4'd0, 1'b0};
      pick_kind[1] <= CLEANUP;
      pick_plane[1] <= top - 4'd1;
      pick_u[1] <= samples;
      pick_v[1] <= sig_top;
      pick_info[0] <= frame_start;
      pick_info[10:1] <= weight;
      pick_info[16:11] <= (top == 4'd0) ? 6'd0 : 6'(3 * top - 2);
      pick_info[20:17] <= (top == 4'd0) ? 4'd0 : top - 4'd1;
      pick_info[21] <= (top == 4'd0);
    end else begin
      pick_valid <= walking;
      pick_first <= 1'b0;
      pick_last <= walk_last;
      pick_active <= {walking && !(kind_a == CLEANUP && plane_a == 4'd0), walking};
      pick_kind[0] <= kind_a;
      pick_plane[0] <= plane_a;
      pick_u[0] <= u_a;
      pick_v[0] <= v_a;
      pick_kind[1] <= kind_b;
      pick_plane[1] <= plane_b;
      pick_u[1] <= u_b;
      pick_v[1] <= v_b;
    end
  end

  // LENGTH AND DISTORTION
  logic [27:0] slot [2];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      logic [12:0] length;
      logic [13:0] count;
      logic [8:0]  log_distortion;
      case (pick_kind[i])
        SIGNIFICANCE: begin
          length = 13'(pick_u[i] >> 2) + 13'(3 * pick_v[i]);
          count = 14'(9 * pick_v[i]);
        end
        REFINEMENT: begin
          length = 13'(pick_u[i]);
          count = 14'(pick_u[i]);
        end
        default: begin
          length = 13'(pick_u[i] >> 4) + 13'(5 * pick_v[i]);
          count = 14'(9 * pick_v[i]);
        end
      endcase
      log_distortion = 9'({pick_plane[i], 4'd0}) + 9'(log8(16'(count)));
      if (!pick_active[i]) begin
        slot[i] = '0;
      end else if (count == '0) begin
        slot[i] = {15'd0, length};
      end else begin
        slot[i] = {5'd0, 1'b1, log_distortion, length};
      end
    end
  end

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
      est_data <= pick_first ? {slot[1], 6'd0, pick_info} : {slot[1], slot[0]};
    end
  end

endmodule
