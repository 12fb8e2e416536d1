// Hypothesis engine: slices every entry of a minislot at the twelve orders and picks the order.
// Equalized entries are gathered into groups of SLICERS; every twelve cycles a group enters the
// slicers, which run the orders in step, so the lanes' errors are summed per cycle and added into one
// rotating set of twelve accumulators. A group marked last empties the accumulators into the
// error-sum memories, after which the decision reads them back. Pilots add to the noise sum.
module oba_hypothesis
  import oba_pkg::*;
#(
  parameter int LANES = SLICERS
) (
  input  logic         clk,
  input  logic         rst_n,

  // bank geometry
  input  logic         wide,
  input  logic [5:0]   symbols,
  input  logic [6:0]   count,

  // minislot start
  input  logic         start,
  input  logic [5:0]   minislot,
  output logic         ready,

  // minislot under decision, oldest started
  input  logic [5:0]   decide_minislot,
  input  logic [9:0]   decide_pilots,
  input  logic [9:0]   decide_data,
  input  logic [9:0]   margin,
  input  logic [15:0]  floor_level,
  output logic         decision_valid,
  output logic [3:0]   decision_order,

  // bank read port
  output logic         read_request,
  output logic [9:0]   read_address,
  input  logic         read_grant,
  input  logic         read_valid,
  input  logic [127:0] read_data,

  // coefficient read port
  output logic         coef_request,
  output logic [7:0]   coef_address,
  input  logic         coef_grant,
  input  logic         coef_valid,
  input  logic [37:0]  coef_data
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int SLICER_LATENCY = 9;

  // entries
  logic        reader_busy;
  logic        issue;
  logic        issue_last;
  logic        issue_enable;
  logic        sample_valid;
  logic [13:0] sample_i;
  logic [13:0] sample_q;
  logic        sample_pilot;
  logic        sample_last;

  oba_minislot_reader #(.WORDS(2)) u_reader (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .minislot     (minislot),
    .wide         (wide),
    .symbols      (symbols),
    .count        (count),
    .issue_enable (issue_enable),
    .busy         (reader_busy),
    .issue        (issue),
    .issue_last   (issue_last),
    .read_request (read_request),
    .read_address (read_address),
    .read_grant   (read_grant),
    .read_valid   (read_valid),
    .read_data    (read_data),
    .coef_request (coef_request),
    .coef_address (coef_address),
    .coef_grant   (coef_grant),
    .coef_valid   (coef_valid),
    .coef_data    (coef_data),
    .sample_valid (sample_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .sample_pilot (sample_pilot),
    .sample_last  (sample_last)
  );

  assign ready = !reader_busy;

  // group credit: at most two groups between the issue and the lanes
  logic [LANE_BITS-1:0] issue_lane;
  logic [1:0]           groups_waiting;
  logic                 load;

  assign issue_enable = (issue_lane != '0) || (groups_waiting != 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_lane <= '0;
      groups_waiting <= '0;
    end else begin
      if (issue) begin
        issue_lane <= (issue_last || (issue_lane == LANE_BITS'(LANES - 1))) ? '0 : issue_lane + 1'b1;
      end
      groups_waiting <= groups_waiting + 2'(issue && (issue_lane == '0)) - 2'(load);
    end
  end

  // group assembly
  logic [LANE_BITS-1:0] arrive_lane;
  logic [LANES-1:0]     gather_valid;
  logic [LANES-1:0]     gather_pilot;
  logic [13:0]          gather_i [LANES];
  logic [13:0]          gather_q [LANES];
  logic                 gather_complete;
  logic                 gather_last;
  logic                 move;
  logic [LANES-1:0]     arrival;

  assign arrival = sample_valid ? (LANES'(1) << arrive_lane) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_lane <= '0;
      gather_valid <= '0;
      gather_complete <= 1'b0;
    end else begin
      if (sample_valid) begin
        arrive_lane <= (sample_last || (arrive_lane == LANE_BITS'(LANES - 1))) ? '0 : arrive_lane + 1'b1;
      end
      gather_valid <= (move ? '0 : gather_valid) | arrival;
      gather_complete <= (gather_complete && !move) || (sample_valid && (sample_last || (arrive_lane == LANE_BITS'(LANES - 1))));
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (arrival[l]) begin
        gather_i[l] <= sample_i;
        gather_q[l] <= sample_q;
        gather_pilot[l] <= sample_pilot;
      end
    end
    if (sample_valid) begin
      gather_last <= sample_last;
    end
  end

  // group waiting for the lanes
  logic             waiting_valid;
  logic [LANES-1:0] waiting_mask;
  logic             waiting_last;
  logic [13:0]      waiting_i [LANES];
  logic [13:0]      waiting_q [LANES];

  assign move = gather_complete && (!waiting_valid || load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_valid <= 1'b0;
    end else begin
      waiting_valid <= move || (waiting_valid && !load);
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      waiting_mask <= gather_valid & ~gather_pilot;
      waiting_last <= gather_last;
      waiting_i <= gather_i;
      waiting_q <= gather_q;
    end
  end

  // order phase: a group enters the lanes after phase 11 and takes order p + 1 in phase p
  logic [3:0] phase;
  logic [3:0] next_order;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= (phase == 4'd11) ? 4'd0 : phase + 4'd1;
    end
  end

  assign load = (phase == 4'd11) && waiting_valid;
  assign next_order = (phase == 4'd11) ? 4'd1 : phase + 4'd2;

  // lanes
  logic             lane_active;
  logic [LANES-1:0] lane_mask;
  logic             lane_last;
  logic [13:0]      lane_i [LANES];
  logic [13:0]      lane_q [LANES];
  logic [9:0]       lane_error [LANES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_active <= 1'b0;
    end else if (phase == 4'd11) begin
      lane_active <= waiting_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      lane_mask <= waiting_mask;
      lane_last <= waiting_last;
      lane_i <= waiting_i;
      lane_q <= waiting_q;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_slicer
    oba_slicer u_slicer (
      .clk        (clk),
      .next_order (next_order),
      .y_i        (lane_i[l]),
      .y_q        (lane_q[l]),
      .error      (lane_error[l])
    );
  end

  // The slicers' errors for a group leave from phase SLICER_LATENCY to phase SLICER_LATENCY - 1 of
  // the next period; lane_mask still holds the group in the phase before (latency up to 12).
  logic [LANES-1:0] result_mask;
  logic             result_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_mask <= '0;
      result_last <= 1'b0;
    end else if (phase == 4'(SLICER_LATENCY - 1)) begin
      result_mask <= lane_active ? lane_mask : '0;
      result_last <= lane_active && lane_last;
    end
  end

  // lane sum, at most four lanes of at most 512
  logic [11:0] lane_sum;
  logic [11:0] group_sum;
  logic        group_last;

  always_comb begin
    lane_sum = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_sum = lane_sum + (result_mask[l] ? 12'(lane_error[l]) : 12'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_sum <= '0;
      group_last <= 1'b0;
    end else begin
      group_sum <= lane_sum;
      group_last <= result_last;
    end
  end

  // Twelve rotating accumulators, one per order. Each keeps a low part, the carry out of its last
  // low add and a high part that takes that carry on the next turn, so no add is wider than 13 bits.
  // A minislot holds at most 576 entries of at most 512 each, so the 21-bit sums cannot saturate.
  logic [11:0] sum_low [12];
  logic        sum_carry [12];
  logic [8:0]  sum_high [12];
  logic [12:0] low_next;
  logic [8:0]  high_next;

  assign low_next = 13'(sum_low[0]) + 13'(group_sum);
  assign high_next = sum_high[0] + 9'(sum_carry[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_low <= '{default: '0};
      sum_carry <= '{default: 1'b0};
      sum_high <= '{default: '0};
    end else begin
      for (int k = 0; k < 11; k++) begin
        sum_low[k] <= sum_low[k + 1];
        sum_carry[k] <= sum_carry[k + 1];
        sum_high[k] <= sum_high[k + 1];
      end
      sum_low[11] <= group_last ? 12'd0 : low_next[11:0];
      sum_carry[11] <= !group_last && low_next[12];
      sum_high[11] <= group_last ? 9'd0 : high_next;
    end
  end

  // emitted sums, the pending carry added one cycle later
  logic        emit_pending;
  logic [11:0] emit_low;
  logic        emit_carry;
  logic [8:0]  emit_high;
  logic        emit_valid;
  logic [20:0] emit_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_pending <= 1'b0;
      emit_valid <= 1'b0;
    end else begin
      emit_pending <= group_last;
      emit_valid <= emit_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (group_last) begin
      emit_low <= low_next[11:0];
      emit_carry <= low_next[12];
      emit_high <= high_next;
    end
    if (emit_pending) begin
      emit_sum <= {emit_high + 9'(emit_carry), emit_low};
    end
  end

  // error-sum words: orders 1 to 6 at 2r, 7 to 12 at 2r + 1
  logic [20:0] word_sums [6];
  logic [3:0]  emitted;
  logic        write_first;
  logic        write_second;

  always_ff @(posedge clk) begin
    if (emit_valid) begin
      for (int k = 0; k < 5; k++) begin
        word_sums[k] <= word_sums[k + 1];
      end
      word_sums[5] <= emit_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emitted <= '0;
      write_first <= 1'b0;
      write_second <= 1'b0;
    end else begin
      if (emit_valid) begin
        emitted <= (emitted == 4'd11) ? 4'd0 : emitted + 4'd1;
      end
      write_first <= emit_valid && (emitted == 4'd5);
      write_second <= emit_valid && (emitted == 4'd11);
    end
  end

  // Decision reads follow the second write and end long before the next minislot's first write,
  // because a minislot spans at least eight groups of twelve cycles.
  logic         decision_read;
  logic         decision_word;
  logic [127:0] error_read_data;
  logic         memory_enable;
  logic         memory_write;
  logic [6:0]   memory_address;
  logic [127:0] memory_write_data;

  assign memory_write = write_first || write_second;
  assign memory_enable = memory_write || decision_read;
  assign memory_address = {decide_minislot, memory_write ? write_second : decision_word};
  assign memory_write_data = {2'b00, word_sums[5], word_sums[4], word_sums[3], word_sums[2], word_sums[1], word_sums[0]};

  for (genvar i = 0; i < 2; i++) begin : g_error_ram
    oba_sram_128x64 u_ram (
      .clk        (clk),
      .enable     (memory_enable),
      .write      (memory_write),
      .address    (memory_address),
      .write_data (memory_write_data[64 * i +: 64]),
      .read_data  (error_read_data[64 * i +: 64])
    );
  end

  // Noise sum of the pilots. Each of |yI - 1024| and |yQ| splits into five-bit pieces m = 1024 a +
  // 32 b + c, whose six rows of squares and cross products are reduced to a carry-save pair. The
  // pair's floor (S + C) >> 6 is (S >> 6) + (C >> 6) plus the carry out of the low six bits, and it
  // is accumulated in carry-save form; the minislot's sum is then added up in three pieces.
  function automatic logic [63:0] carry_save(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    carry_save = {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  logic               noise_valid [4];
  logic               noise_pilot [4];
  logic               noise_last [4];
  logic signed [14:0] offset [2];
  logic [13:0]        magnitude [2];
  logic [6:0]         square_a [2];
  logic [9:0]         square_b [2];
  logic [9:0]         square_c [2];
  logic [8:0]         product_ab [2];
  logic [8:0]         product_ac [2];
  logic [9:0]         product_bc [2];
  logic [31:0]        term_row [6];
  logic [31:0]        term_level_1 [4];
  logic [31:0]        term_level_2 [2];
  logic [31:0]        term_sum;
  logic [31:0]        term_carry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      noise_valid <= '{default: 1'b0};
    end else begin
      noise_valid[0] <= sample_valid;
      for (int s = 1; s < 4; s++) begin
        noise_valid[s] <= noise_valid[s - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    noise_pilot[0] <= sample_pilot;
    noise_last[0] <= sample_last;
    for (int s = 1; s < 4; s++) begin
      noise_pilot[s] <= noise_pilot[s - 1];
      noise_last[s] <= noise_last[s - 1];
    end
  end

  // offsets and magnitudes
  always_ff @(posedge clk) begin
    offset[0] <= 15'($signed(sample_i)) - 15'sd1024;
    offset[1] <= 15'($signed(sample_q));
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 2; a++) begin
      magnitude[a] <= 14'(offset[a][14] ? -offset[a] : offset[a]);
    end
  end

  // pieces
  always_ff @(posedge clk) begin
    for (int a = 0; a < 2; a++) begin
      square_a[a] <= 7'(magnitude[a][13:10] * magnitude[a][13:10]);
      square_b[a] <= magnitude[a][9:5] * magnitude[a][9:5];
      square_c[a] <= magnitude[a][4:0] * magnitude[a][4:0];
      product_ab[a] <= magnitude[a][13:10] * magnitude[a][9:5];
      product_ac[a] <= magnitude[a][13:10] * magnitude[a][4:0];
      product_bc[a] <= magnitude[a][9:5] * magnitude[a][4:0];
    end
  end

  // m^2 = {a^2, b^2, c^2} + ({ab, bc} << 6) + (ac << 11), pilots only
  always_comb begin
    for (int a = 0; a < 2; a++) begin
      term_row[3 * a] = 32'({square_a[a], square_b[a], square_c[a]});
      term_row[3 * a + 1] = 32'({product_ab[a], product_bc[a], 6'd0});
      term_row[3 * a + 2] = 32'(product_ac[a]) << 11;
    end
    {term_level_1[1], term_level_1[0]} = carry_save(term_row[0], term_row[1], term_row[2]);
    {term_level_1[3], term_level_1[2]} = carry_save(term_row[3], term_row[4], term_row[5]);
    {term_level_2[1], term_level_2[0]} = carry_save(term_level_1[0], term_level_1[1], term_level_1[2]);
  end

  always_ff @(posedge clk) begin
    if (noise_pilot[2]) begin
      {term_carry, term_sum} <= carry_save(term_level_2[0], term_level_2[1], term_level_1[3]);
    end else begin
      {term_carry, term_sum} <= '0;
    end
  end

  // A minislot's noise sum stays below 2^31 (576 pilots of at most 2^22), so it needs no saturation.
  logic        low_carry;
  logic [31:0] partial_level [2];
  logic [31:0] added_sum;
  logic [31:0] added_carry;
  logic [31:0] noise_partial_sum;
  logic [31:0] noise_partial_carry;
  logic [31:0] closed_sum;
  logic [31:0] closed_carry;
  logic [2:0]  resolve_step;
  logic        resolve_carry;
  logic [31:0] noise_sum;

  assign low_carry = 1'((7'(term_sum[5:0]) + 7'(term_carry[5:0])) >> 6);

  always_comb begin
    {partial_level[1], partial_level[0]} = carry_save(noise_partial_sum, noise_partial_carry, term_sum >> 6);
    {added_carry, added_sum} = carry_save(partial_level[0], partial_level[1], term_carry >> 6);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      noise_partial_sum <= '0;
      noise_partial_carry <= '0;
    end else if (noise_valid[3]) begin
      noise_partial_sum <= noise_last[3] ? 32'd0 : added_sum;
      noise_partial_carry <= noise_last[3] ? 32'd0 : (added_carry | 32'(low_carry));
    end
  end

  always_ff @(posedge clk) begin
    if (noise_valid[3] && noise_last[3]) begin
      closed_sum <= added_sum;
      closed_carry <= added_carry | 32'(low_carry);
    end
  end

  // closed pair added in pieces 10:0, 21:11 and 31:22
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resolve_step <= '0;
    end else begin
      resolve_step <= {resolve_step[1:0], noise_valid[3] && noise_last[3]};
    end
  end

  always_ff @(posedge clk) begin
    if (resolve_step[0]) begin
      {resolve_carry, noise_sum[10:0]} <= 12'(closed_sum[10:0]) + 12'(closed_carry[10:0]);
    end
    if (resolve_step[1]) begin
      {resolve_carry, noise_sum[21:11]} <= 12'(closed_sum[21:11]) + 12'(closed_carry[21:11]) + 12'(resolve_carry);
    end
    if (resolve_step[2]) begin
      noise_sum[31:22] <= closed_sum[31:22] + closed_carry[31:22] + 10'(resolve_carry);
    end
  end

  // decision
  oba_decision u_decision (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (write_second),
    .noise_sum   (noise_sum),
    .pilots      (decide_pilots),
    .data        (decide_data),
    .margin      (margin),
    .floor_level (floor_level),
    .read_enable (decision_read),
    .read_word   (decision_word),
    .read_data   (error_read_data),
    .done        (decision_valid),
    .order       (decision_order)
  );

endmodule
