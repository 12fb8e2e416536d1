// SLVT flavour of the cell, simulated with the kit's RVT model of the same function
module ICGx2_ASAP7_75t_SL (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  wire enable;
  wire test_enable;

  // enables arrive 30 ps late, as the selects of the AND-OR cell do
  assign #0.030 enable = ENA;
  assign #0.030 test_enable = SE;

  ICGx2_ASAP7_75t_R u_cell (
    .GCLK(GCLK),
    .ENA (enable),
    .SE  (test_enable),
    .CLK (CLK)
  );

endmodule
