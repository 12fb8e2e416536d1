// Restoring divider, one quotient bit a cycle, most significant bit first.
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

  logic                  busy;
  logic [COUNT_BITS-1:0] remaining;
  logic [WIDTH-1:0]      remainder;
  logic [WIDTH-2:0]      divisor_held;
  logic [WIDTH:0]        difference;
  logic                  fits;

  assign difference = {1'b0, remainder} - {2'b00, divisor_held};
  assign fits = !difference[WIDTH];

  // iteration control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      remaining <= '0;
      step_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      step_valid <= busy;
      done <= busy && remaining == COUNT_BITS'(1);
      if (start) begin
        busy <= 1'b1;
        remaining <= steps;
      end else if (busy) begin
        busy <= remaining != COUNT_BITS'(1);
        remaining <= remaining - COUNT_BITS'(1);
      end
    end
  end

  // compare, subtract, shift
  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= remainder_in;
      divisor_held <= divisor;
    end else if (busy) begin
      if (fits) begin
        remainder <= {difference[WIDTH-2:0], 1'b0};
      end else begin
        remainder <= {remainder[WIDTH-2:0], 1'b0};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (busy) begin
      quotient_bit <= fits;
      quotient <= {quotient[QUOTIENT_WIDTH-2:0], fits};
    end
  end

endmodule
