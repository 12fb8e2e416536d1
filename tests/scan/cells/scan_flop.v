`timescale 1ns/10ps
// The kit's SDFHx1 with 20 ps from clock to QN
// The kit's models have no delays, and a flop on a deeper branch of the clock
// tree would otherwise take its neighbour's new value in the same shift.
module scan_flop (
  output QN,
  input  D,
  input  SE,
  input  SI,
  input  CLK
);

  wire settled;

  SDFHx1_ASAP7_75t_R u_cell (
    .QN (settled),
    .D  (D),
    .SE (SE),
    .SI (SI),
    .CLK(CLK)
  );

  assign #0.020 QN = settled;

endmodule
