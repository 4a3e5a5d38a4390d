// Log-domain helpers shared by the estimator and the rate partition.
package rate_pkg;

  // LOG8 AND EXP8
  // Leading-one position times eight plus the three bits below it.
  function automatic logic [6:0] log8(input logic [15:0] value);
    logic [18:0] extended;
    logic [6:0]  result;
    extended = {value, 3'b000};
    result = '0;
    for (int b = 0; b < 16; b++) begin
      if (value[b]) begin
        result = {4'(b), extended[b+2 -: 3]};
      end
    end
    return result;
  endfunction

  function automatic logic [7:0] mantissa(input logic [2:0] fraction);
    case (fraction)
      3'd0: return 8'd128;
      3'd1: return 8'd140;
      3'd2: return 8'd152;
      3'd3: return 8'd166;
      3'd4: return 8'd181;
      3'd5: return 8'd197;
      3'd6: return 8'd215;
      default: return 8'd235;
    endcase
  endfunction

  // Only arguments up to 216 occur, so the result fits 35 bits.
  function automatic logic [34:0] exp8(input logic [7:0] x);
    return 35'(mantissa(x[2:0])) << x[7:3];
  endfunction

endpackage
