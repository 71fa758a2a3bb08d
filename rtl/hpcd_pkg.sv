package hpcd_pkg;

  // sizing
  localparam int DECODERS = 2;
  localparam int FOLD_PORTS = 2;
  localparam int CREDITS = 4;
  localparam int HISTORY = 32;

  // scan chains per level
  localparam int SLICE_SCAN_CHAINS = 4;
  localparam int XBAR_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 25;

  // gf(2^9) with x^9 + x^4 + 1
  localparam logic [8:0] GF_REDUCE = 9'h011;

  function automatic logic [8:0] gf_mul(input logic [8:0] a, input logic [8:0] b);
    logic [8:0] product;
    logic [8:0] shifted;
    product = '0;
    shifted = a;
    for (int i = 0; i < 9; i++) begin
      if (b[i])
        product = product ^ shifted;
      shifted = {shifted[7:0], 1'b0} ^ (shifted[8] ? GF_REDUCE : 9'h000);
    end
    return product;
  endfunction

  // alpha^k by squaring, so that a variable k gives a shallow network
  function automatic logic [8:0] gf_alpha(input logic [8:0] k);
    logic [8:0] result;
    logic [8:0] power;
    result = 9'h001;
    power = 9'h002;
    for (int b = 0; b < 9; b++) begin
      if (k[b])
        result = gf_mul(result, power);
      power = gf_mul(power, power);
    end
    return result;
  endfunction

  // syndrome contribution of bit k: {alpha^3k, alpha^k}
  function automatic logic [17:0] gf_h(input logic [7:0] k);
    logic [8:0] x;
    logic [8:0] cube;
    x = gf_alpha({1'b0, k});
    cube = gf_mul(gf_mul(x, x), x);
    return {cube, x};
  endfunction

  // min(x, 255 - x)
  function automatic logic [6:0] fold_index(input logic [7:0] x);
    return x[7] ? ~x[6:0] : x[6:0];
  endfunction

  // row component of word w, position p (meaningless for the pad, p = 255 - w)
  function automatic logic [7:0] element_row(input logic [6:0] w, input logic [7:0] p);
    logic [6:0] v;
    logic [7:0] low;
    logic [7:0] high;
    v = fold_index(p);
    low = {1'b0, w};
    high = {1'b1, ~w};
    if (p == low)
      return high;
    else if (v > w)
      return p[7] ? high : low;
    else
      return p[7] ? low : high;
  endfunction

  function automatic logic element_is_pad(input logic [6:0] w, input logic [7:0] p);
    return p == {1'b1, ~w};
  endfunction

  // where element {a, b} is stored: word and position
  function automatic logic [6:0] element_word(input logic [7:0] a, input logic [7:0] b);
    logic [6:0] fa;
    logic [6:0] fb;
    fa = fold_index(a);
    fb = fold_index(b);
    if (a[7] == b[7])
      return (fa < fb) ? fa : fb;
    else
      return (fa < fb) ? fb : fa;
  endfunction

  function automatic logic [7:0] element_position(input logic [7:0] a, input logic [7:0] b);
    logic [6:0] fa;
    logic [6:0] fb;
    fa = fold_index(a);
    fb = fold_index(b);
    if (fa == fb)
      return {1'b0, fa};
    else if (a[7] == b[7])
      return (fa < fb) ? b : a;
    else
      return (fa < fb) ? a : b;
  endfunction

endpackage
