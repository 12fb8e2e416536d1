// Places each word in its channel's geometry: range check, minislot, column, pilot mark, then the last-minislot flag
module oba_ingest_locate
  import oba_ingest_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  fe_word_t        word,
  input  symbol_context_t context_in,
  output located_word_t   located
);

  // A word without a symbol mark belongs to the open symbol only if its channel matches; otherwise it is ignored.
  logic active;

  assign active = word.valid && context_in.active && (word.channel == context_in.channel);

  // position within the channel
  logic [12:0] offset;
  logic        above_first;
  logic        below_limit;
  logic [3:0]  column;
  logic [7:0]  minislot;
  logic        in_range;

  assign offset = {1'b0, word.index} - {1'b0, context_in.first};
  assign above_first = !offset[12];
  assign below_limit = {1'b0, word.index} < context_in.limit;
  assign column = (word.index[3:0] - context_in.first[3:0]) & {context_in.wide, 3'b111};
  assign minislot = context_in.wide ? offset[11:4] : offset[10:3];
  assign in_range = active && above_first && below_limit;

  located_word_t placed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      placed.valid <= 1'b0;
    end else begin
      placed.valid <= word.valid;
    end
    placed.symbol_mark <= word.symbol_mark;
    placed.frame_mark <= word.frame_mark;
    placed.channel <= word.channel;
    placed.in_range <= in_range;
    placed.minislot <= minislot;
    placed.pilot <= in_range && context_in.pilot_symbol && context_in.pilot_mask[column];
    placed.last <= 1'b0;
    placed.last_minislot <= context_in.last_minislot;
    placed.symbol <= context_in.symbol;
    placed.info <= context_in.info;
    placed.i <= word.i;
    placed.q <= word.q;
  end

  // last minislot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      located.valid <= 1'b0;
    end else begin
      located.valid <= placed.valid;
    end
    located.symbol_mark <= placed.symbol_mark;
    located.frame_mark <= placed.frame_mark;
    located.channel <= placed.channel;
    located.in_range <= placed.in_range;
    located.minislot <= placed.minislot;
    located.pilot <= placed.pilot;
    located.last <= (placed.minislot == placed.last_minislot);
    located.last_minislot <= placed.last_minislot;
    located.symbol <= placed.symbol;
    located.info <= placed.info;
    located.i <= placed.i;
    located.q <= placed.q;
  end

endmodule
