// Clock controller at the entry of one functional clock: an AND-OR mux of scan_clk and clk_func, then an
// integrated clock gate, with the functional leg and the gate forced on in func mode. In test mode scan_en turns
// the scan leg on directly, and its fall, synchronized into clk_func, starts a capture. The mux moves to clk_func
// with the gate closed, the gate opens for a launch and a capture cycle if capture_sel names this domain, and the
// functional leg turns off again until the next shift.
module oba_clock_ctrl #(
  parameter logic [1:0] SELECT = 2'd1
) (
  input  logic       clk_func,
  input  logic       scan_clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [1:0] capture_sel,
  output logic       clk_out
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] SHIFT = 3'd1;
  localparam logic [2:0] SWITCH = 3'd2;
  localparam logic [2:0] LAUNCH = 3'd3;
  localparam logic [2:0] CAPTURE = 3'd4;
  localparam logic [2:0] RELEASE = 3'd5;

  logic       controller_rst_n;
  logic       scan_en_stage1_q;
  logic       scan_en_stage2_q;
  (* fsm_encoding = "none" *)
  logic [2:0] state_q;
  logic [2:0] state_d;
  logic       functional_leg_q;
  logic       gate_open_q;
  logic       functional_enable;
  logic       scan_enable;
  logic       gate_enable;
  logic       clk_muxed;

  // The port resets the controller in func mode only. In test mode ATPG drives rst_n as data, and every
  // shift brings the sequence back to SHIFT.
  assign controller_rst_n = rst_n || test_mode;

  // scan_en synchronizer
  always_ff @(posedge clk_func or negedge controller_rst_n) begin
    if (!controller_rst_n) begin
      scan_en_stage1_q <= 1'b0;
      scan_en_stage2_q <= 1'b0;
    end else begin
      scan_en_stage1_q <= scan_en;
      scan_en_stage2_q <= scan_en_stage1_q;
    end
  end

  // capture sequence
  always_comb begin
    case (state_q)
      IDLE:    state_d = scan_en_stage2_q ? SHIFT : IDLE;
      SHIFT:   state_d = scan_en_stage2_q ? SHIFT : (capture_sel == SELECT ? SWITCH : IDLE);
      SWITCH:  state_d = LAUNCH;
      LAUNCH:  state_d = CAPTURE;
      CAPTURE: state_d = RELEASE;
      RELEASE: state_d = IDLE;
      default: state_d = IDLE;
    endcase
  end

  // Mux and gate controls come straight from flops, so they cannot glitch whatever the state encoding.
  always_ff @(posedge clk_func or negedge controller_rst_n) begin
    if (!controller_rst_n) begin
      state_q <= IDLE;
      functional_leg_q <= 1'b0;
      gate_open_q <= 1'b0;
    end else begin
      state_q <= state_d;
      functional_leg_q <= state_d == SWITCH || state_d == LAUNCH || state_d == CAPTURE || state_d == RELEASE;
      gate_open_q <= state_d == LAUNCH || state_d == CAPTURE;
    end
  end

  // leg and gate enables
  assign functional_enable = !test_mode || functional_leg_q;
  assign scan_enable = test_mode && scan_en && !functional_leg_q;
  assign gate_enable = !test_mode || gate_open_q;

  // clock path
  oba_clock_mux u_mux (
    .clk_a   (scan_clk),
    .enable_a(scan_enable),
    .clk_b   (clk_func),
    .enable_b(functional_enable),
    .clk_out (clk_muxed)
  );

  // The scan leg opens the gate through its test pin, so the latch takes it only while the mux output is low.
  oba_clock_gate u_gate (
    .clk        (clk_muxed),
    .enable     (gate_enable),
    .test_enable(scan_enable),
    .gated_clk  (clk_out)
  );

endmodule
