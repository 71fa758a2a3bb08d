// simulation model of the kit's two-input AND, for the project's own simulator runs
module AND2x2_ASAP7_75t_R (
  input  logic A,
  input  logic B,
  output logic Y
);

  assign Y = A & B;

endmodule
