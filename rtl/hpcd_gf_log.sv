module hpcd_gf_log (
  input  logic [8:0] element,
  output logic [8:0] exponent
);

  import hpcd_pkg::GF_REDUCE;

  // entry x holds k with alpha^k = x, entry 0 holds 0
  function automatic logic [512*9-1:0] build_entries();
    logic [512*9-1:0] entries;
    logic [8:0] power;
    entries = '0;
    power = 9'h001;
    for (int k = 0; k < 511; k++) begin
      entries[int'(power)*9 +: 9] = 9'(k);
      power = {power[7:0], 1'b0} ^ (power[8] ? GF_REDUCE : 9'h000);
    end
    return entries;
  endfunction

  localparam logic [512*9-1:0] ENTRIES = build_entries();

  assign exponent = ENTRIES[int'(element)*9 +: 9];

endmodule
