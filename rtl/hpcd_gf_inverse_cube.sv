module hpcd_gf_inverse_cube (
  input  logic [8:0] element,
  output logic [8:0] result
);

  import hpcd_pkg::gf_mul;
  import hpcd_pkg::gf_alpha;

  // x^508, which is x^-3 for x != 0 and 0 for x = 0
  function automatic logic [512*9-1:0] build_entries();
    logic [512*9-1:0] entries;
    logic [8:0] power;
    logic [8:0] inverse;
    logic [8:0] step;
    entries = '0;
    power = 9'h001;
    inverse = 9'h001;
    step = gf_alpha(9'd508);
    for (int k = 0; k < 511; k++) begin
      entries[int'(power)*9 +: 9] = inverse;
      power = gf_mul(power, 9'h002);
      inverse = gf_mul(inverse, step);
    end
    return entries;
  endfunction

  localparam logic [512*9-1:0] ENTRIES = build_entries();

  assign result = ENTRIES[int'(element)*9 +: 9];

endmodule
