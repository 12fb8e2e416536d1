// Order decision of one minislot. It takes log2q8 of the noise sum and the pilot and data counts,
// then reads the twelve error sums back from the error-sum memories one per cycle and tests each
// order against the floor and the pilot-noise limit. The lowest consistent order wins, found in a
// fixed schedule of 21 cycles through one shared two-stage log2q8 unit.
module oba_decision (
  input  logic         clk,
  input  logic         rst_n,

  // minislot
  input  logic         start,
  input  logic [31:0]  noise_sum,
  input  logic [9:0]   pilots,
  input  logic [9:0]   data,
  input  logic [9:0]   margin,
  input  logic [15:0]  floor_level,

  // error-sum memories
  output logic         read_enable,
  output logic         read_word,
  input  logic [127:0] read_data,

  // result
  output logic         done,
  output logic [3:0]   order
);

  // log2q8 for constants
  function automatic int log2_fixed(input int value);
    int lut [16];
    int msb;
    logic [3:0] fraction;
    lut = '{0, 22, 44, 63, 82, 100, 118, 134, 150, 165, 179, 193, 207, 220, 232, 244};
    msb = 0;
    for (int b = 0; b < 31; b++) begin
      if (value >= (1 << b)) begin
        msb = b;
      end
    end
    fraction = (msb >= 4) ? 4'(value >> (msb - 4)) : 4'(value << (4 - msb));
    log2_fixed = 256 * msb + lut[fraction];
  endfunction

  // log2q8(16 E(k)), order 1 first
  localparam int NOISE_SCALE [12] = '{
    log2_fixed(16 * 1),   log2_fixed(16 * 2),   log2_fixed(16 * 6),    log2_fixed(16 * 10),
    log2_fixed(16 * 20),  log2_fixed(16 * 42),  log2_fixed(16 * 82),   log2_fixed(16 * 170),
    log2_fixed(16 * 330), log2_fixed(16 * 682), log2_fixed(16 * 1322), log2_fixed(16 * 2730)
  };

  // schedule
  logic       active;
  logic [4:0] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      step <= '0;
    end else if (start) begin
      active <= 1'b1;
      step <= '0;
    end else if (active) begin
      active <= (step != 5'd20);
      step <= step + 5'd1;
    end
  end

  assign done = active && (step == 5'd20);

  // sum reads: order k is read in step k and reaches the log unit in step k + 2
  logic [2:0]  read_sum;
  logic [2:0]  arrived_sum;
  logic [20:0] error_sum;

  assign read_enable = active && (step >= 5'd1) && (step <= 5'd12);
  assign read_word = (step >= 5'd7);
  assign read_sum = (step >= 5'd7) ? 3'(step - 5'd7) : 3'(step - 5'd1);

  always_ff @(posedge clk) begin
    arrived_sum <= read_sum;
    error_sum <= read_data[21 * arrived_sum +: 21];
  end

  // shared log2q8, two cycles: noise sum, pilots, data, then the error sums
  logic [31:0] log2_input;
  logic [12:0] log2_result;
  logic        log2_zero;

  always_comb begin
    case (step)
      5'd0:    log2_input = noise_sum;
      5'd1:    log2_input = 32'(pilots);
      5'd2:    log2_input = 32'(data);
      default: log2_input = 32'(error_sum);
    endcase
  end

  oba_log2_staged #(.WIDTH(32)) u_log2 (
    .clk   (clk),
    .value (log2_input),
    .log   (log2_result),
    .zero  (log2_zero)
  );

  // Logarithms of nonzero values lie in [0, 7924] and every difference below in [-8192, 8191], so
  // 14 bits hold them; a zero error sum, noise sum or data count is decided by its flag instead.
  // Each add is registered as its low seven bits with their carry and the upper half for either
  // carry, and each compare as its halves, so the carry chains stay seven bits long.
  typedef struct packed {
    logic [7:0] low;
    logic [6:0] high_0;
    logic [6:0] high_1;
  } split_t;

  typedef struct packed {
    logic high_less;
    logic high_equal;
    logic low_not_above;
  } comparison_t;

  function automatic split_t split_sum(input logic [13:0] a, input logic [13:0] b, input logic carry_in);
    split_sum.low = {1'b0, a[6:0]} + {1'b0, b[6:0]} + 8'(carry_in);
    split_sum.high_0 = a[13:7] + b[13:7];
    split_sum.high_1 = a[13:7] + b[13:7] + 7'd1;
  endfunction

  function automatic logic [13:0] joined(input split_t value);
    joined = {value.low[7] ? value.high_1 : value.high_0, value.low[6:0]};
  endfunction

  function automatic comparison_t compared(input logic [13:0] a, input logic [13:0] b);
    compared.high_less = $signed(a[13:7]) < $signed(b[13:7]);
    compared.high_equal = (a[13:7] == b[13:7]);
    compared.low_not_above = (a[6:0] <= b[6:0]);
  endfunction

  function automatic logic not_above(input comparison_t value);
    not_above = value.high_less || (value.high_equal && value.low_not_above);
  endfunction

  // per-minislot terms
  logic        noise_present;
  logic        data_present;
  logic [12:0] log_noise;
  logic [12:0] log_data;
  split_t      noise_difference;
  split_t      noise_offset;
  logic [13:0] noise_level;
  logic [13:0] margin_offset;
  logic [13:0] floor_limit;

  always_ff @(posedge clk) begin
    margin_offset <= 14'(margin) - 14'd3584;
    if ($signed(floor_level) > 16'sd8191) begin
      floor_limit <= 14'h1fff;
    end else if ($signed(floor_level) < -16'sd8192) begin
      floor_limit <= 14'h2000;
    end else begin
      floor_limit <= floor_level[13:0];
    end
  end

  always_ff @(posedge clk) begin
    if (step == 5'd2) begin
      log_noise <= log2_result;
      noise_present <= !log2_zero;
    end
    if (step == 5'd3) begin
      noise_difference <= split_sum({1'b0, log_noise}, ~{1'b0, log2_result}, 1'b1);
    end
    if (step == 5'd4) begin
      log_data <= log2_result;
      data_present <= !log2_zero;
      noise_offset <= split_sum(joined(noise_difference), margin_offset, 1'b0);
    end
    if (step == 5'd5) begin
      noise_level <= joined(noise_offset);
    end
  end

  // Order k: Lerr in step k + 4, the floor test and Lerr - log2q8(16 E(k)) in step k + 5, the noise
  // test in step k + 6 and the winner in step k + 7.
  logic [3:0]  level_order [3];
  logic [2:0]  zero_sum;
  split_t      error_level;
  logic [13:0] noise_scale;
  comparison_t floor_comparison;
  logic        below_floor;
  split_t      scaled_level;
  comparison_t noise_comparison;
  logic        consistent;
  logic [3:0]  winner;

  always_ff @(posedge clk) begin
    zero_sum <= {zero_sum[1:0], log2_zero};
    level_order[0] <= 4'(step - 5'd4);
    level_order[1] <= level_order[0];
    level_order[2] <= level_order[1];
    noise_scale <= ~14'(NOISE_SCALE[4'(step - 5'd5)]);
    error_level <= split_sum({1'b0, log2_result}, ~{1'b0, log_data}, 1'b1);
    floor_comparison <= compared(joined(error_level), floor_limit);
    scaled_level <= split_sum(joined(error_level), noise_scale, 1'b1);
    below_floor <= not_above(floor_comparison);
    noise_comparison <= compared(joined(scaled_level), noise_level);
  end

  assign consistent = zero_sum[2] || below_floor || (noise_present && not_above(noise_comparison));

  always_ff @(posedge clk) begin
    if (start) begin
      winner <= '0;
    end else if ((step >= 5'd8) && (step <= 5'd19) && consistent && (winner == 4'd0)) begin
      winner <= level_order[2];
    end
  end

  assign order = data_present ? winner : 4'd0;

endmodule
