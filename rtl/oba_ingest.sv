// Ingest: decodes the front-end bus, sums pilot energy per minislot and frame into the energy memories, sends energy
// records through the energy FIFO, and copies the analysis window into the window FIFO while it holds a bank.
// The pipeline takes a word every cycle and never stalls; energy items queue only ahead of the memories.
module oba_ingest
  import oba_pkg::*;
  import oba_ingest_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fe_valid,
  input  logic [47:0] fe_data,
  input  fe_config_t  config_in,
  output logic        energy_write,
  output logic [63:0] energy_data,
  input  logic        energy_full,
  input  logic        energy_flush,
  output logic        window_write,
  output logic [63:0] window_data,
  input  logic        window_full,
  input  logic        window_flush,
  output logic [1:0]  bank_claim,
  input  logic [1:0]  bank_busy,
  output logic [31:0] skipped_count,
  output logic [31:0] captured_count,
  output logic [31:0] lost_count
);

  // decode
  logic [13:0]     sample_i;
  logic [13:0]     sample_q;
  fe_word_t        word;
  symbol_context_t symbol_context;
  frame_event_t    frame_event;

  oba_ingest_decode u_decode (
    .clk         (clk),
    .rst_n       (rst_n),
    .fe_valid    (fe_valid),
    .fe_data     (fe_data),
    .config_in   (config_in),
    .sample_i    (sample_i),
    .sample_q    (sample_q),
    .word        (word),
    .context_out (symbol_context),
    .frame_event (frame_event)
  );

  // sample energy
  logic [21:0] energy;

  oba_ingest_square u_square (
    .clk      (clk),
    .sample_i (sample_i),
    .sample_q (sample_q),
    .energy   (energy)
  );

  // geometry
  located_word_t located;

  oba_ingest_locate u_locate (
    .clk        (clk),
    .rst_n      (rst_n),
    .word       (word),
    .context_in (symbol_context),
    .located    (located)
  );

  // segments
  logic         segment_valid;
  energy_item_t segment_item;
  logic         marker_valid;
  energy_item_t marker_item;

  oba_ingest_segment u_segment (
    .clk           (clk),
    .rst_n         (rst_n),
    .located       (located),
    .energy        (energy),
    .segment_valid (segment_valid),
    .segment_item  (segment_item),
    .marker_valid  (marker_valid),
    .marker_item   (marker_item)
  );

  // energy memories
  logic [1:0] dropped;

  oba_energy_store u_energy_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .segment_valid (segment_valid),
    .segment_item  (segment_item),
    .marker_valid  (marker_valid),
    .marker_item   (marker_item),
    .dropped       (dropped),
    .record_valid  (energy_write),
    .record_data   (energy_data)
  );

  // window capture and bank claims
  logic [1:0] busy;

  oba_sync #(
    .WIDTH       (2),
    .RESET_VALUE (2'b00)
  ) u_busy_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bank_busy),
    .q     (busy)
  );

  // The window FIFO cannot fill, since every frame written to it has a bank waiting, so window_full is not used.
  oba_ingest_window u_window (
    .clk            (clk),
    .rst_n          (rst_n),
    .frame_event    (frame_event),
    .located        (located),
    .bank_busy      (busy),
    .window_flush   (window_flush),
    .window_write   (window_write),
    .window_data    (window_data),
    .bank_claim     (bank_claim),
    .skipped_count  (skipped_count),
    .captured_count (captured_count)
  );

  // LOST: items that found the queue full and records that found the energy FIFO full
  logic record_lost;

  assign record_lost = energy_write && energy_full && !energy_flush;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_count <= '0;
    end else begin
      lost_count <= lost_count + {30'd0, dropped} + {31'd0, record_lost};
    end
  end

endmodule
