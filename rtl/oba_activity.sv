// Activity detector. Energy records are taken one at a time and pass through a short sequence of steps: decode
// against the channel's open map, close a map that a later frame or a marker ends, open a new map, then bin the
// energy into the channel's histogram and grade the minislot against the map's threshold. Opening a map with a
// usable reference first scans the previous frame's 32-bin histogram for the programmed rank, one bin a cycle,
// so such a record holds the input for about 40 cycles. Sent maps go out as events and, when the five-word staging
// buffer is free, as occupancy records; otherwise the record is dropped and counted. Each channel's histogram and
// map take their write byte from a register of their own, so no write net spans the whole store.
module oba_activity
  import oba_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  core_config_t     config_in,
  input  logic             record_valid,
  input  logic [63:0]      record_data,
  output logic             record_ready,
  input  logic             record_flush,
  output logic             stream_valid,
  output logic [63:0]      stream_data,
  output logic             stream_last,
  input  logic             stream_ready,
  output logic             event_valid,
  output occupancy_event_t event_data,
  output logic [31:0]      dropped_count
);

  localparam int BINS = 32;
  localparam int MAP_BYTES = MAX_MINISLOTS / 8;

  typedef enum logic [3:0] {
    IDLE,
    DECODE,
    CLOSE,
    MARKER,
    SCAN,
    SCALE,
    LIMIT,
    OPEN,
    GRADE,
    UPDATE,
    SEND
  } step_t;

  step_t step;

  // record in progress
  logic [31:0] energy;
  logic [7:0]  minislot;
  logic [2:0]  channel;
  logic [7:0]  frame;
  logic [3:0]  generation;
  logic        restart;
  logic        marker;
  logic        last;
  logic        short_frame;
  logic [4:0]  bin;
  logic [CHANNELS-1:0] channel_select;

  // per-channel state
  logic [CHANNELS-1:0]            open_map;
  logic [CHANNELS-1:0][7:0]       open_frame;
  logic [CHANNELS-1:0][3:0]       open_generation;
  logic [CHANNELS-1:0]            open_partial;
  logic [CHANNELS-1:0]            open_short;
  logic [CHANNELS-1:0]            open_noref;
  logic [CHANNELS-1:0][7:0]       expected;
  logic [CHANNELS-1:0][31:0]      threshold;
  logic [CHANNELS-1:0]            reference_usable;
  logic [CHANNELS-1:0][3:0]       reference_generation;
  logic [CHANNELS-1:0][7:0]       binned;
  logic [CHANNELS-1:0][BINS-1:0][7:0] histogram;
  logic [CHANNELS-1:0][MAX_MINISLOTS-1:0] occupancy;

  // selected channel
  logic        channel_open;
  logic        channel_reference;
  logic [MAX_MINISLOTS-1:0] channel_map;
  logic [MAX_MINISLOTS-1:0] selected_map;
  logic [31:0][7:0] selected_map_bytes;

  // rank scan and threshold
  logic        with_reference;
  logic [5:0]  scan_bin;
  logic [8:0]  scan_running;
  logic [8:0]  scan_sum;
  logic [7:0]  scan_target;
  logic [15:0] scan_product;
  logic        scan_hit;
  logic [4:0]  rank_bin;
  logic [9:0]  mantissa;
  logic signed [6:0] exponent;
  logic        low_bin;
  logic [31:0] new_threshold;
  logic [31:0] threshold_next;
  logic [50:0] scaled;
  logic [7:0]  count;

  // grading
  logic        occupied;
  logic [7:0]  map_byte;
  logic [7:0]  map_byte_updated;

  // staging buffer
  logic        staged;
  logic [2:0]  staged_word;
  logic [63:0] staged_header;
  logic [MAX_MINISLOTS-1:0] staged_map;
  logic        staging_free;
  logic        sending;
  logic        send_partial;
  logic [63:0] send_header;

  assign record_ready = step == IDLE;

  // Leading one of the energy and the bit below it, found on capture to shorten the bin decode.
  logic [4:0] record_msb;
  logic       record_half;
  logic [7:0] record_binned;

  always_comb begin
    record_msb = '0;
    record_half = 1'b0;
    for (int i = 1; i < 32; i++) begin
      if (record_data[i]) begin
        record_msb = 5'(i);
        record_half = record_data[i-1];
      end
    end
  end

  // channel's record count for the rank target
  always_comb begin
    record_binned = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (record_data[42:40] == 3'(c)) begin
        record_binned = binned[c];
      end
    end
  end

  // record capture
  logic [4:0] energy_msb;
  logic       energy_half;
  logic [7:0] channel_binned;

  always_ff @(posedge clk) begin
    if (step == IDLE && record_valid) begin
      energy <= record_data[31:0];
      energy_msb <= record_msb;
      energy_half <= record_half;
      channel_binned <= record_binned;
      minislot <= record_data[39:32];
      channel <= record_data[42:40];
      for (int c = 0; c < CHANNELS; c++) begin
        channel_select[c] <= record_data[42:40] == 3'(c);
      end
      frame <= record_data[50:43];
      generation <= record_data[54:51];
      restart <= record_data[55];
      marker <= record_data[56];
      last <= record_data[57];
      short_frame <= record_data[58];
    end
  end

  // Half-octave bin of the energy. Shifting right by the histogram shift keeps the bit below the leading one, so
  // the bin comes from the leading one of the unshifted energy and avoids a barrel shifter.
  logic [5:0]  energy_octave;
  logic [6:0]  energy_bin;
  logic [4:0]  decoded_bin;

  always_comb begin
    energy_octave = 6'(energy_msb) - 6'(config_in.hist_shift);
    energy_bin = {energy_octave, energy_half};
    if (energy_msb <= config_in.hist_shift) begin
      decoded_bin = '0;
    end else if (energy_bin > 7'd31) begin
      decoded_bin = 5'd31;
    end else begin
      decoded_bin = energy_bin[4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (step == DECODE) begin
      bin <= decoded_bin;
    end
  end

  // selected channel state
  assign channel_open = open_map[channel];
  assign channel_reference = reference_usable[channel] && reference_generation[channel] == generation && !restart;
  always_comb begin
    channel_map = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      channel_map = channel_map | ({MAX_MINISLOTS{channel_select[c]}} & occupancy[c]);
    end
  end
  assign selected_map_bytes = {16'd0, selected_map};

  // step sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= IDLE;
    end else begin
      case (step)
        IDLE: begin
          if (record_valid && record_data[42:40] != 3'd7) begin
            step <= DECODE;
          end
        end
        DECODE: begin
          if (channel_open && (marker || open_frame[channel] != frame)) begin
            step <= CLOSE;
          end else if (marker) begin
            step <= MARKER;
          end else if (channel_open) begin
            step <= GRADE;
          end else if (channel_reference) begin
            step <= SCAN;
          end else begin
            step <= OPEN;
          end
        end
        CLOSE: begin
          step <= DECODE;
        end
        MARKER: begin
          step <= IDLE;
        end
        SCAN: begin
          if (scan_hit || scan_bin == 6'd32) begin
            step <= SCALE;
          end
        end
        SCALE: begin
          step <= LIMIT;
        end
        LIMIT: begin
          step <= OPEN;
        end
        OPEN: begin
          step <= GRADE;
        end
        GRADE: begin
          step <= UPDATE;
        end
        UPDATE: begin
          step <= last ? SEND : IDLE;
        end
        SEND: begin
          step <= IDLE;
        end
        default: begin
          step <= IDLE;
        end
      endcase
    end
  end

  // Histogram read port, shared by the rank scan and the count update. Its selects are one-hot registers so that
  // the read is an AND-OR tree without a decoder in front of it. Each channel has its own 32-bin read, which the
  // count update increments without the channel select.
  logic [BINS-1:0]          bin_select;
  logic [BINS-1:0]          bin_column;
  logic [CHANNELS-1:0][7:0] channel_read;
  logic [7:0]               histogram_read;

  always_ff @(posedge clk) begin
    if (step == DECODE) begin
      bin_select <= channel_open || !channel_reference ? BINS'(1) << decoded_bin : BINS'(1);
    end else if (step == SCAN) begin
      bin_select <= bin_select << 1;
    end else if (step == SCALE) begin
      bin_select <= BINS'(1) << bin;
    end
  end

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      for (int i = 0; i < 8; i++) begin
        for (int b = 0; b < BINS; b++) begin
          bin_column[b] = histogram[c][b][i];
        end
        channel_read[c][i] = |(bin_column & bin_select);
      end
    end
  end

  always_comb begin
    histogram_read = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      histogram_read = histogram_read | ({8{channel_select[c]}} & channel_read[c]);
    end
  end

  always_ff @(posedge clk) begin
    count <= histogram_read;
  end

  // rank scan
  // The target multiply takes three steps: four 2 x 8 products in DECODE, two 4 x 8 products in the first scan
  // step and the target in the second. The target is compared from bin 1 on, which loses nothing, since a hit at
  // bin 0 or bin 1 gives the same reference of 0.
  logic [3:0][9:0] product_pair;
  logic [11:0]     product_low;
  logic [11:0]     product_high;

  assign scan_product = {product_high, 4'd0} + 16'(product_low);
  assign scan_sum = scan_running + 9'(count);
  assign scan_hit = scan_bin[5:1] != 5'd0 && scan_sum > 9'(scan_target);

  always_ff @(posedge clk) begin
    if (step == DECODE) begin
      with_reference <= !channel_open && channel_reference;
      scan_bin <= '0;
      scan_running <= '0;
      for (int i = 0; i < 4; i++) begin
        product_pair[i] <= channel_binned[2*i +: 2] * config_in.rank;
      end
    end
    if (step == SCAN) begin
      scan_bin <= scan_bin + 6'd1;
      if (scan_bin == 6'd0) begin
        product_low <= 12'(product_pair[0]) + {product_pair[1], 2'd0};
        product_high <= 12'(product_pair[2]) + {product_pair[3], 2'd0};
      end else begin
        scan_running <= scan_sum;
      end
      if (scan_bin == 6'd1) begin
        scan_target <= scan_product[15:8];
      end
      rank_bin <= 5'(scan_bin - 6'd1);
    end
  end

  // Threshold from the rank bin. The lower edge is (2 + h) << (p - 1 + shift), so R x factor needs only the
  // ten-bit mantissa (2 + h) x factor and a shift by p + shift - 5 after the division by 16.
  always_ff @(posedge clk) begin
    if (step == SCALE) begin
      mantissa <= {1'b0, config_in.factor, 1'b0} + (rank_bin[0] ? 10'(config_in.factor) : 10'd0);
      exponent <= 7'(rank_bin[4:1]) + 7'(config_in.hist_shift) - 7'sd5;
      low_bin <= rank_bin < 5'd2;
    end
  end

  always_comb begin
    scaled = 51'(mantissa) << exponent[5:0];
    if (low_bin) begin
      new_threshold = '0;
    end else if (exponent < 0) begin
      new_threshold = 32'(mantissa >> (-exponent));
    end else if (scaled[50:32] != '0) begin
      new_threshold = '1;
    end else begin
      new_threshold = scaled[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (step == LIMIT) begin
      threshold_next <= new_threshold;
    end
  end

  // grading
  // The channel's threshold and noref flag are registered a step ahead to keep the channel select out of the
  // 32-bit compare. OPEN writes them in the same edge, so its values are taken directly.
  logic [31:0] grade_threshold;
  logic        grade_noref;

  always_ff @(posedge clk) begin
    if (step == OPEN) begin
      grade_threshold <= with_reference ? threshold_next : '0;
      grade_noref <= !with_reference;
    end else begin
      grade_threshold <= threshold[channel];
      grade_noref <= open_noref[channel];
    end
  end

  // The map byte is read from the registered map of the channel. After OPEN that copy predates the clear, so the
  // byte is taken as zero.
  logic map_cleared;

  always_ff @(posedge clk) begin
    map_cleared <= step == OPEN;
  end

  always_comb begin
    occupied = !grade_noref && energy > grade_threshold;
    map_byte = map_cleared ? '0 : selected_map_bytes[minislot[7:3]];
    map_byte_updated = map_byte;
    map_byte_updated[minislot[2:0]] = occupied;
  end

  // channel state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_map <= '0;
      reference_usable <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (channel == 3'(c)) begin
          if (step == CLOSE || step == SEND) begin
            open_map[c] <= 1'b0;
            reference_usable[c] <= step == SEND && !open_partial[c];
          end
          if (step == MARKER) begin
            reference_usable[c] <= 1'b0;
          end
          if (step == OPEN) begin
            open_map[c] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (channel == 3'(c) && step == OPEN) begin
        open_frame[c] <= frame;
        open_generation[c] <= generation;
        open_short[c] <= 1'b0;
        open_noref[c] <= !with_reference;
        expected[c] <= '0;
        threshold[c] <= with_reference ? threshold_next : '0;
      end
      if (channel == 3'(c) && step == UPDATE) begin
        open_short[c] <= open_short[c] || short_frame;
        expected[c] <= minislot + 8'd1;
      end
      if (channel == 3'(c) && (step == SEND || step == CLOSE)) begin
        reference_generation[c] <= open_generation[c];
      end
    end
  end

  // A flush of the energy FIFO loses records of every open map, so each one is marked partial.
  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (record_flush && open_map[c]) begin
        open_partial[c] <= 1'b1;
      end else if (channel == 3'(c) && step == OPEN) begin
        open_partial[c] <= 1'b0;
      end else if (channel == 3'(c) && step == UPDATE) begin
        open_partial[c] <= open_partial[c] || minislot != expected[c];
      end
    end
  end

  // histogram and record count
  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (channel == 3'(c) && (step == OPEN || step == MARKER)) begin
        binned[c] <= '0;
      end else if (channel == 3'(c) && step == UPDATE) begin
        binned[c] <= binned[c] + 8'd1;
      end
    end
  end

  // Each channel's stores take a write byte from a register of their own and an enable per byte, so that synthesis
  // can gate each byte's clock instead of building a multiplexer per bit. The write bytes are formed in GRADE, the
  // incremented count straight from the channel's read, and are zero in every other step, which gives the clear.
  logic                      clearing;
  logic [CHANNELS-1:0][7:0]  histogram_write_data;
  logic [CHANNELS-1:0][7:0]  map_write_data;

  assign clearing = step == OPEN || step == MARKER;

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      histogram_write_data[c] <= {8{step == GRADE && channel_select[c]}} & (channel_read[c] + 8'd1);
      map_write_data[c] <= {8{step == GRADE && channel_select[c]}} & map_byte_updated;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      for (int b = 0; b < BINS; b++) begin
        if (channel_select[c] && (clearing || (step == UPDATE && bin_select[b]))) begin
          histogram[c][b] <= histogram_write_data[c];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = 0; k < MAP_BYTES; k++) begin
        if (channel_select[c] && (step == OPEN || (step == UPDATE && minislot[7:3] == 5'(k)))) begin
          occupancy[c][8*k +: 8] <= map_write_data[c];
        end
      end
    end
  end

  // sent map
  assign sending = step == CLOSE || step == SEND;
  assign send_partial = step == CLOSE || open_partial[channel];
  assign send_header = {4'd1, channel, open_frame[channel], open_generation[channel], open_noref[channel],
                        send_partial, open_short[channel], config_in.minislots[channel], 2'd0,
                        threshold[channel]};

  // occupancy event
  logic       event_restart;
  logic       event_noref;
  logic       event_partial;
  logic [2:0] event_channel;
  logic [7:0] event_frame;
  logic [3:0] event_generation;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= sending || step == MARKER;
    end
  end

  always_ff @(posedge clk) begin
    if (sending || step == MARKER) begin
      event_channel <= channel;
      event_frame <= sending ? open_frame[channel] : frame;
      event_generation <= sending ? open_generation[channel] : generation;
      event_restart <= !sending;
      event_noref <= open_noref[channel];
      event_partial <= send_partial;
    end
  end

  // The selected map follows the record's channel a cycle late without an enable. It is the event's map in the
  // cycle after a send and the source of the byte that grading updates.
  always_ff @(posedge clk) begin
    selected_map <= channel_map;
  end

  assign event_data.channel = event_channel;
  assign event_data.frame = event_frame;
  assign event_data.generation = event_generation;
  assign event_data.restart = event_restart;
  assign event_data.noref = event_noref;
  assign event_data.partial = event_partial;
  assign event_data.map = selected_map;

  // staging buffer
  assign staging_free = !staged || (stream_ready && staged_word == 3'd4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged <= 1'b0;
      staged_word <= '0;
    end else if (sending && staging_free) begin
      staged <= 1'b1;
      staged_word <= '0;
    end else begin
      if (staged && stream_ready) begin
        staged_word <= staged_word + 3'd1;
        if (staged_word == 3'd4) begin
          staged <= 1'b0;
        end
      end
    end
  end

  // Drops are counted a cycle late, from registered pulses, because the staging decision follows res_tready through
  // the result stream. Sends are at least three cycles apart, so the carry taken with the pulse is still valid.
  logic dropping;
  logic dropping_carry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropping <= 1'b0;
      dropping_carry <= 1'b0;
      dropped_count <= '0;
    end else begin
      dropping <= sending && !staging_free;
      dropping_carry <= sending && !staging_free && dropped_count[15:0] == 16'hFFFF;
      if (dropping) begin
        dropped_count[15:0] <= dropped_count[15:0] + 16'd1;
      end
      if (dropping_carry) begin
        dropped_count[31:16] <= dropped_count[31:16] + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sending && staging_free) begin
      staged_header <= send_header;
      staged_map <= channel_map;
    end
  end

  assign stream_valid = staged;
  assign stream_last = staged_word == 3'd4;

  always_comb begin
    case (staged_word)
      3'd0:    stream_data = staged_header;
      3'd1:    stream_data = staged_map[63:0];
      3'd2:    stream_data = staged_map[127:64];
      3'd3:    stream_data = staged_map[191:128];
      default: stream_data = {16'd0, staged_map[239:192]};
    endcase
  end

endmodule
