// Read side of the two-clock FIFO: takes stage entries behind the synchronized Gray write pointer into an output register
module oba_cdc_fifo_read (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic [7:0][63:0] stage,
  input  logic [3:0]       write_gray,
  output logic [3:0]       read_gray,
  output logic             read_valid,
  output logic [63:0]      read_data,
  input  logic             read_ready
);

  logic [3:0] write_gray_seen;

  oba_sync #(
    .WIDTH       (4),
    .RESET_VALUE (4'd0)
  ) u_write_pointer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_gray),
    .q     (write_gray_seen)
  );

  // output register, refilled as it empties
  logic [3:0] read_pointer;
  logic [3:0] next_pointer;
  logic       load;

  assign next_pointer = read_pointer + 4'd1;
  assign load = !flush && (read_gray != write_gray_seen) && (!read_valid || read_ready);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      read_pointer <= '0;
      read_gray <= '0;
      read_valid <= 1'b0;
    end else if (load) begin
      read_pointer <= next_pointer;
      read_gray <= next_pointer ^ (next_pointer >> 1);
      read_valid <= 1'b1;
    end else if (read_ready) begin
      read_valid <= 1'b0;
    end
    if (load) begin
      read_data <= stage[read_pointer[2:0]];
    end
  end

endmodule
