// Bank analysis sequencer. It takes a ready bank, walks the window's occupied minislots and keeps
// three stages busy at once: the estimator one minislot ahead, the hypothesis engine on the current
// minislot and MER on an older one, with each analysed minislot's estimates held in a small queue
// until MER takes it. Burst records and then the window record leave on the stream port.
module oba_analysis
  import oba_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  core_config_t          config_in,

  // bank hand-over
  input  logic                  bank_ready,
  input  bank_header_t          bank_header,
  output logic                  bank_start,
  output logic                  bank_done,

  // estimator
  output logic                  estimate_start,
  output logic [5:0]            estimate_minislot,
  input  logic                  estimate_done,
  input  minislot_info_t        estimate_info,

  // bank read ports: 0 engine, 1 MER
  output logic [1:0]            read_request,
  output logic [1:0][9:0]       read_address,
  input  logic [1:0]            read_grant,
  input  logic [1:0]            read_valid,
  input  logic [127:0]          read_data,

  // coefficient read ports: 0 engine, 1 MER
  output logic [1:0]            coef_request,
  output logic [1:0][7:0]       coef_address,
  input  logic [1:0]            coef_grant,
  input  logic [1:0]            coef_valid,
  input  logic [63:0]           coef_data,

  // records
  output logic                  stream_valid,
  output logic [63:0]           stream_data,
  output logic                  stream_last,
  input  logic                  stream_ready,

  // modem table access
  input  logic                  modem_request,
  input  logic                  modem_write,
  input  logic                  modem_clear,
  input  logic [5:0]            modem_index,
  input  logic [63:0]           modem_write_data,
  output logic                  modem_done,
  output logic [63:0]           modem_read_data,

  // counters
  input  logic                  window_sent,
  input  logic                  burst_sent,
  output logic [31:0]           analysed_count,
  output logic [31:0]           burst_count
);

  localparam int QUEUE = 4;

  // bank
  logic        bank_active;
  logic        reads_done;
  logic [2:0]  record_channel;
  logic [7:0]  record_frame;
  logic [3:0]  record_generation;
  logic [7:0]  window_start;
  logic [6:0]  window_count;
  logic [9:0]  margin;
  logic [15:0] floor_level;
  logic [11:0] power_limit;
  logic [7:0]  slope_limit;
  logic [15:0] match_limit;
  logic        window_send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_start <= 1'b0;
      bank_active <= 1'b0;
    end else begin
      bank_start <= !bank_active && !bank_start && bank_ready;
      if (bank_start) begin
        bank_active <= 1'b1;
      end else if (window_send) begin
        bank_active <= 1'b0;
      end
    end
  end

  // settings and record fields of the bank, kept past bank_done
  always_ff @(posedge clk) begin
    if (bank_start) begin
      record_channel <= bank_header.channel;
      record_frame <= bank_header.frame;
      record_generation <= bank_header.generation;
      window_start <= bank_header.start;
      window_count <= bank_header.count;
      margin <= config_in.margin;
      floor_level <= config_in.floor_level;
      power_limit <= config_in.power_limit;
      slope_limit <= config_in.slope_limit;
      match_limit <= config_in.match_limit;
    end
  end

  // occupied minislots to the estimator
  logic [6:0] scan_minislot;
  logic       scan_done;
  logic       scan_occupied;
  logic       estimate_busy;
  logic       estimate_held;
  logic       estimate_next;
  logic       estimate_taken;
  logic       estimate_dropped;

  assign scan_done = (scan_minislot >= window_count) || !bank_active || bank_start;
  assign scan_occupied = bank_header.occupied[scan_minislot[5:0]];
  assign estimate_next = !scan_done && scan_occupied && !estimate_busy && !estimate_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_minislot <= '0;
      estimate_start <= 1'b0;
      estimate_busy <= 1'b0;
      estimate_held <= 1'b0;
    end else begin
      if (bank_start) begin
        scan_minislot <= '0;
      end else if (estimate_next || (!scan_done && !scan_occupied)) begin
        scan_minislot <= scan_minislot + 7'd1;
      end
      estimate_start <= estimate_next;
      if (estimate_next) begin
        estimate_busy <= 1'b1;
      end else if (estimate_done) begin
        estimate_busy <= 1'b0;
      end
      if (estimate_done) begin
        estimate_held <= 1'b1;
      end else if (estimate_taken || estimate_dropped) begin
        estimate_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (estimate_next) begin
      estimate_minislot <= scan_minislot[5:0];
    end
  end

  // queue of analysed minislots from the engine's start to MER
  logic [5:0]        queue_minislot [QUEUE];
  logic [9:0]        queue_pilots [QUEUE];
  logic [9:0]        queue_data [QUEUE];
  logic [15:0]       queue_power [QUEUE];
  logic [7:0]        queue_slope [QUEUE];
  logic [31:0]       queue_shape [QUEUE];
  logic [3:0]        queue_order [QUEUE];
  logic [QUEUE-1:0]  queue_decided;
  logic [1:0]        write_pointer;
  logic [1:0]        decide_pointer;
  logic [1:0]        read_pointer;
  logic [2:0]        queued;
  logic              engine_ready;
  logic              decision_valid;
  logic [3:0]        decision_order;
  logic              mer_take;
  logic [6:0]        analysed_minislots;

  assign estimate_dropped = estimate_held && estimate_info.no_pilots;
  assign estimate_taken = estimate_held && !estimate_info.no_pilots && engine_ready && (queued != 3'(QUEUE));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      decide_pointer <= '0;
      read_pointer <= '0;
      queued <= '0;
      queue_decided <= '0;
    end else begin
      if (estimate_taken) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (decision_valid) begin
        decide_pointer <= decide_pointer + 2'd1;
      end
      if (mer_take) begin
        read_pointer <= read_pointer + 2'd1;
      end
      queued <= queued + 3'(estimate_taken) - 3'(mer_take);
      for (int n = 0; n < QUEUE; n++) begin
        if (estimate_taken && (write_pointer == 2'(n))) begin
          queue_decided[n] <= 1'b0;
        end else if (decision_valid && (decide_pointer == 2'(n))) begin
          queue_decided[n] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (estimate_taken) begin
      queue_minislot[write_pointer] <= estimate_minislot;
      queue_pilots[write_pointer] <= estimate_info.pilots;
      queue_data[write_pointer] <= estimate_info.data;
      queue_power[write_pointer] <= estimate_info.power;
      queue_slope[write_pointer] <= estimate_info.slope;
      queue_shape[write_pointer] <= estimate_info.shape;
    end
    if (decision_valid) begin
      queue_order[decide_pointer] <= decision_order;
    end
  end

  always_ff @(posedge clk) begin
    if (bank_start) begin
      analysed_minislots <= '0;
    end else if (estimate_taken) begin
      analysed_minislots <= analysed_minislots + 7'd1;
    end
  end

  // hypothesis engine
  oba_hypothesis u_hypothesis (
    .clk             (clk),
    .rst_n           (rst_n),
    .wide            (bank_header.wide),
    .symbols         (bank_header.symbols),
    .count           (bank_header.count),
    .start           (estimate_taken),
    .minislot        (estimate_minislot),
    .ready           (engine_ready),
    .decide_minislot (queue_minislot[decide_pointer]),
    .decide_pilots   (queue_pilots[decide_pointer]),
    .decide_data     (queue_data[decide_pointer]),
    .margin          (margin),
    .floor_level     (floor_level),
    .decision_valid  (decision_valid),
    .decision_order  (decision_order),
    .read_request    (read_request[0]),
    .read_address    (read_address[0]),
    .read_grant      (read_grant[0]),
    .read_valid      (read_valid[0]),
    .read_data       (read_data),
    .coef_request    (coef_request[0]),
    .coef_address    (coef_address[0]),
    .coef_grant      (coef_grant[0]),
    .coef_valid      (coef_valid[0]),
    .coef_data       (coef_data[37:0])
  );

  // MER, bursts and attribution
  logic        window_end;
  logic        mer_reading;
  logic        window_closed;
  logic        scan_start;
  logic [15:0] scan_power;
  logic [7:0]  scan_slope;
  logic [31:0] scan_shape;
  logic        scan_busy;
  logic        scan_match;
  logic [5:0]  scan_modem;
  logic        record_valid;
  logic [5:0]  record_first;
  logic [5:0]  record_last;
  logic [3:0]  record_order;
  logic        record_match;
  logic [5:0]  record_modem;
  logic [15:0] record_mer;
  logic [15:0] record_power;
  logic [7:0]  record_slope;
  logic [31:0] record_shape;
  logic        record_taken;

  assign window_end = bank_active && scan_done && !estimate_busy && !estimate_held && (queued == 3'd0);

  oba_mer u_mer (
    .clk            (clk),
    .rst_n          (rst_n),
    .wide           (bank_header.wide),
    .symbols        (bank_header.symbols),
    .count          (bank_header.count),
    .power_limit    (power_limit),
    .slope_limit    (slope_limit),
    .minislot_valid ((queued != 3'd0) && queue_decided[read_pointer]),
    .minislot_take  (mer_take),
    .minislot       (queue_minislot[read_pointer]),
    .order          (queue_order[read_pointer]),
    .data_count     (queue_data[read_pointer]),
    .power          (queue_power[read_pointer]),
    .slope          (queue_slope[read_pointer]),
    .shape          (queue_shape[read_pointer]),
    .window_end     (window_end),
    .reading        (mer_reading),
    .window_closed  (window_closed),
    .scan_start     (scan_start),
    .scan_power     (scan_power),
    .scan_slope     (scan_slope),
    .scan_shape     (scan_shape),
    .scan_busy      (scan_busy),
    .scan_match     (scan_match),
    .scan_modem     (scan_modem),
    .record_valid   (record_valid),
    .record_first   (record_first),
    .record_last    (record_last),
    .record_order   (record_order),
    .record_match   (record_match),
    .record_modem   (record_modem),
    .record_mer     (record_mer),
    .record_power   (record_power),
    .record_slope   (record_slope),
    .record_shape   (record_shape),
    .record_taken   (record_taken),
    .read_request   (read_request[1]),
    .read_address   (read_address[1]),
    .read_grant     (read_grant[1]),
    .read_valid     (read_valid[1]),
    .read_data      (read_data),
    .coef_request   (coef_request[1]),
    .coef_address   (coef_address[1]),
    .coef_grant     (coef_grant[1]),
    .coef_valid     (coef_valid[1]),
    .coef_data      (coef_data[37:0])
  );

  oba_attribution u_attribution (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_start       (scan_start),
    .power            (scan_power),
    .slope            (scan_slope),
    .shape            (scan_shape),
    .match_limit      (match_limit),
    .scan_busy        (scan_busy),
    .match            (scan_match),
    .modem            (scan_modem),
    .modem_request    (modem_request),
    .modem_write      (modem_write),
    .modem_clear      (modem_clear),
    .modem_index      (modem_index),
    .modem_write_data (modem_write_data),
    .modem_done       (modem_done),
    .modem_read_data  (modem_read_data)
  );

  // bank release after the last read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_done <= 1'b0;
      reads_done <= 1'b0;
    end else begin
      bank_done <= window_end && !mer_reading && !reads_done;
      if (bank_start) begin
        reads_done <= 1'b0;
      end else if (window_end && !mer_reading) begin
        reads_done <= 1'b1;
      end
    end
  end

  // record output: a burst record's two words leave back to back
  logic       output_free;
  logic       second_word;
  logic [7:0] bursts_sent;

  assign output_free = !stream_valid || stream_ready;
  assign record_taken = output_free && second_word;
  assign window_send = output_free && !second_word && !record_valid && bank_active && reads_done && window_closed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_valid <= 1'b0;
      second_word <= 1'b0;
    end else if (output_free) begin
      stream_valid <= second_word || record_valid || window_send;
      second_word <= !second_word && record_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      if (second_word) begin
        stream_data <= {8'd0, record_shape, record_slope, record_power};
        stream_last <= 1'b1;
      end else if (record_valid) begin
        stream_data <= {4'd2, record_channel, record_frame, record_generation,
                        window_start + 8'(record_first), window_start + 8'(record_last),
                        record_order, record_match, record_modem, 2'b00, record_mer};
        stream_last <= 1'b0;
      end else begin
        stream_data <= {4'd3, record_channel, record_frame, record_generation,
                        bursts_sent, analysed_minislots, window_start, window_count, 15'd0};
        stream_last <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bank_start) begin
      bursts_sent <= '0;
    end else if (record_taken) begin
      bursts_sent <= bursts_sent + 8'd1;
    end
  end

  // Counters, a cycle after the stream reports a record's last word moved at the pins. Each counts in 16-bit
  // halves; the upper half steps with a flag that is set while the lower half is all ones.
  logic        analysed_full;
  logic        burst_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      analysed_count <= '0;
      analysed_full <= 1'b0;
    end else if (window_sent) begin
      analysed_count[15:0] <= analysed_count[15:0] + 16'd1;
      analysed_count[31:16] <= analysed_count[31:16] + 16'(analysed_full);
      analysed_full <= (analysed_count[15:0] == 16'hfffe);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_count <= '0;
      burst_full <= 1'b0;
    end else if (burst_sent) begin
      burst_count[15:0] <= burst_count[15:0] + 16'd1;
      burst_count[31:16] <= burst_count[31:16] + 16'(burst_full);
      burst_full <= (burst_count[15:0] == 16'hfffe);
    end
  end

endmodule
