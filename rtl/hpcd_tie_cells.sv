module hpcd_tie_cells #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] VALUE = '0
) (
  output logic [WIDTH-1:0] value
);

  // one kit tie cell per bit, so that a metal-only change can tie each bit the other way
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    if (VALUE[bit_index]) begin : g_high
      TIEHIx1_ASAP7_75t_R u_cell (
        .H(value[bit_index])
      );
    end else begin : g_low
      TIELOx1_ASAP7_75t_R u_cell (
        .L(value[bit_index])
      );
    end
  end

endmodule
