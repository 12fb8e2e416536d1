// SLVT flavour of the cell, simulated with the kit's RVT model of the same function
module AO22x1_ASAP7_75t_SL (
  output Y,
  input  A1,
  input  A2,
  input  B1,
  input  B2
);

  wire select_a;
  wire select_b;

  // The kit's models have no delays, so the selects arrive 30 ps late to stand in for the clock-to-Q of the
  // controller's flops. A select that moves on a clock edge then acts after that edge, as in silicon.
  assign #0.030 select_a = A2;
  assign #0.030 select_b = B2;

  AO22x1_ASAP7_75t_R u_cell (
    .Y (Y),
    .A1(A1),
    .A2(select_a),
    .B1(B1),
    .B2(select_b)
  );

endmodule
