// Two-clock FIFO: a 128 x 64 circular buffer in the write clock, drained into an eight-entry register stage that the
// read clock reads through Gray pointers. A word written while the buffer and its reads in flight are empty goes
// straight into the stage. Writes take the memory port first; reads use the other cycles.
module oba_cdc_fifo (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_valid,
  input  logic [63:0] write_data,
  output logic        write_full,
  output logic        write_flush,
  input  logic        read_clk,
  input  logic        read_rst_n,
  output logic        read_valid,
  output logic [63:0] read_data,
  input  logic        read_ready,
  output logic        read_flush
);

  // joint reset
  logic write_clear;

  oba_fifo_reset u_reset (
    .write_clk   (write_clk),
    .write_rst_n (write_rst_n),
    .write_flush (write_flush),
    .write_clear (write_clear),
    .read_clk    (read_clk),
    .read_rst_n  (read_rst_n),
    .read_flush  (read_flush)
  );

  logic clear;

  assign clear = !write_rst_n || write_flush;

  // stage occupancy as the write side sees it
  logic [3:0] stage_write_pointer;
  logic [3:0] stage_write_gray;
  logic [3:0] read_gray;
  logic [3:0] read_gray_seen;
  logic [3:0] read_pointer_seen;
  logic [3:0] stage_used;

  oba_sync #(
    .WIDTH       (4),
    .RESET_VALUE (4'd0)
  ) u_read_pointer_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_seen)
  );

  assign read_pointer_seen = {read_gray_seen[3], ^read_gray_seen[3:2], ^read_gray_seen[3:1], ^read_gray_seen};

  assign stage_used = stage_write_pointer - read_pointer_seen;

  // memory bookkeeping
  logic [6:0] memory_write_pointer;
  logic [6:0] memory_read_pointer;
  logic [7:0] memory_count;
  logic       command_read;
  logic       output_valid;
  logic       fetched_valid;
  logic [1:0] in_flight;
  logic       accept;
  logic       bypass;
  logic       store;
  logic       fetch;

  assign in_flight = {1'b0, command_read} + {1'b0, output_valid} + {1'b0, fetched_valid};
  assign accept = write_valid && !clear;
  assign bypass = accept && (memory_count == 8'd0) && (in_flight == 2'd0) && !stage_used[3];
  assign store = accept && !bypass && !memory_count[7];
  assign fetch = !clear && !store && (memory_count != 8'd0) && ((stage_used + {2'd0, in_flight}) < 4'd8);
  assign write_full = memory_count[7];

  always_ff @(posedge write_clk) begin
    if (clear) begin
      memory_write_pointer <= '0;
      memory_read_pointer <= '0;
      memory_count <= '0;
      command_read <= 1'b0;
      output_valid <= 1'b0;
      fetched_valid <= 1'b0;
    end else begin
      memory_write_pointer <= memory_write_pointer + {6'd0, store};
      memory_read_pointer <= memory_read_pointer + {6'd0, fetch};
      memory_count <= memory_count + {7'd0, store} - {7'd0, fetch};
      command_read <= fetch;
      output_valid <= command_read;
      fetched_valid <= output_valid;
    end
  end

  // memory port, driven from flops
  logic        memory_enable;
  logic        memory_write;
  logic [6:0]  memory_address;
  logic [63:0] memory_write_data;
  logic [63:0] memory_read_data;
  logic [63:0] fetched_data;

  always_ff @(posedge write_clk) begin
    if (clear) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
    end else begin
      memory_enable <= store || fetch;
      memory_write <= store;
    end
    memory_address <= store ? memory_write_pointer : memory_read_pointer;
    memory_write_data <= write_data;
    fetched_data <= memory_read_data;
  end

  oba_sram_128x64 u_ram (
    .clk        (write_clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (memory_read_data)
  );

  // register stage, written here and read in the read clock; its pointer has no reset of its own (see u_reset)
  logic [7:0][63:0] stage;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      stage_write_pointer <= '0;
      stage_write_gray <= '0;
    end else if (!clear && (bypass || fetched_valid)) begin
      stage_write_pointer <= stage_write_pointer + 4'd1;
      stage_write_gray <= (stage_write_pointer + 4'd1) ^ ((stage_write_pointer + 4'd1) >> 1);
    end
    if (bypass) begin
      stage[stage_write_pointer[2:0]] <= write_data;
    end else if (fetched_valid) begin
      stage[stage_write_pointer[2:0]] <= fetched_data;
    end
  end

  // read side
  oba_cdc_fifo_read u_read (
    .clk         (read_clk),
    .rst_n       (read_rst_n),
    .flush       (read_flush),
    .stage       (stage),
    .write_gray  (stage_write_gray),
    .read_gray   (read_gray),
    .read_valid  (read_valid),
    .read_data   (read_data),
    .read_ready  (read_ready)
  );

endmodule
