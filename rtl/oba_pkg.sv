package oba_pkg;

  // sizing
  localparam int SLICERS = 2;
  localparam int SCAN_CHAINS = 52;

  // front end
  localparam int CHANNELS = 7;
  localparam int MAX_MINISLOTS = 240;
  localparam int SLOTS = CHANNELS * MAX_MINISLOTS;

  // window and banks
  localparam int WINDOW_MINISLOTS = 64;
  localparam int BANK_ENTRIES = 4096;
  localparam int BANK_WORDS = 1024;

  // register-side access to other domains
  localparam int REMOTE_ADDRESS_BITS = 8;

  // channel settings
  typedef struct packed {
    logic        enable;
    logic [11:0] first;
    logic        wide;
    logic [7:0]  minislots;
    logic [5:0]  symbols;
    logic [15:0] pilot_mask;
    logic [2:0]  pilot_period;
    logic [2:0]  pilot_phase;
  } channel_config_t;

  typedef struct packed {
    logic        enable;
    logic [2:0]  channel;
    logic [7:0]  start;
    logic [6:0]  count;
  } window_config_t;

  // clk_fe shadow
  typedef struct packed {
    logic [3:0]                          generation;
    window_config_t                      window;
    channel_config_t [CHANNELS-1:0]      channels;
  } fe_config_t;

  // clk_core shadow
  typedef struct packed {
    logic [3:0]                          generation;
    logic [7:0]                          factor;
    logic [7:0]                          rank;
    logic [4:0]                          hist_shift;
    logic [9:0]                          margin;
    logic [15:0]                         floor_level;
    logic [11:0]                         power_limit;
    logic [7:0]                          slope_limit;
    logic [15:0]                         match_limit;
    logic [CHANNELS-1:0][7:0]            minislots;
  } core_config_t;

  localparam int FE_CONFIG_BITS = $bits(fe_config_t);
  localparam int CORE_CONFIG_BITS = $bits(core_config_t);

  // occupancy event from the detector to the frame store
  typedef struct packed {
    logic [2:0]   channel;
    logic [7:0]   frame;
    logic [3:0]   generation;
    logic         restart;
    logic         noref;
    logic         partial;
    logic [239:0] map;
  } occupancy_event_t;

  // window bank handed to analysis
  typedef struct packed {
    logic [2:0]  channel;
    logic [7:0]  start;
    logic [6:0]  count;
    logic        wide;
    logic [5:0]  symbols;
    logic [7:0]  frame;
    logic [3:0]  generation;
    logic [63:0] occupied;
  } bank_header_t;

  // estimator results for one minislot
  typedef struct packed {
    logic        no_pilots;
    logic [9:0]  pilots;
    logic [9:0]  data;
    logic [15:0] power;
    logic [7:0]  slope;
    logic [31:0] shape;
  } minislot_info_t;

  // register file reset values, also the shadows' reset values
  localparam fe_config_t FE_CONFIG_RESET = '0;

  localparam core_config_t CORE_CONFIG_RESET = '{
    generation:  4'd0,
    factor:      8'h40,
    rank:        8'h80,
    hist_shift:  5'd0,
    margin:      10'd512,
    floor_level: 16'd0,
    power_limit: 12'd256,
    slope_limit: 8'd16,
    match_limit: 16'd64,
    minislots:   '0
  };

endpackage
