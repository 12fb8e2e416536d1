// Frame store: two banks of four 256 x 128 macros, each holding one window frame for analysis.
// A bank is reserved through the claim/busy handshake with ingest, filled from the window FIFO two words to a bank word
// after its header, given its occupancy map by a matching occupancy event, and handed to analysis oldest first.
// A bank whose frame can no longer complete (an end word or a later header while it fills, a FIFO flush) or whose
// map can no longer come (a restart event of its channel, a FIFO flush while it waits) is discarded and counted.
// Three read ports share the analysed bank with fixed priority; data goes from the macro into a flop, then through
// the four-macro bank mux into a flop, and is valid three cycles after the grant.
module oba_frame_store
  import oba_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             fifo_valid,
  input  logic [63:0]      fifo_data,
  output logic             fifo_ready,
  input  logic             fifo_flush,
  input  logic [1:0]       bank_claim,
  output logic [1:0]       bank_busy,
  input  logic             event_valid,
  input  occupancy_event_t event_data,
  output logic             bank_ready,
  output bank_header_t     bank_header,
  input  logic             bank_start,
  input  logic             bank_done,
  input  logic [2:0]       read_request,
  input  logic [2:0][9:0]  read_address,
  output logic [2:0]       read_grant,
  output logic [2:0]       read_valid,
  output logic [127:0]     read_data,
  output logic [31:0]      partial_count,
  output logic [31:0]      orphaned_count
);

  typedef enum logic [2:0] {
    FREE,
    RESERVED,
    FILLING,
    WAITING,
    READY,
    ANALYSING
  } bank_state_t;

  bank_state_t  state [2];
  bank_state_t  state_next [2];
  bank_header_t geometry [2];
  logic [1:0]   has_map;
  logic [1:0]   doomed;
  logic [1:0]   has_map_next;
  logic [1:0]   doomed_next;
  logic         fill_bank;

  // the window FIFO is always drained; words for no filling bank are dropped
  assign fifo_ready = 1'b1;

  // claims from ingest
  logic [1:0] claim;

  oba_sync #(
    .WIDTH       (2),
    .RESET_VALUE (2'b00)
  ) u_claim_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bank_claim),
    .q     (claim)
  );

  // window FIFO words
  logic       is_header;
  logic       is_end;
  logic       header_take;
  logic       end_take;
  logic       data_take;
  logic       header_bank;
  logic [1:0] header_accept;

  assign is_header = fifo_data[63] && fifo_data[31];
  assign is_end = fifo_data[63] && !fifo_data[31];
  assign header_take = fifo_valid && is_header && !fifo_flush;
  assign end_take = fifo_valid && is_end && !fifo_flush;
  // An end word also passes as data: it frees the filling bank in the same cycle, and a freed bank is filled again
  // from its first entry, so what it wrote there is never read.
  assign data_take = fifo_valid && !is_header && !fifo_flush;
  assign header_bank = fifo_data[44];

  // A header may overtake its claim through the FIFO's bypass, so it also takes a free bank that is not held. A header
  // that names the filling bank is a new frame that took the bank of a capture that ended incomplete.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      header_accept[b] = header_take && header_bank == 1'(b)
                         && (state[b] == RESERVED || (state[b] == FREE && !bank_busy[b])
                             || (state[b] == FILLING && fill_bank == 1'(b)));
    end
  end

  // fill position of the one filling bank
  logic [11:0] fill_count;
  logic [15:0] fill_target;
  logic        fill_last;
  logic        first_pending;
  logic        filling;
  logic        first_bad;
  logic        data_write;
  logic        fill_complete;

  assign filling = state[fill_bank] == FILLING;
  assign first_bad = data_take && filling && first_pending && !fifo_data[28];
  assign data_write = data_take && filling && !first_bad;
  assign fill_complete = data_write && fill_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_bank <= 1'b0;
    end else if (header_accept != 2'b00) begin
      fill_bank <= header_accept[1];
    end
  end

  always_ff @(posedge clk) begin
    if (header_accept != 2'b00) begin
      fill_count <= '0;
      first_pending <= 1'b1;
    end else if (data_write) begin
      fill_count <= fill_count + 12'd1;
      first_pending <= 1'b0;
    end
  end

  // Ne / 2 FIFO words: w x Kc x W / 2, per bank from two partial products, then for the filling bank. The target
  // is a multiple of four and is valid from the third cycle after the header, in time for the earliest last word.
  logic [9:0]  fill_partial [2][2];
  logic [12:0] fill_product [2];
  logic        fill_wide [2];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      fill_partial[b][0] <= 10'(geometry[b].count) * 10'(geometry[b].symbols[2:0]);
      fill_partial[b][1] <= 10'(geometry[b].count) * 10'(geometry[b].symbols[5:3]);
      fill_product[b] <= 13'(fill_partial[b][0]) + {fill_partial[b][1], 3'b000};
      fill_wide[b] <= geometry[b].wide;
    end
  end

  always_comb begin
    if (fill_wide[fill_bank]) begin
      fill_target = {fill_product[fill_bank], 3'b000};
    end else begin
      fill_target = {1'b0, fill_product[fill_bank], 2'b00};
    end
  end

  // last word of the frame, one cycle ahead of the count
  always_ff @(posedge clk) begin
    if (header_accept != 2'b00) begin
      fill_last <= 1'b0;
    end else if (data_write) begin
      fill_last <= 16'(fill_count) + 16'd2 == fill_target;
    end else begin
      fill_last <= 16'(fill_count) + 16'd1 == fill_target;
    end
  end

  // bank word assembly: the first FIFO word of a pair is bits 63:0, the second bits 127:64
  logic        write_pending;
  logic        write_bank;
  logic [9:0]  write_word;
  logic [63:0] low_word;
  logic [63:0] high_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= data_write && fill_count[0];
    end
  end

  always_ff @(posedge clk) begin
    if (data_write && !fill_count[0]) begin
      low_word <= fifo_data;
    end
    if (data_write && fill_count[0]) begin
      high_word <= fifo_data;
      write_bank <= fill_bank;
      write_word <= fill_count[10:1];
    end
  end

  // Occupancy events, registered. An event for the bank's frame with a reference and without the partial flag gives
  // the map; one without a reference or partial, one for a later frame, and a restart event for another frame doom it.
  logic             event_pending;
  occupancy_event_t event_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_pending <= 1'b0;
    end else begin
      event_pending <= event_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (event_valid) begin
      event_held <= event_data;
    end
  end

  // whether the held event is for bank 0's channel and frame, registered from the next values of both
  logic [2:0] next_channel;
  logic [7:0] next_frame;
  logic       same_window;

  assign next_channel = event_valid ? event_data.channel : event_held.channel;
  assign next_frame = event_valid ? event_data.frame : event_held.frame;

  always_ff @(posedge clk) begin
    if (header_accept[0]) begin
      same_window <= next_channel == fifo_data[2:0] && next_frame == fifo_data[39:32];
    end else begin
      same_window <= next_channel == geometry[0].channel && next_frame == geometry[0].frame;
    end
  end

  logic [1:0] event_match;
  logic [1:0] same_frame;
  logic [1:0] later_frame;
  logic [1:0] gives_map;
  logic [1:0] dooms;
  logic [7:0] frame_difference [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      event_match[b] = event_pending && (state[b] == FILLING || state[b] == WAITING)
                       && event_held.channel == geometry[b].channel;
      frame_difference[b] = event_held.frame - geometry[b].frame;
      same_frame[b] = frame_difference[b] == 8'd0;
      later_frame[b] = !same_frame[b] && !frame_difference[b][7];
      gives_map[b] = event_match[b] && !event_held.restart && same_frame[b]
                     && !event_held.noref && !event_held.partial;
      if (event_held.restart) begin
        dooms[b] = event_match[b] && !same_frame[b];
      end else if (same_frame[b]) begin
        dooms[b] = event_match[b] && (event_held.noref || event_held.partial);
      end else begin
        dooms[b] = event_match[b] && later_frame[b];
      end
    end
  end

  // Window occupancy: map bits a to a + w - 1. One shifter serves both banks, set by the live bank with the event's
  // channel and frame, because both banks never hold the same channel and frame. The shift by the upper four bits of
  // a is registered; the rest of the shift and the write follow a cycle after the map is taken, still before the
  // bank can be presented to analysis.
  logic         map_bank;
  logic         map_bank_held;
  logic [3:0]   map_start_high;
  logic [3:0]   map_start_low;
  logic [78:0]  map_held;
  logic [1:0]   map_write;
  logic [63:0]  map_shifted;
  logic [63:0]  window_map [2];

  assign map_bank = !((state[0] == FILLING || state[0] == WAITING) && same_window);
  assign map_start_high = map_bank ? geometry[1].start[7:4] : geometry[0].start[7:4];
  assign map_start_low = map_bank_held ? geometry[1].start[3:0] : geometry[0].start[3:0];

  // shift by the high bits first, so that each step keeps only the bits that can still reach the window
  logic [190:0] map_by_128;
  logic [126:0] map_by_64;
  logic [94:0]  map_by_32;
  logic [78:0]  map_by_16;
  logic [70:0]  map_by_8;
  logic [66:0]  map_by_4;
  logic [64:0]  map_by_2;

  assign map_by_128 = map_start_high[3] ? {79'b0, event_held.map[239:128]} : event_held.map[190:0];
  assign map_by_64 = map_start_high[2] ? map_by_128[190:64] : map_by_128[126:0];
  assign map_by_32 = map_start_high[1] ? map_by_64[126:32] : map_by_64[94:0];
  assign map_by_16 = map_start_high[0] ? map_by_32[94:16] : map_by_32[78:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_write <= 2'b00;
    end else begin
      map_write <= gives_map;
    end
  end

  always_ff @(posedge clk) begin
    map_bank_held <= map_bank;
    map_held <= map_by_16;
  end

  assign map_by_8 = map_start_low[3] ? map_held[78:8] : map_held[70:0];
  assign map_by_4 = map_start_low[2] ? map_by_8[70:4] : map_by_8[66:0];
  assign map_by_2 = map_start_low[1] ? map_by_4[66:2] : map_by_4[64:0];
  assign map_shifted = map_start_low[0] ? map_by_2[64:1] : map_by_2[63:0];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int k = 0; k < 64; k++) begin
        window_map[b][k] = map_shifted[k] && 7'(k) < geometry[b].count;
      end
    end
  end

  // bank states
  logic       selected;
  logic       current;
  logic [1:0] partial_discard;
  logic [1:0] orphan_discard;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      state_next[b] = state[b];
      has_map_next[b] = has_map[b] || gives_map[b];
      doomed_next[b] = doomed[b] || dooms[b];
      partial_discard[b] = 1'b0;
      orphan_discard[b] = 1'b0;
      case (state[b])
        FREE: begin
          if (header_accept[b]) begin
            state_next[b] = FILLING;
          end else if (claim[b] && !bank_busy[b] && !fifo_flush) begin
            state_next[b] = RESERVED;
          end
        end
        RESERVED: begin
          if (header_accept[b]) begin
            state_next[b] = FILLING;
          end else if (fifo_flush) begin
            state_next[b] = FREE;
          end
        end
        FILLING: begin
          if (header_accept[b]) begin
            partial_discard[b] = 1'b1;
          end else if (fifo_flush || header_take || end_take || (first_bad && fill_bank == 1'(b))) begin
            state_next[b] = FREE;
            partial_discard[b] = 1'b1;
          end else if (fill_complete && fill_bank == 1'(b)) begin
            if (doomed_next[b]) begin
              state_next[b] = FREE;
              orphan_discard[b] = 1'b1;
            end else if (has_map_next[b]) begin
              state_next[b] = READY;
            end else begin
              state_next[b] = WAITING;
            end
          end
        end
        WAITING: begin
          if (doomed_next[b] || fifo_flush) begin
            state_next[b] = FREE;
            orphan_discard[b] = 1'b1;
          end else if (has_map_next[b]) begin
            state_next[b] = READY;
          end
        end
        READY: begin
          if (bank_start && selected && current == 1'(b)) begin
            state_next[b] = ANALYSING;
          end
        end
        default: begin
          if (bank_done && current == 1'(b)) begin
            state_next[b] = FREE;
          end
        end
      endcase
    end
  end

  // The frame store never lowers busy while it still sees the claim.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state[0] <= FREE;
      state[1] <= FREE;
      bank_busy <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        state[b] <= state_next[b];
        bank_busy[b] <= state_next[b] != FREE || (bank_busy[b] && claim[b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (header_accept[b]) begin
        has_map[b] <= 1'b0;
        doomed[b] <= 1'b0;
        geometry[b].channel <= fifo_data[2:0];
        geometry[b].start <= fifo_data[10:3];
        geometry[b].count <= fifo_data[17:11];
        geometry[b].wide <= fifo_data[18];
        geometry[b].symbols <= fifo_data[24:19];
        geometry[b].frame <= fifo_data[39:32];
        geometry[b].generation <= fifo_data[43:40];
      end else begin
        has_map[b] <= has_map_next[b];
        doomed[b] <= doomed_next[b];
      end
      if (map_write[b]) begin
        geometry[b].occupied <= window_map[b];
      end
    end
  end

  // Hand-over. A ready bank is chosen oldest first and stays presented until analysis is done with it.
  logic newest;
  logic [1:0] ready;

  assign ready[0] = state[0] == READY;
  assign ready[1] = state[1] == READY;

  always_ff @(posedge clk) begin
    if (header_accept != 2'b00) begin
      newest <= header_accept[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      selected <= 1'b0;
      current <= 1'b0;
    end else if (selected) begin
      if (bank_done) begin
        selected <= 1'b0;
      end
    end else if (ready != 2'b00) begin
      selected <= 1'b1;
      if (ready == 2'b11) begin
        current <= !newest;
      end else begin
        current <= ready[1];
      end
    end
  end

  assign bank_ready = selected && state[current] == READY;
  assign bank_header = geometry[current];

  // Discard counters, a cycle behind the discards. Each counts in two halves, and the upper half steps when the lower
  // half wraps. The lower half steps by at most two, so it can wrap only in the cycle after it was at least 0xFFFC,
  // which is kept in a flag; it then wraps if it is 0xFFFE or 0xFFFF and the step reaches past 0xFFFF.
  logic [1:0] partial_step;
  logic [1:0] orphan_step;
  logic       partial_near;
  logic       orphan_near;
  logic       partial_wrap;
  logic       orphan_wrap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_step <= '0;
      orphan_step <= '0;
      partial_near <= 1'b0;
      orphan_near <= 1'b0;
    end else begin
      partial_step <= 2'(partial_discard[0]) + 2'(partial_discard[1]);
      orphan_step <= 2'(orphan_discard[0]) + 2'(orphan_discard[1]);
      partial_near <= &partial_count[15:2];
      orphan_near <= &orphaned_count[15:2];
    end
  end

  assign partial_wrap = partial_near && partial_count[15] && partial_count[1]
                        && (partial_count[0] ? partial_step != 2'd0 : partial_step[1]);
  assign orphan_wrap = orphan_near && orphaned_count[15] && orphaned_count[1]
                       && (orphaned_count[0] ? orphan_step != 2'd0 : orphan_step[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_count <= '0;
      orphaned_count <= '0;
    end else begin
      partial_count[15:0] <= partial_count[15:0] + 16'(partial_step);
      orphaned_count[15:0] <= orphaned_count[15:0] + 16'(orphan_step);
      if (partial_wrap) begin
        partial_count[31:16] <= partial_count[31:16] + 16'd1;
      end
      if (orphan_wrap) begin
        orphaned_count[31:16] <= orphaned_count[31:16] + 16'd1;
      end
    end
  end

  // read arbitration: port 2 (MER), then 1 (engine), then 0 (estimator)
  logic [9:0] grant_address;
  logic       read_access;

  assign read_grant[2] = read_request[2];
  assign read_grant[1] = read_request[1] && !read_request[2];
  assign read_grant[0] = read_request[0] && !read_request[1] && !read_request[2];
  assign read_access = read_request != 3'b000;

  always_comb begin
    if (read_request[2]) begin
      grant_address = read_address[2];
    end else if (read_request[1]) begin
      grant_address = read_address[1];
    end else begin
      grant_address = read_address[0];
    end
  end

  // macros; the filling bank's write and the analysed bank's read never meet in one bank
  logic [127:0] macro_data [2][4];
  logic [127:0] macro_word [2][4];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar i = 0; i < 4; i++) begin : g_ram
      logic       ram_enable;
      logic       ram_write;
      logic [7:0] ram_address;

      always_comb begin
        if (write_pending && write_bank == 1'(b)) begin
          ram_enable = write_word[9:8] == 2'(i);
          ram_write = 1'b1;
          ram_address = write_word[7:0];
        end else begin
          ram_enable = read_access && current == 1'(b) && grant_address[9:8] == 2'(i);
          ram_write = 1'b0;
          ram_address = grant_address[7:0];
        end
      end

      oba_sram_256x128 u_ram (
        .clk        (clk),
        .enable     (ram_enable),
        .write      (ram_write),
        .address    (ram_address),
        .write_data ({high_word, low_word}),
        .read_data  (macro_data[b][i])
      );
    end
  end

  // read pipeline: macro to flop, bank mux to flop
  logic [2:0] read_stage_1;
  logic [2:0] read_stage_2;
  logic       bank_stage_1;
  logic       bank_stage_2;
  logic [1:0] macro_stage_1;
  logic [1:0] macro_stage_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage_1 <= '0;
      read_stage_2 <= '0;
      read_valid <= '0;
    end else begin
      read_stage_1 <= read_grant;
      read_stage_2 <= read_stage_1;
      read_valid <= read_stage_2;
    end
  end

  always_ff @(posedge clk) begin
    bank_stage_1 <= current;
    macro_stage_1 <= grant_address[9:8];
    bank_stage_2 <= bank_stage_1;
    macro_stage_2 <= macro_stage_1;
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < 4; i++) begin
        if (read_stage_1 != 3'b000 && bank_stage_1 == 1'(b) && macro_stage_1 == 2'(i)) begin
          macro_word[b][i] <= macro_data[b][i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_stage_2 != 3'b000) begin
      read_data <= macro_word[bank_stage_2][macro_stage_2];
    end
  end

endmodule
