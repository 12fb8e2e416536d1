// Base-2 logarithm with 8 fraction bits (log2q8), combinational; it fills one clk_core stage between flops.
module oba_log2 #(
  parameter int WIDTH = 48
) (
  input  logic [WIDTH-1:0]   value,
  output logic signed [15:0] log
);

  localparam int POSITION_BITS = $clog2(WIDTH);

  logic [WIDTH-1:0]         above;
  logic [WIDTH-1:0]         leading;
  logic [WIDTH+3:0]         padded;
  logic [POSITION_BITS-1:0] position;
  logic [3:0]               fraction;
  logic [7:0]               fraction_log;

  // leading one as a one-hot vector, so that position and fraction are OR trees
  always_comb begin
    above[WIDTH-1] = 1'b0;
    for (int k = WIDTH - 2; k >= 0; k--) begin
      above[k] = above[k+1] | value[k+1];
    end
  end

  assign leading = value & ~above;
  assign padded = {value, 4'b0000};

  // position and the four bits below it, zero-filled
  always_comb begin
    position = '0;
    fraction = '0;
    for (int k = 0; k < WIDTH; k++) begin
      position = position | ({POSITION_BITS{leading[k]}} & POSITION_BITS'(k));
      fraction = fraction | ({4{leading[k]}} & padded[k+3 -: 4]);
    end
  end

  // round(256 log2(1 + f / 16))
  always_comb begin
    case (fraction)
      4'd0:    fraction_log = 8'd0;
      4'd1:    fraction_log = 8'd22;
      4'd2:    fraction_log = 8'd44;
      4'd3:    fraction_log = 8'd63;
      4'd4:    fraction_log = 8'd82;
      4'd5:    fraction_log = 8'd100;
      4'd6:    fraction_log = 8'd118;
      4'd7:    fraction_log = 8'd134;
      4'd8:    fraction_log = 8'd150;
      4'd9:    fraction_log = 8'd165;
      4'd10:   fraction_log = 8'd179;
      4'd11:   fraction_log = 8'd193;
      4'd12:   fraction_log = 8'd207;
      4'd13:   fraction_log = 8'd220;
      4'd14:   fraction_log = 8'd232;
      default: fraction_log = 8'd244;
    endcase
  end

  // 256 p + LUT[f] needs no adder, and zero maps to -32768
  always_comb begin
    if (value == '0) begin
      log = 16'sh8000;
    end else begin
      log = $signed(16'({position, fraction_log}));
    end
  end

endmodule
