// Types and constants shared by the units of one coder.
package coder_pkg;

  // The 1,024-byte ring less 4 bytes of byte-queue burst and 4 of word alignment.
  localparam int SEG_MAX = 1016;

  // PASS KINDS
  localparam logic [1:0] SIGNIFICANCE = 2'd0;
  localparam logic [1:0] REFINEMENT = 2'd1;
  localparam logic [1:0] CLEANUP = 2'd2;

  // STATE WORD
  // One two-port word holds four columns of a stripe, sample i = 4 * column + row.
  // The top 16 bits keep copies of the rows next to the stripe above and below,
  // so a word carries its whole vertical neighbourhood.
  typedef struct packed {
    logic [3:0]  below_sign;   // row 0 of the stripe below
    logic [3:0]  below_sig;
    logic [3:0]  above_sign;   // row 3 of the stripe above
    logic [3:0]  above_sig;
    logic [15:0] coded;        // coded in the significance pass of this plane
    logic [15:0] sign;
    logic [15:0] sig;
  } state_word_t;

  // a column next to a word: its four samples and the diagonal corners
  typedef struct packed {
    logic       below;         // significance of row 4
    logic       above;         // significance of row -1
    logic [3:0] sign;
    logic [3:0] sig;
  } side_t;

  // bit-plane view of one stripe column
  typedef struct packed {
    logic [3:0] refined;       // magnitude reaches two planes above the current one
    logic [3:0] sign;
    logic [3:0] bits;          // magnitude bit of the current plane
  } column_t;

  // a word ready for the engine
  typedef struct packed {
    logic [3:0]       order;  // order of selection, for pass-end marks
    logic [1:0]       kind;      // pass of the word
    logic [3:0]       plane;     // plane of the pass
    logic [3:0]       asked;     // magnitude columns requested
    logic [5:0]       word;
    logic [15:0]      exists;
    logic             full;    // the stripe has four rows
    state_word_t      state;
    side_t            left;
    logic             linked;  // left column is the word before, still in the engine
    side_t            right;
    logic             right_next;    // right column is the next word, which follows it in the engine
    logic             right_have;    // right column has arrived, or is not needed
    column_t [3:0]    data;
  } slot_t;

  // COLUMN ACCESS
  // Icarus takes no variable index into a struct member, so columns of a slot
  // are read and written through these.
  function automatic column_t column_of(input logic [47:0] data, input logic [1:0] index);
    return data[12 * index +: 12];
  endfunction

  function automatic logic [47:0] with_column(input logic [47:0] data, input logic [1:0] index,
                                              input column_t value);
    logic [47:0] result;
    result = data;
    for (int column = 0; column < 4; column++) begin
      if (index == 2'(column)) begin
        result[12 * column +: 12] = value;
      end
    end
    return result;
  endfunction

endpackage
