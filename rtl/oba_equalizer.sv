// Equalizer, latency 5: in_valid, in_i, in_q, coefficient (64-bit word) in; out_valid, out_i (yI), out_q (yQ) out.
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

  // Each 14 x 16 product x c is split as x = xh 2^7 + xl and c = ch 2^8 + cl, with xh and ch signed and xl and cl
  // unsigned, so no partial product is larger than 8 x 9. Products 0 to 3 are i cI, q cQ, i cQ and q cI.

  logic signed [13:0] operand_x [4];
  logic signed [15:0] operand_c [4];

  assign operand_x[0] = in_i;
  assign operand_x[1] = in_q;
  assign operand_x[2] = in_i;
  assign operand_x[3] = in_q;
  assign operand_c[0] = coefficient[15:0];
  assign operand_c[1] = coefficient[31:16];
  assign operand_c[2] = coefficient[31:16];
  assign operand_c[3] = coefficient[15:0];

  // stage 1: partial products
  logic signed [14:0] product_hh [4];
  logic signed [15:0] product_hl [4];
  logic signed [15:0] product_lh [4];
  logic [14:0]        product_ll [4];
  logic [5:0]         shift_1;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      product_hh[p] <= $signed(operand_x[p][13:7]) * $signed(operand_c[p][15:8]);
      product_hl[p] <= $signed(operand_x[p][13:7]) * $signed({1'b0, operand_c[p][7:0]});
      product_lh[p] <= $signed({1'b0, operand_x[p][6:0]}) * $signed(operand_c[p][15:8]);
      product_ll[p] <= operand_x[p][6:0] * operand_c[p][7:0];
    end
    shift_1 <= coefficient[37:32];
  end

  // stage 2: pI = i cI - q cQ and pQ = i cQ + q cI, by partial product
  logic signed [15:0] real_hh;
  logic signed [16:0] real_hl;
  logic signed [16:0] real_lh;
  logic signed [16:0] real_ll;
  logic signed [15:0] imag_hh;
  logic signed [16:0] imag_hl;
  logic signed [16:0] imag_lh;
  logic signed [16:0] imag_ll;
  logic [5:0]         shift_2;

  always_ff @(posedge clk) begin
    real_hh <= product_hh[0] - product_hh[1];
    real_hl <= product_hl[0] - product_hl[1];
    real_lh <= product_lh[0] - product_lh[1];
    real_ll <= $signed({2'b00, product_ll[0]}) - $signed({2'b00, product_ll[1]});
    imag_hh <= product_hh[2] + product_hh[3];
    imag_hl <= product_hl[2] + product_hl[3];
    imag_lh <= product_lh[2] + product_lh[3];
    imag_ll <= $signed({2'b00, product_ll[2]}) + $signed({2'b00, product_ll[3]});
    shift_2 <= shift_1;
  end

  // stage 3: outer and middle terms
  logic signed [30:0] real_outer;
  logic signed [24:0] real_middle;
  logic signed [30:0] imag_outer;
  logic signed [24:0] imag_middle;
  logic [5:0]         shift_3;

  always_ff @(posedge clk) begin
    real_outer <= (31'(real_hh) <<< 15) + 31'(real_ll);
    real_middle <= (25'(real_hl) <<< 7) + (25'(real_lh) <<< 8);
    imag_outer <= (31'(imag_hh) <<< 15) + 31'(imag_ll);
    imag_middle <= (25'(imag_hl) <<< 7) + (25'(imag_lh) <<< 8);
    shift_3 <= shift_2;
  end

  // stage 4: pI and pQ
  logic signed [30:0] real_sum;
  logic signed [30:0] imag_sum;
  logic [5:0]         shift_4;

  always_ff @(posedge clk) begin
    real_sum <= real_outer + 31'(real_middle);
    imag_sum <= imag_outer + 31'(imag_middle);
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
