// Front-end word decode and per-channel frame and symbol state.
// Each word is registered at the pins, then its channel's state is read and updated at symbol and frame marks.
// A channel takes its settings from the shadow at its own frame mark, and restarts there when they changed.
// The settings of the symbol being delivered are loaded into one context register that the later stages use.
module oba_ingest_decode
  import oba_pkg::*;
  import oba_ingest_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            fe_valid,
  input  logic [47:0]     fe_data,
  input  fe_config_t      config_in,
  output logic [13:0]     sample_i,
  output logic [13:0]     sample_q,
  output fe_word_t        word,
  output symbol_context_t context_out,
  output frame_event_t    frame_event
);

  // input registers
  logic        input_valid;
  logic [47:0] input_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= fe_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= fe_data;
  end

  assign sample_i = input_data[13:0];
  assign sample_q = input_data[27:14];

  // field decode
  logic [2:0] channel;
  logic       valid;
  logic       frame_mark;
  logic       symbol_mark;

  assign channel = input_data[42:40];
  assign valid = input_valid && (channel != 3'd7);
  assign frame_mark = input_data[44];
  assign symbol_mark = input_data[43] || input_data[44];

  // per-channel state
  channel_config_t [CHANNELS-1:0] settings;
  logic [CHANNELS-1:0][7:0]       frame_number;
  logic [CHANNELS-1:0][3:0]       generation;
  logic [CHANNELS-1:0][3:0]       previous_generation;
  logic [CHANNELS-1:0][5:0]       symbol_number;
  logic [CHANNELS-1:0][2:0]       pilot_phase;
  logic [CHANNELS-1:0]            restart;
  logic [CHANNELS-1:0]            previous_restart;
  logic [CHANNELS-1:0]            previous_short;

  // frame mark: new settings and restart
  channel_config_t old_settings;
  channel_config_t new_settings;
  logic            restart_now;
  logic            ended_short;

  assign old_settings = settings[channel];
  assign new_settings = config_in.channels[channel];
  // A change to disabled restarts the channel too, so that its marker tells clk_core that the frame before it will
  // never get its records.
  assign restart_now = new_settings != old_settings;
  assign ended_short = ({1'b0, symbol_number[channel]} + 7'd1) < {1'b0, old_settings.symbols};

  // symbol mark: symbol number and pilot phase
  channel_config_t symbol_settings;
  logic [5:0]      next_symbol;
  logic [2:0]      next_phase;
  logic [2:0]      period;
  logic [2:0]      phase_step;

  assign symbol_settings = frame_mark ? new_settings : old_settings;
  assign period = (old_settings.pilot_period == 3'd0) ? 3'd1 : old_settings.pilot_period;
  assign phase_step = pilot_phase[channel] + 3'd1;

  always_comb begin
    if (frame_mark) begin
      next_symbol = 6'd0;
      next_phase = 3'd0;
    end else begin
      next_symbol = (symbol_number[channel] == 6'd63) ? 6'd63 : symbol_number[channel] + 6'd1;
      next_phase = (phase_step >= period) ? 3'd0 : phase_step;
    end
  end

  frame_info_t symbol_info;

  always_comb begin
    if (frame_mark) begin
      symbol_info.frame = frame_number[channel] + 8'd1;
      symbol_info.generation = config_in.generation;
      symbol_info.restart = restart_now;
      symbol_info.previous_generation = generation[channel];
      symbol_info.previous_restart = restart[channel];
      symbol_info.previous_short = ended_short;
    end else begin
      symbol_info.frame = frame_number[channel];
      symbol_info.generation = generation[channel];
      symbol_info.restart = restart[channel];
      symbol_info.previous_generation = previous_generation[channel];
      symbol_info.previous_restart = previous_restart[channel];
      symbol_info.previous_short = previous_short[channel];
    end
  end

  // channel state update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settings <= '0;
      frame_number <= '0;
      generation <= '0;
      previous_generation <= '0;
      symbol_number <= '0;
      pilot_phase <= '0;
      restart <= '0;
      previous_restart <= '0;
      previous_short <= '0;
    end else if (valid && symbol_mark) begin
      symbol_number[channel] <= next_symbol;
      pilot_phase[channel] <= next_phase;
      if (frame_mark) begin
        settings[channel] <= new_settings;
        frame_number[channel] <= symbol_info.frame;
        generation[channel] <= symbol_info.generation;
        previous_generation[channel] <= symbol_info.previous_generation;
        restart[channel] <= symbol_info.restart;
        previous_restart[channel] <= symbol_info.previous_restart;
        previous_short[channel] <= symbol_info.previous_short;
      end
    end
  end

  // symbol context
  logic [12:0] span;

  assign span = symbol_settings.wide ? {1'b0, symbol_settings.minislots, 4'd0} : {2'b0, symbol_settings.minislots, 3'd0};

  // Only the valid bits are reset; the fields are loaded whenever a mark passes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_out.active <= 1'b0;
    end else if (valid && symbol_mark) begin
      context_out.active <= symbol_settings.enable && (next_symbol < symbol_settings.symbols);
    end
    if (valid && symbol_mark) begin
      context_out.channel <= channel;
      context_out.first <= symbol_settings.first;
      context_out.limit <= {1'b0, symbol_settings.first} + span;
      context_out.wide <= symbol_settings.wide;
      context_out.pilot_mask <= symbol_settings.pilot_mask;
      context_out.pilot_symbol <= (next_phase == symbol_settings.pilot_phase);
      context_out.last_minislot <= symbol_settings.minislots - 8'd1;
      context_out.symbol <= next_symbol;
      context_out.info <= symbol_info;
    end
  end

  // decoded word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word.valid <= 1'b0;
    end else begin
      word.valid <= valid;
    end
    word.symbol_mark <= symbol_mark;
    word.frame_mark <= frame_mark;
    word.channel <= channel;
    word.index <= input_data[39:28];
    word.i <= input_data[13:0];
    word.q <= input_data[27:14];
  end

  // frame event for window capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_event.valid <= 1'b0;
    end else begin
      frame_event.valid <= valid && frame_mark;
    end
    frame_event.channel <= channel;
    frame_event.enable <= new_settings.enable;
    frame_event.minislots <= new_settings.minislots;
    frame_event.symbols <= new_settings.symbols;
    frame_event.wide <= new_settings.wide;
    frame_event.frame <= frame_number[channel] + 8'd1;
    frame_event.generation <= config_in.generation;
    frame_event.window <= config_in.window;
  end

endmodule
