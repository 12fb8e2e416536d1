// Segment accumulation and touch pointers.
// One stage marks where segments start and close; the next holds the 26-bit accumulator, which adds a pilot's energy
// and holds for any other subcarrier. A closed segment is judged against its channel's touch pointer and leaves as an
// energy item; a frame mark that restarts its channel also sends a marker item.
module oba_ingest_segment
  import oba_pkg::*;
  import oba_ingest_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  located_word_t located,
  input  logic [21:0]   energy,
  output logic          segment_valid,
  output energy_item_t  segment_item,
  output logic          marker_valid,
  output energy_item_t  marker_item
);

  // segment boundaries: a symbol mark of any channel, or a change of minislot
  logic       open;
  logic [7:0] open_minislot;
  logic       starts;
  logic       closes;

  always_comb begin
    starts = 1'b0;
    closes = 1'b0;
    if (located.valid && located.symbol_mark) begin
      closes = open;
      starts = located.in_range;
    end else if (located.valid && located.in_range && !(open && (located.minislot == open_minislot))) begin
      closes = open;
      starts = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
    end else if (located.valid && (located.symbol_mark || located.in_range)) begin
      open <= located.in_range;
    end
    if (starts) begin
      open_minislot <= located.minislot;
    end
  end

  // boundary stage
  logic          word_valid;
  logic          word_frame_mark;
  logic          word_starts;
  logic          word_closes;
  logic          word_pilot;
  logic [2:0]    word_channel;
  logic [7:0]    word_minislot;
  logic          word_last;
  frame_info_t   word_info;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_starts <= 1'b0;
      word_closes <= 1'b0;
      word_pilot <= 1'b0;
    end else begin
      word_valid <= located.valid;
      word_starts <= starts;
      word_closes <= closes;
      word_pilot <= located.pilot;
    end
    word_frame_mark <= located.frame_mark;
    word_channel <= located.channel;
    word_minislot <= located.minislot;
    word_last <= located.last;
    word_info <= located.info;
  end

  // accumulator, alone in its stage
  logic [25:0] accumulator;
  logic [25:0] base;
  logic [25:0] sum;

  assign base = word_starts ? 26'd0 : accumulator;
  assign sum = base + {4'd0, energy};

  always_ff @(posedge clk) begin
    accumulator <= word_pilot ? sum : base;
  end

  // open segment
  logic        segment_pilots;
  logic [2:0]  segment_channel;
  logic [7:0]  segment_minislot;
  logic        segment_last;
  frame_info_t segment_info;

  always_ff @(posedge clk) begin
    if (word_starts) begin
      segment_pilots <= word_pilot;
      segment_channel <= word_channel;
      segment_minislot <= word_minislot;
      segment_last <= word_last;
      segment_info <= word_info;
    end else if (word_pilot) begin
      segment_pilots <= 1'b1;
    end
  end

  // touch pointers
  logic [CHANNELS-1:0][7:0] touch;
  logic                     first_touch;

  assign first_touch = segment_minislot >= touch[segment_channel];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      touch <= '0;
    end else begin
      if (word_closes && first_touch) begin
        touch[segment_channel] <= segment_minislot + 8'd1;
      end
      if (word_valid && word_frame_mark) begin
        touch[word_channel] <= 8'd0;
      end
    end
  end

  // closed segment; one without pilots that is not a first touch changes nothing
  logic [10:0] slot;

  assign slot = {segment_channel, 8'd0} - {4'd0, segment_channel, 4'd0} + {3'd0, segment_minislot};

  assign segment_valid = word_closes && (first_touch || segment_pilots);
  assign segment_item.marker = 1'b0;
  assign segment_item.first = first_touch;
  assign segment_item.send = first_touch && !segment_info.restart;
  assign segment_item.word = slot[10:1];
  assign segment_item.half = slot[0];
  assign segment_item.sum = accumulator;
  assign segment_item.tag.short_frame = segment_info.previous_short;
  assign segment_item.tag.last = segment_last;
  assign segment_item.tag.marker = 1'b0;
  assign segment_item.tag.restart = segment_info.previous_restart;
  assign segment_item.tag.generation = segment_info.previous_generation;
  assign segment_item.tag.frame = segment_info.frame - 8'd1;
  assign segment_item.tag.channel = segment_channel;
  assign segment_item.tag.minislot = segment_minislot;

  // restart marker
  assign marker_valid = word_valid && word_frame_mark && word_info.restart;
  assign marker_item.marker = 1'b1;
  assign marker_item.first = 1'b0;
  assign marker_item.send = 1'b1;
  assign marker_item.word = '0;
  assign marker_item.half = 1'b0;
  assign marker_item.sum = '0;
  assign marker_item.tag.short_frame = 1'b0;
  assign marker_item.tag.last = 1'b0;
  assign marker_item.tag.marker = 1'b1;
  assign marker_item.tag.restart = 1'b0;
  assign marker_item.tag.generation = word_info.generation;
  assign marker_item.tag.frame = word_info.frame;
  assign marker_item.tag.channel = word_channel;
  assign marker_item.tag.minislot = 8'd0;

endmodule
