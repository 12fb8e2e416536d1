// log2q8 of a nonzero value up to 32 bits in two register stages: a twelve-bit window holding the
// leading one and the four bits below it, then log2q8 of the window plus the window's position.
module oba_log2_staged #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] value,
  output logic [12:0]      log,
  output logic             zero
);

  // byte with the leading one and the window from its top to four bits below it
  logic [31:0] padded;
  logic [1:0]  byte_index;
  logic [11:0] window;
  logic [1:0]  window_byte;

  assign padded = 32'(value);

  always_comb begin
    if (padded[31:24] != '0) begin
      byte_index = 2'd3;
    end else if (padded[23:16] != '0) begin
      byte_index = 2'd2;
    end else if (padded[15:8] != '0) begin
      byte_index = 2'd1;
    end else begin
      byte_index = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    case (byte_index)
      2'd3:    window <= padded[31:20];
      2'd2:    window <= padded[23:12];
      2'd1:    window <= padded[15:4];
      default: window <= {padded[7:0], 4'd0};
    endcase
    window_byte <= byte_index;
  end

  // the window's leading one is at position p, the value's at p + 8 k - 4
  logic signed [15:0] window_log;
  logic signed [5:0]  window_position;

  oba_log2 #(.WIDTH(12)) u_log2 (
    .value (window),
    .log   (window_log)
  );

  assign window_position = $signed({1'b0, window_byte, 3'b000}) - 6'sd4;

  always_ff @(posedge clk) begin
    log <= 13'(window_log + (16'(window_position) <<< 8));
    zero <= window_log[15];
  end

endmodule
