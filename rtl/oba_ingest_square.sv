// Sample energy (i x i + q x q) >> 6 over four stages: magnitude, 7 x 7 partial products, squares, sum
module oba_ingest_square (
  input  logic        clk,
  input  logic [13:0] sample_i,
  input  logic [13:0] sample_q,
  output logic [21:0] energy
);

  // magnitudes
  logic [13:0] magnitude_i;
  logic [13:0] magnitude_q;

  always_ff @(posedge clk) begin
    magnitude_i <= sample_i[13] ? 14'(-sample_i) : sample_i;
    magnitude_q <= sample_q[13] ? 14'(-sample_q) : sample_q;
  end

  // partial products of the high and low seven bits
  logic [13:0] high_i;
  logic [13:0] cross_i;
  logic [13:0] low_i;
  logic [13:0] high_q;
  logic [13:0] cross_q;
  logic [13:0] low_q;

  always_ff @(posedge clk) begin
    high_i <= magnitude_i[13:7] * magnitude_i[13:7];
    cross_i <= magnitude_i[13:7] * magnitude_i[6:0];
    low_i <= magnitude_i[6:0] * magnitude_i[6:0];
    high_q <= magnitude_q[13:7] * magnitude_q[13:7];
    cross_q <= magnitude_q[13:7] * magnitude_q[6:0];
    low_q <= magnitude_q[6:0] * magnitude_q[6:0];
  end

  // squares: high and low products do not overlap, so each square is one add
  logic [27:0] square_i;
  logic [27:0] square_q;

  always_ff @(posedge clk) begin
    square_i <= {high_i, low_i} + {6'd0, cross_i, 8'd0};
    square_q <= {high_q, low_q} + {6'd0, cross_q, 8'd0};
  end

  // energy
  logic [27:0] total;

  assign total = square_i + square_q;

  always_ff @(posedge clk) begin
    energy <= total[27:6];
  end

endmodule
