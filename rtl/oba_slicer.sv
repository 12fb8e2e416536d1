// Lattice slicer: squared slicing error of one equalized sample at one constellation order per cycle.
// The product y x Sk is formed from 7 x 3 partial products, reduced in carry-save form and added in
// three carry-selected pieces, so that no stage holds a carry chain longer than twelve bits. Each axis
// is then decided on odd integers with the order's clamp and cross_product-corner rule, and its error is taken
// from the distance to the decision in units of 64, which leaves only short adds before the squares.
// The order is given one cycle ahead of its sample, and the error leaves nine cycles after the sample.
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

  // first magnitude index inside a removed cross_product corner, zero for square orders
  function automatic logic [4:0] corner_index(input logic [3:0] code);
    case (code)
      4'd5:    corner_index = 5'd2;
      4'd7:    corner_index = 5'd4;
      4'd9:    corner_index = 5'd8;
      4'd11:   corner_index = 5'd16;
      default: corner_index = 5'd0;
    endcase
  endfunction

  // full adder on whole vectors: sum in the low half, carry shifted up in the high half
  function automatic logic [63:0] carry_save(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    carry_save = {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  // scale factor for the next sample
  logic [17:0] scale_factor;
  logic [3:0]  order_0;

  always_ff @(posedge clk) begin
    scale_factor <= 18'(scale(next_order));
    order_0 <= next_order;
  end

  // Partial products: y splits into an unsigned low and a signed high seven bits, Sk into six
  // three-bit chunks; the products of chunk j weigh 2^3j and 2^(3j + 7).
  logic [13:0]       sample [2];
  logic [9:0]        low_product [2][6];
  logic signed [9:0] high_product [2][6];
  logic [3:0]        order_1;

  assign sample[0] = y_i;
  assign sample[1] = y_q;

  always_ff @(posedge clk) begin
    for (int a = 0; a < 2; a++) begin
      for (int j = 0; j < 6; j++) begin
        low_product[a][j] <= sample[a][6:0] * scale_factor[3 * j +: 3];
        high_product[a][j] <= $signed(sample[a][13:7]) * $signed({1'b0, scale_factor[3 * j +: 3]});
      end
    end
    order_1 <= order_0;
  end

  // carry-save sum of the twelve rows, modulo 2^32
  logic [31:0] row [2][12];
  logic [31:0] level_1 [2][8];
  logic [31:0] level_2 [2][6];
  logic [31:0] level_3 [2][4];
  logic [31:0] level_4 [2][3];
  logic [31:0] product_sum [2];
  logic [31:0] product_carry [2];
  logic [3:0]  order_2;

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      for (int j = 0; j < 6; j++) begin
        row[a][2 * j] = 32'(low_product[a][j]) << (3 * j);
        row[a][2 * j + 1] = 32'(high_product[a][j]) << (3 * j + 7);
      end
      for (int g = 0; g < 4; g++) begin
        {level_1[a][2 * g + 1], level_1[a][2 * g]} = carry_save(row[a][3 * g], row[a][3 * g + 1], row[a][3 * g + 2]);
      end
      {level_2[a][1], level_2[a][0]} = carry_save(level_1[a][0], level_1[a][1], level_1[a][2]);
      {level_2[a][3], level_2[a][2]} = carry_save(level_1[a][3], level_1[a][4], level_1[a][5]);
      level_2[a][4] = level_1[a][6];
      level_2[a][5] = level_1[a][7];
      {level_3[a][1], level_3[a][0]} = carry_save(level_2[a][0], level_2[a][1], level_2[a][2]);
      {level_3[a][3], level_3[a][2]} = carry_save(level_2[a][3], level_2[a][4], level_2[a][5]);
      {level_4[a][1], level_4[a][0]} = carry_save(level_3[a][0], level_3[a][1], level_3[a][2]);
      level_4[a][2] = level_3[a][3];
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 2; a++) begin
      {product_carry[a], product_sum[a]} <= carry_save(level_4[a][0], level_4[a][1], level_4[a][2]);
    end
    order_2 <= order_1;
  end

  // u = floor(y Sk / 2^16) is bits 31:16 of the product, from pieces 10:0, 21:11 and 31:22; the
  // upper two are added for either carry in.
  logic       low_carry [2];
  logic [6:0] middle_piece [2][2];
  logic [9:0] upper_piece [2][2];
  logic [3:0] order_3;

  always_ff @(posedge clk) begin
    for (int a = 0; a < 2; a++) begin
      low_carry[a] <= 1'((12'(product_sum[a][10:0]) + 12'(product_carry[a][10:0])) >> 11);
      for (int c = 0; c < 2; c++) begin
        middle_piece[a][c] <= 7'((12'(product_sum[a][21:11]) + 12'(product_carry[a][21:11]) + 12'(c)) >> 5);
        upper_piece[a][c] <= product_sum[a][31:22] + product_carry[a][31:22] + 10'(c);
      end
    end
    order_3 <= order_2;
  end

  // u, |u| and the order's decision limits
  logic [6:0]         middle_selected [2];
  logic signed [15:0] product_high [2];
  logic signed [15:0] scaled [2];
  logic [14:0]        magnitude [2];
  logic [4:0]         limit [2];
  logic [5:0]         far_limit [2];
  logic [4:0]         corner;
  logic [5:0]         far_corner;
  logic               bpsk;

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      middle_selected[a] = middle_piece[a][low_carry[a]];
      product_high[a] = {upper_piece[a][middle_selected[a][6]], middle_selected[a][5:0]};
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 2; a++) begin
      scaled[a] <= product_high[a];
      magnitude[a] <= 15'(product_high[a][15] ? -product_high[a] : product_high[a]);
    end
    limit[0] <= top_index(order_3);
    limit[1] <= (order_3 == 4'd3) ? 5'd0 : top_index(order_3);
    far_limit[0] <= 6'(top_index(order_3)) + 6'd2;
    far_limit[1] <= (order_3 == 4'd3) ? 6'd2 : 6'(top_index(order_3)) + 6'd2;
    corner <= corner_index(order_3);
    far_corner <= 6'(corner_index(order_3)) + 6'd1;
    bpsk <= (order_3 <= 4'd1);
  end

  // Decision distance per axis: with z = u, or ~u when u < 0, the unclamped index is z >> 6 and the
  // error magnitude is t = 64 D + L, where D is the index minus the decided index and
  // L = z[5:0] - 32 + sign (z[5:0] + sign on BPSK's v axis, which decides 0). A step holds D as
  // its two low bits and a flag for D >= 3.
  logic [14:0] folded [2];
  logic [8:0]  index [2];

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      folded[a] = scaled[a][15] ? ~scaled[a][14:0] : scaled[a][14:0];
      index[a] = folded[a][14:6];
    end
  end

  logic              negative [2];
  logic              clamped [2];
  logic [2:0]        clamp_step [2];
  logic [2:0]        move_step [2];
  logic signed [7:0] offset [2];
  logic              in_corner;
  logic              upper_less;
  logic              upper_equal;
  logic              lower_less;

  always_ff @(posedge clk) begin
    for (int a = 0; a < 2; a++) begin
      negative[a] <= scaled[a][15];
      clamped[a] <= (index[a] > 9'(limit[a]));
      clamp_step[a] <= {(index[a] > 9'(far_limit[a])), index[a][1:0] - limit[a][1:0]};
      move_step[a] <= {(index[a] > 9'(far_corner)), index[a][1:0] - corner[1:0] + 2'd1};
    end
    offset[0] <= {{3{~folded[0][5]}}, folded[0][4:0]} + 8'(scaled[0][15]);
    offset[1] <= bpsk ? {2'b00, folded[1][5:0]} + 8'(scaled[1][15])
                      : {{3{~folded[1][5]}}, folded[1][4:0]} + 8'(scaled[1][15]);
    in_corner <= (corner != 5'd0) && (index[0] >= 9'(corner)) && (index[1] >= 9'(corner));
    upper_less <= (magnitude[0][14:7] < magnitude[1][14:7]);
    upper_equal <= (magnitude[0][14:7] == magnitude[1][14:7]);
    lower_less <= (magnitude[0][6:0] < magnitude[1][6:0]);
  end

  // Cross corners and saturation. The axis with the smaller |u| or |v| (v on a tie) moves to index
  // corner - 1. As t >= -32, only the upper bound of the saturated error applies, 127 for u >= 0 and
  // 128 for u < 0, and t^2 is the square of the saturated error.
  logic              u_smaller;
  logic              move [2];
  logic [2:0]        distance_step [2];
  logic signed [9:0] near [2];
  logic signed [9:0] bound [2];
  logic signed [8:0] limited [2];

  assign u_smaller = upper_less || (upper_equal && lower_less);
  assign move[0] = in_corner && u_smaller;
  assign move[1] = in_corner && !u_smaller;

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      distance_step[a] = move[a] ? move_step[a] : (clamped[a] ? clamp_step[a] : 3'd0);
      near[a] = $signed({2'b00, distance_step[a][1:0], 6'd0}) + 10'(offset[a]);
      bound[a] = $signed(10'd127 + 10'(negative[a]));
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 2; a++) begin
      limited[a] <= (distance_step[a][2] || (near[a] > bound[a])) ? 9'(bound[a]) : 9'(near[a]);
    end
  end

  // t = 16 h + l with h signed, t^2 = 256 h^2 + 32 h l + l^2
  logic [6:0]        high_square [2];
  logic signed [7:0] cross_product [2];
  logic [7:0]        low_square [2];

  always_ff @(posedge clk) begin
    for (int a = 0; a < 2; a++) begin
      high_square[a] <= 7'($signed(limited[a][8:4]) * $signed(limited[a][8:4]));
      cross_product[a] <= 8'($signed(limited[a][8:4]) * $signed({1'b0, limited[a][3:0]}));
      low_square[a] <= limited[a][3:0] * limited[a][3:0];
    end
  end

  logic [7:0]        high_sum;
  logic signed [8:0] cross_sum;
  logic [3:0]        low_sum;

  always_ff @(posedge clk) begin
    high_sum <= 8'(high_square[0]) + 8'(high_square[1]);
    cross_sum <= 9'(cross_product[0]) + 9'(cross_product[1]);
    low_sum <= 4'((9'(low_square[0]) + 9'(low_square[1])) >> 5);
  end

  // (eu^2 + ev^2) >> 6 = (8 H + C + (L >> 5)) >> 1, never negative
  logic signed [11:0] half_error;

  assign half_error = $signed({1'b0, high_sum, 3'b000}) + 12'(cross_sum) + $signed({8'd0, low_sum});

  always_ff @(posedge clk) begin
    error <= 10'(half_error >>> 1);
  end

endmodule
