// Restoring divider, one quotient bit every two cycles, most significant bit first. The first cycle forms the trial
// subtraction in three segments, the upper two for both carries in; the second selects the segments, decides and
// updates the remainder.
module oba_divider #(
  parameter int WIDTH = 25,
  parameter int QUOTIENT_WIDTH = 22,
  parameter int COUNT_BITS = $clog2(QUOTIENT_WIDTH + 1)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      start,
  input  logic [COUNT_BITS-1:0]     steps,
  input  logic [WIDTH-1:0]          remainder_in,
  input  logic [WIDTH-2:0]          divisor,
  output logic                      step_valid,
  output logic                      quotient_bit,
  output logic                      done,
  output logic [QUOTIENT_WIDTH-1:0] quotient
);

  // remainder_in is the dividend shifted right by steps - 1; the dividend's lower bits are zero

  localparam int LOW_BITS = (WIDTH + 3) / 3;
  localparam int SEGMENT_BITS = LOW_BITS + 1;
  localparam int HIGH_BITS = WIDTH + 1 - 2 * LOW_BITS;

  logic                  busy;
  logic                  second;
  logic [COUNT_BITS-1:0] remaining;
  logic [WIDTH-1:0]      remainder;
  logic [WIDTH-2:0]      divisor_held;
  logic [WIDTH:0]        minuend;
  logic [WIDTH:0]        inverse;
  logic [LOW_BITS:0]     low_sum;
  logic [LOW_BITS:0]     middle_sum [2];
  logic [HIGH_BITS-1:0]  high_sum [2];
  logic                  middle_carry;
  logic [WIDTH:0]        difference;
  logic                  fits;

  // remainder - divisor as remainder + ~divisor + 1
  assign minuend = {1'b0, remainder};
  assign inverse = ~{2'b00, divisor_held};
  assign middle_carry = middle_sum[low_sum[LOW_BITS]][LOW_BITS];
  assign difference = {high_sum[middle_carry], middle_sum[low_sum[LOW_BITS]][LOW_BITS-1:0], low_sum[LOW_BITS-1:0]};
  assign fits = !difference[WIDTH];

  // iteration control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      second <= 1'b0;
      remaining <= '0;
      step_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      step_valid <= busy && second;
      done <= busy && second && remaining == COUNT_BITS'(1);
      if (start) begin
        busy <= 1'b1;
        second <= 1'b0;
        remaining <= steps;
      end else if (busy) begin
        second <= !second;
        if (second) begin
          busy <= remaining != COUNT_BITS'(1);
          remaining <= remaining - COUNT_BITS'(1);
        end
      end
    end
  end

  // trial subtraction segments
  always_ff @(posedge clk) begin
    low_sum <= SEGMENT_BITS'(minuend[LOW_BITS-1:0]) + SEGMENT_BITS'(inverse[LOW_BITS-1:0]) + SEGMENT_BITS'(1);
    for (int c = 0; c < 2; c++) begin
      middle_sum[c] <= SEGMENT_BITS'(minuend[2*LOW_BITS-1:LOW_BITS]) + SEGMENT_BITS'(inverse[2*LOW_BITS-1:LOW_BITS])
                       + SEGMENT_BITS'(c);
      high_sum[c] <= minuend[WIDTH:2*LOW_BITS] + inverse[WIDTH:2*LOW_BITS] + HIGH_BITS'(c);
    end
  end

  // compare, subtract, shift
  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= remainder_in;
      divisor_held <= divisor;
    end else if (busy && second) begin
      if (fits) begin
        remainder <= {difference[WIDTH-2:0], 1'b0};
      end else begin
        remainder <= {remainder[WIDTH-2:0], 1'b0};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (busy && second) begin
      quotient_bit <= fits;
      quotient <= {quotient[QUOTIENT_WIDTH-2:0], fits};
    end
  end

endmodule
