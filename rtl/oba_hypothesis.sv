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

  // the slicers' errors for a group leave from phase 8 to phase 7 of the next period
  logic [LANES-1:0] result_mask;
  logic             result_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_mask <= '0;
      result_last <= 1'b0;
    end else if (phase == 4'd7) begin
      result_mask <= lane_active ? lane_mask : '0;
      result_last <= lane_active && lane_last;
    end
  end

  // lane sum
  logic [12:0] lane_sum;
  logic [12:0] group_sum;
  logic        group_last;

  always_comb begin
    lane_sum = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_sum = lane_sum + (result_mask[l] ? 13'(lane_error[l]) : 13'd0);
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

  // Twelve rotating accumulators, one per order. A minislot holds at most 576 entries of at most
  // 512 each, so the 21-bit sums cannot saturate.
  logic [20:0] accumulator [12];
  logic [20:0] accumulated;
  logic        emit_valid;
  logic [20:0] emit_sum;

  assign accumulated = accumulator[0] + 21'(group_sum);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulator <= '{default: '0};
    end else begin
      for (int k = 0; k < 11; k++) begin
        accumulator[k] <= accumulator[k + 1];
      end
      accumulator[11] <= group_last ? 21'd0 : accumulated;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_valid <= 1'b0;
    end else begin
      emit_valid <= group_last;
    end
  end

  always_ff @(posedge clk) begin
    if (group_last) begin
      emit_sum <= accumulated;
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

  // noise sum of the pilots
  logic               noise_valid [6];
  logic               noise_pilot [6];
  logic               noise_last [6];
  logic signed [14:0] offset_i;
  logic signed [13:0] offset_q;
  logic [15:0]        low_square_i;
  logic signed [14:0] cross_i;
  logic [10:0]        high_square_i;
  logic [15:0]        low_square_q;
  logic signed [13:0] cross_q;
  logic [10:0]        high_square_q;
  logic signed [25:0] partial_i;
  logic signed [25:0] partial_q;
  logic [10:0]        high_i;
  logic [10:0]        high_q;
  logic [26:0]        square_i;
  logic [26:0]        square_q;
  logic [8:0]         square_low;
  logic [12:0]        square_high_i;
  logic [12:0]        square_high_q;
  logic [21:0]        noise_term;
  logic [31:0]        noise_accumulator;
  logic [31:0]        noise_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      noise_valid <= '{default: 1'b0};
    end else begin
      noise_valid[0] <= sample_valid;
      for (int s = 1; s < 6; s++) begin
        noise_valid[s] <= noise_valid[s - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    noise_pilot[0] <= sample_pilot;
    noise_last[0] <= sample_last;
    for (int s = 1; s < 6; s++) begin
      noise_pilot[s] <= noise_pilot[s - 1];
      noise_last[s] <= noise_last[s - 1];
    end
  end

  // (yI - 1024) and yQ, each squared from a signed high part and an unsigned low byte
  always_ff @(posedge clk) begin
    offset_i <= 15'($signed(sample_i)) - 15'sd1024;
    offset_q <= $signed(sample_q);
  end

  always_ff @(posedge clk) begin
    low_square_i <= offset_i[7:0] * offset_i[7:0];
    cross_i <= $signed(offset_i[14:8]) * $signed({1'b0, offset_i[7:0]});
    high_square_i <= 11'($signed(offset_i[14:8]) * $signed(offset_i[14:8]));
    low_square_q <= offset_q[7:0] * offset_q[7:0];
    cross_q <= $signed(offset_q[13:8]) * $signed({1'b0, offset_q[7:0]});
    high_square_q <= 11'($signed(offset_q[13:8]) * $signed(offset_q[13:8]));
  end

  always_ff @(posedge clk) begin
    partial_i <= 26'(low_square_i) + 26'(cross_i <<< 9);
    partial_q <= 26'(low_square_q) + 26'(cross_q <<< 9);
    high_i <= high_square_i;
    high_q <= high_square_q;
  end

  always_ff @(posedge clk) begin
    square_i <= 27'(partial_i) + {high_i, 16'd0};
    square_q <= 27'(partial_q) + {high_q, 16'd0};
  end

  always_ff @(posedge clk) begin
    square_low <= 9'((15'(square_i[13:0]) + 15'(square_q[13:0])) >> 6);
    square_high_i <= square_i[26:14];
    square_high_q <= square_q[26:14];
  end

  logic [13:0] square_top;

  assign square_top = 14'(square_high_i) + 14'(square_high_q) + 14'(square_low[8]);

  always_ff @(posedge clk) begin
    noise_term <= noise_pilot[4] ? {square_top, square_low[7:0]} : 22'd0;
  end

  // A minislot's noise sum stays below 2^31 (576 pilots of at most 2^22), so it needs no saturation.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      noise_accumulator <= '0;
    end else if (noise_valid[5]) begin
      noise_accumulator <= noise_last[5] ? 32'd0 : noise_accumulator + 32'(noise_term);
    end
  end

  always_ff @(posedge clk) begin
    if (noise_valid[5] && noise_last[5]) begin
      noise_sum <= noise_accumulator + 32'(noise_term);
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
