// Minislot reader: fetches the four coefficient words and the bank words of one minislot and
// equalizes its entries in bank order, one entry in each cycle that the consumer enables.
// Bank words are requested ahead into a small buffer, so a slow grant costs no issue cycles.
// An entry leaves the equalizer EQUALIZER_LATENCY + 1 cycles after the cycle that issues it.
module oba_minislot_reader #(
  parameter int WORDS = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  // minislot
  input  logic         start,
  input  logic [5:0]   minislot,
  input  logic         wide,
  input  logic [5:0]   symbols,
  input  logic [6:0]   count,
  input  logic         issue_enable,
  output logic         busy,
  output logic         issue,
  output logic         issue_last,

  // bank read port
  output logic         read_request,
  output logic [9:0]   read_address,
  input  logic         read_grant,
  input  logic         read_valid,
  input  logic [127:0] read_data,

  // coefficient read port
  output logic         coef_request,
  output logic [7:0]   coef_address,
  input  logic         coef_grant,
  input  logic         coef_valid,
  input  logic [37:0]  coef_data,

  // equalized entries
  output logic         sample_valid,
  output logic [13:0]  sample_i,
  output logic [13:0]  sample_q,
  output logic         sample_pilot,
  output logic         sample_last
);

  localparam int EQUALIZER_LATENCY = 5;
  localparam int POINTER_BITS = (WORDS > 1) ? $clog2(WORDS) : 1;

  // geometry
  logic [1:0] last_column;
  logic [7:0] minislot_words;
  logic [8:0] symbol_stride;

  assign last_column = wide ? 2'd3 : 2'd1;
  assign minislot_words = wide ? {symbols, 2'b00} : {1'b0, symbols, 1'b0};
  assign symbol_stride = wide ? {count, 2'b00} : {1'b0, count, 1'b0};

  // bank word requests
  logic [7:0]  request_words;
  logic [1:0]  request_column;
  logic [9:0]  request_row;
  logic [2:0]  outstanding;
  logic [2:0]  buffered;
  logic        take_word;

  assign read_request = (request_words != 8'd0) && ((buffered + outstanding) < 3'(WORDS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_words <= '0;
      outstanding <= '0;
    end else begin
      if (start) begin
        request_words <= minislot_words;
      end else if (read_request && read_grant) begin
        request_words <= request_words - 8'd1;
      end
      outstanding <= outstanding + 3'(read_request && read_grant) - 3'(read_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      request_column <= '0;
      request_row <= wide ? {2'b00, minislot, 2'b00} : {3'b000, minislot, 1'b0};
      read_address <= wide ? {2'b00, minislot, 2'b00} : {3'b000, minislot, 1'b0};
    end else if (read_request && read_grant) begin
      if (request_column == last_column) begin
        request_column <= '0;
        request_row <= request_row + 10'(symbol_stride);
        read_address <= request_row + 10'(symbol_stride);
      end else begin
        request_column <= request_column + 2'd1;
        read_address <= read_address + 10'd1;
      end
    end
  end

  // word buffer
  logic [127:0]            words [WORDS];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [127:0]            head;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    advance = (pointer == POINTER_BITS'(WORDS - 1)) ? '0 : pointer + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (read_valid) begin
      words[write_pointer] <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      buffered <= '0;
    end else begin
      if (read_valid) begin
        write_pointer <= advance(write_pointer);
      end
      if (take_word) begin
        read_pointer <= advance(read_pointer);
      end
      buffered <= buffered + 3'(read_valid) - 3'(take_word);
    end
  end

  assign head = words[read_pointer];

  // coefficient fetch
  logic [2:0]  coef_requested;
  logic [2:0]  coef_arrived;
  logic [37:0] coefficients [4];
  logic        coef_ready;

  logic [5:0]  coef_minislot;

  assign coef_request = busy && !coef_requested[2];
  assign coef_address = {coef_minislot, coef_requested[1:0]};

  always_ff @(posedge clk) begin
    if (start) begin
      coef_minislot <= minislot;
    end
  end
  assign coef_ready = coef_arrived[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_requested <= '0;
      coef_arrived <= '0;
    end else if (start) begin
      coef_requested <= '0;
      coef_arrived <= '0;
    end else begin
      if (coef_request && coef_grant) begin
        coef_requested <= coef_requested + 3'd1;
      end
      if (coef_valid && !coef_ready) begin
        coef_arrived <= coef_arrived + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (coef_valid && !coef_ready) begin
      coefficients[coef_arrived[1:0]] <= coef_data[37:0];
    end
  end

  // entry issue
  logic [1:0]  entry;
  logic [1:0]  column;
  logic [7:0]  words_left;
  logic [1:0]  group;
  logic [27:0] selected;
  logic        selected_pilot;

  assign issue = busy && coef_ready && (buffered != 3'd0) && issue_enable;
  assign issue_last = (words_left == 8'd1) && (entry == 2'd3);
  assign take_word = issue && (entry == 2'd3);
  assign group = wide ? column : {column[0], entry[1]};
  assign selected = head[32 * entry +: 28];
  assign selected_pilot = head[32 * entry + 29];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (issue && issue_last) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      entry <= '0;
      column <= '0;
      words_left <= minislot_words;
    end else if (issue) begin
      entry <= entry + 2'd1;
      if (entry == 2'd3) begin
        column <= (column == last_column) ? 2'd0 : column + 2'd1;
        words_left <= words_left - 8'd1;
      end
    end
  end

  // issue register ahead of the equalizer
  logic        issued_valid;
  logic        issued_pilot;
  logic        issued_last;
  logic [13:0] issued_i;
  logic [13:0] issued_q;
  logic [37:0] issued_coefficient;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
    end else begin
      issued_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      issued_i <= selected[13:0];
      issued_q <= selected[27:14];
      issued_pilot <= selected_pilot;
      issued_last <= issue_last;
      issued_coefficient <= coefficients[group];
    end
  end

  oba_equalizer u_equalizer (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (issued_valid),
    .in_i        (issued_i),
    .in_q        (issued_q),
    .coefficient (64'(issued_coefficient)),
    .out_valid   (sample_valid),
    .out_i       (sample_i),
    .out_q       (sample_q)
  );

  // entry flags beside the equalizer
  logic [EQUALIZER_LATENCY-1:0] flag_pilot;
  logic [EQUALIZER_LATENCY-1:0] flag_last;

  always_ff @(posedge clk) begin
    flag_pilot <= {flag_pilot[EQUALIZER_LATENCY-2:0], issued_pilot};
    flag_last <= {flag_last[EQUALIZER_LATENCY-2:0], issued_last};
  end

  assign sample_pilot = flag_pilot[EQUALIZER_LATENCY-1];
  assign sample_last = flag_last[EQUALIZER_LATENCY-1];

endmodule
