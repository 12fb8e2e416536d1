// Types passed between the ingest stages
package oba_ingest_pkg;

  // frame of the symbol a word belongs to
  typedef struct packed {
    logic [7:0] frame;
    logic [3:0] generation;
    logic       restart;
    logic [3:0] previous_generation;
    logic       previous_restart;
    logic       previous_short;
  } frame_info_t;

  // settings of the open symbol, loaded at each symbol mark
  typedef struct packed {
    logic        active;
    logic [2:0]  channel;
    logic [11:0] first;
    logic [12:0] limit;
    logic        wide;
    logic [15:0] pilot_mask;
    logic        pilot_symbol;
    logic [7:0]  last_minislot;
    logic [5:0]  symbol;
    frame_info_t info;
  } symbol_context_t;

  // decoded front-end word
  typedef struct packed {
    logic        valid;
    logic        symbol_mark;
    logic        frame_mark;
    logic [2:0]  channel;
    logic [11:0] index;
    logic [13:0] i;
    logic [13:0] q;
  } fe_word_t;

  // word placed in its channel's geometry
  typedef struct packed {
    logic        valid;
    logic        symbol_mark;
    logic        frame_mark;
    logic [2:0]  channel;
    logic        in_range;
    logic [7:0]  minislot;
    logic        pilot;
    logic        last;
    logic [7:0]  last_minislot;
    logic [5:0]  symbol;
    frame_info_t info;
    logic [13:0] i;
    logic [13:0] q;
  } located_word_t;

  // channel settings and window settings taken at a frame mark
  typedef struct packed {
    logic                    valid;
    logic [2:0]              channel;
    logic                    enable;
    logic [7:0]              minislots;
    logic [5:0]              symbols;
    logic                    wide;
    logic [7:0]              frame;
    logic [3:0]              generation;
    oba_pkg::window_config_t window;
  } frame_event_t;

  // energy record bits 58:32
  typedef struct packed {
    logic       short_frame;
    logic       last;
    logic       marker;
    logic       restart;
    logic [3:0] generation;
    logic [7:0] frame;
    logic [2:0] channel;
    logic [7:0] minislot;
  } record_tag_t;

  // closed segment or restart marker on its way to the energy memories
  typedef struct packed {
    logic        marker;
    logic        first;
    logic        send;
    logic [9:0]  word;
    logic        half;
    logic [25:0] sum;
    record_tag_t tag;
  } energy_item_t;

endpackage
