`timescale 1ns/1fs

// Configuration loads across the delays that the func constraints allow, with rst_reg_n during COMMIT
module oba_crossing_tb;

  localparam int  CHANNELS = 7;
  localparam int  FE_BITS = 373;
  localparam int  CORE_BITS = 143;
  localparam int  CHANNEL_BITS = 50;
  localparam int  FIELDS = 69;
  localparam real REG_PERIOD_NS = 5.0;
  localparam real FE_PERIOD_NS = 1.220703;
  localparam real CORE_PERIOD_NS = 0.888889;
  localparam real INPUT_DELAY_NS = 1.0;
  localparam int  MAX_FAILED_TRIALS = 10;
  localparam int  MAX_REPORTED_FIELDS = 8;

  localparam int  NO_RESET = 0;
  localparam int  NEAR_LOAD = 1;
  localparam int  IN_FLIGHT = 2;

  integer trials;
  integer seed;

  // clocks
  logic clk_reg = 1'b0;
  logic clk_fe = 1'b0;
  logic clk_core = 1'b0;
  real  fe_phase_ns = 0.0;
  real  core_phase_ns = 0.0;

  always #(REG_PERIOD_NS / 2) clk_reg = !clk_reg;

  // A pending phase step stretches one low phase, which moves the clock against clk_reg.
  initial begin
    forever begin
      #(FE_PERIOD_NS / 2) clk_fe = 1'b1;
      #(FE_PERIOD_NS / 2) clk_fe = 1'b0;
      if (fe_phase_ns > 0.0) begin
        #(fe_phase_ns);
        fe_phase_ns = 0.0;
      end
    end
  end

  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2) clk_core = 1'b1;
      #(CORE_PERIOD_NS / 2) clk_core = 1'b0;
      if (core_phase_ns > 0.0) begin
        #(core_phase_ns);
        core_phase_ns = 0.0;
      end
    end
  end

  // resets
  logic rst_reg_n = 1'b0;
  logic rst_fe_n = 1'b0;
  logic rst_core_n = 1'b0;
  logic reg_rst_n;
  logic fe_rst_n;
  logic core_rst_n;

  oba_reset_sync u_reset_reg (
    .clk        (clk_reg),
    .rst_port_n (rst_reg_n),
    .test_mode  (1'b0),
    .rst_n      (reg_rst_n)
  );

  oba_reset_sync u_reset_fe (
    .clk        (clk_fe),
    .rst_port_n (rst_fe_n),
    .test_mode  (1'b0),
    .rst_n      (fe_rst_n)
  );

  oba_reset_sync u_reset_core (
    .clk        (clk_core),
    .rst_port_n (rst_core_n),
    .test_mode  (1'b0),
    .rst_n      (core_rst_n)
  );

  // register port
  logic                 reg_req = 1'b0;
  logic                 reg_we = 1'b0;
  logic [15:0]          reg_addr = '0;
  logic [31:0]          reg_wdata = '0;
  logic                 reg_ack;
  logic [31:0]          reg_rdata;
  logic [FE_BITS-1:0]   fe_config_bits;
  logic [CORE_BITS-1:0] core_config_bits;
  logic                 fe_load_req;
  logic                 fe_load_ack_arrived;
  logic                 fe_reload_arrived;
  logic                 core_load_req;
  logic                 core_load_ack_arrived;
  logic                 core_reload_arrived;
  logic [7:0]           remote_address;
  logic                 remote_write;
  logic [63:0]          remote_write_data;
  logic                 fe_remote_req;
  logic                 core_remote_req;

  oba_reg_port u_reg_port (
    .clk                   (clk_reg),
    .rst_n                 (reg_rst_n),
    .reg_req               (reg_req),
    .reg_we                (reg_we),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_ack               (reg_ack),
    .reg_rdata             (reg_rdata),
    .fe_config             (fe_config_bits),
    .core_config           (core_config_bits),
    .fe_load_req           (fe_load_req),
    .fe_load_ack           (fe_load_ack_arrived),
    .fe_reload             (fe_reload_arrived),
    .core_load_req         (core_load_req),
    .core_load_ack         (core_load_ack_arrived),
    .core_reload           (core_reload_arrived),
    .remote_address        (remote_address),
    .remote_write          (remote_write),
    .remote_write_data     (remote_write_data),
    .fe_remote_req         (fe_remote_req),
    .fe_remote_ack         (1'b0),
    .fe_remote_read_data   (64'd0),
    .core_remote_req       (core_remote_req),
    .core_remote_ack       (1'b0),
    .core_remote_read_data (64'd0)
  );

  // crossings, bounded by the faster clock's period
  logic [FE_BITS-1:0]   fe_config_arrived;
  logic                 fe_load_req_arrived;
  logic                 fe_load_ack;
  logic                 fe_reload;
  logic [CORE_BITS-1:0] core_config_arrived;
  logic                 core_load_req_arrived;
  logic                 core_load_ack;
  logic                 core_reload;

  oba_crossing_path #(
    .WIDTH       (FE_BITS),
    .BOUND_NS    (FE_PERIOD_NS),
    .SEED_OFFSET (1)
  ) u_fe_data (
    .clk (clk_fe),
    .d   (fe_config_bits),
    .q   (fe_config_arrived)
  );

  oba_crossing_path #(
    .WIDTH        (1),
    .BOUND_NS     (FE_PERIOD_NS),
    .SYNCHRONIZED (1'b1),
    .SEED_OFFSET  (2)
  ) u_fe_request (
    .clk (clk_fe),
    .d   (fe_load_req),
    .q   (fe_load_req_arrived)
  );

  oba_crossing_path #(
    .WIDTH        (2),
    .BOUND_NS     (FE_PERIOD_NS),
    .SYNCHRONIZED (1'b1),
    .SEED_OFFSET  (3)
  ) u_fe_answer (
    .clk (clk_reg),
    .d   ({fe_reload, fe_load_ack}),
    .q   ({fe_reload_arrived, fe_load_ack_arrived})
  );

  oba_crossing_path #(
    .WIDTH       (CORE_BITS),
    .BOUND_NS    (CORE_PERIOD_NS),
    .SEED_OFFSET (4)
  ) u_core_data (
    .clk (clk_core),
    .d   (core_config_bits),
    .q   (core_config_arrived)
  );

  oba_crossing_path #(
    .WIDTH        (1),
    .BOUND_NS     (CORE_PERIOD_NS),
    .SYNCHRONIZED (1'b1),
    .SEED_OFFSET  (5)
  ) u_core_request (
    .clk (clk_core),
    .d   (core_load_req),
    .q   (core_load_req_arrived)
  );

  oba_crossing_path #(
    .WIDTH        (2),
    .BOUND_NS     (CORE_PERIOD_NS),
    .SYNCHRONIZED (1'b1),
    .SEED_OFFSET  (6)
  ) u_core_answer (
    .clk (clk_reg),
    .d   ({core_reload, core_load_ack}),
    .q   ({core_reload_arrived, core_load_ack_arrived})
  );

  // shadows
  logic [FE_BITS-1:0]   fe_shadow;
  logic                 fe_loaded;
  logic [CORE_BITS-1:0] core_shadow;
  logic                 core_loaded;

  oba_crossing_fe_shadow u_config_fe (
    .clk       (clk_fe),
    .rst_n     (fe_rst_n),
    .load_req  (fe_load_req_arrived),
    .load_data (fe_config_arrived),
    .load_ack  (fe_load_ack),
    .reload    (fe_reload),
    .shadow    (fe_shadow),
    .loaded    (fe_loaded)
  );

  oba_crossing_core_shadow u_config_core (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .load_req  (core_load_req_arrived),
    .load_data (core_config_arrived),
    .load_ack  (core_load_ack),
    .reload    (core_reload),
    .shadow    (core_shadow),
    .loaded    (core_loaded)
  );

  // Settings fields: register address and bit, and place in each image (-1 where absent). The images are packed as
  // oba_pkg packs fe_config_t and core_config_t, and every load is checked against the register port's own images.
  string  field_name [0:FIELDS-1];
  integer field_address [0:FIELDS-1];
  integer field_bit [0:FIELDS-1];
  integer field_width [0:FIELDS-1];
  integer field_fe_lsb [0:FIELDS-1];
  integer field_core_lsb [0:FIELDS-1];
  integer fields;

  task automatic add_field(input string name, input integer address, input integer bit_index, input integer width,
                           input integer fe_lsb, input integer core_lsb);
    field_name[fields] = name;
    field_address[fields] = address;
    field_bit[fields] = bit_index;
    field_width[fields] = width;
    field_fe_lsb[fields] = fe_lsb;
    field_core_lsb[fields] = core_lsb;
    fields = fields + 1;
  endtask

  task automatic build_fields;
    integer base;
    fields = 0;
    add_field("generation", -1, 0, 4, 369, 139);
    add_field("window.channel", 16'h0004, 0, 3, 365, -1);
    add_field("window.start", 16'h0004, 8, 8, 357, -1);
    add_field("window.count", 16'h0004, 16, 7, 350, -1);
    add_field("window.enable", 16'h0004, 31, 1, 368, -1);
    add_field("factor", 16'h0005, 0, 8, -1, 131);
    add_field("rank", 16'h0005, 8, 8, -1, 123);
    add_field("hist_shift", 16'h0005, 16, 5, -1, 118);
    add_field("margin", 16'h0006, 0, 10, -1, 108);
    add_field("floor_level", 16'h0006, 16, 16, -1, 92);
    add_field("power_limit", 16'h0007, 0, 12, -1, 80);
    add_field("slope_limit", 16'h0007, 16, 8, -1, 72);
    add_field("match_limit", 16'h0008, 0, 16, -1, 56);
    for (int c = 0; c < CHANNELS; c++) begin
      base = c * CHANNEL_BITS;
      add_field($sformatf("channels[%0d].first", c), 16'h0010 + 4 * c, 0, 12, base + 37, -1);
      add_field($sformatf("channels[%0d].wide", c), 16'h0010 + 4 * c, 12, 1, base + 36, -1);
      add_field($sformatf("channels[%0d].minislots", c), 16'h0010 + 4 * c, 16, 8, base + 28, c * 8);
      add_field($sformatf("channels[%0d].symbols", c), 16'h0010 + 4 * c, 24, 6, base + 22, -1);
      add_field($sformatf("channels[%0d].enable", c), 16'h0010 + 4 * c, 31, 1, base + 49, -1);
      add_field($sformatf("channels[%0d].pilot_mask", c), 16'h0011 + 4 * c, 0, 16, base + 6, -1);
      add_field($sformatf("channels[%0d].pilot_period", c), 16'h0011 + 4 * c, 16, 3, base + 3, -1);
      add_field($sformatf("channels[%0d].pilot_phase", c), 16'h0011 + 4 * c, 20, 3, base + 0, -1);
    end
  endtask

  function automatic logic [15:0] field_mask(input integer k);
    field_mask = 16'((32'd1 << field_width[k]) - 1);
  endfunction

  function automatic logic [15:0] fe_field(input logic [FE_BITS-1:0] image, input integer k);
    fe_field = 16'(image >> field_fe_lsb[k]) & field_mask(k);
  endfunction

  function automatic logic [15:0] core_field(input logic [CORE_BITS-1:0] image, input integer k);
    core_field = 16'(image >> field_core_lsb[k]) & field_mask(k);
  endfunction

  // Every image bit must belong to exactly one field.
  task automatic check_fields;
    logic [FE_BITS-1:0]   fe_covered;
    logic [CORE_BITS-1:0] core_covered;
    integer               overlaps;
    fe_covered = '0;
    core_covered = '0;
    overlaps = 0;
    for (int k = 0; k < fields; k++) begin
      for (int b = 0; b < field_width[k]; b++) begin
        if (field_fe_lsb[k] >= 0) begin
          overlaps = overlaps + fe_covered[field_fe_lsb[k] + b];
          fe_covered[field_fe_lsb[k] + b] = 1'b1;
        end
        if (field_core_lsb[k] >= 0) begin
          overlaps = overlaps + core_covered[field_core_lsb[k] + b];
          core_covered[field_core_lsb[k] + b] = 1'b1;
        end
      end
    end
    if (fields != FIELDS || overlaps != 0 || !(&fe_covered) || !(&core_covered)
        || $bits(fe_config_bits) != $bits(u_reg_port.fe_config)
        || $bits(core_config_bits) != $bits(u_reg_port.core_config)) begin
      error_line($sformatf("the bench's field table does not cover the images (%0d fields, %0d overlaps)",
                           fields, overlaps));
    end
  endtask

  // random numbers
  function automatic integer pick(input integer count);
    pick = $unsigned($random(seed)) % count;
  endfunction

  function automatic real uniform(input real low, input real high);
    uniform = low + (high - low) * ($unsigned($random(seed)) % 1000001) / 1000000.0;
  endfunction

  // results
  integer errors = 0;
  integer failed_trials = 0;
  integer trial = 0;
  integer kind_count [0:2];
  integer fe_kept = 0;
  integer fe_took = 0;
  integer core_kept = 0;
  integer core_took = 0;

  task automatic error_line(input string text);
    errors = errors + 1;
    if (failed_trials < MAX_FAILED_TRIALS) begin
      $display("ERROR trial %0d at %0.3f ns: %s", trial, $realtime, text);
    end
  endtask

  // settings of the trial
  logic [FE_BITS-1:0]   fe_reset;
  logic [CORE_BITS-1:0] core_reset;
  logic [FE_BITS-1:0]   fe_before;
  logic [CORE_BITS-1:0] core_before;
  logic [FE_BITS-1:0]   fe_committed;
  logic [CORE_BITS-1:0] core_committed;
  logic [31:0]          register_word [0:63];
  logic [3:0]           file_generation;
  logic                 trial_active = 1'b0;
  logic                 fe_reported;
  logic                 core_reported;
  integer               reset_kind;
  real                  load_rise_ns;
  real                  reset_ns;

  task automatic put_field(input integer k, input logic [15:0] value);
    logic [FE_BITS-1:0] mask;
    mask = FE_BITS'(field_mask(k));
    if (field_address[k] >= 0) begin
      register_word[field_address[k]] = register_word[field_address[k]] | 32'(value) << field_bit[k];
    end
    if (field_fe_lsb[k] >= 0) begin
      fe_committed = fe_committed & ~(mask << field_fe_lsb[k]) | FE_BITS'(value) << field_fe_lsb[k];
    end
    if (field_core_lsb[k] >= 0) begin
      core_committed = core_committed & ~(CORE_BITS'(mask) << field_core_lsb[k])
                       | CORE_BITS'(value) << field_core_lsb[k];
    end
  endtask

  // A field of two or more bits differs from its reset value and from both shadows. A one-bit field can't differ
  // from both, so it takes the opposite of the clk_fe shadow's bit.
  task automatic choose_settings;
    logic [15:0] value;
    logic [15:0] fe_held;
    logic [15:0] fe_after_reset;
    logic [15:0] core_held;
    logic [15:0] core_after_reset;
    fe_before = fe_shadow;
    core_before = core_shadow;
    fe_committed = '0;
    core_committed = '0;
    for (int a = 0; a < 64; a++) begin
      register_word[a] = '0;
    end
    for (int k = 0; k < fields; k++) begin
      fe_held = fe_field(fe_before, k);
      fe_after_reset = fe_field(fe_reset, k);
      core_held = core_field(core_before, k);
      core_after_reset = core_field(core_reset, k);
      if (field_fe_lsb[k] < 0) begin
        fe_held = core_held;
        fe_after_reset = core_after_reset;
      end
      if (field_core_lsb[k] < 0) begin
        core_held = fe_held;
        core_after_reset = fe_after_reset;
      end
      if (field_address[k] < 0) begin
        value = 16'(file_generation + 4'd1);
      end else if (field_width[k] == 1) begin
        value = {15'd0, !fe_held[0]};
      end else begin
        do begin
          value = 16'($random(seed)) & field_mask(k);
        end while (value == fe_held || value == fe_after_reset || value == core_held || value == core_after_reset);
      end
      put_field(k, value);
    end
  endtask

  // One error line, then the fields that differ from the committed settings.
  task automatic report_shadow(input string name, input logic fe_side);
    integer      shown;
    integer      differing;
    logic [15:0] now_value;
    logic [15:0] before_value;
    logic [15:0] committed_value;
    error_line($sformatf("%s is neither the settings before the COMMIT nor the committed ones, %s", name,
                         reset_story()));
    shown = 0;
    differing = 0;
    for (int k = 0; k < fields; k++) begin
      if (fe_side ? field_fe_lsb[k] >= 0 : field_core_lsb[k] >= 0) begin
        now_value = fe_side ? fe_field(fe_shadow, k) : core_field(core_shadow, k);
        before_value = fe_side ? fe_field(fe_before, k) : core_field(core_before, k);
        committed_value = fe_side ? fe_field(fe_committed, k) : core_field(core_committed, k);
        if (now_value !== committed_value) begin
          differing = differing + 1;
          if (shown < MAX_REPORTED_FIELDS && failed_trials < MAX_FAILED_TRIALS) begin
            $display("  %s 0x%0h, before 0x%0h, committed 0x%0h", field_name[k], now_value, before_value,
                     committed_value);
            shown = shown + 1;
          end
        end
      end
    end
    if (differing > shown && failed_trials < MAX_FAILED_TRIALS) begin
      $display("  and %0d more fields", differing - shown);
    end
  endtask

  function automatic string reset_story;
    if (reset_kind == NO_RESET) begin
      reset_story = "no reset";
    end else if (load_rise_ns < 0.0) begin
      reset_story = $sformatf("rst_reg_n asserted at %0.3f ns, before any load request", reset_ns);
    end else begin
      reset_story = $sformatf("rst_reg_n asserted at %0.3f ns, %0.3f ns after the load request rose at %0.3f ns",
                              reset_ns, reset_ns - load_rise_ns, load_rise_ns);
    end
  endfunction

  // shadow monitors
  always @(fe_shadow) begin
    if (trial_active && !fe_reported && fe_shadow !== fe_before && fe_shadow !== fe_committed) begin
      fe_reported = 1'b1;
      report_shadow("u_config_fe.shadow", 1'b1);
    end
  end

  always @(core_shadow) begin
    if (trial_active && !core_reported && core_shadow !== core_before && core_shadow !== core_committed) begin
      core_reported = 1'b1;
      report_shadow("u_config_core.shadow", 1'b0);
    end
  end

  // The register file must hold the written settings when a load starts. The images are read a moment after the
  // edge, because the generation changes at the same edge.
  always @(posedge fe_load_req) begin
    if (trial_active) begin
      load_rise_ns = $realtime;
      #0.001;
      if (fe_config_bits !== fe_committed || core_config_bits !== core_committed) begin
        error_line("the register port's images at the load request differ from the written settings");
      end
    end
  end

  // register requests
  logic request_dropped = 1'b0;

  always @(negedge rst_reg_n) begin
    reg_req = 1'b0;
    request_dropped = 1'b1;
  end

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data, output logic acked);
    acked = 1'b0;
    @(posedge clk_reg);
    #(INPUT_DELAY_NS);
    if (!rst_reg_n) begin
      return;
    end
    request_dropped = 1'b0;
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    for (int cycle = 0; cycle < 100; cycle++) begin
      @(posedge clk_reg);
      #(INPUT_DELAY_NS);
      if (request_dropped) begin
        return;
      end
      if (reg_ack) begin
        acked = 1'b1;
        reg_req = 1'b0;
        return;
      end
    end
    reg_req = 1'b0;
    error_line($sformatf("no acknowledge for the write to 0x%04h", address));
  endtask

  // rst_reg_n pulses, some shorter than a clk_reg cycle
  task automatic pulse_reset;
    real width_ns;
    width_ns = pick(3) == 0 ? uniform(0.05, 4.9) : uniform(5.0, 30.0);
    reset_ns = $realtime;
    rst_reg_n = 1'b0;
    #(width_ns);
    rst_reg_n = 1'b1;
  endtask

  task automatic inject_reset;
    case (reset_kind)
      NEAR_LOAD: begin
        for (int n = 0; n < 400 && !fe_load_req; n++) begin
          @(posedge clk_reg or posedge fe_load_req);
        end
        if (!fe_load_req) begin
          error_line("no load request after the COMMIT write");
        end else begin
          #(uniform(0.0, 1.2 * REG_PERIOD_NS));
          pulse_reset();
        end
      end
      IN_FLIGHT: begin
        wait (reg_req);
        #(uniform(0.0, 12.0 * REG_PERIOD_NS));
        pulse_reset();
      end
      default: begin
      end
    endcase
  endtask

  function automatic logic handshakes_idle;
    handshakes_idle = !fe_load_req && !fe_load_req_arrived && !fe_load_ack && !fe_load_ack_arrived
                      && !core_load_req && !core_load_req_arrived && !core_load_ack && !core_load_ack_arrived
                      && !fe_reload && !core_reload && fe_config_arrived === fe_config_bits
                      && core_config_arrived === core_config_bits;
  endfunction

  task automatic settle;
    integer idle_cycles;
    integer cycles;
    idle_cycles = 0;
    cycles = 0;
    while (idle_cycles < 4 && cycles < 200) begin
      @(posedge clk_reg);
      cycles = cycles + 1;
      idle_cycles = rst_reg_n && reg_rst_n && handshakes_idle() ? idle_cycles + 1 : 0;
    end
    if (idle_cycles < 4) begin
      error_line("the load handshakes did not return to idle");
    end
  endtask

  task automatic run_trial;
    logic   acked;
    logic   commit_acked;
    logic   fe_new;
    logic   fe_old;
    logic   core_new;
    logic   core_old;
    integer draw;
    integer errors_before;
    errors_before = errors;

    // phases and delays
    fe_phase_ns = uniform(0.0, FE_PERIOD_NS);
    core_phase_ns = uniform(0.0, CORE_PERIOD_NS);
    u_fe_data.redraw(pick(4) == 0);
    u_fe_request.redraw(pick(4) == 0);
    u_fe_answer.redraw(pick(4) == 0);
    u_core_data.redraw(pick(4) == 0);
    u_core_request.redraw(pick(4) == 0);
    u_core_answer.redraw(pick(4) == 0);
    repeat (1 + pick(4)) @(posedge clk_reg);

    // new settings into the register file
    choose_settings();
    fe_reported = 1'b0;
    core_reported = 1'b0;
    load_rise_ns = -1.0;
    reset_ns = -1.0;
    trial_active = 1'b1;
    // WINDOW to MATCH, then GEOMETRY and PILOTS of each channel
    for (int a = 0; a < 64; a++) begin
      if (a >= 4 && a <= 8 || a >= 16 && a < 16 + 4 * CHANNELS && a % 4 < 2) begin
        reg_write(16'(a), register_word[a], acked);
      end
    end

    // COMMIT, with or without rst_reg_n
    draw = pick(100);
    reset_kind = draw < 50 ? NEAR_LOAD : draw < 85 ? IN_FLIGHT : NO_RESET;
    kind_count[reset_kind] = kind_count[reset_kind] + 1;
    fork
      reg_write(16'h0001, $random(seed), commit_acked);
      inject_reset();
    join
    settle();

    // outcome
    fe_new = fe_shadow === fe_committed;
    fe_old = fe_shadow === fe_before;
    core_new = core_shadow === core_committed;
    core_old = core_shadow === core_before;
    if (!fe_new && !fe_old && !fe_reported) begin
      fe_reported = 1'b1;
      report_shadow("u_config_fe.shadow", 1'b1);
    end
    if (!core_new && !core_old && !core_reported) begin
      core_reported = 1'b1;
      report_shadow("u_config_core.shadow", 1'b0);
    end
    if (reset_kind == NO_RESET) begin
      if (!commit_acked || !fe_new || !core_new) begin
        error_line($sformatf("COMMIT without reset: acknowledged %0d, clk_fe shadow loaded %0d, clk_core %0d",
                             commit_acked, fe_new, core_new));
      end
      file_generation = file_generation + 4'd1;
    end else begin
      fe_kept = fe_kept + (fe_old && !fe_new);
      fe_took = fe_took + fe_new;
      core_kept = core_kept + (core_old && !core_new);
      core_took = core_took + core_new;
      file_generation = 4'd0;
    end
    trial_active = 1'b0;
    if (errors != errors_before) begin
      failed_trials = failed_trials + 1;
    end
  endtask

  initial begin
    logic ready;
    if (!$value$plusargs("trials=%d", trials)) begin
      trials = 2000;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $display("crossing: %0d trials, seed %0d", trials, seed);
    for (int k = 0; k < 3; k++) begin
      kind_count[k] = 0;
    end
    build_fields();
    check_fields();

    // start-up: each domain leaves reset and loads the register file as it stands
    #(uniform(20.0, 30.0)) rst_fe_n = 1'b1;
    #(uniform(0.0, 10.0)) rst_core_n = 1'b1;
    #(uniform(0.0, 10.0)) rst_reg_n = 1'b1;
    ready = 1'b0;
    for (int cycle = 0; cycle < 200 && !ready; cycle++) begin
      @(posedge clk_reg);
      ready = fe_loaded && core_loaded && handshakes_idle();
    end
    repeat (4) @(posedge clk_reg);
    fe_reset = fe_config_bits;
    core_reset = core_config_bits;
    file_generation = 4'd0;
    if (!ready || fe_shadow !== fe_reset || core_shadow !== core_reset) begin
      error_line("the shadows did not load the register file after the domain resets");
    end

    while (trial < trials && failed_trials < MAX_FAILED_TRIALS) begin
      trial = trial + 1;
      run_trial();
    end

    $display("crossing: %0d trials, %0d with rst_reg_n just after the load request, %0d elsewhere in the COMMIT,",
             trial, kind_count[NEAR_LOAD], kind_count[IN_FLIGHT]);
    $display("  %0d without reset", kind_count[NO_RESET]);
    $display("crossing: after a reset the clk_fe shadow kept its settings %0d times and took the COMMIT %0d times,",
             fe_kept, fe_took);
    $display("  the clk_core shadow %0d and %0d times", core_kept, core_took);
    $display("crossing: %0d of %0d synchronized level changes resolved a cycle late",
             u_fe_request.late_changes + u_fe_answer.late_changes + u_core_request.late_changes
             + u_core_answer.late_changes,
             u_fe_request.changes + u_fe_answer.changes + u_core_request.changes + u_core_answer.changes);
    if (trial != trials) begin
      $display("crossing: stopped after %0d failing trials", failed_trials);
    end
    if (fe_kept == 0 || fe_took == 0 || core_kept == 0 || core_took == 0) begin
      errors = errors + 1;
      $display("ERROR reset trials did not give both outcomes in both domains");
    end
    if (errors == 0 && trial == trials) begin
      $display("CROSSING PASS");
    end else begin
      $display("crossing: %0d errors in %0d failing trials", errors, failed_trials);
      $display("CROSSING FAIL");
    end
    $finish(0);
  end

endmodule
