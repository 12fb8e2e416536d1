// Lattice slicer: squared slicing error of one equalized sample at one constellation order per cycle.
// The sample is scaled to lattice units with Sk split into three chunks, each axis is decided on odd
// integers with the order's clamp and cross-corner rule, and the saturated errors are squared.
// The order is given one cycle ahead of its sample, because its scale factor is registered.
// The error of a sample leaves eight cycles after the sample.
module oba_slicer (
  input  logic        clk,
  input  logic [3:0]  next_order,
  input  logic [13:0] y_i,
  input  logic [13:0] y_q,
  output logic [9:0]  error
);

  // order table
  function automatic logic [16:0] scale(input logic [3:0] code);
    case (code)
      4'd2:    scale = 17'd2896;
      4'd3:    scale = 17'd5017;
      4'd4:    scale = 17'd6476;
      4'd5:    scale = 17'd9159;
      4'd6:    scale = 17'd13273;
      4'd7:    scale = 17'd18545;
      4'd8:    scale = 17'd26703;
      4'd9:    scale = 17'd37204;
      4'd10:   scale = 17'd53484;
      4'd11:   scale = 17'd74464;
      4'd12:   scale = 17'd107007;
      default: scale = 17'd2048;
    endcase
  endfunction

  // largest magnitude index m of a decision 2m + 1 on the u axis
  function automatic logic [4:0] top_index(input logic [3:0] code);
    case (code)
      4'd3, 4'd4: top_index = 5'd1;
      4'd5:       top_index = 5'd2;
      4'd6:       top_index = 5'd3;
      4'd7:       top_index = 5'd5;
      4'd8:       top_index = 5'd7;
      4'd9:       top_index = 5'd11;
      4'd10:      top_index = 5'd15;
      4'd11:      top_index = 5'd23;
      4'd12:      top_index = 5'd31;
      default:    top_index = 5'd0;
    endcase
  endfunction

  // first magnitude index inside a removed cross corner, zero for square orders
  function automatic logic [4:0] corner_index(input logic [3:0] code);
    case (code)
      4'd5:    corner_index = 5'd2;
      4'd7:    corner_index = 5'd4;
      4'd9:    corner_index = 5'd8;
      4'd11:   corner_index = 5'd16;
      default: corner_index = 5'd0;
    endcase
  endfunction

  // scale factor for the next sample
  logic [16:0] scale_factor;
  logic [3:0]  order_0;

  always_ff @(posedge clk) begin
    scale_factor <= scale(next_order);
    order_0 <= next_order;
  end

  // partial products by scale chunk
  logic signed [19:0] product_i0;
  logic signed [19:0] product_i1;
  logic signed [18:0] product_i2;
  logic signed [19:0] product_q0;
  logic signed [19:0] product_q1;
  logic signed [18:0] product_q2;
  logic [3:0]         order_1;

  always_ff @(posedge clk) begin
    product_i0 <= $signed(y_i) * $signed({1'b0, scale_factor[5:0]});
    product_i1 <= $signed(y_i) * $signed({1'b0, scale_factor[11:6]});
    product_i2 <= $signed(y_i) * $signed({1'b0, scale_factor[16:12]});
    product_q0 <= $signed(y_q) * $signed({1'b0, scale_factor[5:0]});
    product_q1 <= $signed(y_q) * $signed({1'b0, scale_factor[11:6]});
    product_q2 <= $signed(y_q) * $signed({1'b0, scale_factor[16:12]});
    order_1 <= order_0;
  end

  // product >> 6, then >> 16, each floor exact
  logic signed [20:0] partial_i;
  logic signed [20:0] partial_q;
  logic signed [18:0] high_i;
  logic signed [18:0] high_q;
  logic [3:0]         order_2;

  always_ff @(posedge clk) begin
    partial_i <= 21'(product_i0 >>> 6) + 21'(product_i1);
    partial_q <= 21'(product_q0 >>> 6) + 21'(product_q1);
    high_i <= product_i2;
    high_q <= product_q2;
    order_2 <= order_1;
  end

  logic signed [19:0] sum_i;
  logic signed [19:0] sum_q;
  logic signed [15:0] u_2;
  logic signed [15:0] v_2;

  assign sum_i = 20'(partial_i >>> 6) + 20'(high_i);
  assign sum_q = 20'(partial_q >>> 6) + 20'(high_q);
  assign u_2 = 16'(sum_i >>> 4);
  assign v_2 = 16'(sum_q >>> 4);

  logic signed [15:0] u_3;
  logic signed [15:0] v_3;
  logic [3:0]         order_3;

  always_ff @(posedge clk) begin
    u_3 <= u_2;
    v_3 <= v_2;
    order_3 <= order_2;
  end

  // clamped magnitude indices and absolute values
  logic [8:0]  raw_index_u;
  logic [8:0]  raw_index_v;
  logic [4:0]  limit_u;
  logic [4:0]  limit_v;
  logic [4:0]  index_u_3;
  logic [4:0]  index_v_3;

  assign raw_index_u = u_3[15] ? ~u_3[14:6] : u_3[14:6];
  assign raw_index_v = v_3[15] ? ~v_3[14:6] : v_3[14:6];
  assign limit_u = top_index(order_3);
  assign limit_v = (order_3 == 4'd3) ? 5'd0 : top_index(order_3);
  assign index_u_3 = (raw_index_u > 9'(limit_u)) ? limit_u : raw_index_u[4:0];
  assign index_v_3 = (raw_index_v > 9'(limit_v)) ? limit_v : raw_index_v[4:0];

  logic signed [15:0] u_4;
  logic signed [15:0] v_4;
  logic [4:0]         index_u;
  logic [4:0]         index_v;
  logic [14:0]        magnitude_u;
  logic [14:0]        magnitude_v;
  logic [3:0]         order_4;

  always_ff @(posedge clk) begin
    u_4 <= u_3;
    v_4 <= v_3;
    index_u <= index_u_3;
    index_v <= index_v_3;
    magnitude_u <= u_3[15] ? 15'(-u_3) : u_3[14:0];
    magnitude_v <= v_3[15] ? 15'(-v_3) : v_3[14:0];
    order_4 <= order_3;
  end

  // cross corners and axis errors
  logic [4:0]         corner;
  logic               in_corner;
  logic               move_u;
  logic               move_v;
  logic signed [15:0] kept_u;
  logic signed [15:0] kept_v;
  logic signed [15:0] moved_u;
  logic signed [15:0] moved_v;
  logic signed [15:0] error_u_4;
  logic signed [15:0] error_v_4;

  function automatic logic signed [15:0] axis_error(input logic signed [15:0] value,
                                                    input logic [4:0] index);
    logic signed [15:0] point;
    point = 16'({index, 6'b100000});
    axis_error = value[15] ? value + point : value - point;
  endfunction

  assign corner = corner_index(order_4);
  assign in_corner = (corner != 5'd0) && (index_u >= corner) && (index_v >= corner);
  assign move_u = in_corner && (magnitude_u < magnitude_v);
  assign move_v = in_corner && !(magnitude_u < magnitude_v);
  assign kept_u = axis_error(u_4, index_u);
  assign kept_v = axis_error(v_4, index_v);
  assign moved_u = axis_error(u_4, corner - 5'd1);
  assign moved_v = axis_error(v_4, corner - 5'd1);
  assign error_u_4 = move_u ? moved_u : kept_u;

  // BPSK decides 0 on the v axis
  assign error_v_4 = (order_4 <= 4'd1) ? v_4 : (move_v ? moved_v : kept_v);

  logic signed [15:0] error_u_5;
  logic signed [15:0] error_v_5;

  always_ff @(posedge clk) begin
    error_u_5 <= error_u_4;
    error_v_5 <= error_v_4;
  end

  // saturate, square, sum
  function automatic logic signed [7:0] saturate(input logic signed [15:0] value);
    if (value > 16'sd127) begin
      saturate = 8'sd127;
    end else if (value < -16'sd128) begin
      saturate = -8'sd128;
    end else begin
      saturate = value[7:0];
    end
  endfunction

  logic signed [7:0] limited_u;
  logic signed [7:0] limited_v;
  logic [14:0]       square_u;
  logic [14:0]       square_v;

  always_ff @(posedge clk) begin
    limited_u <= saturate(error_u_5);
    limited_v <= saturate(error_v_5);
  end

  always_ff @(posedge clk) begin
    square_u <= 15'(limited_u * limited_u);
    square_v <= 15'(limited_v * limited_v);
  end

  logic [15:0] square_sum;

  assign square_sum = 16'(square_u) + 16'(square_v);

  always_ff @(posedge clk) begin
    error <= 10'(square_sum >> 6);
  end

endmodule
