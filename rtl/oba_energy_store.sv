// Energy memories: four 256 x 64 macros, two 32-bit slots a word, updated by pipelined read-modify-write.
// Closed segments and restart markers wait in a four-entry queue. An item is issued when no write holds its macro in
// that cycle, reads its word, and two cycles later adds its sum into its slot, forwarding the two writes still in
// flight. A first touch sends the old slot value as an energy record; a marker passes through without a memory access.
module oba_energy_store
  import oba_ingest_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         segment_valid,
  input  energy_item_t segment_item,
  input  logic         marker_valid,
  input  energy_item_t marker_item,
  output logic [1:0]   dropped,
  output logic         record_valid,
  output logic [63:0]  record_data
);

  localparam int QUEUE_DEPTH = 4;

  // queue
  energy_item_t [QUEUE_DEPTH-1:0] queue;
  logic [1:0]                     head;
  logic [2:0]                     count;
  logic                           take_segment;
  logic                           take_marker;
  logic [1:0]                     segment_slot;
  logic [1:0]                     marker_slot;
  logic                           pop;
  energy_item_t                   head_item;

  assign take_segment = segment_valid && (count < 3'd4);
  assign take_marker = marker_valid && ((count + {2'd0, take_segment}) < 3'd4);
  assign segment_slot = head + count[1:0];
  assign marker_slot = segment_slot + {1'b0, take_segment};
  assign dropped = {1'b0, segment_valid && !take_segment} + {1'b0, marker_valid && !take_marker};
  assign head_item = queue[head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      count <= '0;
    end else begin
      head <= head + {1'b0, pop};
      count <= count + {2'd0, take_segment} + {2'd0, take_marker} - {2'd0, pop};
    end
    if (take_segment) begin
      queue[segment_slot] <= segment_item;
    end
    if (take_marker) begin
      queue[marker_slot] <= marker_item;
    end
  end

  // compute-stage state used by the issue decision
  logic         compute_valid;
  energy_item_t compute_item;
  logic         compute_writes;

  assign compute_writes = compute_valid && !compute_item.marker;

  // Issue holds back when the compute stage writes the same macro in the next cycle, because the port is taken.
  assign pop = (count != 3'd0) && !(compute_writes && !head_item.marker &&
                                   (compute_item.word[9:8] == head_item.word[9:8]));

  // read stage
  logic         read_valid;
  energy_item_t read_item;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= pop;
    end
    read_item <= head_item;
  end

  // data stage with forwarding checks against the two writes that will follow the read
  logic         data_valid;
  energy_item_t data_item;
  logic         write_valid;
  logic [9:0]   write_word;
  logic [63:0]  write_data;
  logic         forward_write;
  logic         forward_previous;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_valid;
    end
    data_item <= read_item;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compute_valid <= 1'b0;
    end else begin
      compute_valid <= data_valid;
    end
    compute_item <= data_item;
    forward_write <= compute_writes && (compute_item.word == data_item.word);
    forward_previous <= write_valid && (write_word == data_item.word);
  end

  // memories; read data is registered straight from each macro
  logic [3:0]       macro_enable;
  logic [3:0]       macro_write;
  logic [3:0][7:0]  macro_address;
  logic [3:0][63:0] macro_read_data;
  logic [3:0][63:0] read_data;

  for (genvar k = 0; k < 4; k++) begin : g_ram
    oba_sram_256x64 u_ram (
      .clk        (clk),
      .enable     (macro_enable[k]),
      .write      (macro_write[k]),
      .address    (macro_address[k]),
      .write_data (write_data),
      .read_data  (macro_read_data[k])
    );
  end

  always_ff @(posedge clk) begin
    read_data <= macro_read_data;
  end

  // compute stage
  logic [63:0]  previous_data;
  logic [63:0]  old_word;
  logic [31:0]  old_slot;
  logic [31:0]  new_slot;
  logic [63:0]  new_word;

  always_comb begin
    if (forward_write) begin
      old_word = write_data;
    end else if (forward_previous) begin
      old_word = previous_data;
    end else begin
      old_word = read_data[compute_item.word[9:8]];
    end
  end

  assign old_slot = compute_item.half ? old_word[63:32] : old_word[31:0];
  assign new_slot = compute_item.first ? {6'd0, compute_item.sum} : old_slot + {6'd0, compute_item.sum};
  assign new_word = compute_item.half ? {new_slot, old_word[31:0]} : {old_word[63:32], new_slot};

  // write stage and the write before it, kept for forwarding
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= compute_writes;
    end
    write_word <= compute_item.word;
    write_data <= new_word;
    previous_data <= write_data;
  end

  // macro commands: the write from the compute stage, else the read of the issued item
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!rst_n) begin
        macro_enable[k] <= 1'b0;
        macro_write[k] <= 1'b0;
      end else begin
        macro_enable[k] <= (compute_writes && (compute_item.word[9:8] == 2'(k))) ||
                           (pop && !head_item.marker && (head_item.word[9:8] == 2'(k)));
        macro_write[k] <= compute_writes && (compute_item.word[9:8] == 2'(k));
      end
      if (compute_writes && (compute_item.word[9:8] == 2'(k))) begin
        macro_address[k] <= compute_item.word[7:0];
      end else begin
        macro_address[k] <= head_item.word[7:0];
      end
    end
  end

  // energy record
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= compute_valid && compute_item.send;
    end
    record_data <= {5'd0, compute_item.tag, compute_item.marker ? 32'd0 : old_slot};
  end

endmodule
