module vec_fma_multiplier (
  input  logic [23:0] multiplicand,
  input  logic [23:0] multiplier,
  output logic [47:0] product
);

  assign product = multiplicand * multiplier;

endmodule
