// Base-2 logarithm with 8 fraction bits (log2q8), combinational; it fills one clk_core stage between flops.
module oba_log2 #(
  parameter int WIDTH = 48
) (
  input  logic [WIDTH-1:0]   value,
  output logic signed [15:0] log
);

  // The leading one is found among groups of four bits first and then inside its group, so that no search runs along
  // the whole value.
  localparam int GROUPS = (WIDTH + 3) / 4;
  localparam int GROUP_BITS = GROUPS > 1 ? $clog2(GROUPS) : 1;

  logic [4*GROUPS+3:0]   padded;
  logic [GROUPS-1:0]     group_any;
  logic [GROUPS-1:0]     group_leading;
  logic [7:0]            window;
  logic [GROUP_BITS-1:0] group_index;
  logic [1:0]            offset;
  logic [3:0]            fraction;
  logic [7:0]            fraction_log;

  // value with four zero bits below it, so that group g and the four bits below it are padded[4g+7:4g]
  assign padded = (4 * GROUPS + 4)'({value, 4'b0000});

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |padded[4*g+4+:4];
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_leading[g] = group_any[g] && (group_any >> (g + 1)) == '0;
    end
  end

  // the leading group with the bits below it, and its index
  always_comb begin
    window = '0;
    group_index = '0;
    for (int g = 0; g < GROUPS; g++) begin
      window = window | ({8{group_leading[g]}} & padded[4*g+:8]);
      group_index = group_index | ({GROUP_BITS{group_leading[g]}} & GROUP_BITS'(g));
    end
  end

  // leading one in the group and the four bits below it, zero-filled
  always_comb begin
    if (window[7]) begin
      offset = 2'd3;
      fraction = window[6:3];
    end else if (window[6]) begin
      offset = 2'd2;
      fraction = window[5:2];
    end else if (window[5]) begin
      offset = 2'd1;
      fraction = window[4:1];
    end else begin
      offset = 2'd0;
      fraction = window[3:0];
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

  // 256 p + LUT[f] needs no adder, p being the group index and the offset side by side, and zero maps to -32768
  always_comb begin
    if (group_any == '0) begin
      log = 16'sh8000;
    end else begin
      log = $signed({8'({group_index, offset}), fraction_log});
    end
  end

endmodule
