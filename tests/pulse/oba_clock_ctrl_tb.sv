`timescale 1ns / 1ps

// Pulse simulation of the three clock controllers through func, shift and capture
module oba_clock_ctrl_tb;

  localparam int DOMAINS = 3;
  localparam int OFFSETS = 48;
  localparam int SHIFT_PULSES = 4;
  localparam int ERRORS_SHOWN = 20;
  localparam int PHASE_BINS = 8;
  localparam real SCAN_HALF = 5.0;
  localparam real TOLERANCE = 0.002;
  localparam real CAPTURE_WINDOW = 50.0;
  localparam real SHIFT_LEAD = 20.0;

  // half periods as generated on the 1 ps grid
  function automatic real half_period(input int domain);
    case (domain)
      0:       half_period = 0.444;
      1:       half_period = 0.610;
      default: half_period = 2.5;
    endcase
  endfunction

  function automatic string domain_name(input int domain);
    case (domain)
      0:       domain_name = "u_clock_core";
      1:       domain_name = "u_clock_fe";
      default: domain_name = "u_clock_reg";
    endcase
  endfunction

  logic               clk_core = 1'b0;
  logic               clk_fe = 1'b0;
  logic               clk_reg = 1'b0;
  logic               scan_clk = 1'b0;
  logic               test_mode = 1'b0;
  logic               scan_en = 1'b0;
  logic [1:0]         capture_sel = 2'd0;
  logic [DOMAINS-1:0] rst_n = '0;
  logic [DOMAINS-1:0] clk_func;
  logic [DOMAINS-1:0] clk_out;

  // free-running functional clocks
  initial begin
    #0.137;
    forever #0.444 clk_core = ~clk_core;
  end

  initial begin
    #0.291;
    forever #0.610 clk_fe = ~clk_fe;
  end

  initial begin
    #1.733;
    forever #2.5 clk_reg = ~clk_reg;
  end

  assign clk_func = {clk_reg, clk_fe, clk_core};

  // controllers as placed at the top
  oba_clock_ctrl #(.SELECT(2'd1)) u_clock_core (
    .clk_func   (clk_core),
    .scan_clk   (scan_clk),
    .rst_n      (rst_n[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .capture_sel(capture_sel),
    .clk_out    (clk_out[0])
  );

  oba_clock_ctrl #(.SELECT(2'd2)) u_clock_fe (
    .clk_func   (clk_fe),
    .scan_clk   (scan_clk),
    .rst_n      (rst_n[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .capture_sel(capture_sel),
    .clk_out    (clk_out[1])
  );

  oba_clock_ctrl #(.SELECT(2'd3)) u_clock_reg (
    .clk_func   (clk_reg),
    .scan_clk   (scan_clk),
    .rst_n      (rst_n[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .capture_sel(capture_sel),
    .clk_out    (clk_out[2])
  );

  // results
  int      errors = 0;
  int      captures = 0;
  int      shift_pulses [DOMAINS];
  int      functional_pulses [DOMAINS];
  int      shift_before [DOMAINS];
  int      functional_before [DOMAINS];
  realtime last_functional_fall [DOMAINS];
  realtime narrowest_functional [DOMAINS];
  realtime narrowest_shift = 1.0e6;
  realtime longest_capture [DOMAINS];
  realtime scan_rise = -1.0;
  realtime functional_rise_at [DOMAINS];
  bit [PHASE_BINS-1:0] fall_phases [DOMAINS];
  bit [PHASE_BINS-1:0] rise_phases [DOMAINS];
  bit      checking = 1'b0;
  bit      following = 1'b0;

  task automatic report_error(input string text);
    errors++;
    if (errors <= ERRORS_SHOWN) begin
      $display("ERROR %t: %s", $realtime, text);
    end
  endtask

  // waveform measurement at each controller output
  for (genvar d = 0; d < DOMAINS; d++) begin : g_measure
    realtime pulse_rise = 0.0;
    realtime pulse_fall = 0.0;
    realtime width;
    realtime gap;
    real     low_limit;
    bit      is_shift;
    bit      last_was_shift = 1'b0;

    initial begin
      shift_pulses[d] = 0;
      functional_pulses[d] = 0;
      narrowest_functional[d] = 1.0e6;
      longest_capture[d] = 0.0;
      functional_rise_at[d] = -1.0;
      fall_phases[d] = '0;
      rise_phases[d] = '0;
    end

    always @(posedge clk_func[d]) begin
      functional_rise_at[d] = $realtime;
    end

    always @(posedge clk_out[d]) begin
      pulse_rise = $realtime;
    end

    always @(clk_out[d]) begin
      if (checking && clk_out[d] !== 1'b0 && clk_out[d] !== 1'b1) begin
        report_error($sformatf("%s output unknown", domain_name(d)));
      end
    end

    // Each pulse is judged at its end: it must start on a scan_clk or clk_func rise and last half that period.
    always @(negedge clk_out[d]) begin
      width = $realtime - pulse_rise;
      gap = pulse_rise - pulse_fall;
      is_shift = pulse_rise == scan_rise;
      low_limit = (is_shift && last_was_shift) ? SCAN_HALF : half_period(d);
      if (checking) begin
        if (is_shift) begin
          shift_pulses[d]++;
          if (width < narrowest_shift) begin
            narrowest_shift = width;
          end
          if (width < SCAN_HALF - TOLERANCE) begin
            report_error($sformatf("%s shift pulse %.3f ns wide", domain_name(d), width));
          end
        end else if (pulse_rise == functional_rise_at[d]) begin
          functional_pulses[d]++;
          last_functional_fall[d] = $realtime;
          if (width < narrowest_functional[d]) begin
            narrowest_functional[d] = width;
          end
          if (width < half_period(d) - TOLERANCE) begin
            report_error($sformatf("%s functional pulse %.3f ns wide", domain_name(d), width));
          end
        end else begin
          report_error($sformatf("%s pulse of %.3f ns not started by a clock edge", domain_name(d), width));
        end
        if (gap < low_limit - TOLERANCE) begin
          report_error($sformatf("%s low phase %.3f ns before a pulse", domain_name(d), gap));
        end
      end
      pulse_fall = $realtime;
      last_was_shift = is_shift;
    end

    // func mode: the output is the functional clock
    always @(clk_func[d]) begin
      #0.001;
      if (following && clk_out[d] !== clk_func[d]) begin
        report_error($sformatf("%s does not follow its functional clock", domain_name(d)));
      end
    end
  end

  task automatic shift_cycles(input int count);
    repeat (count) begin
      scan_clk = 1'b1;
      scan_rise = $realtime;
      #(SCAN_HALF);
      scan_clk = 1'b0;
      #(SCAN_HALF);
    end
  endtask

  // phase of a scan_en edge within each functional period, in eighths
  task automatic note_phase(input bit rising);
    for (int d = 0; d < DOMAINS; d++) begin
      automatic int bin = $rtoi(($realtime - functional_rise_at[d]) / (2.0 * half_period(d)) * PHASE_BINS);
      if (bin >= PHASE_BINS) begin
        bin = PHASE_BINS - 1;
      end
      if (rising) begin
        rise_phases[d][bin] = 1'b1;
      end else begin
        fall_phases[d][bin] = 1'b1;
      end
    end
  endtask

  task automatic count_from_here;
    for (int d = 0; d < DOMAINS; d++) begin
      shift_before[d] = shift_pulses[d];
      functional_before[d] = functional_pulses[d];
    end
  endtask

  task automatic expect_pulses(input string phase, input int selected, input int shift_expected);
    for (int d = 0; d < DOMAINS; d++) begin
      automatic int functional_expected = (selected == d + 1) ? 2 : 0;
      automatic int shift_seen = shift_pulses[d] - shift_before[d];
      automatic int functional_seen = functional_pulses[d] - functional_before[d];
      if (shift_seen != shift_expected || functional_seen != functional_expected) begin
        report_error($sformatf("%s %s with capture_sel %0d: %0d shift and %0d functional pulses, expected %0d and %0d",
                               domain_name(d), phase, selected, shift_seen, functional_seen,
                               shift_expected, functional_expected));
      end
    end
  endtask

  // One capture and the shift after it. The offset moves the scan_en edges against all three
  // functional clocks; every fourth capture also holds the reset ports low, as ATPG may.
  task automatic capture_and_shift(input int selected, input int next_selected, input int offset);
    realtime fall_time;
    #(2.0 + offset * 0.2113);
    count_from_here();
    scan_en = 1'b0;
    fall_time = $realtime;
    note_phase(1'b0);
    if (offset % 4 == 1) begin
      rst_n = '0;
    end

    #(CAPTURE_WINDOW + offset * 0.3171);
    scan_en = 1'b1;
    note_phase(1'b1);
    #(SHIFT_LEAD + offset * 0.1307);
    rst_n = '1;
    expect_pulses("capture", selected, 0);
    if (selected != 0 && last_functional_fall[selected - 1] - fall_time > longest_capture[selected - 1]) begin
      longest_capture[selected - 1] = last_functional_fall[selected - 1] - fall_time;
    end
    captures++;

    count_from_here();
    shift_cycles(SHIFT_PULSES / 2);
    capture_sel = next_selected[1:0];
    shift_cycles(SHIFT_PULSES - SHIFT_PULSES / 2);
    expect_pulses("shift", 0, SHIFT_PULSES);
  endtask

  // func mode with resets, shift and capture sweeps, func mode again
  initial begin
    $timeformat(-9, 3, " ns", 12);
    #1.0;
    checking = 1'b1;
    following = 1'b1;
    #30.0;
    rst_n[0] = 1'b1;
    #3.3;
    rst_n[1] = 1'b1;
    #8.4;
    rst_n[2] = 1'b1;
    #60.0;
    rst_n = '0;
    #20.0;
    rst_n = '1;
    #40.0;

    // test_mode is static, so its change is not judged
    checking = 1'b0;
    following = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    #30.0;
    checking = 1'b1;
    shift_cycles(SHIFT_PULSES);

    for (int offset = 0; offset < OFFSETS; offset++) begin
      for (int selected = 0; selected < 4; selected++) begin
        capture_and_shift(selected, (selected + 1) % 4, offset);
      end
    end

    checking = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    #30.0;
    checking = 1'b1;
    following = 1'b1;
    #40.0;
    rst_n = '0;
    #20.0;
    rst_n = '1;
    #40.0;

    $display("captures %0d, phase offsets %0d, narrowest shift pulse %.3f ns", captures, OFFSETS, narrowest_shift);
    for (int d = 0; d < DOMAINS; d++) begin
      $display("%s: narrowest functional pulse %.3f ns (half period %.3f), scan_en fall to last capture edge at most %.3f ns",
               domain_name(d), narrowest_functional[d], half_period(d), longest_capture[d]);
      $display("%s: scan_en falls in phase eighths %b, rises in %b", domain_name(d), fall_phases[d], rise_phases[d]);
      if (!(&fall_phases[d]) || !(&rise_phases[d])) begin
        report_error($sformatf("%s: scan_en edges missed part of the functional period", domain_name(d)));
      end
    end
    if (errors == 0 && captures == 4 * OFFSETS) begin
      $display("PULSE PASS: %0d captures at %0d phase offsets, two pulses at the selected controller only", captures, OFFSETS);
      $finish;
    end
    $display("PULSE FAIL: %0d errors", errors);
    $fatal(1, "pulse simulation failed");
  end

  // watchdog
  initial begin
    #100000.0;
    $display("PULSE FAIL: watchdog at %t", $realtime);
    $fatal(1, "pulse simulation hung");
  end

endmodule
