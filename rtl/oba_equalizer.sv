// Equalizer, latency 5: in_valid, in_i, in_q, coefficient (64-bit word) in; out_valid, out_i (yI), out_q (yQ) out.
// pI = i cI - q cQ and pQ = i cQ + q cI are each a sum of radix-4 Booth partial products of both coefficients,
// reduced by carry-save adders over the first two stages and added in three carry-select segments over the next two.
// The last stage shifts by sh and saturates.
module oba_equalizer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic signed [13:0] in_i,
  input  logic signed [13:0] in_q,
  input  logic [63:0]        coefficient,
  output logic               out_valid,
  output logic signed [13:0] out_i,
  output logic signed [13:0] out_q
);

  // Each partial product d x of a Booth digit d in -2 to 2 is a 16-bit word w with d x = w - 2^15 + n, where n is the
  // digit's negation bit. The -2^15 terms of all 16 rows of a sum are gathered in one constant, whose low half is
  // zero and carries the negation bits of the first product.
  localparam logic [31:0] ROW_OFFSETS = 32'hAAAB_0000;

  // Booth digits of both coefficients
  logic [7:0] digit_one [2];
  logic [7:0] digit_two [2];
  logic [7:0] digit_negative [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < 8; k++) begin
        digit_one[c][k] = coefficient[16*c+2*k] ^ (k == 0 ? 1'b0 : coefficient[16*c+2*k-1]);
        digit_two[c][k] = booth_two(coefficient[16*c+2*k+:2], k == 0 ? 1'b0 : coefficient[16*c+2*k-1]);
        digit_negative[c][k] = coefficient[16*c+2*k+1];
      end
    end
  end

  // Rows of pI (i by cI, q by -cQ) and pQ (i by cQ, q by cI); the sign of -cQ's digits is inverted.
  logic [17:0][31:0] real_rows;
  logic [17:0][31:0] imag_rows;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      real_rows[k] = 32'(partial_row(in_i, digit_one[0][k], digit_two[0][k], digit_negative[0][k])) << (2 * k);
      real_rows[8+k] = 32'(partial_row(in_q, digit_one[1][k], digit_two[1][k], !digit_negative[1][k])) << (2 * k);
      imag_rows[k] = 32'(partial_row(in_i, digit_one[1][k], digit_two[1][k], digit_negative[1][k])) << (2 * k);
      imag_rows[8+k] = 32'(partial_row(in_q, digit_one[0][k], digit_two[0][k], digit_negative[0][k])) << (2 * k);
    end
    real_rows[16] = ROW_OFFSETS | 32'(spread(digit_negative[0]));
    real_rows[17] = 32'(spread(~digit_negative[1]));
    imag_rows[16] = ROW_OFFSETS | 32'(spread(digit_negative[1]));
    imag_rows[17] = 32'(spread(digit_negative[0]));
  end

  // stage 1: partial products, reduced from 18 rows to 4
  logic [3:0][31:0] real_1;
  logic [3:0][31:0] imag_1;
  logic [5:0]       shift_1;

  always_ff @(posedge clk) begin
    real_1 <= reduce_18_to_4(real_rows);
    imag_1 <= reduce_18_to_4(imag_rows);
    shift_1 <= coefficient[37:32];
  end

  // stage 2: from 4 rows to 2
  logic [1:0][31:0] real_2;
  logic [1:0][31:0] imag_2;
  logic [5:0]       shift_2;

  always_ff @(posedge clk) begin
    real_2 <= reduce_4_to_2(real_1);
    imag_2 <= reduce_4_to_2(imag_1);
    shift_2 <= shift_1;
  end

  // stage 3: segments 10:0, 21:11 and 31:22, the upper two for both carries in
  logic [11:0] real_low;
  logic [11:0] real_middle [2];
  logic [9:0]  real_high [2];
  logic [11:0] imag_low;
  logic [11:0] imag_middle [2];
  logic [9:0]  imag_high [2];
  logic [5:0]  shift_3;

  always_ff @(posedge clk) begin
    real_low <= 12'(real_2[0][10:0]) + 12'(real_2[1][10:0]);
    imag_low <= 12'(imag_2[0][10:0]) + 12'(imag_2[1][10:0]);
    for (int c = 0; c < 2; c++) begin
      real_middle[c] <= 12'(real_2[0][21:11]) + 12'(real_2[1][21:11]) + 12'(c);
      real_high[c] <= real_2[0][31:22] + real_2[1][31:22] + 10'(c);
      imag_middle[c] <= 12'(imag_2[0][21:11]) + 12'(imag_2[1][21:11]) + 12'(c);
      imag_high[c] <= imag_2[0][31:22] + imag_2[1][31:22] + 10'(c);
    end
    shift_3 <= shift_2;
  end

  // stage 4: pI and pQ
  logic signed [30:0] real_sum;
  logic signed [30:0] imag_sum;
  logic [5:0]         shift_4;
  logic [11:0]        real_middle_sum;
  logic [11:0]        imag_middle_sum;

  assign real_middle_sum = real_middle[real_low[11]];
  assign imag_middle_sum = imag_middle[imag_low[11]];

  always_ff @(posedge clk) begin
    real_sum <= 31'({real_high[real_middle_sum[11]], real_middle_sum[10:0], real_low[10:0]});
    imag_sum <= 31'({imag_high[imag_middle_sum[11]], imag_middle_sum[10:0], imag_low[10:0]});
    shift_4 <= shift_3;
  end

  // stage 5: shift by sh and saturate to 14 bits
  logic signed [30:0] real_shifted;
  logic signed [30:0] imag_shifted;

  assign real_shifted = real_sum >>> shift_4;
  assign imag_shifted = imag_sum >>> shift_4;

  always_ff @(posedge clk) begin
    out_i <= saturate(real_shifted);
    out_q <= saturate(imag_shifted);
  end

  // valid
  logic [3:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      out_valid <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[2:0], in_valid};
      out_valid <= valid_pipe[3];
    end
  end

  // d x for one Booth digit, as the word w with its top bit inverted (w - 2^15 + n is d x)
  function automatic logic [15:0] partial_row(input logic signed [13:0] x, input logic one, input logic two,
                                              input logic negative);
    logic [15:0] wide;
    logic [15:0] selected;
    wide = 16'(x);
    selected = ({16{one}} & wide) | ({16{two}} & {wide[14:0], 1'b0});
    partial_row = (selected ^ {16{negative}}) ^ 16'h8000;
  endfunction

  function automatic logic booth_two(input logic [1:0] pair, input logic below);
    return (pair[1] && !pair[0] && !below) || (!pair[1] && pair[0] && below);
  endfunction

  // digit k's negation bit at bit 2k, its weight 4^k
  function automatic logic [15:0] spread(input logic [7:0] negative);
    logic [15:0] bits;
    bits = '0;
    for (int k = 0; k < 8; k++) begin
      bits[2*k] = negative[k];
    end
    return bits;
  endfunction

  function automatic logic [31:0] carry_save_sum(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [31:0] carry_save_carry(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // 18 rows to 12, 8, 6 and 4, keeping each level's leftover rows for the next
  function automatic logic [3:0][31:0] reduce_18_to_4(input logic [17:0][31:0] rows);
    logic [11:0][31:0] level_1;
    logic [7:0][31:0]  level_2;
    logic [5:0][31:0]  level_3;
    logic [3:0][31:0]  result;
    for (int g = 0; g < 6; g++) begin
      level_1[2*g] = carry_save_sum(rows[3*g], rows[3*g+1], rows[3*g+2]);
      level_1[2*g+1] = carry_save_carry(rows[3*g], rows[3*g+1], rows[3*g+2]);
    end
    for (int g = 0; g < 4; g++) begin
      level_2[2*g] = carry_save_sum(level_1[3*g], level_1[3*g+1], level_1[3*g+2]);
      level_2[2*g+1] = carry_save_carry(level_1[3*g], level_1[3*g+1], level_1[3*g+2]);
    end
    for (int g = 0; g < 2; g++) begin
      level_3[2*g] = carry_save_sum(level_2[3*g], level_2[3*g+1], level_2[3*g+2]);
      level_3[2*g+1] = carry_save_carry(level_2[3*g], level_2[3*g+1], level_2[3*g+2]);
    end
    level_3[4] = level_2[6];
    level_3[5] = level_2[7];
    for (int g = 0; g < 2; g++) begin
      result[2*g] = carry_save_sum(level_3[3*g], level_3[3*g+1], level_3[3*g+2]);
      result[2*g+1] = carry_save_carry(level_3[3*g], level_3[3*g+1], level_3[3*g+2]);
    end
    return result;
  endfunction

  function automatic logic [1:0][31:0] reduce_4_to_2(input logic [3:0][31:0] rows);
    logic [1:0][31:0] level_1;
    logic [1:0][31:0] result;
    level_1[0] = carry_save_sum(rows[0], rows[1], rows[2]);
    level_1[1] = carry_save_carry(rows[0], rows[1], rows[2]);
    result[0] = carry_save_sum(level_1[0], level_1[1], rows[3]);
    result[1] = carry_save_carry(level_1[0], level_1[1], rows[3]);
    return result;
  endfunction

  function automatic logic signed [13:0] saturate(input logic signed [30:0] value);
    if (value > 31'sd8191) begin
      return 14'sd8191;
    end
    if (value < -31'sd8192) begin
      return -14'sd8192;
    end
    return value[13:0];
  endfunction

endmodule
