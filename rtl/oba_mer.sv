// MER and burst tracking. Each analysed minislot, in window order, is first checked against the open
// burst (gap, order, power step, slope step); a burst that closes waits for its last errors and its
// attribution scan, then its MER is computed while the next burst already runs. The minislot is then
// re-read at one entry per cycle, equalized and sliced at the burst's order into the error sum EN.
module oba_mer (
  input  logic         clk,
  input  logic         rst_n,

  // bank geometry and limits
  input  logic         wide,
  input  logic [5:0]   symbols,
  input  logic [6:0]   count,
  input  logic [11:0]  power_limit,
  input  logic [7:0]   slope_limit,

  // analysed minislots in window order
  input  logic         minislot_valid,
  output logic         minislot_take,
  input  logic [5:0]   minislot,
  input  logic [3:0]   order,
  input  logic [9:0]   data_count,
  input  logic [15:0]  power,
  input  logic [7:0]   slope,
  input  logic [31:0]  shape,
  input  logic         window_end,
  output logic         reading,
  output logic         window_closed,

  // attribution
  output logic         scan_start,
  output logic [15:0]  scan_power,
  output logic [7:0]   scan_slope,
  output logic [31:0]  scan_shape,
  input  logic         scan_busy,
  input  logic         scan_match,
  input  logic [5:0]   scan_modem,

  // burst record
  output logic         record_valid,
  output logic [5:0]   record_first,
  output logic [5:0]   record_last,
  output logic [3:0]   record_order,
  output logic         record_match,
  output logic [5:0]   record_modem,
  output logic [15:0]  record_mer,
  output logic [15:0]  record_power,
  output logic [7:0]   record_slope,
  output logic [31:0]  record_shape,
  input  logic         record_taken,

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

  localparam int SLICER_LATENCY = 9;

  // minislot control
  typedef enum logic [2:0] {
    IDLE,
    DIFFERENCE,
    LIMIT,
    CHECK,
    CLOSE,
    OPEN,
    READ
  } state_t;

  state_t      state;
  logic        closing_window;
  logic        burst_open;
  logic        drained;
  logic        finalizing;
  logic        reader_busy;
  logic        close_ready;

  logic [5:0]  next_minislot;
  logic [3:0]  next_order;
  logic [9:0]  next_data;
  logic [15:0] next_power;
  logic [7:0]  next_slope;
  logic [31:0] next_shape;

  logic [5:0]  burst_first;
  logic [5:0]  burst_last;
  logic [3:0]  burst_order;
  logic [15:0] previous_power;
  logic [7:0]  previous_slope;
  logic [12:0] burst_data;

  assign minislot_take = (state == IDLE) && minislot_valid && !reader_busy;
  assign close_ready = drained && !scan_busy && !finalizing && !record_valid;
  assign reading = reader_busy || (state != IDLE);
  assign window_closed = window_end && (state == IDLE) && !minislot_valid && !reader_busy
                      && !burst_open && !finalizing && !record_valid;

  always_ff @(posedge clk) begin
    if (minislot_take) begin
      next_minislot <= minislot;
      next_order <= order;
      next_data <= data_count;
      next_power <= power;
      next_slope <= slope;
      next_shape <= shape;
    end
  end

  // Burst close test against the burst's previous minislot. DIFFERENCE registers the power step's
  // low byte with its borrow and the upper half for either borrow; LIMIT applies the step limits.
  logic [8:0]  power_low;
  logic [8:0]  power_high [2];
  logic [16:0] power_step;
  logic [8:0]  slope_step;
  logic [16:0] power_step_magnitude;
  logic [8:0]  slope_step_magnitude;
  logic        step_exceeded;
  logic        close_burst;

  always_ff @(posedge clk) begin
    if (state == DIFFERENCE) begin
      power_low <= {1'b0, next_power[7:0]} - {1'b0, previous_power[7:0]};
      power_high[0] <= 9'($signed(next_power[15:8])) - 9'($signed(previous_power[15:8]));
      power_high[1] <= 9'($signed(next_power[15:8])) - 9'($signed(previous_power[15:8])) - 9'd1;
      slope_step <= 9'($signed(next_slope)) - 9'($signed(previous_slope));
    end
  end

  assign power_step = {power_high[power_low[8]], power_low[7:0]};
  assign power_step_magnitude = power_step[16] ? 17'(-power_step) : power_step;
  assign slope_step_magnitude = slope_step[8] ? 9'(-slope_step) : slope_step;

  always_ff @(posedge clk) begin
    if (state == LIMIT) begin
      step_exceeded <= (power_step_magnitude > 17'(power_limit)) || (slope_step_magnitude > 9'(slope_limit));
    end
  end

  assign close_burst = (next_minislot != burst_last + 6'd1) || (next_order != burst_order) || step_exceeded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      closing_window <= 1'b0;
      burst_open <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (minislot_take) begin
            state <= DIFFERENCE;
          end else if (window_end && burst_open && !minislot_valid && !reader_busy) begin
            state <= CLOSE;
            closing_window <= 1'b1;
          end
        end
        DIFFERENCE: begin
          state <= LIMIT;
        end
        LIMIT: begin
          state <= CHECK;
        end
        CHECK: begin
          if (!burst_open) begin
            state <= OPEN;
          end else if (close_burst) begin
            state <= CLOSE;
          end else begin
            state <= READ;
          end
        end
        CLOSE: begin
          if (close_ready) begin
            burst_open <= 1'b0;
            closing_window <= 1'b0;
            state <= closing_window ? IDLE : OPEN;
          end
        end
        OPEN: begin
          burst_open <= 1'b1;
          state <= READ;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // open burst
  assign scan_start = (state == OPEN);

  always_ff @(posedge clk) begin
    if (state == OPEN) begin
      burst_first <= next_minislot;
      burst_order <= next_order;
      scan_power <= next_power;
      scan_slope <= next_slope;
      scan_shape <= next_shape;
    end
  end

  always_ff @(posedge clk) begin
    if (state == READ) begin
      burst_last <= next_minislot;
      previous_power <= next_power;
      previous_slope <= next_slope;
    end
  end

  always_ff @(posedge clk) begin
    if (state == OPEN) begin
      burst_data <= '0;
    end else if (state == READ) begin
      burst_data <= burst_data + 13'(next_data);
    end
  end

  // re-read, equalize and slice at the burst's order
  logic        issue;
  logic        issue_last;
  logic        sample_valid;
  logic [13:0] sample_i;
  logic [13:0] sample_q;
  logic        sample_pilot;
  logic        sample_last;

  oba_minislot_reader #(.WORDS(2)) u_reader (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (state == READ),
    .minislot     (next_minislot),
    .wide         (wide),
    .symbols      (symbols),
    .count        (count),
    .issue_enable (1'b1),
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

  logic [9:0] slice_error;

  oba_slicer u_slicer (
    .clk        (clk),
    .next_order (burst_order),
    .y_i        (sample_i),
    .y_q        (sample_q),
    .error      (slice_error)
  );

  logic [SLICER_LATENCY-1:0] slice_valid;
  logic [SLICER_LATENCY-1:0] slice_data;
  logic [4:0]                in_flight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid <= '0;
      in_flight <= '0;
    end else begin
      slice_valid <= {slice_valid[SLICER_LATENCY-2:0], sample_valid};
      in_flight <= in_flight + 5'(issue) - 5'(slice_valid[SLICER_LATENCY-1]);
    end
  end

  always_ff @(posedge clk) begin
    slice_data <= {slice_data[SLICER_LATENCY-2:0], !sample_pilot};
  end

  assign drained = !reader_busy && (in_flight == 5'd0);

  // Error sum EN as a low part, the carry out of its last add and a high part that takes the carry
  // with the next add. A burst holds at most 4,096 data entries of at most 512 each, so EN fits 22
  // bits.
  logic [11:0] error_low;
  logic        error_carry;
  logic [9:0]  error_high;
  logic [12:0] error_low_next;

  assign error_low_next = 13'(error_low) + 13'(slice_error);

  always_ff @(posedge clk) begin
    if (state == OPEN) begin
      error_low <= '0;
      error_carry <= 1'b0;
      error_high <= '0;
    end else if (slice_valid[SLICER_LATENCY-1] && slice_data[SLICER_LATENCY-1]) begin
      error_low <= error_low_next[11:0];
      error_carry <= error_low_next[12];
      error_high <= error_high + 10'(error_carry);
    end
  end

  // closed burst
  logic        close_now;
  logic [21:0] closed_error;

  assign close_now = (state == CLOSE) && close_ready;

  always_ff @(posedge clk) begin
    if (close_now) begin
      record_first <= burst_first;
      record_last <= burst_last;
      record_order <= burst_order;
      record_match <= scan_match;
      record_modem <= scan_modem;
      record_power <= scan_power;
      record_slope <= scan_slope;
      record_shape <= scan_shape;
      closed_error <= {error_high + 10'(error_carry), error_low};
    end
  end

  // MER in dB, Q8: ((log2q8(nd x 16 E(k)) - log2q8(EN)) x 771) >> 8
  function automatic logic [11:0] energy(input logic [3:0] order_value);
    case (order_value)
      4'd1:    energy = 12'd1;
      4'd2:    energy = 12'd2;
      4'd3:    energy = 12'd6;
      4'd4:    energy = 12'd10;
      4'd5:    energy = 12'd20;
      4'd6:    energy = 12'd42;
      4'd7:    energy = 12'd82;
      4'd8:    energy = 12'd170;
      4'd9:    energy = 12'd330;
      4'd10:   energy = 12'd682;
      4'd11:   energy = 12'd1322;
      4'd12:   energy = 12'd2730;
      default: energy = 12'd0;
    endcase
  endfunction

  function automatic logic [47:0] carry_save(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c);
    carry_save = {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  // Schedule: nd x E(k) one multiplier bit a step into a carry-save pair in steps 0 to 11, the pair
  // added in two pieces in steps 12 and 13, log2q8(EN) from step 1, log2q8 of the signal from step
  // 14, the ratio in 16, its MER in 17 and 18, and the record in 19.
  logic [4:0]         final_step;
  logic [23:0]        multiplicand;
  logic [11:0]        multiplier;
  logic [23:0]        product_sum;
  logic [23:0]        product_carry;
  logic               signal_carry;
  logic [23:0]        signal_energy;
  logic [27:0]        log2_input;
  logic [12:0]        log_error;
  logic               error_zero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finalizing <= 1'b0;
      final_step <= '0;
      record_valid <= 1'b0;
    end else begin
      if (close_now) begin
        finalizing <= 1'b1;
        final_step <= '0;
      end else if (finalizing) begin
        final_step <= final_step + 5'd1;
        if (final_step == 5'd19) begin
          finalizing <= 1'b0;
          record_valid <= 1'b1;
        end
      end
      if (record_taken) begin
        record_valid <= 1'b0;
      end
    end
  end

  // signal energy nd x E(k), below 2^24
  always_ff @(posedge clk) begin
    if (close_now) begin
      multiplicand <= 24'(burst_data);
      multiplier <= energy(burst_order);
      product_sum <= '0;
      product_carry <= '0;
    end else if (finalizing && (final_step < 5'd12)) begin
      multiplicand <= multiplicand << 1;
      multiplier <= multiplier >> 1;
      {product_carry, product_sum} <= carry_save(product_sum, product_carry, multiplier[0] ? multiplicand : 24'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (final_step == 5'd12) begin
      {signal_carry, signal_energy[11:0]} <= 13'(product_sum[11:0]) + 13'(product_carry[11:0]);
    end
    if (final_step == 5'd13) begin
      signal_energy[23:12] <= product_sum[23:12] + product_carry[23:12] + 12'(signal_carry);
    end
  end

  // shared log2q8, two cycles
  logic [12:0] log2_result;
  logic        log2_zero;

  assign log2_input = (final_step == 5'd14) ? {signal_energy, 4'd0} : 28'(closed_error);

  oba_log2_staged #(.WIDTH(28)) u_log2 (
    .clk   (clk),
    .value (log2_input),
    .log   (log2_result),
    .zero  (log2_zero)
  );

  // Each add is registered as its low eight bits with their carry and the upper half for either
  // carry, and joined in the next step, so the carry chains stay eight bits long.
  typedef struct packed {
    logic [8:0] low;
    logic [6:0] high_0;
    logic [6:0] high_1;
  } split_t;

  function automatic split_t split_sum(input logic [14:0] a, input logic [14:0] b, input logic carry_in);
    split_sum.low = {1'b0, a[7:0]} + {1'b0, b[7:0]} + 9'(carry_in);
    split_sum.high_0 = a[14:8] + b[14:8];
    split_sum.high_1 = a[14:8] + b[14:8] + 7'd1;
  endfunction

  function automatic logic [14:0] joined(input split_t value);
    joined = {value.low[8] ? value.high_1 : value.high_0, value.low[7:0]};
  endfunction

  // Where the MER is not 0 or 0x7FFF, both logarithms lie in [0, 7156], so r fits 14 bits.
  // (r x 771) >> 8 is 3 r + ((3 r) >> 8), at most 21,551 for r >= 0, so the upper clamp never acts.
  split_t      log_ratio;
  logic [14:0] ratio;
  split_t      tripled;
  logic [14:0] triple;
  split_t      scaled;

  assign ratio = joined(log_ratio);
  assign triple = joined(tripled);

  always_ff @(posedge clk) begin
    if (final_step == 5'd3) begin
      log_error <= log2_result;
      error_zero <= log2_zero;
    end
    if (final_step == 5'd16) begin
      log_ratio <= split_sum(15'(log2_result), ~15'(log_error), 1'b1);
    end
    if (final_step == 5'd17) begin
      tripled <= split_sum(ratio, {ratio[13:0], 1'b0}, 1'b0);
    end
    if (final_step == 5'd18) begin
      scaled <= split_sum(triple, triple >> 8, 1'b0);
    end
  end

  always_ff @(posedge clk) begin
    if (finalizing && (final_step == 5'd19)) begin
      if (record_order == 4'd0) begin
        record_mer <= 16'd0;
      end else if (error_zero) begin
        record_mer <= 16'h7fff;
      end else if (ratio[13]) begin
        record_mer <= 16'd0;
      end else begin
        record_mer <= 16'(joined(scaled));
      end
    end
  end

endmodule
