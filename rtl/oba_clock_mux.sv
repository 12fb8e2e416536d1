// AND-OR clock mux on an SLVT cell, either leg may be off
module oba_clock_mux (
  input  logic clk_a,
  input  logic enable_a,
  input  logic clk_b,
  input  logic enable_b,
  output logic clk_out
);

  AO22x1_ASAP7_75t_SL u_cell (
    .A1(clk_a),
    .A2(enable_a),
    .B1(clk_b),
    .B2(enable_b),
    .Y (clk_out)
  );

endmodule
