// Register port, register file and the crossings that serve it. A request is taken from registered port signals and
// answered two cycles after it rises when it stays in clk_reg. COMMIT and reloads copy the register file into the
// domains' shadows with a four-phase load handshake, and the file is frozen while a load request is high. Counters
// and modem entries are reached with a second four-phase handshake whose address and data stay held meanwhile.
module oba_reg_port
  import oba_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           reg_req,
  input  logic                           reg_we,
  input  logic [15:0]                    reg_addr,
  input  logic [31:0]                    reg_wdata,
  output logic                           reg_ack,
  output logic [31:0]                    reg_rdata,
  output logic [FE_CONFIG_BITS-1:0]      fe_config,
  output logic [CORE_CONFIG_BITS-1:0]    core_config,
  output logic                           fe_load_req,
  input  logic                           fe_load_ack,
  input  logic                           fe_reload,
  output logic                           core_load_req,
  input  logic                           core_load_ack,
  input  logic                           core_reload,
  output logic [REMOTE_ADDRESS_BITS-1:0] remote_address,
  output logic                           remote_write,
  output logic [63:0]                    remote_write_data,
  output logic                           fe_remote_req,
  input  logic                           fe_remote_ack,
  input  logic [63:0]                    fe_remote_read_data,
  output logic                           core_remote_req,
  input  logic                           core_remote_ack,
  input  logic [63:0]                    core_remote_read_data
);

  localparam logic [31:0] ID_VALUE = 32'h0BA7_0001;

  typedef enum logic [2:0] {
    IDLE,
    CONFIG_WAIT,
    COMMIT_WAIT,
    COMMIT_LOAD,
    REMOTE_WAIT,
    REMOTE_BUSY
  } state_t;

  state_t      state;
  logic        request;
  logic        write;
  logic [15:0] address;
  logic [31:0] write_data;
  logic        ack_delayed;
  logic [1:0]  settle;
  logic        settled;
  logic [1:0]  reset_age;
  logic        port_rst_n;
  logic        file_rst_n;

  // synchronized levels from the domains
  logic [2:0] fe_levels;
  logic [2:0] core_levels;
  logic       fe_ack_seen;
  logic       fe_reload_seen;
  logic       fe_remote_ack_seen;
  logic       core_ack_seen;
  logic       core_reload_seen;
  logic       core_remote_ack_seen;

  // register file
  window_config_t                 window;
  channel_config_t [CHANNELS-1:0] channels;
  logic [7:0]                     factor;
  logic [7:0]                     rank;
  logic [4:0]                     hist_shift;
  logic [9:0]                     margin;
  logic [15:0]                    floor_level;
  logic [11:0]                    power_limit;
  logic [7:0]                     slope_limit;
  logic [15:0]                    match_limit;
  logic [3:0]                     generation;
  logic [31:0]                    modem_low;

  // decode
  logic        take;
  logic        is_window;
  logic        is_detect;
  logic        is_decide;
  logic        is_burst;
  logic        is_match;
  logic        is_channel;
  logic [3:0]  channel_slot;
  logic [2:0]  channel_index;
  logic        is_geometry;
  logic        is_pilots;
  logic        is_config;
  logic        is_counter;
  logic        counter_in_fe;
  logic        is_modem;
  logic        is_modem_clear;
  logic        is_commit;
  logic        goes_remote;
  logic        remote_to_core;
  logic        remote_high_half;
  logic [31:0] local_data;
  logic [63:0] remote_data;

  // load channels
  logic        load_busy;
  logic        fe_load_idle;
  logic        core_load_idle;
  logic        commit_start;
  logic        fe_reload_start;
  logic        core_reload_start;
  logic        remote_idle;
  logic        remote_ack_seen;

  // Reset staging. A load that is in flight when the reset comes may still be copying the register file in the other
  // domain, up to about 1.5 clk_reg cycles after its request rose, so the file and generation are reset two cycles
  // after the port. The port stays in reset until the file has been reset, even after a shorter reset pulse.
  always_ff @(posedge clk) begin
    if (!rst_n || (reset_age[0] && !reset_age[1])) begin
      reset_age <= {reset_age[0], 1'b1};
    end else begin
      reset_age <= 2'b00;
    end
  end

  assign port_rst_n = rst_n && !reset_age[0];
  assign file_rst_n = !reset_age[1];

  // port inputs
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    write <= reg_we;
    address <= reg_addr;
    write_data <= reg_wdata;
  end

  // synchronizers
  oba_sync #(
    .WIDTH       (3),
    .RESET_VALUE (3'b000)
  ) u_fe_sync (
    .clk   (clk),
    .rst_n (port_rst_n),
    .d     ({fe_remote_ack, fe_reload, fe_load_ack}),
    .q     (fe_levels)
  );

  oba_sync #(
    .WIDTH       (3),
    .RESET_VALUE (3'b000)
  ) u_core_sync (
    .clk   (clk),
    .rst_n (port_rst_n),
    .d     ({core_remote_ack, core_reload, core_load_ack}),
    .q     (core_levels)
  );

  assign fe_ack_seen = fe_levels[0];
  assign fe_reload_seen = fe_levels[1];
  assign fe_remote_ack_seen = fe_levels[2];
  assign core_ack_seen = core_levels[0];
  assign core_reload_seen = core_levels[1];
  assign core_remote_ack_seen = core_levels[2];

  // Synchronizer outputs show reset values for two cycles after reset, so no handshake starts before then.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      settle <= '0;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign settled = settle[1];

  // address decode
  assign channel_slot = address[5:2] - 4'd4;
  assign channel_index = channel_slot[2:0];
  assign is_window = address == 16'h0004;
  assign is_detect = address == 16'h0005;
  assign is_decide = address == 16'h0006;
  assign is_burst = address == 16'h0007;
  assign is_match = address == 16'h0008;
  assign is_channel = address[15:6] == '0 && address[5:4] != 2'b00 && channel_slot < 4'(CHANNELS);
  assign is_geometry = is_channel && address[1:0] == 2'd0;
  assign is_pilots = is_channel && address[1:0] == 2'd1;
  assign is_config = is_window || is_detect || is_decide || is_burst || is_match || is_geometry || is_pilots;
  assign is_commit = address == 16'h0001;
  assign is_counter = address[15:3] == 13'h0008;
  assign counter_in_fe = address[2:0] == 3'd0 || address[2:0] == 3'd1 || address[2:0] == 3'd7;
  assign is_modem = address[15:7] == 9'h002;
  assign is_modem_clear = address == 16'h0180;
  assign goes_remote = (is_counter && !write) || (is_modem && (!write || address[0])) || (is_modem_clear && write);
  assign take = request && !reg_ack && !ack_delayed && state == IDLE;

  // local read data
  always_comb begin
    local_data = '0;
    if (address == 16'h0000) begin
      local_data = ID_VALUE;
    end
    if (address == 16'h0002) begin
      local_data = {25'd0, !core_reload_seen, !fe_reload_seen, load_busy, generation};
    end
    if (is_window) begin
      local_data = {window.enable, 8'd0, window.count, window.start, 5'd0, window.channel};
    end
    if (is_detect) begin
      local_data = {11'd0, hist_shift, rank, factor};
    end
    if (is_decide) begin
      local_data = {floor_level, 6'd0, margin};
    end
    if (is_burst) begin
      local_data = {8'd0, slope_limit, 4'd0, power_limit};
    end
    if (is_match) begin
      local_data = {16'd0, match_limit};
    end
    if (is_geometry) begin
      local_data = {channels[channel_index].enable, 1'b0, channels[channel_index].symbols,
                    channels[channel_index].minislots, 3'd0, channels[channel_index].wide,
                    channels[channel_index].first};
    end
    if (is_pilots) begin
      local_data = {9'd0, channels[channel_index].pilot_phase, 1'b0, channels[channel_index].pilot_period,
                    channels[channel_index].pilot_mask};
    end
  end

  // load channels
  assign load_busy = fe_load_req || core_load_req;
  assign fe_load_idle = !fe_load_req && !fe_ack_seen;
  assign core_load_idle = !core_load_req && !core_ack_seen;
  assign commit_start = state == COMMIT_WAIT && settled && fe_load_idle && core_load_idle;
  assign fe_reload_start = settled && fe_load_idle && fe_reload_seen && state != COMMIT_WAIT && state != COMMIT_LOAD;
  assign core_reload_start = settled && core_load_idle && core_reload_seen && state != COMMIT_WAIT
                             && state != COMMIT_LOAD;

  always_ff @(posedge clk) begin
    if (!file_rst_n) begin
      generation <= CORE_CONFIG_RESET.generation;
    end else if (commit_start) begin
      generation <= generation + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      fe_load_req <= 1'b0;
      core_load_req <= 1'b0;
    end else begin
      if (fe_load_req && fe_ack_seen) begin
        fe_load_req <= 1'b0;
      end else if (commit_start || fe_reload_start) begin
        fe_load_req <= 1'b1;
      end
      if (core_load_req && core_ack_seen) begin
        core_load_req <= 1'b0;
      end else if (commit_start || core_reload_start) begin
        core_load_req <= 1'b1;
      end
    end
  end

  // remote channel
  assign remote_idle = !fe_remote_req && !core_remote_req && !fe_remote_ack_seen && !core_remote_ack_seen;
  assign remote_ack_seen = remote_to_core ? core_remote_ack_seen : fe_remote_ack_seen;
  assign remote_data = remote_to_core ? core_remote_read_data : fe_remote_read_data;

  // request sequence
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      state <= IDLE;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      ack_delayed <= 1'b0;
      fe_remote_req <= 1'b0;
      core_remote_req <= 1'b0;
      remote_to_core <= 1'b0;
      remote_high_half <= 1'b0;
    end else begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      ack_delayed <= reg_ack;
      case (state)
        IDLE: begin
          if (take) begin
            if (goes_remote) begin
              state <= REMOTE_WAIT;
              remote_to_core <= !(is_counter && counter_in_fe);
              remote_high_half <= address[0];
            end else if (write && is_commit) begin
              state <= COMMIT_WAIT;
            end else if (write && is_config && load_busy) begin
              state <= CONFIG_WAIT;
            end else begin
              reg_ack <= 1'b1;
              reg_rdata <= write ? '0 : local_data;
            end
          end
        end
        CONFIG_WAIT: begin
          if (!load_busy) begin
            state <= IDLE;
            reg_ack <= 1'b1;
          end
        end
        COMMIT_WAIT: begin
          if (commit_start) begin
            state <= COMMIT_LOAD;
          end
        end
        COMMIT_LOAD: begin
          if (!load_busy) begin
            state <= IDLE;
            reg_ack <= 1'b1;
          end
        end
        REMOTE_WAIT: begin
          if (settled && remote_idle) begin
            state <= REMOTE_BUSY;
            fe_remote_req <= !remote_to_core;
            core_remote_req <= remote_to_core;
          end
        end
        REMOTE_BUSY: begin
          if (remote_ack_seen) begin
            state <= IDLE;
            fe_remote_req <= 1'b0;
            core_remote_req <= 1'b0;
            reg_ack <= 1'b1;
            if (!write) begin
              reg_rdata <= remote_high_half && is_modem ? remote_data[63:32] : remote_data[31:0];
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // remote address and data, held while a remote request is high
  always_ff @(posedge clk) begin
    if (state == REMOTE_WAIT && settled && remote_idle) begin
      remote_write <= write;
      remote_address <= is_modem_clear ? 8'hC0 : is_modem ? {2'b10, address[6:1]} : {5'd0, address[2:0]};
      remote_write_data <= {write_data, modem_low};
    end
  end

  // register file writes
  logic file_write;

  assign file_write = (take && write && is_config && !load_busy) || (state == CONFIG_WAIT && !load_busy);

  always_ff @(posedge clk) begin
    if (!file_rst_n) begin
      window <= FE_CONFIG_RESET.window;
      channels <= FE_CONFIG_RESET.channels;
      factor <= CORE_CONFIG_RESET.factor;
      rank <= CORE_CONFIG_RESET.rank;
      hist_shift <= CORE_CONFIG_RESET.hist_shift;
      margin <= CORE_CONFIG_RESET.margin;
      floor_level <= CORE_CONFIG_RESET.floor_level;
      power_limit <= CORE_CONFIG_RESET.power_limit;
      slope_limit <= CORE_CONFIG_RESET.slope_limit;
      match_limit <= CORE_CONFIG_RESET.match_limit;
      modem_low <= '0;
    end else begin
      if (file_write && is_window) begin
        window.channel <= write_data[2:0];
        window.start <= write_data[15:8];
        window.count <= write_data[22:16];
        window.enable <= write_data[31];
      end
      if (file_write && is_detect) begin
        factor <= write_data[7:0];
        rank <= write_data[15:8];
        hist_shift <= write_data[20:16];
      end
      if (file_write && is_decide) begin
        margin <= write_data[9:0];
        floor_level <= write_data[31:16];
      end
      if (file_write && is_burst) begin
        power_limit <= write_data[11:0];
        slope_limit <= write_data[23:16];
      end
      if (file_write && is_match) begin
        match_limit <= write_data[15:0];
      end
      if (file_write && is_geometry) begin
        channels[channel_index].first <= write_data[11:0];
        channels[channel_index].wide <= write_data[12];
        channels[channel_index].minislots <= write_data[23:16];
        channels[channel_index].symbols <= write_data[29:24];
        channels[channel_index].enable <= write_data[31];
      end
      if (file_write && is_pilots) begin
        channels[channel_index].pilot_mask <= write_data[15:0];
        channels[channel_index].pilot_period <= write_data[18:16];
        channels[channel_index].pilot_phase <= write_data[22:20];
      end
      if (take && write && is_modem && !address[0]) begin
        modem_low <= write_data;
      end
    end
  end

  // shadow images
  fe_config_t   fe_image;
  core_config_t core_image;

  always_comb begin
    fe_image.generation = generation;
    fe_image.window = window;
    fe_image.channels = channels;
    core_image.generation = generation;
    core_image.factor = factor;
    core_image.rank = rank;
    core_image.hist_shift = hist_shift;
    core_image.margin = margin;
    core_image.floor_level = floor_level;
    core_image.power_limit = power_limit;
    core_image.slope_limit = slope_limit;
    core_image.match_limit = match_limit;
    for (int c = 0; c < CHANNELS; c++) begin
      core_image.minislots[c] = channels[c].minislots;
    end
  end

  assign fe_config = fe_image;
  assign core_config = core_image;

endmodule
