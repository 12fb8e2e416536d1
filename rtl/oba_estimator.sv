// Channel estimator: reads one minislot of the analysed bank through read port 0, sums the pilots of its four column
// groups, gives each empty group the sums of its nearest non-empty neighbour, and derives one coefficient per group.
// Each group is normalized, squared in a shared 12 x 12 multiplier and divided one quotient bit every two cycles,
// while carry-save accumulators build a x q and -b x q from the quotient bits. Power, shape and slope come from the
// same values, and the coefficient memory serves two read ports behind the estimator's own writes.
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

  // Pilot sums in carry-save form. Lane A takes the whole word when W is 16 and the lower pair when W is 8, lane B
  // the upper pair. Each word is added to its lane's save and carry rows, which start afresh on a pass's first word,
  // and the rows are added in two halves after the pass's last word. Index 0 of a lane's rows is i, index 1 is q.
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

  logic [1:0][21:0] entry_rows [4];
  logic [1:0][21:0] upper_rows [2];
  logic [1:0][21:0] lane_save [2];
  logic [1:0][21:0] lane_carry [2];
  logic [1:0][21:0] base_save [2];
  logic [1:0][21:0] base_carry [2];
  logic [7:0]       lane_count [2];
  logic [2:0]       word_count [2];
  logic             return_first;
  logic             return_last;

  assign return_first = return_symbol == 6'd0;
  assign return_last = return_symbol == symbols - 6'd1;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      entry_rows[e][0] = 22'(entry_i[e]);
      entry_rows[e][1] = 22'(entry_q[e]);
    end
    for (int e = 0; e < 2; e++) begin
      upper_rows[e] = wide ? entry_rows[e+2] : '0;
    end
    for (int l = 0; l < 2; l++) begin
      base_save[l] = return_first ? '0 : lane_save[l];
      base_carry[l] = return_first ? '0 : lane_carry[l];
    end
    word_count[0] = 3'(entry_pilot[0]) + 3'(entry_pilot[1]);
    if (wide) begin
      word_count[0] = word_count[0] + 3'(entry_pilot[2]) + 3'(entry_pilot[3]);
    end
    word_count[1] = 3'(entry_pilot[2]) + 3'(entry_pilot[3]);
  end

  logic       accumulate_valid;
  logic       accumulate_last;
  logic [1:0] accumulate_pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulate_valid <= 1'b0;
    end else begin
      accumulate_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      accumulate_last <= return_last;
      accumulate_pass <= return_pass;
      for (int c = 0; c < 2; c++) begin
        {lane_save[0][c], lane_carry[0][c]} <= add_six(base_save[0][c], base_carry[0][c], entry_rows[0][c],
                                                       entry_rows[1][c], upper_rows[0][c], upper_rows[1][c]);
        {lane_save[1][c], lane_carry[1][c]} <= add_four(base_save[1][c], base_carry[1][c], entry_rows[2][c],
                                                        entry_rows[3][c]);
      end
      for (int l = 0; l < 2; l++) begin
        lane_count[l] <= (return_first ? 8'd0 : lane_count[l]) + 8'(word_count[l]);
      end
    end
  end

  // resolve stage 1: lower 11 bits of each sum
  logic             resolve_valid;
  logic [1:0]       resolve_pass;
  logic [1:0][11:0] resolve_low [2];
  logic [1:0][10:0] resolve_save [2];
  logic [1:0][10:0] resolve_carry [2];
  logic [7:0]       resolve_count [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resolve_valid <= 1'b0;
    end else begin
      resolve_valid <= accumulate_valid && accumulate_last;
    end
  end

  always_ff @(posedge clk) begin
    if (accumulate_valid && accumulate_last) begin
      resolve_pass <= accumulate_pass;
      for (int l = 0; l < 2; l++) begin
        for (int c = 0; c < 2; c++) begin
          resolve_low[l][c] <= 12'(lane_save[l][c][10:0]) + 12'(lane_carry[l][c][10:0]);
          resolve_save[l][c] <= lane_save[l][c][21:11];
          resolve_carry[l][c] <= lane_carry[l][c][21:11];
        end
        resolve_count[l] <= lane_count[l];
      end
    end
  end

  // resolve stage 2: upper bits, stored as the pass's group or groups
  logic signed [21:0] lane_i [2];
  logic signed [21:0] lane_q [2];
  logic signed [21:0] group_i [4];
  logic signed [21:0] group_q [4];
  logic [7:0]         group_count [4];
  logic [9:0]         pilot_total;
  logic               sums_done;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      lane_i[l] = {resolve_save[l][0] + resolve_carry[l][0] + 11'(resolve_low[l][0][11]), resolve_low[l][0][10:0]};
      lane_q[l] = {resolve_save[l][1] + resolve_carry[l][1] + 11'(resolve_low[l][1][11]), resolve_low[l][1][10:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (resolve_valid) begin
      if (wide) begin
        group_i[resolve_pass] <= lane_i[0];
        group_q[resolve_pass] <= lane_q[0];
        group_count[resolve_pass] <= resolve_count[0];
      end else begin
        for (int l = 0; l < 2; l++) begin
          group_i[{resolve_pass[0], 1'(l)}] <= lane_i[l];
          group_q[{resolve_pass[0], 1'(l)}] <= lane_q[l];
          group_count[{resolve_pass[0], 1'(l)}] <= resolve_count[l];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pilot_total <= '0;
    end else if (read_valid) begin
      pilot_total <= pilot_total + 10'(entry_pilot[0]) + 10'(entry_pilot[1]) + 10'(entry_pilot[2])
                     + 10'(entry_pilot[3]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sums_done <= 1'b0;
    end else begin
      sums_done <= resolve_valid && resolve_pass == last_pass;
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

  // Normalize. The stages carry the source group's index and read its sums again where needed, since the sums hold
  // still until the next start.
  // stage 1: the source group
  logic       normal1_valid;
  logic [1:0] normal1_group;
  logic [1:0] normal1_source;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      normal1_valid <= 1'b0;
    end else begin
      normal1_valid <= phase == SELECT && step >= 5'd1 && step <= 5'd4 && !no_pilots;
    end
  end

  always_ff @(posedge clk) begin
    normal1_group <= feed_group;
    normal1_source <= source;
  end

  // stage 2: lower 11 bits of |SI| and |SQ|, as the ones' complement plus the sign
  logic               normal2_valid;
  logic [1:0]         normal2_group;
  logic [1:0]         normal2_source;
  logic [11:0]        normal2_low_i;
  logic [11:0]        normal2_low_q;
  logic               sign_i;
  logic               sign_q;

  assign sign_i = group_i[normal1_source][21];
  assign sign_q = group_q[normal1_source][21];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      normal2_valid <= 1'b0;
    end else begin
      normal2_valid <= normal1_valid;
    end
  end

  always_ff @(posedge clk) begin
    normal2_group <= normal1_group;
    normal2_source <= normal1_source;
    normal2_low_i <= 12'(group_i[normal1_source][10:0] ^ {11{sign_i}}) + 12'(sign_i);
    normal2_low_q <= 12'(group_q[normal1_source][10:0] ^ {11{sign_q}}) + 12'(sign_q);
  end

  // stage 3: magnitudes, ORed because msb(max(|SI|, |SQ|)) is msb(|SI| | |SQ|)
  logic               normal3_valid;
  logic [1:0]         normal3_group;
  logic [1:0]         normal3_source;
  logic [20:0]        normal3_magnitude;
  logic [10:0]        upper_i;
  logic [10:0]        upper_q;
  logic [9:0]         high_i;
  logic [9:0]         high_q;

  assign upper_i = group_i[normal2_source][21:11];
  assign upper_q = group_q[normal2_source][21:11];
  assign high_i = (upper_i[9:0] ^ {10{upper_i[10]}}) + 10'(normal2_low_i[11]);
  assign high_q = (upper_q[9:0] ^ {10{upper_q[10]}}) + 10'(normal2_low_q[11]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      normal3_valid <= 1'b0;
    end else begin
      normal3_valid <= normal2_valid;
    end
  end

  always_ff @(posedge clk) begin
    normal3_group <= normal2_group;
    normal3_source <= normal2_source;
    normal3_magnitude <= {high_i, normal2_low_i[10:0]} | {high_q, normal2_low_q[10:0]};
  end

  // stage 4: e = msb(m) - 10
  logic              normal4_valid;
  logic [1:0]        normal4_group;
  logic [1:0]        normal4_source;
  logic signed [4:0] normal4_exponent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      normal4_valid <= 1'b0;
    end else begin
      normal4_valid <= normal3_valid;
    end
  end

  always_ff @(posedge clk) begin
    normal4_group <= normal3_group;
    normal4_source <= normal3_source;
    normal4_exponent <= $signed(5'(msb_index(34'(normal3_magnitude)))) - 5'sd10;
  end

  // stage 5: a = SI >> e, b = SQ >> e, as a right shift by e + 10 of the sums placed 10 bits up
  logic               normal5_valid;
  logic [1:0]         normal5_group;
  logic [7:0]         normal5_count;
  logic signed [4:0]  normal5_exponent;
  logic signed [11:0] normal5_a;
  logic signed [11:0] normal5_b;
  logic [4:0]         normal_shift;
  logic signed [11:0] shifted_i;
  logic signed [11:0] shifted_q;

  assign normal_shift = 5'(normal4_exponent + 5'sd10);
  assign shifted_i = 12'($signed({group_i[normal4_source], 10'b0}) >>> normal_shift);
  assign shifted_q = 12'($signed({group_q[normal4_source], 10'b0}) >>> normal_shift);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      normal5_valid <= 1'b0;
    end else begin
      normal5_valid <= normal4_valid;
    end
  end

  always_ff @(posedge clk) begin
    normal5_group <= normal4_group;
    normal5_count <= group_count[normal4_source];
    normal5_exponent <= normal4_exponent;
    normal5_a <= shifted_i;
    normal5_b <= shifted_q;
  end

  // stage 6: per-group values for the multiplier, the divider and the accumulators
  logic signed [11:0] group_a [4];
  logic signed [12:0] group_minus_b [4];
  logic [11:0]        group_magnitude_a [4];
  logic [11:0]        group_magnitude_b [4];
  logic signed [4:0]  group_exponent [4];
  logic [7:0]         group_pilots [4];

  always_ff @(posedge clk) begin
    if (normal5_valid) begin
      group_a[normal5_group] <= normal5_a;
      group_minus_b[normal5_group] <= -13'(normal5_b);
      group_magnitude_a[normal5_group] <= normal5_a[11] ? 12'(-normal5_a) : normal5_a;
      group_magnitude_b[normal5_group] <= normal5_b[11] ? 12'(-normal5_b) : normal5_b;
      group_exponent[normal5_group] <= normal5_exponent;
      group_pilots[normal5_group] <= normal5_count;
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

  // multiplier stage 0: operands
  logic        multiply0_valid;
  logic [3:0]  multiply0_index;
  logic        multiply0_negate;
  logic [11:0] multiply0_x;
  logic [11:0] multiply0_y;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiply0_valid <= 1'b0;
    end else begin
      multiply0_valid <= multiply_issue;
    end
  end

  always_ff @(posedge clk) begin
    multiply0_index <= step[3:0];
    multiply0_negate <= multiply_negate;
    multiply0_x <= multiply_x;
    multiply0_y <= multiply_y;
  end

  // multiplier stage 1: the twelve rows of the magnitudes' product, reduced to four
  logic              multiply1_valid;
  logic [3:0]        multiply1_index;
  logic              multiply1_negate;
  logic [3:0][23:0]  multiply1_rows;
  logic [11:0][23:0] product_rows;

  always_comb begin
    for (int k = 0; k < 12; k++) begin
      product_rows[k] = 24'(multiply0_x & {12{multiply0_y[k]}}) << k;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiply1_valid <= 1'b0;
    end else begin
      multiply1_valid <= multiply0_valid;
    end
  end

  always_ff @(posedge clk) begin
    multiply1_index <= multiply0_index;
    multiply1_negate <= multiply0_negate;
    multiply1_rows <= reduce_12_to_4(product_rows);
  end

  // multiplier stage 2: four rows to two
  logic             multiply2_valid;
  logic [3:0]       multiply2_index;
  logic             multiply2_negate;
  logic [1:0][23:0] multiply2_rows;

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
    multiply2_rows <= reduce_4_to_2(multiply1_rows);
  end

  // multiplier stage 3: magnitude bits 11:0
  logic        multiply3_valid;
  logic [3:0]  multiply3_index;
  logic        multiply3_negate;
  logic [12:0] multiply3_low;
  logic [11:0] multiply3_high [2];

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
    multiply3_low <= 13'(multiply2_rows[0][11:0]) + 13'(multiply2_rows[1][11:0]);
    multiply3_high[0] <= multiply2_rows[0][23:12];
    multiply3_high[1] <= multiply2_rows[1][23:12];
  end

  // multiplier stage 4: magnitude
  logic        multiply4_valid;
  logic [3:0]  multiply4_index;
  logic        multiply4_negate;
  logic [23:0] multiply4_magnitude;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiply4_valid <= 1'b0;
    end else begin
      multiply4_valid <= multiply3_valid;
    end
  end

  always_ff @(posedge clk) begin
    multiply4_index <= multiply3_index;
    multiply4_negate <= multiply3_negate;
    multiply4_magnitude <= {multiply3_high[0] + multiply3_high[1] + 12'(multiply3_low[12]), multiply3_low[11:0]};
  end

  // D = a^2 + b^2 per group, lower half then upper half, and the terms of zr and zi. A negative term is kept as its
  // ones' complement, and the missing one is added when the terms are summed.
  logic [23:0] square_a;
  logic        square_pending;
  logic [1:0]  square_sum_group;
  logic [12:0] square_low;
  logic [11:0] square_high_a;
  logic [11:0] square_high_b;
  logic [23:0] group_power [4];
  logic [24:0] slope_terms [4];
  logic [3:0]  slope_negative_terms;
  logic        term_negative;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_pending <= 1'b0;
    end else begin
      square_pending <= multiply4_valid && !multiply4_index[3] && multiply4_index[0];
    end
  end

  // zi takes a3 b0 with the opposite sign
  assign term_negative = multiply4_index[1:0] == 2'd3 ? !multiply4_negate : multiply4_negate;

  always_ff @(posedge clk) begin
    if (multiply4_valid) begin
      if (multiply4_index[3]) begin
        slope_terms[multiply4_index[1:0]] <= {1'b0, multiply4_magnitude} ^ {25{term_negative}};
        slope_negative_terms[multiply4_index[1:0]] <= term_negative;
      end else if (!multiply4_index[0]) begin
        square_a <= multiply4_magnitude;
      end else begin
        square_sum_group <= multiply4_index[2:1];
        square_low <= 13'(square_a[11:0]) + 13'(multiply4_magnitude[11:0]);
        square_high_a <= square_a[23:12];
        square_high_b <= multiply4_magnitude[23:12];
      end
    end
    if (square_pending) begin
      group_power[square_sum_group] <= {square_high_a + square_high_b + 12'(square_low[12]), square_low[11:0]};
    end
  end

  // z = (a3 + j b3)(a0 - j b0), whose parts fit in 25 bits: zr and zi in three pieces over steps 0 to 2, then |zi|
  // over steps 3 and 4. The ones missing from negative terms are added at the bottom, so that a piece can carry two
  // into the next. Index 0 of the pieces is zr, index 1 is zi.
  logic [10:0]        slope_low [2];
  logic [9:0]         slope_middle [2];
  logic signed [24:0] slope_real;
  logic signed [24:0] slope_imag;
  logic [12:0]        slope_dividend_low;
  logic [23:0]        slope_dividend;
  logic               slope_negative;
  logic               slope_real_positive;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (phase == DIVIDE && step == 5'd0) begin
        slope_low[p] <= 11'(slope_terms[2*p][8:0]) + 11'(slope_terms[2*p+1][8:0]) + 11'(slope_negative_terms[2*p])
                        + 11'(slope_negative_terms[2*p+1]);
      end
      if (phase == DIVIDE && step == 5'd1) begin
        slope_middle[p] <= 10'(slope_terms[2*p][16:9]) + 10'(slope_terms[2*p+1][16:9]) + 10'(slope_low[p][10:9]);
      end
    end
    if (phase == DIVIDE && step == 5'd2) begin
      slope_real <= {slope_terms[0][24:17] + slope_terms[1][24:17] + 8'(slope_middle[0][9:8]), slope_middle[0][7:0],
                     slope_low[0][8:0]};
      slope_imag <= {slope_terms[2][24:17] + slope_terms[3][24:17] + 8'(slope_middle[1][9:8]), slope_middle[1][7:0],
                     slope_low[1][8:0]};
    end
    if (phase == DIVIDE && step == 5'd3) begin
      slope_negative <= slope_imag[24];
      slope_real_positive <= !slope_real[24] && slope_real != 25'sd0;
      slope_dividend_low <= 13'(slope_imag[11:0] ^ {12{slope_imag[24]}}) + 13'(slope_imag[24]);
    end
    if (phase == DIVIDE && step == 5'd4) begin
      slope_dividend <= {(slope_imag[23:12] ^ {12{slope_negative}}) + 12'(slope_dividend_low[12]),
                         slope_dividend_low[11:0]};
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

  // Carry-save accumulators: cI = a q and cQ = -b q, one quotient bit at a time. They are loaded the cycle after each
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

  // final add, bits 11:0
  logic        final1_valid;
  logic [1:0]  final1_group;
  logic [12:0] final1_low_i;
  logic [12:0] final1_low_q;
  logic [21:0] final1_save_i;
  logic [21:0] final1_carry_i;
  logic [21:0] final1_save_q;
  logic [21:0] final1_carry_q;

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
      final1_low_i <= 13'(save_i[11:0]) + 13'(carry_i[11:0]);
      final1_low_q <= 13'(save_q[11:0]) + 13'(carry_q[11:0]);
      final1_save_i <= save_i[33:12];
      final1_carry_i <= carry_i[33:12];
      final1_save_q <= save_q[33:12];
      final1_carry_q <= carry_q[33:12];
    end
  end

  // final add, bits 22:12
  logic        final2_valid;
  logic [1:0]  final2_group;
  logic [11:0] final2_low_i;
  logic [11:0] final2_low_q;
  logic [11:0] final2_middle_i;
  logic [11:0] final2_middle_q;
  logic [10:0] final2_save_i;
  logic [10:0] final2_carry_i;
  logic [10:0] final2_save_q;
  logic [10:0] final2_carry_q;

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
      final2_low_i <= final1_low_i[11:0];
      final2_low_q <= final1_low_q[11:0];
      final2_middle_i <= 12'(final1_save_i[10:0]) + 12'(final1_carry_i[10:0]) + 12'(final1_low_i[12]);
      final2_middle_q <= 12'(final1_save_q[10:0]) + 12'(final1_carry_q[10:0]) + 12'(final1_low_q[12]);
      final2_save_i <= final1_save_i[21:11];
      final2_carry_i <= final1_carry_i[21:11];
      final2_save_q <= final1_save_q[21:11];
      final2_carry_q <= final1_carry_q[21:11];
    end
  end

  // final add, bits 33:23
  logic               final3_valid;
  logic [1:0]         final3_group;
  logic signed [33:0] final3_i;
  logic signed [33:0] final3_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final3_valid <= 1'b0;
    end else begin
      final3_valid <= final2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (final2_valid) begin
      final3_group <= final2_group;
      final3_i <= {final2_save_i + final2_carry_i + 11'(final2_middle_i[11]), final2_middle_i[10:0],
                   final2_low_i};
      final3_q <= {final2_save_q + final2_carry_q + 11'(final2_middle_q[11]), final2_middle_q[10:0],
                   final2_low_q};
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

  assign trim_span = (final3_i ^ {34{final3_i[33]}}) | (final3_q ^ {34{final3_q[33]}});
  assign trim_msb = msb_index(trim_span);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trim_valid <= 1'b0;
    end else begin
      trim_valid <= final3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (final3_valid) begin
      trim_group <= final3_group;
      trim_i <= final3_i;
      trim_q <= final3_q;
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

  // Power: pow_g = log2q8(D) + 512 e - 2 log2q8(n), p their mean, shape_g = clamp((pow_g - p) >> 4). Groups enter
  // one a step over steps 0 to 3; every wide sum is split into two halves on successive stages or steps.
  logic               log_valid;
  logic [1:0]         log_group;
  logic [23:0]        log_power_value;
  logic [7:0]         log_pilots_value;
  logic signed [4:0]  log_exponent;
  logic signed [15:0] log_power;
  logic signed [15:0] log_pilots;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_valid <= 1'b0;
    end else begin
      log_valid <= phase == DIVIDE && step <= 5'd3;
    end
  end

  always_ff @(posedge clk) begin
    log_group <= step[1:0];
    log_power_value <= group_power[step[1:0]];
    log_pilots_value <= group_pilots[step[1:0]];
    log_exponent <= group_exponent[step[1:0]];
  end

  oba_log2 #(
    .WIDTH (24)
  ) u_log_power (
    .value (log_power_value),
    .log   (log_power)
  );

  oba_log2 #(
    .WIDTH (8)
  ) u_log_pilots (
    .value (log_pilots_value),
    .log   (log_pilots)
  );

  // the logarithms
  logic               power1_valid;
  logic [1:0]         power1_group;
  logic signed [15:0] power1_log_power;
  logic [15:0]        power1_pilots;
  logic signed [4:0]  power1_exponent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      power1_valid <= 1'b0;
    end else begin
      power1_valid <= log_valid;
    end
  end

  always_ff @(posedge clk) begin
    power1_group <= log_group;
    power1_log_power <= log_power;
    power1_pilots <= ~16'(log_pilots <<< 1);
    power1_exponent <= log_exponent;
  end

  // log2q8(D) + 512 e - 2 log2q8(n), with 2 log2q8(n) as its ones' complement plus one: the lower byte, and the
  // upper byte's first two terms, of which 512 e only touches bits 15:9
  logic        power2_valid;
  logic [1:0]  power2_group;
  logic [8:0]  power2_low;
  logic [7:0]  power2_partial;
  logic [7:0]  power2_pilots;
  logic signed [15:0] group_log [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      power2_valid <= 1'b0;
    end else begin
      power2_valid <= power1_valid;
    end
  end

  always_ff @(posedge clk) begin
    power2_group <= power1_group;
    power2_low <= 9'(power1_log_power[7:0]) + 9'(power1_pilots[7:0]) + 9'd1;
    power2_partial <= {power1_log_power[15:9] + 7'(power1_exponent), power1_log_power[8]};
    power2_pilots <= power1_pilots[15:8];
    if (power2_valid) begin
      group_log[power2_group] <= {power2_partial + power2_pilots + 8'(power2_low[8]), power2_low[7:0]};
    end
  end

  // p: the four powers to two rows on step 8, their sum in halves on steps 9 and 10
  logic [21:0]        power_terms [4];
  logic [21:0]        power_rows [2];
  logic [7:0]         power_low;
  logic signed [15:0] power;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      power_terms[g] = 22'(group_log[g]);
    end
  end

  always_ff @(posedge clk) begin
    if (phase == DIVIDE && step == 5'd8) begin
      {power_rows[0], power_rows[1]} <= add_four(power_terms[0], power_terms[1], power_terms[2], power_terms[3]);
    end
    if (phase == DIVIDE && step == 5'd9) begin
      power_low <= 8'((10'(power_rows[0][8:0]) + 10'(power_rows[1][8:0])) >> 2);
    end
    if (phase == DIVIDE && step == 5'd10) begin
      power <= {power_rows[0][17:9] + power_rows[1][17:9] + 9'(power_low[7]), power_low[6:0]};
    end
  end

  // shape: pow_g - p in 16 bits, lower byte on step 11, then the upper byte and the clamp on step 12
  logic [8:0]         difference_low [4];
  logic signed [15:0] difference [4];
  logic signed [7:0]  shape [4];

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      difference[g] = {group_log[g][15:8] + ~power[15:8] + 8'(difference_low[g][8]), difference_low[g][7:0]};
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      if (phase == DIVIDE && step == 5'd11) begin
        difference_low[g] <= 9'(group_log[g][7:0]) + {1'b0, ~power[7:0]} + 9'd1;
      end
      if (phase == DIVIDE && step == 5'd12) begin
        shape[g] <= clamp_shape(difference[g] >>> 4);
      end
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
          end else if (step == 5'd9) begin
            phase <= MULTIPLY;
            step <= '0;
          end
        end
        MULTIPLY: begin
          if (step == 5'd16) begin
            phase <= DIVIDE;
            step <= '0;
          end
        end
        DIVIDE: begin
          if (step >= 5'd13 && slope_ready && coef_writes == 3'd4) begin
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

  // four rows to a save row and a carry row
  function automatic logic [43:0] add_four(input logic [21:0] w, input logic [21:0] x, input logic [21:0] y,
                                           input logic [21:0] z);
    logic [21:0] save;
    logic [21:0] carry;
    save = w ^ x ^ y;
    carry = {(w[20:0] & x[20:0]) | (w[20:0] & y[20:0]) | (x[20:0] & y[20:0]), 1'b0};
    return {save ^ carry ^ z, (save[20:0] & carry[20:0]) | (save[20:0] & z[20:0]) | (carry[20:0] & z[20:0]), 1'b0};
  endfunction

  // six rows to a save row and a carry row
  function automatic logic [43:0] add_six(input logic [21:0] u, input logic [21:0] v, input logic [21:0] w,
                                          input logic [21:0] x, input logic [21:0] y, input logic [21:0] z);
    logic [21:0] first_save;
    logic [21:0] first_carry;
    logic [21:0] second_save;
    logic [21:0] second_carry;
    first_save = u ^ v ^ w;
    first_carry = {(u[20:0] & v[20:0]) | (u[20:0] & w[20:0]) | (v[20:0] & w[20:0]), 1'b0};
    second_save = x ^ y ^ z;
    second_carry = {(x[20:0] & y[20:0]) | (x[20:0] & z[20:0]) | (y[20:0] & z[20:0]), 1'b0};
    return add_four(first_save, first_carry, second_save, second_carry);
  endfunction

  function automatic logic [23:0] save_row(input logic [23:0] x, input logic [23:0] y, input logic [23:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [23:0] carry_row(input logic [23:0] x, input logic [23:0] y, input logic [23:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // 12 rows to 8, 6 and 4, keeping each level's leftover rows for the next
  function automatic logic [3:0][23:0] reduce_12_to_4(input logic [11:0][23:0] rows);
    logic [7:0][23:0] level_1;
    logic [5:0][23:0] level_2;
    logic [3:0][23:0] result;
    for (int g = 0; g < 4; g++) begin
      level_1[2*g] = save_row(rows[3*g], rows[3*g+1], rows[3*g+2]);
      level_1[2*g+1] = carry_row(rows[3*g], rows[3*g+1], rows[3*g+2]);
    end
    for (int g = 0; g < 2; g++) begin
      level_2[2*g] = save_row(level_1[3*g], level_1[3*g+1], level_1[3*g+2]);
      level_2[2*g+1] = carry_row(level_1[3*g], level_1[3*g+1], level_1[3*g+2]);
    end
    level_2[4] = level_1[6];
    level_2[5] = level_1[7];
    for (int g = 0; g < 2; g++) begin
      result[2*g] = save_row(level_2[3*g], level_2[3*g+1], level_2[3*g+2]);
      result[2*g+1] = carry_row(level_2[3*g], level_2[3*g+1], level_2[3*g+2]);
    end
    return result;
  endfunction

  function automatic logic [1:0][23:0] reduce_4_to_2(input logic [3:0][23:0] rows);
    logic [1:0][23:0] level_1;
    logic [1:0][23:0] result;
    level_1[0] = save_row(rows[0], rows[1], rows[2]);
    level_1[1] = carry_row(rows[0], rows[1], rows[2]);
    result[0] = save_row(level_1[0], level_1[1], rows[3]);
    result[1] = carry_row(level_1[0], level_1[1], rows[3]);
    return result;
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
