// Window capture and bank claims.
// At a frame mark of the window channel the settings are clamped to the channel and a free bank is claimed, or the
// frame is skipped and counted. The claim rises two stages ahead of the header word so that clk_core sees it first.
// The header is followed by the entries of minislots a to a + w - 1 of symbols 0 to Kc - 1, two to a word. A capture
// ends at its channel's next frame mark: with no new capture there, an end word follows, and a new frame of the
// channel that finds no free bank takes the bank of a capture that ended incomplete.
module oba_ingest_window
  import oba_pkg::*;
  import oba_ingest_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  frame_event_t  frame_event,
  input  located_word_t located,
  input  logic [1:0]    bank_busy,
  input  logic          window_flush,
  output logic          window_write,
  output logic [63:0]   window_data,
  output logic [1:0]    bank_claim,
  output logic [31:0]   skipped_count,
  output logic [31:0]   captured_count
);

  // symbols that fit a bank: floor(512 / w) for W = 8, clipped to 127; half of it for W = 16
  function automatic logic [63:0][6:0] symbol_limits();
    for (int count = 1; count <= 64; count++) begin
      symbol_limits[count-1] = 7'((512 / count > 127) ? 127 : 512 / count);
    end
  endfunction

  localparam logic [63:0][6:0] SYMBOL_LIMIT = symbol_limits();

  // running capture, setup and header stages, declared ahead of the request logic that reads them
  logic       capturing;
  logic [2:0] capture_channel;
  logic       capture_bank;
  logic       capture_complete;
  logic       header_go;
  logic       setup_go;
  logic       setup_reuse;
  logic       setup_bank;
  logic [2:0] setup_channel;
  logic [2:0] header_channel;
  logic [63:0] header;

  // window request and clamping
  logic [6:0] requested_count;
  logic [7:0] room;
  logic [6:0] clamped_count;
  logic       request;
  logic [1:0] free;
  logic       grant;
  logic       chosen_bank;

  assign requested_count = (frame_event.window.count > 7'd64) ? 7'd64 : frame_event.window.count;
  assign room = frame_event.minislots - frame_event.window.start;
  assign clamped_count = ({1'b0, requested_count} > room) ? room[6:0] : requested_count;
  assign request = frame_event.valid && frame_event.window.enable && frame_event.enable &&
                   (frame_event.window.channel == frame_event.channel) &&
                   (frame_event.window.start < frame_event.minislots) && (frame_event.window.count != 7'd0);
  assign free = ~bank_claim & ~bank_busy & {2{!window_flush}};
  assign grant = request && (free != 2'b00);
  assign chosen_bank = !free[0];

  // A frame of the channel of the last capture with no free bank may take that capture's bank. The last capture is
  // the newest frame ahead in the pipeline: one in the setup stage, else one whose header goes now, else the running
  // capture. Whether that capture is incomplete is known only at this frame's header stage, once the capture has run
  // up to this frame's mark, so a reuse that finds it complete there is skipped late.
  logic       reuse_request;
  logic       reuse_go;
  logic       skip_now;
  logic       skip_late;
  logic       last_valid;
  logic [2:0] last_channel;
  logic       last_bank;

  always_comb begin
    if (setup_go || setup_reuse) begin
      last_valid = 1'b1;
      last_channel = setup_channel;
      last_bank = setup_bank;
    end else if (header_go) begin
      last_valid = 1'b1;
      last_channel = header_channel;
      last_bank = header[44];
    end else begin
      last_valid = capturing;
      last_channel = capture_channel;
      last_bank = capture_bank;
    end
  end

  assign reuse_request = request && !grant && last_valid && (frame_event.channel == last_channel);
  assign skip_now = request && !grant && !reuse_request;

  // bank claims, lowered once clk_core shows the bank busy
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (!rst_n || window_flush) begin
        bank_claim[b] <= 1'b0;
      end else if (grant && (chosen_bank == 1'(b))) begin
        bank_claim[b] <= 1'b1;
      end else if (bank_busy[b]) begin
        bank_claim[b] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skipped_count <= '0;
    end else begin
      skipped_count <= skipped_count + 32'(skip_now) + 32'(skip_late);
    end
  end

  // clamped settings
  logic [7:0] setup_start;
  logic [6:0] setup_count;
  logic [5:0] setup_symbols;
  logic       setup_wide;
  logic [7:0] setup_frame;
  logic [3:0] setup_generation;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setup_go <= 1'b0;
      setup_reuse <= 1'b0;
    end else begin
      setup_go <= grant;
      setup_reuse <= reuse_request;
    end
    setup_bank <= reuse_request ? last_bank : chosen_bank;
    setup_channel <= frame_event.channel;
    setup_start <= frame_event.window.start;
    setup_count <= clamped_count;
    setup_symbols <= frame_event.symbols;
    setup_wide <= frame_event.wide;
    setup_frame <= frame_event.frame;
    setup_generation <= frame_event.generation;
  end

  // symbols per frame and header
  logic [6:0] symbol_limit;
  logic [5:0] frame_symbols;

  assign symbol_limit = SYMBOL_LIMIT[setup_count[5:0] - 6'd1] >> setup_wide;
  assign frame_symbols = ({1'b0, setup_symbols} > symbol_limit) ? symbol_limit[5:0] : setup_symbols;

  logic        header_granted;
  logic        header_reuse;
  logic [7:0]  header_start;
  logic [8:0]  header_end;
  logic [6:0]  header_count;
  logic [5:0]  header_symbols;
  logic        header_wide;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_granted <= 1'b0;
      header_reuse <= 1'b0;
    end else begin
      header_granted <= setup_go;
      header_reuse <= setup_reuse;
    end
    header_channel <= setup_channel;
    header_start <= setup_start;
    header_end <= {1'b0, setup_start} + {2'd0, setup_count};
    header_count <= setup_count;
    header_symbols <= frame_symbols;
    header_wide <= setup_wide;
    header[2:0] <= setup_channel;
    header[10:3] <= setup_start;
    header[17:11] <= setup_count;
    header[18] <= setup_wide;
    header[24:19] <= frame_symbols;
    header[30:25] <= '0;
    header[31] <= 1'b1;
    header[39:32] <= setup_frame;
    header[43:40] <= setup_generation;
    header[44] <= setup_bank;
    header[62:45] <= '0;
    header[63] <= 1'b1;
  end

  assign reuse_go = header_reuse && capturing && !capture_complete;
  assign skip_late = header_reuse && !reuse_go;
  assign header_go = header_granted || reuse_go;

  // capture, with the settings of a frame that starts at this word taking effect at once
  logic [6:0] capture_count;
  logic       capture_wide;
  logic [7:0] capture_start;
  logic [8:0] capture_end;
  logic [5:0] capture_symbols;
  logic       active;
  logic [2:0] active_channel;
  logic [7:0] active_start;
  logic [8:0] active_end;
  logic [5:0] active_symbols;
  logic       entry_valid;
  logic [31:0] entry;
  logic       first_pending;
  logic       half;
  logic [31:0] low_entry;
  logic       frame_ends;
  logic       end_go;

  assign active = header_go || (capturing && !frame_ends);
  assign active_channel = header_go ? header_channel : capture_channel;
  assign active_start = header_go ? header_start : capture_start;
  assign active_end = header_go ? header_end : capture_end;
  assign active_symbols = header_go ? header_symbols : capture_symbols;
  assign frame_ends = capturing && located.valid && located.frame_mark && (located.channel == capture_channel);
  assign entry_valid = active && !window_flush && located.valid && located.in_range &&
                       (located.channel == active_channel) && (located.symbol < active_symbols) &&
                       (located.minislot >= active_start) && ({1'b0, located.minislot} < active_end);
  assign entry = {2'b00, located.pilot, header_go || first_pending, located.q, located.i};

  always_ff @(posedge clk) begin
    if (!rst_n || window_flush) begin
      capturing <= 1'b0;
      first_pending <= 1'b0;
      half <= 1'b0;
    end else if (header_go) begin
      capturing <= 1'b1;
      first_pending <= !entry_valid;
      half <= entry_valid;
    end else if (frame_ends) begin
      capturing <= 1'b0;
      half <= 1'b0;
    end else if (entry_valid) begin
      first_pending <= 1'b0;
      half <= !half;
    end
    if (header_go) begin
      capture_channel <= header_channel;
      capture_start <= header_start;
      capture_end <= header_end;
      capture_count <= header_count;
      capture_symbols <= header_symbols;
      capture_wide <= header_wide;
      capture_bank <= header[44];
    end
    if (entry_valid) begin
      low_entry <= entry;
    end
  end

  // Entries against Ne = w x Kc x W. Ne is at least 8, so the target is ready, two cycles after the header, before
  // the count can reach it.
  logic [12:0] capture_entries;
  logic [12:0] capture_next;
  logic [9:0]  capture_product;
  logic [12:0] capture_target;

  assign capture_next = capture_entries + 13'd1;
  assign capture_target = capture_wide ? {capture_product[8:0], 4'd0} : {capture_product, 3'd0};

  always_ff @(posedge clk) begin
    capture_product <= 10'(capture_count) * 10'(capture_symbols);
    if (header_go) begin
      capture_entries <= 13'(entry_valid);
      capture_complete <= 1'b0;
    end else if (entry_valid) begin
      capture_entries <= capture_next;
      capture_complete <= capture_next == capture_target;
    end
  end

  // window FIFO word: a header, an end word, or a pair of entries
  assign end_go = frame_ends && !header_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_write <= 1'b0;
    end else begin
      window_write <= !window_flush && (header_go || end_go || (entry_valid && half && !header_go));
    end
    if (header_go) begin
      window_data <= header;
    end else if (end_go) begin
      window_data <= {1'b1, 63'd0};
    end else begin
      window_data <= {entry, low_entry};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      captured_count <= '0;
    end else if (header_go && !window_flush) begin
      captured_count <= captured_count + 32'd1;
    end
  end

endmodule
