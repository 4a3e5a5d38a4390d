// Per-word work flags of the bit-plane coder, kept as words leave the engine.
module bpc_flags
  import coder_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,          // a new block
  input  logic [4:0]  width_last,     // block width less one
  input  logic [4:0]  height_last,
  input  logic [1:0]  pass_kind,      // pass being selected
  input  logic        pass_start,     // a pass begins

  input  logic        retire_valid,
  input  logic [5:0]  retire_word,
  input  state_word_t retire_state,
  input  logic [15:0] retire_exists,
  input  logic [1:0]  retire_kind,

  output logic [63:0] exists,         // words inside the block
  output logic [63:0] work,           // words that can hold work in this pass
  output logic [63:0] open,           // words with an insignificant sample
  output logic [63:0] coded_live      // words whose coded bits belong to this plane
);

  logic [63:0] has_sig;
  logic [63:0] all_sig;
  logic [63:0] refine_left;           // significant before this plane, from the significance pass
  logic [63:0] cleanup_left;          // insignificant and not coded, from the significance pass
  logic [63:0] live;                  // coded bits written in this plane's significance pass

  // WORDS OF THE BLOCK
  always_comb begin
    for (int w = 0; w < 64; w++) begin
      exists[w] = (5'(4 * (w % 8)) <= width_last) && (5'(4 * (w / 8)) <= height_last);
    end
  end

  // UPDATES AS WORDS LEAVE
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      has_sig <= '0;
      all_sig <= '0;
      refine_left <= '0;
      cleanup_left <= '0;
      live <= '0;
    end else begin
      // Reads of the plane before are all issued by the time a significance
      // pass starts selecting, since passes are selected in order.
      if (pass_start && pass_kind == SIGNIFICANCE) begin
        live <= '0;
      end
      if (retire_valid) begin
        has_sig[retire_word] <= |retire_state.sig;
        all_sig[retire_word] <= &(retire_state.sig | ~retire_exists);
        if (retire_kind == SIGNIFICANCE) begin
          refine_left[retire_word] <= |(retire_state.sig & ~retire_state.coded);
          cleanup_left[retire_word] <= |(retire_exists & ~retire_state.sig & ~retire_state.coded);
          live[retire_word] <= 1'b1;
        end
      end
    end
  end

  assign coded_live = live;

  // FLAGS
  logic [63:0] near_sig;

  always_comb begin
    for (int w = 0; w < 64; w++) begin
      near_sig[w] = 1'b0;
      for (int ds = -1; ds <= 1; ds++) begin
        for (int dg = -1; dg <= 1; dg++) begin
          if (w / 8 + ds >= 0 && w / 8 + ds < 8 && w % 8 + dg >= 0 && w % 8 + dg < 8) begin
            near_sig[w] = near_sig[w] | has_sig[w + 8 * ds + dg];
          end
        end
      end
    end
  end

  assign open = exists & ~all_sig;

  always_comb begin
    case (pass_kind)
      SIGNIFICANCE: work = open & near_sig;
      REFINEMENT: work = (coded_live & refine_left) | (~coded_live & has_sig);
      default: work = (coded_live & cleanup_left) | (~coded_live & exists & ~all_sig);
    endcase
  end

endmodule
