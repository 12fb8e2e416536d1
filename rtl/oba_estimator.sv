// Channel estimator: reads one minislot of the analysed bank through read port 0, sums the pilots of its four column
// groups, gives each empty group the sums of its nearest non-empty neighbour, and derives one coefficient per group.
// Each group is normalized, squared in a shared 12 x 12 multiplier and divided one quotient bit a cycle, while
// carry-save accumulators build a x q and -b x q from the quotient bits. Power, shape and slope come from the same
// values, and the coefficient memory serves two read ports behind the estimator's own writes.
module oba_estimator
  import oba_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  bank_header_t    header,
  input  logic            start,
  input  logic [5:0]      minislot,
  output logic            done,
  output minislot_info_t  info,
  output logic            read_request,
  output logic [9:0]      read_address,
  input  logic            read_grant,
  input  logic            read_valid,
  input  logic [127:0]    read_data,
  input  logic [1:0]      coef_request,
  input  logic [1:0][7:0] coef_address,
  output logic [1:0]      coef_grant,
  output logic [1:0]      coef_valid,
  output logic [63:0]     coef_data
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    SELECT,
    MULTIPLY,
    DIVIDE,
    FINISH
  } phase_t;

  phase_t     phase;
  logic [4:0] step;

  // geometry of the minislot
  logic [5:0] current_minislot;
  logic       wide;
  logic [5:0] symbols;
  logic [8:0] symbol_stride;
  logic [1:0] last_pass;

  always_ff @(posedge clk) begin
    if (start) begin
      current_minislot <= minislot;
      wide <= header.wide;
      symbols <= header.symbols;
      if (header.wide) begin
        symbol_stride <= {header.count, 2'b00};
        last_pass <= 2'd3;
      end else begin
        symbol_stride <= {1'b0, header.count, 1'b0};
        last_pass <= 2'd1;
      end
    end
  end

  // Read issue. A pass reads one bank word per symbol: the word of group k when W is 16, or the word holding groups
  // 2k and 2k + 1 when W is 8.
  logic [5:0] issue_symbol;
  logic [1:0] issue_pass;
  logic [9:0] pass_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_request <= 1'b0;
    end else if (start) begin
      read_request <= 1'b1;
    end else if (read_grant && issue_symbol == symbols - 6'd1 && issue_pass == last_pass) begin
      read_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      issue_symbol <= '0;
      issue_pass <= '0;
      if (header.wide) begin
        pass_address <= {2'b00, minislot, 2'b00};
        read_address <= {2'b00, minislot, 2'b00};
      end else begin
        pass_address <= {3'b000, minislot, 1'b0};
        read_address <= {3'b000, minislot, 1'b0};
      end
    end else if (read_grant) begin
      if (issue_symbol == symbols - 6'd1) begin
        issue_symbol <= '0;
        issue_pass <= issue_pass + 2'd1;
        pass_address <= pass_address + 10'd1;
        read_address <= pass_address + 10'd1;
      end else begin
        issue_symbol <= issue_symbol + 6'd1;
        read_address <= read_address + 10'(symbol_stride);
      end
    end
  end

  // returned words, tagged with their pass
  logic [5:0] return_symbol;
  logic [1:0] return_pass;

  always_ff @(posedge clk) begin
    if (start) begin
      return_symbol <= '0;
      return_pass <= '0;
    end else if (read_valid) begin
      if (return_symbol == symbols - 6'd1) begin
        return_symbol <= '0;
        return_pass <= return_pass + 2'd1;
      end else begin
        return_symbol <= return_symbol + 6'd1;
      end
    end
  end

  // sum stage 1: pilot entries only, in pairs (entries 0 and 1, 2 and 3)
  logic signed [13:0] entry_i [4];
  logic signed [13:0] entry_q [4];
  logic [3:0]         entry_pilot;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      entry_pilot[e] = read_data[32*e+29];
      entry_i[e] = entry_pilot[e] ? $signed(read_data[32*e+:14]) : 14'sd0;
      entry_q[e] = entry_pilot[e] ? $signed(read_data[32*e+14+:14]) : 14'sd0;
    end
  end

  logic               sum1_valid;
  logic               sum1_first;
  logic               sum1_last;
  logic [1:0]         sum1_pass;
  logic signed [14:0] sum1_low_i;
  logic signed [14:0] sum1_low_q;
  logic signed [14:0] sum1_high_i;
  logic signed [14:0] sum1_high_q;
  logic [1:0]         sum1_low_count;
  logic [1:0]         sum1_high_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum1_valid <= 1'b0;
    end else begin
      sum1_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      sum1_first <= return_symbol == 6'd0;
      sum1_last <= return_symbol == symbols - 6'd1;
      sum1_pass <= return_pass;
      sum1_low_i <= 15'(entry_i[0]) + 15'(entry_i[1]);
      sum1_low_q <= 15'(entry_q[0]) + 15'(entry_q[1]);
      sum1_high_i <= 15'(entry_i[2]) + 15'(entry_i[3]);
      sum1_high_q <= 15'(entry_q[2]) + 15'(entry_q[3]);
      sum1_low_count <= 2'(entry_pilot[0]) + 2'(entry_pilot[1]);
      sum1_high_count <= 2'(entry_pilot[2]) + 2'(entry_pilot[3]);
    end
  end

  // sum stage 2: lane A takes the whole word when W is 16, lane B the upper pair when W is 8
  logic               sum2_valid;
  logic               sum2_first;
  logic               sum2_last;
  logic [1:0]         sum2_pass;
  logic signed [15:0] sum2_a_i;
  logic signed [15:0] sum2_a_q;
  logic signed [14:0] sum2_b_i;
  logic signed [14:0] sum2_b_q;
  logic [2:0]         sum2_a_count;
  logic [1:0]         sum2_b_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum2_valid <= 1'b0;
    end else begin
      sum2_valid <= sum1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sum1_valid) begin
      sum2_first <= sum1_first;
      sum2_last <= sum1_last;
      sum2_pass <= sum1_pass;
      sum2_b_i <= sum1_high_i;
      sum2_b_q <= sum1_high_q;
      sum2_b_count <= sum1_high_count;
      if (wide) begin
        sum2_a_i <= 16'(sum1_low_i) + 16'(sum1_high_i);
        sum2_a_q <= 16'(sum1_low_q) + 16'(sum1_high_q);
        sum2_a_count <= 3'(sum1_low_count) + 3'(sum1_high_count);
      end else begin
        sum2_a_i <= 16'(sum1_low_i);
        sum2_a_q <= 16'(sum1_low_q);
        sum2_a_count <= 3'(sum1_low_count);
      end
    end
  end

  // sum stage 3: accumulate the pass, then store it as its group or groups
  logic signed [21:0] lane_a_i;
  logic signed [21:0] lane_a_q;
  logic signed [21:0] lane_b_i;
  logic signed [21:0] lane_b_q;
  logic [7:0]         lane_a_count;
  logic [7:0]         lane_b_count;
  logic signed [21:0] next_a_i;
  logic signed [21:0] next_a_q;
  logic signed [21:0] next_b_i;
  logic signed [21:0] next_b_q;
  logic [7:0]         next_a_count;
  logic [7:0]         next_b_count;

  always_comb begin
    if (sum2_first) begin
      next_a_i = 22'(sum2_a_i);
      next_a_q = 22'(sum2_a_q);
      next_b_i = 22'(sum2_b_i);
      next_b_q = 22'(sum2_b_q);
      next_a_count = 8'(sum2_a_count);
      next_b_count = 8'(sum2_b_count);
    end else begin
      next_a_i = lane_a_i + 22'(sum2_a_i);
      next_a_q = lane_a_q + 22'(sum2_a_q);
      next_b_i = lane_b_i + 22'(sum2_b_i);
      next_b_q = lane_b_q + 22'(sum2_b_q);
      next_a_count = lane_a_count + 8'(sum2_a_count);
      next_b_count = lane_b_count + 8'(sum2_b_count);
    end
  end

  logic signed [21:0] group_i [4];
  logic signed [21:0] group_q [4];
  logic [7:0]         group_count [4];
  logic [9:0]         pilot_total;
  logic               sums_done;

  always_ff @(posedge clk) begin
    if (sum2_valid) begin
      lane_a_i <= next_a_i;
      lane_a_q <= next_a_q;
      lane_b_i <= next_b_i;
      lane_b_q <= next_b_q;
      lane_a_count <= next_a_count;
      lane_b_count <= next_b_count;
    end
    if (sum2_valid && sum2_last) begin
      if (wide) begin
        group_i[sum2_pass] <= next_a_i;
        group_q[sum2_pass] <= next_a_q;
        group_count[sum2_pass] <= next_a_count;
      end else begin
        group_i[{sum2_pass[0], 1'b0}] <= next_a_i;
        group_q[{sum2_pass[0], 1'b0}] <= next_a_q;
        group_count[{sum2_pass[0], 1'b0}] <= next_a_count;
        group_i[{sum2_pass[0], 1'b1}] <= next_b_i;
        group_q[{sum2_pass[0], 1'b1}] <= next_b_q;
        group_count[{sum2_pass[0], 1'b1}] <= next_b_count;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pilot_total <= '0;
    end else if (sum2_valid && wide) begin
      pilot_total <= pilot_total + 10'(sum2_a_count);
    end else if (sum2_valid) begin
      pilot_total <= pilot_total + 10'(sum2_a_count) + 10'(sum2_b_count);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sums_done <= 1'b0;
    end else begin
      sums_done <= sum2_valid && sum2_last && sum2_pass == last_pass;
    end
  end

  // Interpolation. An empty group takes the sums of the nearest non-empty group, the lower one on a tie.
  logic [3:0] empty;
  logic       no_pilots;
  logic [1:0] feed_group;
  logic [1:0] source;

  always_ff @(posedge clk) begin
    if (phase == SELECT && step == 5'd0) begin
      for (int g = 0; g < 4; g++) begin
        empty[g] <= group_count[g] == 8'd0 || (group_i[g] == 22'sd0 && group_q[g] == 22'sd0);
      end
    end
  end

  assign no_pilots = &empty;
  assign feed_group = 2'(step - 5'd1);

  always_comb begin
    source = feed_group;
    case (feed_group)
      2'd0: begin
        if (empty[0]) begin
          source = !empty[1] ? 2'd1 : !empty[2] ? 2'd2 : 2'd3;
        end
      end
      2'd1: begin
        if (empty[1]) begin
          source = !empty[0] ? 2'd0 : !empty[2] ? 2'd2 : 2'd3;
        end
      end
      2'd2: begin
        if (empty[2]) begin
          source = !empty[1] ? 2'd1 : !empty[3] ? 2'd3 : 2'd0;
        end
      end
      default: begin
        if (empty[3]) begin
          source = !empty[2] ? 2'd2 : !empty[1] ? 2'd1 : 2'd0;
        end
      end
    endcase
  end

  // normalize stage 1: magnitudes, ORed because msb(max(|SI|, |SQ|)) is msb(|SI| | |SQ|)
  logic               normal1_valid;
  logic [1:0]         normal1_group;
  logic signed [21:0] normal1_i;
  logic signed [21:0] normal1_q;
  logic [7:0]         normal1_count;
  logic [20:0]        normal1_magnitude;
  logic signed [21:0] source_i;
  logic signed [21:0] source_q;
  logic [20:0]        magnitude_i;
  logic [20:0]        magnitude_q;

  assign source_i = group_i[source];
  assign source_q = group_q[source];
  assign magnitude_i = source_i[21] ? 21'(-source_i) : source_i[20:0];
  assign magnitude_q = source_q[21] ? 21'(-source_q) : source_q[20:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      normal1_valid <= 1'b0;
    end else begin
      normal1_valid <= phase == SELECT && step >= 5'd1 && step <= 5'd4 && !no_pilots;
    end
  end

  always_ff @(posedge clk) begin
    normal1_group <= feed_group;
    normal1_i <= source_i;
    normal1_q <= source_q;
    normal1_count <= group_count[source];
    normal1_magnitude <= magnitude_i | magnitude_q;
  end

  // normalize stage 2: e = msb(m) - 10
  logic               normal2_valid;
  logic [1:0]         normal2_group;
  logic signed [21:0] normal2_i;
  logic signed [21:0] normal2_q;
  logic [7:0]         normal2_count;
  logic signed [4:0]  normal2_exponent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      normal2_valid <= 1'b0;
    end else begin
      normal2_valid <= normal1_valid;
    end
  end

  always_ff @(posedge clk) begin
    normal2_group <= normal1_group;
    normal2_i <= normal1_i;
    normal2_q <= normal1_q;
    normal2_count <= normal1_count;
    normal2_exponent <= $signed(5'(msb_index(34'(normal1_magnitude)))) - 5'sd10;
  end

  // normalize stage 3: a = SI >> e, b = SQ >> e, as a right shift by e + 10 of the sums placed 10 bits up
  logic               normal3_valid;
  logic [1:0]         normal3_group;
  logic [7:0]         normal3_count;
  logic signed [4:0]  normal3_exponent;
  logic signed [11:0] normal3_a;
  logic signed [11:0] normal3_b;
  logic [4:0]         normal_shift;
  logic signed [11:0] shifted_i;
  logic signed [11:0] shifted_q;

  assign normal_shift = 5'(normal2_exponent + 5'sd10);
  assign shifted_i = 12'($signed({normal2_i, 10'b0}) >>> normal_shift);
  assign shifted_q = 12'($signed({normal2_q, 10'b0}) >>> normal_shift);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      normal3_valid <= 1'b0;
    end else begin
      normal3_valid <= normal2_valid;
    end
  end

  always_ff @(posedge clk) begin
    normal3_group <= normal2_group;
    normal3_count <= normal2_count;
    normal3_exponent <= normal2_exponent;
    normal3_a <= shifted_i;
    normal3_b <= shifted_q;
  end

  // normalize stage 4: per-group values for the multiplier, the divider and the accumulators
  logic signed [11:0] group_a [4];
  logic signed [12:0] group_minus_b [4];
  logic [11:0]        group_magnitude_a [4];
  logic [11:0]        group_magnitude_b [4];
  logic signed [4:0]  group_exponent [4];
  logic [7:0]         group_pilots [4];

  always_ff @(posedge clk) begin
    if (normal3_valid) begin
      group_a[normal3_group] <= normal3_a;
      group_minus_b[normal3_group] <= -13'(normal3_b);
      group_magnitude_a[normal3_group] <= normal3_a[11] ? 12'(-normal3_a) : normal3_a;
      group_magnitude_b[normal3_group] <= normal3_b[11] ? 12'(-normal3_b) : normal3_b;
      group_exponent[normal3_group] <= normal3_exponent;
      group_pilots[normal3_group] <= normal3_count;
    end
  end

  // Multiplier operands. Steps 0 to 7 square a and b of each group, steps 8 to 11 form a3 a0, b3 b0, b3 a0 and a3 b0.
  // The sign of b is taken as the inverse of the sign of -b, which is wrong only for b = 0, where the product is 0.
  logic        multiply_issue;
  logic [11:0] multiply_x;
  logic [11:0] multiply_y;
  logic        multiply_negate;
  logic [1:0]  square_group;

  assign multiply_issue = phase == MULTIPLY && step <= 5'd11;
  assign square_group = step[2:1];

  always_comb begin
    multiply_x = group_magnitude_a[square_group];
    multiply_y = group_magnitude_a[square_group];
    multiply_negate = 1'b0;
    case (step)
      5'd8: begin
        multiply_x = group_magnitude_a[3];
        multiply_y = group_magnitude_a[0];
        multiply_negate = group_a[3][11] ^ group_a[0][11];
      end
      5'd9: begin
        multiply_x = group_magnitude_b[3];
        multiply_y = group_magnitude_b[0];
        multiply_negate = group_minus_b[3][12] ^ group_minus_b[0][12];
      end
      5'd10: begin
        multiply_x = group_magnitude_b[3];
        multiply_y = group_magnitude_a[0];
        multiply_negate = !group_minus_b[3][12] ^ group_a[0][11];
      end
      5'd11: begin
        multiply_x = group_magnitude_a[3];
        multiply_y = group_magnitude_b[0];
        multiply_negate = group_a[3][11] ^ !group_minus_b[0][12];
      end
      default: begin
        if (step[0]) begin
          multiply_x = group_magnitude_b[square_group];
          multiply_y = group_magnitude_b[square_group];
        end
      end
    endcase
  end

  // multiplier stage 1: 6 x 6 partial products of the magnitudes
  logic        multiply1_valid;
  logic [3:0]  multiply1_index;
  logic        multiply1_negate;
  logic [11:0] multiply1_hh;
  logic [11:0] multiply1_hl;
  logic [11:0] multiply1_lh;
  logic [11:0] multiply1_ll;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiply1_valid <= 1'b0;
    end else begin
      multiply1_valid <= multiply_issue;
    end
  end

  always_ff @(posedge clk) begin
    multiply1_index <= step[3:0];
    multiply1_negate <= multiply_negate;
    multiply1_hh <= multiply_x[11:6] * multiply_y[11:6];
    multiply1_hl <= multiply_x[11:6] * multiply_y[5:0];
    multiply1_lh <= multiply_x[5:0] * multiply_y[11:6];
    multiply1_ll <= multiply_x[5:0] * multiply_y[5:0];
  end

  // multiplier stage 2: the outer products do not overlap, the middle ones are added
  logic        multiply2_valid;
  logic [3:0]  multiply2_index;
  logic        multiply2_negate;
  logic [23:0] multiply2_outer;
  logic [12:0] multiply2_middle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiply2_valid <= 1'b0;
    end else begin
      multiply2_valid <= multiply1_valid;
    end
  end

  always_ff @(posedge clk) begin
    multiply2_index <= multiply1_index;
    multiply2_negate <= multiply1_negate;
    multiply2_outer <= {multiply1_hh, multiply1_ll};
    multiply2_middle <= 13'(multiply1_hl) + 13'(multiply1_lh);
  end

  // multiplier stage 3: magnitude
  logic        multiply3_valid;
  logic [3:0]  multiply3_index;
  logic        multiply3_negate;
  logic [23:0] multiply3_magnitude;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiply3_valid <= 1'b0;
    end else begin
      multiply3_valid <= multiply2_valid;
    end
  end

  always_ff @(posedge clk) begin
    multiply3_index <= multiply2_index;
    multiply3_negate <= multiply2_negate;
    multiply3_magnitude <= multiply2_outer + {5'b0, multiply2_middle, 6'b0};
  end

  // multiplier stage 4: sign
  logic               multiply4_valid;
  logic [3:0]         multiply4_index;
  logic signed [24:0] multiply4_product;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiply4_valid <= 1'b0;
    end else begin
      multiply4_valid <= multiply3_valid;
    end
  end

  always_ff @(posedge clk) begin
    multiply4_index <= multiply3_index;
    if (multiply3_negate) begin
      multiply4_product <= -$signed({1'b0, multiply3_magnitude});
    end else begin
      multiply4_product <= $signed({1'b0, multiply3_magnitude});
    end
  end

  // D = a^2 + b^2 per group, and the slope products
  logic [23:0]        square_a;
  logic [23:0]        group_power [4];
  logic signed [24:0] slope_product [4];

  always_ff @(posedge clk) begin
    if (multiply4_valid) begin
      if (multiply4_index[3]) begin
        slope_product[multiply4_index[1:0]] <= multiply4_product;
      end else if (!multiply4_index[0]) begin
        square_a <= multiply4_product[23:0];
      end else begin
        group_power[multiply4_index[2:1]] <= square_a + multiply4_product[23:0];
      end
    end
  end

  // z = (a3 + j b3)(a0 - j b0)
  logic signed [25:0] slope_real;
  logic signed [25:0] slope_imag;
  logic [23:0]        slope_dividend;
  logic               slope_negative;
  logic               slope_real_positive;

  always_ff @(posedge clk) begin
    if (phase == DIVIDE && step == 5'd0) begin
      slope_real <= 26'(slope_product[0]) + 26'(slope_product[1]);
      slope_imag <= 26'(slope_product[2]) - 26'(slope_product[3]);
    end
    if (phase == DIVIDE && step == 5'd1) begin
      slope_negative <= slope_imag[25];
      slope_real_positive <= !slope_real[25] && slope_real != 26'sd0;
      slope_dividend <= slope_imag[25] ? 24'(-slope_imag) : slope_imag[23:0];
    end
  end

  // Divisions: q = floor((n << 34) / D) for groups 0 to 3, then floor(|zi| 128 / zr) when zr > 0.
  logic        divide_start;
  logic [4:0]  divide_steps;
  logic [24:0] divide_remainder;
  logic [23:0] divide_divisor;
  logic        divide_step_valid;
  logic        divide_bit;
  logic        divide_done;
  logic [7:0]  divide_quotient;
  logic [1:0]  divide_group;
  logic        dividing_slope;
  logic        slope_ready;
  logic signed [7:0] slope;

  always_comb begin
    divide_start = 1'b0;
    divide_steps = 5'd22;
    divide_remainder = {4'b0, group_pilots[divide_group], 13'b0};
    divide_divisor = group_power[divide_group];
    if (phase == DIVIDE && step == 5'd0) begin
      divide_start = 1'b1;
      divide_remainder = {4'b0, group_pilots[0], 13'b0};
      divide_divisor = group_power[0];
    end
    if (divide_done && !dividing_slope) begin
      if (divide_group != 2'd3) begin
        divide_start = 1'b1;
        divide_remainder = {4'b0, group_pilots[divide_group + 2'd1], 13'b0};
        divide_divisor = group_power[divide_group + 2'd1];
      end else begin
        divide_start = slope_real_positive;
        divide_steps = 5'd8;
        divide_remainder = {1'b0, slope_dividend};
        divide_divisor = slope_real[23:0];
      end
    end
  end

  oba_divider #(
    .WIDTH          (25),
    .QUOTIENT_WIDTH (8),
    .COUNT_BITS     (5)
  ) u_divider (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (divide_start),
    .steps        (divide_steps),
    .remainder_in (divide_remainder),
    .divisor      (divide_divisor),
    .step_valid   (divide_step_valid),
    .quotient_bit (divide_bit),
    .done         (divide_done),
    .quotient     (divide_quotient)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divide_group <= '0;
      dividing_slope <= 1'b0;
      slope_ready <= 1'b0;
    end else if (phase == DIVIDE && step == 5'd0) begin
      divide_group <= '0;
      dividing_slope <= 1'b0;
      slope_ready <= 1'b0;
    end else if (divide_done) begin
      if (dividing_slope) begin
        slope_ready <= 1'b1;
      end else if (divide_group != 2'd3) begin
        divide_group <= divide_group + 2'd1;
      end else begin
        dividing_slope <= 1'b1;
        slope_ready <= !slope_real_positive;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (divide_done && !dividing_slope && divide_group == 2'd3 && !slope_real_positive) begin
      slope <= slope_negative ? -8'sd127 : 8'sd127;
    end else if (divide_done && dividing_slope) begin
      if (divide_quotient[7]) begin
        slope <= slope_negative ? -8'sd127 : 8'sd127;
      end else if (slope_negative) begin
        slope <= -$signed({1'b0, divide_quotient[6:0]});
      end else begin
        slope <= $signed({1'b0, divide_quotient[6:0]});
      end
    end
  end

  // Carry-save accumulators: cI = a q and cQ = -b q, one quotient bit a cycle. They are loaded the cycle after each
  // division starts, the same cycle in which the previous group's sums move to the final adders.
  logic               load_pulse;
  logic               finish_pulse;
  logic [33:0]        save_i;
  logic [33:0]        carry_i;
  logic [33:0]        save_q;
  logic [33:0]        carry_q;
  logic [33:0]        addend_i;
  logic [33:0]        addend_q;
  logic [1:0]         accumulate_group;
  logic [33:0]        shifted_save_i;
  logic [33:0]        shifted_carry_i;
  logic [33:0]        shifted_save_q;
  logic [33:0]        shifted_carry_q;
  logic [33:0]        selected_i;
  logic [33:0]        selected_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_pulse <= 1'b0;
      finish_pulse <= 1'b0;
    end else begin
      load_pulse <= divide_start;
      finish_pulse <= divide_done && !dividing_slope;
    end
  end

  assign shifted_save_i = {save_i[32:0], 1'b0};
  assign shifted_carry_i = {carry_i[32:0], 1'b0};
  assign shifted_save_q = {save_q[32:0], 1'b0};
  assign shifted_carry_q = {carry_q[32:0], 1'b0};
  assign selected_i = divide_bit ? addend_i : '0;
  assign selected_q = divide_bit ? addend_q : '0;

  always_ff @(posedge clk) begin
    if (load_pulse) begin
      save_i <= '0;
      carry_i <= '0;
      save_q <= '0;
      carry_q <= '0;
      addend_i <= 34'(group_a[divide_group]);
      addend_q <= 34'(group_minus_b[divide_group]);
      accumulate_group <= divide_group;
    end else if (divide_step_valid) begin
      save_i <= shifted_save_i ^ shifted_carry_i ^ selected_i;
      carry_i <= {majority(shifted_save_i[32:0], shifted_carry_i[32:0], selected_i[32:0]), 1'b0};
      save_q <= shifted_save_q ^ shifted_carry_q ^ selected_q;
      carry_q <= {majority(shifted_save_q[32:0], shifted_carry_q[32:0], selected_q[32:0]), 1'b0};
    end
  end

  // final add, lower half
  logic        final1_valid;
  logic [1:0]  final1_group;
  logic [17:0] final1_low_i;
  logic [17:0] final1_low_q;
  logic [16:0] final1_save_i;
  logic [16:0] final1_carry_i;
  logic [16:0] final1_save_q;
  logic [16:0] final1_carry_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final1_valid <= 1'b0;
    end else begin
      final1_valid <= finish_pulse;
    end
  end

  always_ff @(posedge clk) begin
    if (finish_pulse) begin
      final1_group <= accumulate_group;
      final1_low_i <= 18'(save_i[16:0]) + 18'(carry_i[16:0]);
      final1_low_q <= 18'(save_q[16:0]) + 18'(carry_q[16:0]);
      final1_save_i <= save_i[33:17];
      final1_carry_i <= carry_i[33:17];
      final1_save_q <= save_q[33:17];
      final1_carry_q <= carry_q[33:17];
    end
  end

  // final add, upper half
  logic               final2_valid;
  logic [1:0]         final2_group;
  logic signed [33:0] final2_i;
  logic signed [33:0] final2_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final2_valid <= 1'b0;
    end else begin
      final2_valid <= final1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (final1_valid) begin
      final2_group <= final1_group;
      final2_i <= {final1_save_i + final1_carry_i + 17'(final1_low_i[17]), final1_low_i[16:0]};
      final2_q <= {final1_save_q + final1_carry_q + 17'(final1_low_q[17]), final1_low_q[16:0]};
    end
  end

  // t: the smallest shift that brings both cI and cQ into 16-bit signed
  logic               trim_valid;
  logic [1:0]         trim_group;
  logic signed [33:0] trim_i;
  logic signed [33:0] trim_q;
  logic [4:0]         trim_shift;
  logic [33:0]        trim_span;
  logic [5:0]         trim_msb;

  assign trim_span = (final2_i ^ {34{final2_i[33]}}) | (final2_q ^ {34{final2_q[33]}});
  assign trim_msb = msb_index(trim_span);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trim_valid <= 1'b0;
    end else begin
      trim_valid <= final2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (final2_valid) begin
      trim_group <= final2_group;
      trim_i <= final2_i;
      trim_q <= final2_q;
      trim_shift <= trim_msb >= 6'd15 ? 5'(trim_msb - 6'd14) : 5'd0;
    end
  end

  // coefficient word and its write
  logic               coef_write;
  logic [7:0]         coef_write_address;
  logic [63:0]        coef_write_data;
  logic [2:0]         coef_writes;
  logic signed [15:0] trimmed_i;
  logic signed [15:0] trimmed_q;
  logic signed [6:0]  output_shift;

  assign trimmed_i = 16'(trim_i >>> trim_shift);
  assign trimmed_q = 16'(trim_q >>> trim_shift);
  assign output_shift = 7'sd24 + 7'(group_exponent[trim_group]) - $signed({2'b00, trim_shift});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_write <= 1'b0;
    end else begin
      coef_write <= trim_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (trim_valid) begin
      coef_write_address <= {current_minislot, trim_group};
      coef_write_data <= {26'b0, output_shift[6] ? 6'd0 : output_shift[5:0], trimmed_q, trimmed_i};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      coef_writes <= '0;
    end else if (coef_write) begin
      coef_writes <= coef_writes + 3'd1;
    end
  end

  // Power: pow_g = log2q8(D) + 512 e - 2 log2q8(n), p their mean, shape_g = clamp((pow_g - p) >> 4).
  logic signed [15:0] log_power;
  logic signed [15:0] log_pilots;
  logic signed [15:0] power_log_power;
  logic signed [15:0] power_log_pilots;
  logic signed [4:0]  power_exponent;
  logic [1:0]         power_group;
  logic signed [15:0] group_log [4];
  logic signed [16:0] power_pair [2];
  logic signed [17:0] power_total;
  logic signed [15:0] power;
  logic signed [7:0]  shape [4];
  logic signed [15:0] shape_difference [4];

  oba_log2 #(
    .WIDTH (24)
  ) u_log_power (
    .value (group_power[step[1:0]]),
    .log   (log_power)
  );

  oba_log2 #(
    .WIDTH (8)
  ) u_log_pilots (
    .value (group_pilots[step[1:0]]),
    .log   (log_pilots)
  );

  always_ff @(posedge clk) begin
    if (phase == DIVIDE && step <= 5'd3) begin
      power_group <= step[1:0];
      power_log_power <= log_power;
      power_log_pilots <= log_pilots;
      power_exponent <= group_exponent[step[1:0]];
    end
    if (phase == DIVIDE && step >= 5'd1 && step <= 5'd4) begin
      group_log[power_group] <= power_log_power + (16'(power_exponent) <<< 9) - (power_log_pilots <<< 1);
    end
    if (phase == DIVIDE && step == 5'd5) begin
      power_pair[0] <= 17'(group_log[0]) + 17'(group_log[1]);
      power_pair[1] <= 17'(group_log[2]) + 17'(group_log[3]);
    end
    if (phase == DIVIDE && step == 5'd6) begin
      power_total <= 18'(power_pair[0]) + 18'(power_pair[1]);
    end
    if (phase == DIVIDE && step == 5'd7) begin
      power <= 16'(power_total >>> 2);
    end
    if (phase == DIVIDE && step == 5'd8) begin
      for (int g = 0; g < 4; g++) begin
        shape[g] <= clamp_shape(shape_difference[g]);
      end
    end
  end

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      shape_difference[g] = (group_log[g] - power) >>> 4;
    end
  end

  // phase sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      step <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      step <= step == 5'd31 ? step : step + 5'd1;
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= READ;
          end
        end
        READ: begin
          if (sums_done) begin
            phase <= SELECT;
            step <= '0;
          end
        end
        SELECT: begin
          if (step == 5'd1 && no_pilots) begin
            phase <= FINISH;
          end else if (step == 5'd7) begin
            phase <= MULTIPLY;
            step <= '0;
          end
        end
        MULTIPLY: begin
          if (step == 5'd15) begin
            phase <= DIVIDE;
            step <= '0;
          end
        end
        DIVIDE: begin
          if (step >= 5'd9 && slope_ready && coef_writes == 3'd4) begin
            phase <= FINISH;
          end
        end
        default: begin
          phase <= IDLE;
          done <= 1'b1;
        end
      endcase
    end
  end

  // Minislot results. The registers behind them change only after the next start, so they hold without a copy.
  always_comb begin
    info.no_pilots = no_pilots;
    info.pilots = pilot_total;
    info.data = (wide ? {symbols, 4'b0} : {1'b0, symbols, 3'b0}) - pilot_total;
    if (no_pilots) begin
      info.power = '0;
      info.slope = '0;
      info.shape = '0;
    end else begin
      info.power = power;
      info.slope = slope;
      info.shape = {shape[3], shape[2], shape[1], shape[0]};
    end
  end

  // Coefficient memory. Writes take the cycle; otherwise port 1 (MER) goes before port 0 (engine).
  logic        ram_enable;
  logic [7:0]  ram_address;
  logic [63:0] ram_read_data;
  logic [1:0]  coef_grant_1;

  assign coef_grant[1] = !coef_write && coef_request[1];
  assign coef_grant[0] = !coef_write && !coef_request[1] && coef_request[0];
  assign ram_enable = coef_write || coef_request != 2'b00;

  always_comb begin
    if (coef_write) begin
      ram_address = coef_write_address;
    end else if (coef_request[1]) begin
      ram_address = coef_address[1];
    end else begin
      ram_address = coef_address[0];
    end
  end

  oba_sram_256x64 u_coef_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (coef_write),
    .address    (ram_address),
    .write_data (coef_write_data),
    .read_data  (ram_read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_grant_1 <= '0;
      coef_valid <= '0;
    end else begin
      coef_grant_1 <= coef_grant;
      coef_valid <= coef_grant_1;
    end
  end

  always_ff @(posedge clk) begin
    if (coef_grant_1 != 2'b00) begin
      coef_data <= ram_read_data;
    end
  end

  function automatic logic [5:0] msb_index(input logic [33:0] value);
    logic [33:0] above;
    above[33] = 1'b0;
    for (int k = 32; k >= 0; k--) begin
      above[k] = above[k+1] | value[k+1];
    end
    msb_index = '0;
    for (int k = 0; k < 34; k++) begin
      msb_index = msb_index | ({6{value[k] & ~above[k]}} & 6'(k));
    end
  endfunction

  function automatic logic [32:0] majority(input logic [32:0] x, input logic [32:0] y, input logic [32:0] z);
    return (x & y) | (x & z) | (y & z);
  endfunction

  function automatic logic signed [7:0] clamp_shape(input logic signed [15:0] value);
    if (value > 16'sd127) begin
      return 8'sd127;
    end
    if (value < -16'sd128) begin
      return -8'sd128;
    end
    return value[7:0];
  endfunction

endmodule
