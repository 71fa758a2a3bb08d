module hpcd_reset_bypass (
  input  logic test_mode,
  input  logic reset_in_n,
  input  logic synced_n,
  output logic reset_out_n
);

  logic bypass_n;

  // The raw reset passes through a cell of its own. With test_mode at 0 its output is
  // constant, which cuts every path from the reset port to the logic in functional mode.
  // Merged into a larger gate, the reset would still reach the logic through one input.
  AND2x2_ASAP7_75t_R u_cell (
    .A(test_mode),
    .B(reset_in_n),
    .Y(bypass_n)
  );

  assign reset_out_n = bypass_n | (synced_n & !test_mode);

endmodule
