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

  localparam int SLICER_LATENCY = 8;

  // minislot control
  typedef enum logic [2:0] {
    IDLE,
    DIFFERENCE,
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
  logic [21:0] error_sum;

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

  // burst close test against the burst's previous minislot
  logic signed [16:0] power_step;
  logic signed [8:0]  slope_step;
  logic [16:0]        power_step_magnitude;
  logic [8:0]         slope_step_magnitude;
  logic               close_burst;

  always_ff @(posedge clk) begin
    if (state == DIFFERENCE) begin
      power_step <= 17'($signed(next_power)) - 17'($signed(previous_power));
      slope_step <= 9'($signed(next_slope)) - 9'($signed(previous_slope));
    end
  end

  assign power_step_magnitude = power_step[16] ? 17'(-power_step) : 17'(power_step);
  assign slope_step_magnitude = slope_step[8] ? 9'(-slope_step) : 9'(slope_step);
  assign close_burst = (next_minislot != burst_last + 6'd1)
                    || (next_order != burst_order)
                    || (power_step_magnitude > 17'(power_limit))
                    || (slope_step_magnitude > 9'(slope_limit));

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

  // A burst holds at most 4,096 data entries of at most 512 each, which fits 22 bits.
  always_ff @(posedge clk) begin
    if (state == OPEN) begin
      error_sum <= '0;
    end else if (slice_valid[SLICER_LATENCY-1] && slice_data[SLICER_LATENCY-1]) begin
      error_sum <= error_sum + 22'(slice_error);
    end
  end

  // closed burst
  logic        close_now;
  logic [21:0] closed_error;
  logic [12:0] closed_data;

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
      closed_error <= error_sum;
      closed_data <= burst_data;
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

  logic [2:0]         final_step;
  logic [11:0]        order_energy;
  logic [18:0]        energy_low;
  logic [17:0]        energy_high;
  logic [23:0]        signal_energy;
  logic [27:0]        log2_input;
  logic signed [15:0] log2_result;
  logic signed [15:0] log_signal;
  logic signed [16:0] log_ratio;
  logic signed [26:0] scaled_high;
  logic signed [26:0] scaled_low;
  logic signed [26:0] scaled;

  assign order_energy = energy(record_order);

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
        final_step <= final_step + 3'd1;
        if (final_step == 3'd5) begin
          finalizing <= 1'b0;
          record_valid <= 1'b1;
        end
      end
      if (record_taken) begin
        record_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    energy_low <= closed_data * order_energy[5:0];
    energy_high <= 18'(closed_data * order_energy[11:6]);
    signal_energy <= 24'(energy_low) + {energy_high, 6'd0};
  end

  assign log2_input = (final_step == 3'd2) ? {signal_energy, 4'd0} : 28'(closed_error);

  oba_log2 #(.WIDTH(28)) u_log2 (
    .value  (log2_input),
    .log    (log2_result)
  );

  always_ff @(posedge clk) begin
    if (final_step == 3'd2) begin
      log_signal <= log2_result;
    end
    if (final_step == 3'd3) begin
      log_ratio <= 17'(log_signal) - 17'(log2_result);
    end
    scaled_high <= (27'(log_ratio) <<< 9) + (27'(log_ratio) <<< 8);
    scaled_low <= (27'(log_ratio) <<< 1) + 27'(log_ratio);
  end

  assign scaled = (scaled_high + scaled_low) >>> 8;

  always_ff @(posedge clk) begin
    if (finalizing && (final_step == 3'd5)) begin
      if (record_order == 4'd0) begin
        record_mer <= 16'd0;
      end else if (closed_error == 22'd0) begin
        record_mer <= 16'h7fff;
      end else if (scaled < 0) begin
        record_mer <= 16'd0;
      end else if (scaled > 27'sh7ffe) begin
        record_mer <= 16'h7ffe;
      end else begin
        record_mer <= 16'(scaled);
      end
    end
  end

endmodule
