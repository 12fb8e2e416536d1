// Scan enable of the scan flops and design clock gates, qualified by test_mode, on a kit cell that the flow finds
module oba_scan_enable (
  input  logic test_mode,
  input  logic scan_en,
  output logic scan_enable
);

  // Nothing in the RTL reads the output, so synthesis must be told to keep the cell.
  (* keep *)
  AND2x2_ASAP7_75t_R u_cell (
    .A (test_mode),
    .B (scan_en),
    .Y (scan_enable)
  );

endmodule
