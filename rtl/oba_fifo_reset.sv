// Joint reset of a two-clock FIFO.
// A reset of either side raises that side's request, which stays up until the other side acknowledges it; the other
// side then holds its acknowledge until it sees the request fall. Each side flushes while its own request or the
// other side's acknowledge is up, and while it answers the other side, so both have seen the release before either
// side moves a pointer again. The write side clears its stage pointer only once it sees the read side flushing.
module oba_fifo_reset (
  input  logic write_clk,
  input  logic write_rst_n,
  output logic write_flush,
  output logic write_clear,
  input  logic read_clk,
  input  logic read_rst_n,
  output logic read_flush
);

  // write side
  logic write_request;
  logic write_acknowledge;
  logic read_request_seen;
  logic read_acknowledge_seen;
  logic read_request;
  logic read_acknowledge;
  logic write_request_seen;
  logic write_acknowledge_seen;

  oba_sync #(
    .WIDTH       (2),
    .RESET_VALUE (2'b00)
  ) u_read_to_write (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     ({read_request, read_acknowledge}),
    .q     ({read_request_seen, read_acknowledge_seen})
  );

  // The read side would take a stage pointer that fell back to 0 as new words, so the pointer is cleared only while the
  // read side is seen flushing, and the request is lowered two cycles after the acknowledge is seen, when the cleared
  // pointer has reached the read side ahead of the release.
  logic [1:0] acknowledge_age;

  assign write_clear = write_flush && (read_request_seen || read_acknowledge_seen);

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_request <= 1'b1;
      write_acknowledge <= 1'b0;
      write_flush <= 1'b1;
      acknowledge_age <= '0;
    end else begin
      acknowledge_age <= {acknowledge_age[0], read_acknowledge_seen};
      if (read_acknowledge_seen && (acknowledge_age == 2'b11)) begin
        write_request <= 1'b0;
      end
      write_acknowledge <= read_request_seen;
      write_flush <= write_request || read_acknowledge_seen || write_acknowledge || read_request_seen;
    end
  end

  // read side
  oba_sync #(
    .WIDTH       (2),
    .RESET_VALUE (2'b00)
  ) u_write_to_read (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     ({write_request, write_acknowledge}),
    .q     ({write_request_seen, write_acknowledge_seen})
  );

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_request <= 1'b1;
      read_acknowledge <= 1'b0;
      read_flush <= 1'b1;
    end else begin
      if (write_acknowledge_seen) begin
        read_request <= 1'b0;
      end
      read_acknowledge <= write_request_seen;
      read_flush <= read_request || write_acknowledge_seen || read_acknowledge || write_request_seen;
    end
  end

endmodule
