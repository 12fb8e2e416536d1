// Result stream: record-level round robin between occupancy and analysis records, with a skid buffer behind
// res_tready so that every stream output comes straight from a flop. Window and burst records are reported as sent
// when their last word moves at the pins, for the ANALYSED and BURSTS counters.
module oba_result_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        occupancy_valid,
  input  logic [63:0] occupancy_data,
  input  logic        occupancy_last,
  output logic        occupancy_ready,
  input  logic        analysis_valid,
  input  logic [63:0] analysis_data,
  input  logic        analysis_last,
  output logic        analysis_ready,
  output logic [63:0] res_tdata,
  output logic        res_tvalid,
  output logic        res_tlast,
  input  logic        res_tready,
  output logic        window_sent,
  output logic        burst_sent
);

  logic        locked;
  logic        locked_analysis;
  logic        prefer_analysis;
  logic        pick_analysis;
  logic        word_valid;
  logic [63:0] word_data;
  logic        word_last;
  logic        word_take;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        output_free;

  // source select
  always_comb begin
    if (locked) begin
      pick_analysis = locked_analysis;
    end else if (prefer_analysis) begin
      pick_analysis = analysis_valid || !occupancy_valid;
    end else begin
      pick_analysis = analysis_valid && !occupancy_valid;
    end
  end

  assign word_valid = pick_analysis ? analysis_valid : occupancy_valid;
  assign word_data = pick_analysis ? analysis_data : occupancy_data;
  assign word_last = pick_analysis ? analysis_last : occupancy_last;
  assign occupancy_ready = !skid_valid && !pick_analysis;
  assign analysis_ready = !skid_valid && pick_analysis;
  assign word_take = word_valid && !skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      locked_analysis <= 1'b0;
      prefer_analysis <= 1'b0;
    end else if (word_take) begin
      locked <= !word_last;
      locked_analysis <= pick_analysis;
      if (word_last) begin
        prefer_analysis <= !pick_analysis;
      end
    end
  end

  // skid buffer and output flops
  assign output_free = !res_tvalid || res_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_free) begin
      res_tvalid <= skid_valid || word_take;
      skid_valid <= 1'b0;
    end else if (word_take) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_tlast <= 1'b0;
    end else if (output_free && skid_valid) begin
      res_tlast <= skid_last;
    end else if (output_free && word_take) begin
      res_tlast <= word_last;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free && skid_valid) begin
      res_tdata <= skid_data;
    end else if (output_free && word_take) begin
      res_tdata <= word_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!output_free && word_take) begin
      skid_data <= word_data;
      skid_last <= word_last;
    end
  end

  // records leaving at the pins, typed by the first word's top four bits (2 burst, 3 window)
  logic pin_move;
  logic record_open;
  logic record_window;
  logic record_burst;
  logic moving_window;
  logic moving_burst;

  assign pin_move = res_tvalid && res_tready;
  assign moving_window = record_open ? record_window : res_tdata[63:60] == 4'd3;
  assign moving_burst = record_open ? record_burst : res_tdata[63:60] == 4'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_open <= 1'b0;
      window_sent <= 1'b0;
      burst_sent <= 1'b0;
    end else begin
      if (pin_move) begin
        record_open <= !res_tlast;
      end
      window_sent <= pin_move && res_tlast && moving_window;
      burst_sent <= pin_move && res_tlast && moving_burst;
    end
  end

  always_ff @(posedge clk) begin
    if (pin_move && !record_open) begin
      record_window <= res_tdata[63:60] == 4'd3;
      record_burst <= res_tdata[63:60] == 4'd2;
    end
  end

endmodule
