`timescale 1ns/1ps

// Self-checking top-level testbench of oba, replaying one case folder of tests/cases
module oba_tb;

  localparam real FE_PERIOD_NS = 1.220703;
  localparam real REG_PERIOD_NS = 5.0;
  localparam int INITIAL_RESET_CYCLES = 20;
  localparam int DRAIN_FE_CYCLES = 2000;
  localparam int FE_WORDS_MAX = 1 << 21;
  localparam int OCCUPANCY = 0;
  localparam int ANALYSIS = 1;
  localparam int HOLD_READ_DELAY = 50;
  localparam logic [15:0] ANALYSED_ADDRESS = 16'h0045;
  localparam logic [15:0] BURSTS_ADDRESS = 16'h0046;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_fe = 1'b0;
  logic clk_reg = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fe_n = 1'b0;
  logic rst_reg_n = 1'b0;

  // front end
  logic        fe_valid = 1'b0;
  logic [47:0] fe_data = '0;

  // result stream
  logic [63:0] res_tdata;
  logic        res_tvalid;
  logic        res_tlast;
  logic        res_tready = 1'b1;

  // register port
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  // test
  logic                             test_mode = 1'b0;
  logic                             scan_en = 1'b0;
  logic [1:0]                       test_capture_sel = '0;
  logic [oba_pkg::SCAN_CHAINS-1:0]  scan_in = '0;
  logic [oba_pkg::SCAN_CHAINS-1:0]  scan_out;

  oba dut (
    .clk_core         (clk_core),
    .clk_fe           (clk_fe),
    .clk_reg          (clk_reg),
    .scan_clk         (scan_clk),
    .rst_core_n       (rst_core_n),
    .rst_fe_n         (rst_fe_n),
    .rst_reg_n        (rst_reg_n),
    .fe_valid         (fe_valid),
    .fe_data          (fe_data),
    .res_tdata        (res_tdata),
    .res_tvalid       (res_tvalid),
    .res_tlast        (res_tlast),
    .res_tready       (res_tready),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .test_capture_sel (test_capture_sel),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // run settings
  string test_name = "default";
  string case_name = "";
  string case_path = "";
  real   core_period_ns = 0.888889;
  int    max_failures = 1;
  int    failures = 0;
  bit    finished = 1'b0;

  // case contents
  logic [95:0] counts [$];
  logic [63:0] fe_words [FE_WORDS_MAX];
  int          fe_count = 0;
  logic [95:0] reg_words [$];
  logic [95:0] ctl_words [$];
  logic [95:0] expected_entries [2][$];
  int          record_first [2][$];
  int          record_length [2][$];
  bit          record_optional [2][$];
  int          required_from [2][$];
  int          outstanding [2] = '{0, 0};
  int          end_cycle = 0;
  bit          case_loaded = 1'b0;

  // progress shared between the domains
  bit     initial_release = 1'b0;
  bit     case_running = 1'b0;
  int     fe_cycle = -1;
  int     core_cycle = 0;
  int     reg_cycle = 0;
  int     ctl_next = 0;
  int     fe_reset_remaining = 0;
  int     core_reset_request = 0;
  int     core_reset_remaining = 0;
  int     stalled_reset_request = 0;
  int     reg_reset_request = 0;
  int     reg_reset_remaining = 0;
  int     tready_low_request = 0;
  int     tready_low_remaining = 0;
  int     tready_probability = 256;
  bit     access_after_reset = 1'b0;
  int     complete_at = -1;
  bit     draining = 1'b0;

  // stream monitor state
  logic [63:0] record_words [$];
  int          record_cycle = 0;
  int          next_record [2] = '{0, 0};
  int          matched [2] = '{0, 0};
  int          skipped = 0;
  int          cut_by_reset = 0;
  int          occupancy_cycle [int];
  int          bank_cycles = -1;

  // register driver state
  int          reg_next = 0;
  bit          reg_busy = 1'b0;
  bit          reg_acked = 1'b0;
  int          reg_checks = 0;
  realtime     reg_since = 0;

  // records that left at the pins since rst_core_n, by type, and the held record
  int          moved_records [4] = '{0, 0, 0, 0};
  int          hold_kind = 0;
  bit          hold_active = 1'b0;
  int          hold_age = 0;
  int          hold_reads = 0;
  int          hold_checks = 0;
  bit          reg_hold_read = 1'b0;

  // failures and the verdict
  function automatic void finish_run();
    string figures;
    if (finished)
      return;
    finished = 1'b1;
    if (test_name == "workload") begin
      if (bank_cycles >= 0)
        $display("FIGURE bank_cycles %0d", bank_cycles);
      $display("FIGURE slicers %0d", oba_pkg::SLICERS);
    end
    figures = (bank_cycles >= 0) ? $sformatf(", bank %0d cycles", bank_cycles) : "";
    if (hold_checks > 0)
      figures = {figures, $sformatf(", %0d counter reads with a record held", hold_checks)};
    $display("BENCH SUMMARY %s: %0d records matched (%0d occupancy, %0d analysis), %0d optional skipped, %0d cut by reset, %0d register checks in %0d of %0d operations%s, %0d failures",
             test_name, matched[OCCUPANCY] + matched[ANALYSIS], matched[OCCUPANCY], matched[ANALYSIS], skipped,
             cut_by_reset, reg_checks, reg_next, reg_words.size(), figures, failures);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void fail(string text);
    if (finished)
      return;
    failures++;
    $display("BENCH FAIL: %s (at %0.3f ns)", text, $realtime);
    if (failures >= max_failures)
      finish_run();
  endfunction

  // case files
  logic [95:0] file_words [$];

  task automatic read_case_file(input string name, input int expected);
    logic [95:0] raw [int];
    int file;
    file_words.delete();
    file = $fopen({case_path, name}, "r");
    if (file == 0) begin
      fail($sformatf("case file %s%s can't be read", case_path, name));
      return;
    end
    $fclose(file);
    $readmemh({case_path, name}, raw);
    if (raw.num() != expected)
      fail($sformatf("%s holds %0d entries, counts.hex says %0d", name, raw.num(), expected));
    for (int i = 0; i < raw.num(); i++) begin
      if (!raw.exists(i)) begin
        fail($sformatf("%s has no entry %0d", name, i));
        return;
      end
      file_words.push_back(raw[i]);
    end
  endtask

  // Front-end words go into a fixed array, which loads several times faster than a queue. Bit 63, never set in a
  // 49-bit entry, marks the words that the file must and must not reach.
  task automatic read_front_end(input int expected);
    int file;
    if (expected >= FE_WORDS_MAX) begin
      fail($sformatf("fe.hex: %0d entries, the bench takes at most %0d", expected, FE_WORDS_MAX - 1));
      return;
    end
    file = $fopen({case_path, "fe.hex"}, "r");
    if (file == 0) begin
      fail($sformatf("case file %sfe.hex can't be read", case_path));
      return;
    end
    $fclose(file);
    if (expected > 0)
      fe_words[expected - 1] = '1;
    fe_words[expected] = '1;
    $readmemh({case_path, "fe.hex"}, fe_words);
    if ((expected > 0 && fe_words[expected - 1][63]) || !fe_words[expected][63])
      fail($sformatf("fe.hex does not hold the %0d entries that counts.hex says", expected));
    fe_count = expected;
  endtask

  function automatic void index_records(int kind, string name);
    int first = 0;
    int size = expected_entries[kind].size();
    for (int i = 0; i < size; i++) begin
      logic [3:0] flags = expected_entries[kind][i][67:64];
      if (flags[0] != expected_entries[kind][first][64])
        fail($sformatf("%s entry %0d: the optional flag differs within a record", name, i));
      if (flags[1]) begin
        if (i - first + 1 > 5)
          fail($sformatf("%s entry %0d: a record of %0d words", name, i, i - first + 1));
        record_first[kind].push_back(first);
        record_length[kind].push_back(i - first + 1);
        record_optional[kind].push_back(flags[0]);
        first = i + 1;
      end
    end
    if (first != size)
      fail($sformatf("%s ends inside a record", name));
    required_from[kind].delete();
    for (int k = 0; k <= record_first[kind].size(); k++)
      required_from[kind].push_back(0);
    for (int k = record_first[kind].size() - 1; k >= 0; k--)
      required_from[kind][k] = required_from[kind][k + 1] + (record_optional[kind][k] ? 0 : 1);
  endfunction

  initial begin : load_case
    int scan_enable_level;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("max_failures=%d", max_failures));

    // scan_en held at a static level in functional operation, which test_mode 0 must make harmless
    if ($value$plusargs("scan_en=%d", scan_enable_level)) begin
      scan_en = scan_enable_level[0];
      $display("scan_en held at %0d with test_mode %0d", scan_en, test_mode);
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      fail("no +case=NAME given");
    end else begin
      case_path = {"tests/cases/", case_name, "/"};
      read_case_file("counts.hex", 6);
      counts = file_words;
    end
    if (!finished) begin
      end_cycle = int'(counts[5]);
      read_front_end(int'(counts[0]));
      read_case_file("reg.hex", int'(counts[1]));
      reg_words = file_words;
      read_case_file("ctl.hex", int'(counts[2]));
      ctl_words = file_words;
      read_case_file("occ.hex", int'(counts[3]));
      expected_entries[OCCUPANCY] = file_words;
      read_case_file("ana.hex", int'(counts[4]));
      expected_entries[ANALYSIS] = file_words;
      file_words.delete();
      index_records(OCCUPANCY, "occ.hex");
      index_records(ANALYSIS, "ana.hex");
      outstanding[OCCUPANCY] = required_from[OCCUPANCY][0];
      outstanding[ANALYSIS] = required_from[ANALYSIS][0];
    end
    if (!finished) begin
      for (int i = 1; i < ctl_words.size(); i++)
        if (ctl_words[i][63:32] < ctl_words[i - 1][63:32])
          fail($sformatf("ctl.hex entry %0d is earlier than the one before", i));
      $display("case %s: %0d front-end words, %0d register operations, %0d control actions, %0d occupancy and %0d analysis records expected (%0d and %0d optional), end at clk_fe cycle %0d",
               case_name, fe_count, reg_words.size(), ctl_words.size(),
               record_first[OCCUPANCY].size(), record_first[ANALYSIS].size(),
               record_first[OCCUPANCY].size() - required_from[OCCUPANCY][0],
               record_first[ANALYSIS].size() - required_from[ANALYSIS][0], end_cycle);
      case_loaded = 1'b1;
    end
  end

  // clocks
  initial begin : core_clock
    realtime edge_time;
    edge_time = 0;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      edge_time += core_period_ns / 2.0;
      #(edge_time - $realtime);
      clk_core = ~clk_core;
    end
  end

  initial begin : fe_clock
    realtime edge_time;
    edge_time = 0;
    forever begin
      edge_time += FE_PERIOD_NS / 2.0;
      #(edge_time - $realtime);
      clk_fe = ~clk_fe;
    end
  end

  initial begin : reg_clock
    realtime edge_time;
    edge_time = 0;
    forever begin
      edge_time += REG_PERIOD_NS / 2.0;
      #(edge_time - $realtime);
      clk_reg = ~clk_reg;
    end
  end

  // Every input is driven and every output sampled at the falling edge of its clock, half a cycle away from the
  // rising edge, so that the design's gated clocks can't race the bench in RTL or in a zero-delay netlist.

  // front end and control actions
  function automatic void start_action(int index);
    int at = int'(ctl_words[index][63:32]);
    int action = int'(ctl_words[index][31:28]);
    int argument = int'(ctl_words[index][27:0]);
    case (action)
      1: begin
        rst_fe_n = 1'b0;
        fe_reset_remaining = argument;
      end
      2: core_reset_request = argument;
      3: reg_reset_request = argument;
      4: tready_low_request = argument;
      5: tready_probability = argument;
      6: access_after_reset = 1'b1;
      7: stalled_reset_request = argument;
      8: begin
        if (argument != 2 && argument != 3)
          fail($sformatf("ctl.hex entry %0d: hold of record type %0d", index, argument));
        if (hold_kind != 0)
          fail($sformatf("ctl.hex entry %0d: hold while one of type %0d is pending", index, hold_kind));
        hold_kind = argument;
      end
      default: fail($sformatf("ctl.hex entry %0d: unknown action %0d at clk_fe cycle %0d", index, action, at));
    endcase
    if ((action >= 1 && action <= 4 || action == 7) && argument == 0)
      fail($sformatf("ctl.hex entry %0d: action %0d for 0 cycles", index, action));
  endfunction

  always @(negedge clk_fe) begin
    if (case_running) begin
      fe_cycle++;
    end else if (initial_release && !rst_fe_n) begin
      rst_fe_n = 1'b1;
    end else if (initial_release && case_loaded && rst_core_n && rst_reg_n) begin
      case_running = 1'b1;
      fe_cycle = 0;
    end

    if (case_running && fe_cycle < fe_count) begin
      fe_valid = fe_words[fe_cycle][48];
      fe_data = fe_words[fe_cycle][47:0];
    end else begin
      fe_valid = 1'b0;
      fe_data = '0;
    end

    if (fe_reset_remaining > 0) begin
      fe_reset_remaining--;
      if (fe_reset_remaining == 0)
        rst_fe_n = 1'b1;
    end

    while (case_running && ctl_next < ctl_words.size() && int'(ctl_words[ctl_next][63:32]) <= fe_cycle) begin
      start_action(ctl_next);
      ctl_next++;
    end

    // The run ends at the case's last cycle, or once everything has happened and the stream has stayed quiet.
    if (case_running && !draining) begin
      if (complete_at < 0 && case_complete())
        complete_at = fe_cycle;
      if (fe_cycle >= end_cycle || (complete_at >= 0 && fe_cycle >= complete_at + DRAIN_FE_CYCLES))
        draining = 1'b1;
    end
  end

  // stream monitor
  function automatic string record_text();
    string text = "";
    foreach (record_words[i])
      text = {text, $sformatf(" %016h", record_words[i])};
    return text;
  endfunction

  function automatic string expected_text(int kind, int k);
    string text = "";
    for (int i = 0; i < record_length[kind][k]; i++) begin
      logic [67:0] entry = expected_entries[kind][record_first[kind][k] + i][67:0];
      text = {text, entry[66] ? " ----------------" : $sformatf(" %016h", entry[63:0])};
    end
    return text;
  endfunction

  function automatic bit record_equal(int kind, int k);
    if (record_length[kind][k] != record_words.size())
      return 1'b0;
    for (int i = 0; i < record_length[kind][k]; i++) begin
      logic [67:0] entry = expected_entries[kind][record_first[kind][k] + i][67:0];
      if (!entry[66] && entry[63:0] != record_words[i])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void match_record(int kind);
    string name = (kind == OCCUPANCY) ? "occupancy" : "analysis";
    string file = (kind == OCCUPANCY) ? "occ.hex" : "ana.hex";
    int count = record_first[kind].size();
    int k;
    for (k = next_record[kind]; k < count; k++) begin
      if (record_equal(kind, k)) begin
        skipped += k - next_record[kind];
        next_record[kind] = k + 1;
        outstanding[kind] = required_from[kind][k + 1];
        matched[kind]++;
        return;
      end
      if (!record_optional[kind][k])
        break;
    end
    if (next_record[kind] >= count)
      fail($sformatf("stream: %s record after the end of %s:%s", name, file, record_text()));
    else if (k >= count)
      fail($sformatf("stream: %s record matches no expected record from %s record %0d on:%s",
                     name, file, next_record[kind], record_text()));
    else
      fail($sformatf("stream: %s record%s differs from %s record %0d (entry %0d):%s",
                     name, record_text(), file, k, record_first[kind][k], expected_text(kind, k)));
  endfunction

  function automatic void close_record();
    logic [3:0] kind = record_words[0][63:60];
    int key = {21'd0, record_words[0][59:49]};
    int length = (kind == 4'd1) ? 5 : (kind == 4'd2) ? 2 : 1;
    if (kind < 4'd1 || kind > 4'd3) begin
      fail($sformatf("stream: record of type %0d:%s", kind, record_text()));
    end else if (record_words.size() != length) begin
      fail($sformatf("stream: type %0d record of %0d words:%s", kind, record_words.size(), record_text()));
    end else begin
      match_record(kind == 4'd1 ? OCCUPANCY : ANALYSIS);
      moved_records[kind]++;
      if (kind == 4'd1)
        occupancy_cycle[key] = record_cycle;
      if (kind == 4'd3 && bank_cycles < 0 && record_words[0][36:30] != '0 && occupancy_cycle.exists(key))
        bank_cycles = core_cycle - occupancy_cycle[key];
    end
    record_words.delete();
  endfunction

  function automatic void take_word(logic [63:0] word, logic last);
    if (record_words.size() == 0)
      record_cycle = core_cycle;
    record_words.push_back(word);
    if (last)
      close_record();
    else if (record_words.size() >= 5)
      fail($sformatf("stream: no res_tlast after five words:%s", record_text()));
  endfunction

  function automatic void cut_record();
    if (record_words.size() > 0) begin
      $display("note: rst_core_n cuts a record after %0d words:%s", record_words.size(), record_text());
      cut_by_reset++;
      record_words.delete();
    end
  endfunction

  function automatic int unsigned next_random(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic void clear_moved();
    if (hold_active)
      fail($sformatf("rst_core_n while a record of type %0d is held for counter reads", hold_kind));
    foreach (moved_records[kind])
      moved_records[kind] = 0;
  endfunction

  logic        stream_valid = 1'b0;
  logic        stream_ready = 1'b1;
  logic [63:0] stream_data = '0;
  logic        stream_last = 1'b0;
  int          core_reset_age = 0;
  bit          core_initial = 1'b1;
  int unsigned tready_random = 32'h1234_5678;

  always @(negedge clk_core) begin
    bit in_reset;
    core_cycle++;
    in_reset = !rst_core_n;
    core_reset_age = in_reset ? core_reset_age + 1 : 0;

    // stream checks
    if (!core_initial && $isunknown(res_tvalid))
      fail("res_tvalid is unknown after reset");
    if (in_reset && res_tvalid && core_reset_age > (core_initial ? 3 : 0))
      fail("res_tvalid is 1 while rst_core_n is low");
    if (!in_reset && res_tvalid && $isunknown({res_tdata, res_tlast}))
      fail("res_tdata or res_tlast unknown with res_tvalid");
    if (stream_valid && stream_ready && !in_reset) begin
      take_word(stream_data, stream_last);
    end else if (stream_valid && !stream_ready && !in_reset) begin
      if (!res_tvalid)
        fail($sformatf("stream: res_tvalid fell without res_tready, word %016h", stream_data));
      else if (res_tdata != stream_data || res_tlast != stream_last)
        fail($sformatf("stream: word changed from %016h (last %0d) to %016h (last %0d) without res_tready",
                       stream_data, stream_last, res_tdata, res_tlast));
    end

    // rst_core_n
    if (core_reset_remaining > 0) begin
      core_reset_remaining--;
      if (core_reset_remaining == 0)
        rst_core_n = 1'b1;
    end
    if (core_initial && initial_release) begin
      rst_core_n = 1'b1;
      core_initial = 1'b0;
    end
    if (core_reset_request > 0) begin
      cut_record();
      clear_moved();
      rst_core_n = 1'b0;
      core_reset_remaining = core_reset_request;
      core_reset_request = 0;
    end

    // A record of the armed type is held from the first cycle that its header is at the pins, which is before it
    // can move, until the register port has read both counters.
    if (hold_active)
      hold_age++;
    if (hold_kind != 0 && !hold_active && rst_core_n && res_tvalid && record_words.size() == 0
        && res_tdata[63:60] == 4'(hold_kind)) begin
      $display("note: record of type %0d held at clk_fe cycle %0d: %016h", hold_kind, fe_cycle, res_tdata);
      hold_active = 1'b1;
      hold_age = 0;
      hold_reads = 0;
    end

    // res_tready
    if (tready_low_request > 0) begin
      tready_low_remaining = tready_low_request;
      tready_low_request = 0;
    end
    tready_random = next_random(tready_random);
    if (hold_active) begin
      res_tready = 1'b0;
    end else if (tready_low_remaining > 0) begin
      res_tready = 1'b0;
      tready_low_remaining--;
    end else begin
      res_tready = (tready_probability >= 256) || ((tready_random & 32'hFF) < tready_probability);
    end

    // The stalled reset waits for a word held by res_tready low, so the next rising edge must clear res_tvalid.
    if (stalled_reset_request > 0 && rst_core_n && res_tvalid && !res_tready) begin
      $display("note: rst_core_n on a stalled word %016h at clk_fe cycle %0d", res_tdata, fe_cycle);
      cut_record();
      clear_moved();
      rst_core_n = 1'b0;
      core_reset_remaining = stalled_reset_request;
      stalled_reset_request = 0;
    end

    stream_valid = res_tvalid;
    stream_data = res_tdata;
    stream_last = res_tlast;
    stream_ready = res_tready;
  end

  // register port
  function automatic void issue_request();
    logic [95:0] operation = reg_words[reg_next];
    int kind = int'(operation[63:60]);
    if (kind < 1 || kind > 3) begin
      fail($sformatf("reg.hex entry %0d: unknown operation %0d", reg_next, kind));
      return;
    end
    reg_req = 1'b1;
    reg_we = (kind == 1);
    reg_addr = operation[47:32];
    reg_wdata = (kind == 1) ? operation[31:0] : '0;
    reg_busy = 1'b1;
    reg_acked = 1'b0;
    reg_since = $realtime;
  endfunction

  // Counter reads while a record is held, between the case's own operations. Nothing moves at the pins meanwhile,
  // so each counter must equal the records of its type that the bench saw leave.
  function automatic void issue_hold_read();
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = (hold_reads == 0) ? BURSTS_ADDRESS : ANALYSED_ADDRESS;
    reg_wdata = '0;
    reg_busy = 1'b1;
    reg_acked = 1'b0;
    reg_hold_read = 1'b1;
    reg_since = $realtime;
  endfunction

  function automatic void complete_hold_read();
    int expected = (reg_addr == BURSTS_ADDRESS) ? moved_records[2] : moved_records[3];
    string name = (reg_addr == BURSTS_ADDRESS) ? "BURSTS" : "ANALYSED";
    hold_checks++;
    if (reg_rdata !== 32'(expected))
      fail($sformatf("%s read 0x%08h with a record of type %0d held at the pins, but %0d such records have left",
                     name, reg_rdata, hold_kind, expected));
    else
      $display("note: %s reads %0d with a record of type %0d held", name, expected, hold_kind);
    hold_reads++;
    if (hold_reads == 2) begin
      hold_active = 1'b0;
      hold_kind = 0;
    end
    reg_acked = 1'b1;
  endfunction

  function automatic void complete_request();
    logic [95:0] operation = reg_words[reg_next];
    if (reg_hold_read) begin
      complete_hold_read();
      return;
    end
    if (operation[63:60] == 4'd2) begin
      reg_checks++;
      if (reg_rdata !== operation[31:0])
        fail($sformatf("register read of 0x%04h (reg.hex entry %0d) returned 0x%08h, expected 0x%08h",
                       operation[47:32], reg_next, reg_rdata, operation[31:0]));
    end
    reg_acked = 1'b1;
  endfunction

  int reg_reset_age = 0;
  bit reg_initial = 1'b1;

  always @(negedge clk_reg) begin
    bit in_reset;
    bit released;
    reg_cycle++;
    in_reset = !rst_reg_n;
    reg_reset_age = in_reset ? reg_reset_age + 1 : 0;

    // acknowledge checks
    if (!reg_initial && $isunknown(reg_ack))
      fail("reg_ack is unknown after reset");
    if (in_reset && reg_ack && reg_reset_age > (reg_initial ? 3 : 0))
      fail("reg_ack is 1 while rst_reg_n is low");
    if (!in_reset && reg_ack) begin
      if (!reg_busy)
        fail($sformatf("reg_ack without a request (reg_addr 0x%04h)", reg_addr));
      else if (reg_acked)
        fail($sformatf("reg_ack for more than one cycle (reg_addr 0x%04h)", reg_addr));
      else
        complete_request();
    end else if (!in_reset && !reg_initial && reg_rdata !== '0) begin
      fail($sformatf("reg_rdata is 0x%08h outside an acknowledge", reg_rdata));
    end

    // The request stays up through the cycle after reg_ack, as a requester that samples reg_ack on the rising edge
    // would leave it, and the next one follows in the cycle after that.
    if (reg_busy && reg_acked && !(reg_ack && !in_reset)) begin
      reg_busy = 1'b0;
      reg_acked = 1'b0;
      reg_req = 1'b0;
      reg_we = 1'b0;
      reg_wdata = '0;
      if (reg_hold_read)
        reg_hold_read = 1'b0;
      else
        reg_next++;
    end

    // rst_reg_n
    released = 1'b0;
    if (reg_initial && reg_cycle >= INITIAL_RESET_CYCLES) begin
      rst_reg_n = 1'b1;
      initial_release = 1'b1;
      reg_initial = 1'b0;
    end
    if (reg_reset_remaining > 0) begin
      reg_reset_remaining--;
      if (reg_reset_remaining == 0) begin
        rst_reg_n = 1'b1;
        released = 1'b1;
      end
    end
    if (reg_reset_request > 0) begin
      if (hold_active)
        fail("rst_reg_n during the counter reads of a held record");
      if (reg_busy && reg_acked) begin
        reg_busy = 1'b0;
        reg_acked = 1'b0;
        reg_req = 1'b0;
        reg_next++;
      end
      rst_reg_n = 1'b0;
      reg_reset_remaining = reg_reset_request;
      reg_reset_request = 0;
    end

    // next operation
    if (hold_active && hold_age >= HOLD_READ_DELAY && hold_reads < 2 && !reg_busy && !in_reset)
      issue_hold_read();
    if (released && access_after_reset) begin
      access_after_reset = 1'b0;
      if (!reg_busy && reg_next < reg_words.size())
        issue_request();
    end
    if (case_running && !reg_busy && reg_next < reg_words.size() && int'(reg_words[reg_next][95:64]) <= fe_cycle)
      issue_request();

    // A request or record still in flight at the end must finish; the watchdog bounds the wait.
    if (draining && !reg_busy && record_words.size() == 0)
      conclude();
  end

  // end of the run
  function automatic bit stream_complete();
    return outstanding[OCCUPANCY] == 0 && outstanding[ANALYSIS] == 0 && record_words.size() == 0;
  endfunction

  function automatic bit case_complete();
    return fe_cycle >= fe_count
        && ctl_next >= ctl_words.size()
        && fe_reset_remaining == 0 && core_reset_request == 0 && core_reset_remaining == 0
        && stalled_reset_request == 0
        && reg_reset_request == 0 && reg_reset_remaining == 0
        && tready_low_request == 0 && tready_low_remaining == 0
        && hold_kind == 0
        && reg_next >= reg_words.size()
        && stream_complete();
  endfunction

  function automatic string waiting_for();
    string text = "";
    if (reg_busy)
      text = $sformatf(" register operation %0d (reg_addr 0x%04h) waiting for reg_ack since %0.3f ns;",
                       reg_next, reg_addr, reg_since);
    if (stalled_reset_request > 0)
      text = {text, " rst_core_n still waiting for a stalled word;"};
    if (hold_kind != 0)
      text = {text, $sformatf(" %s record of type %0d to hold;", hold_active ? "counter reads for a held" : "no",
                              hold_kind)};
    if (record_words.size() > 0)
      text = {text, $sformatf(" record open after %0d words;", record_words.size())};
    for (int kind = OCCUPANCY; kind <= ANALYSIS; kind++)
      if (outstanding[kind] > 0)
        text = {text, $sformatf(" %0d required %s records outstanding from record %0d;",
                                outstanding[kind], kind == OCCUPANCY ? "occupancy" : "analysis",
                                next_record[kind])};
    return text;
  endfunction

  function automatic void conclude();
    if (reg_next < reg_words.size())
      fail($sformatf("register operations %0d to %0d not issued by clk_fe cycle %0d (next earliest cycle %0d)",
                     reg_next, reg_words.size() - 1, fe_cycle, reg_words[reg_next][95:64]));
    if (stalled_reset_request > 0)
      fail($sformatf("ctl.hex action 7: no word held by res_tready low by clk_fe cycle %0d, so rst_core_n never fell",
                     fe_cycle));
    if (hold_active)
      fail($sformatf("ctl.hex action 8: counter reads of the held record not done by clk_fe cycle %0d", fe_cycle));
    else if (hold_kind != 0)
      fail($sformatf("ctl.hex action 8: no record of type %0d at the pins by clk_fe cycle %0d", hold_kind, fe_cycle));
    for (int kind = OCCUPANCY; kind <= ANALYSIS; kind++) begin
      for (int k = next_record[kind]; k < record_first[kind].size(); k++) begin
        if (!record_optional[kind][k]) begin
          fail($sformatf("stream: required %s record %0d never arrived:%s", kind == OCCUPANCY ? "occ.hex" : "ana.hex", k,
                         expected_text(kind, k)));
          break;
        end
        skipped++;
      end
    end
    if (test_name == "workload" && bank_cycles < 0)
      fail("no window record of an analysed bank with its occupancy record, so no bank_cycles figure");
    finish_run();
  endfunction

  // watchdog
  initial begin : watchdog
    realtime limit;
    wait (case_running);
    limit = (end_cycle + DRAIN_FE_CYCLES) * FE_PERIOD_NS * 1.05 + 5000.0;
    #(limit);
    fail($sformatf("watchdog: the run did not end within %0.1f ns of clk_fe cycle 0 (clk_fe cycle %0d):%s",
                   limit, fe_cycle, waiting_for()));
    finish_run();
  end

endmodule
