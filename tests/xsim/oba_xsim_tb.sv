`timescale 1ns / 1ps

// Four-state reset simulation of the synthesized block
module oba_xsim_tb;

  parameter int CHAINS = 1;

  localparam real CORE_HALF = 0.888889 / 2;
  localparam real FE_HALF = 1.220703 / 2;
  localparam real REG_HALF = 5.0 / 2;
  localparam real RESET_NS = 100.0;
  localparam real SETTLE_NS = 100.0;
  localparam real RUN_NS = 200.0;
  localparam int ERRORS_SHOWN = 10;
  localparam int ACK_CYCLES = 40;

  logic              clk_core = 1'b0;
  logic              clk_fe = 1'b0;
  logic              clk_reg = 1'b0;
  logic              scan_clk = 1'b0;
  logic              rst_core_n = 1'b0;
  logic              rst_fe_n = 1'b0;
  logic              rst_reg_n = 1'b0;
  logic              fe_valid = 1'b0;
  logic [47:0]       fe_data = '0;
  logic [63:0]       res_tdata;
  logic              res_tvalid;
  logic              res_tlast;
  logic              res_tready = 1'b0;
  logic              reg_req = 1'b0;
  logic              reg_we = 1'b0;
  logic [15:0]       reg_addr = '0;
  logic [31:0]       reg_wdata = '0;
  logic              reg_ack;
  logic [31:0]       reg_rdata;
  logic              test_mode = 1'b0;
  logic              scan_en = 1'b0;
  logic [1:0]        test_capture_sel = 2'd0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  oba dut (.*);

  always #(CORE_HALF) clk_core = !clk_core;
  always #(FE_HALF) clk_fe = !clk_fe;
  always #(REG_HALF) clk_reg = !clk_reg;

  int    errors;
  string first_error;

  task automatic fail(input string text);
    errors++;
    if (errors == 1) begin
      first_error = text;
    end
    if (errors <= ERRORS_SHOWN) begin
      $display("ERROR %0.3f ns: %s", $realtime, text);
    end
  endtask

  task automatic expect_known(input string name, input logic value);
    if ($isunknown(value)) begin
      fail($sformatf("%s is %b", name, value));
    end
  endtask

  task automatic expect_word_known(input string name, input logic [63:0] value);
    if ($isunknown(value)) begin
      fail($sformatf("%s is %h", name, value));
    end
  endtask

  task automatic expect_value(input string name, input logic value, input logic expected);
    if (value !== expected) begin
      fail($sformatf("%s is %b, expected %b", name, value, expected));
    end
  endtask

  // control outputs
  task automatic check_outputs();
    expect_known("res_tvalid", res_tvalid);
    expect_known("res_tlast", res_tlast);
    expect_known("reg_ack", reg_ack);
    for (int chain = 0; chain < CHAINS; chain++) begin
      expect_known($sformatf("scan_out[%0d]", chain), scan_out[chain]);
    end
  endtask

  // controller enables and domain resets
  task automatic check_clocking(input logic in_reset);
    expect_value("u_clock_core functional_enable", dut.\u_clock_core.functional_enable , 1'b1);
    expect_value("u_clock_core gate_enable", dut.\u_clock_core.gate_enable , 1'b1);
    expect_value("u_clock_core scan_enable", dut.\u_clock_core.scan_enable , 1'b0);
    expect_value("u_clock_fe functional_enable", dut.\u_clock_fe.functional_enable , 1'b1);
    expect_value("u_clock_fe gate_enable", dut.\u_clock_fe.gate_enable , 1'b1);
    expect_value("u_clock_fe scan_enable", dut.\u_clock_fe.scan_enable , 1'b0);
    expect_value("u_clock_reg functional_enable", dut.\u_clock_reg.functional_enable , 1'b1);
    expect_value("u_clock_reg gate_enable", dut.\u_clock_reg.gate_enable , 1'b1);
    expect_value("u_clock_reg scan_enable", dut.\u_clock_reg.scan_enable , 1'b0);
    expect_value("core_rst_n", dut.core_rst_n, !in_reset);
    expect_value("fe_rst_n", dut.fe_rst_n, !in_reset);
    // Synthesis merges clk_reg's synchronized reset into the register port's reset staging, whose port reset
    // follows it a clk_reg cycle later.
    expect_value("u_reg_port port_rst_n", dut.\u_reg_port.port_rst_n , !in_reset);
  endtask

  // output checks on every falling clk_core edge
  logic checking = 1'b0;

  always @(negedge clk_core) begin
    if (checking) begin
      check_outputs();
      if (res_tvalid === 1'b1) begin
        expect_word_known("res_tdata with res_tvalid", res_tdata);
      end
      if (reg_ack === 1'b1) begin
        expect_word_known("reg_rdata with reg_ack", 64'(reg_rdata));
      end
    end
  end

  // Requests start after a rising clk_reg edge, and reg_ack is sampled on the falling edges.
  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    @(posedge clk_reg);
    #0.1;
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = address;
    for (int cycle = 1; cycle <= ACK_CYCLES; cycle++) begin
      @(negedge clk_reg);
      if (reg_ack === 1'b1) begin
        data = reg_rdata;
        reg_req = 1'b0;
        $display("read 0x%04h: 0x%08h", address, data);
        return;
      end
    end
    fail($sformatf("no reg_ack for a read of 0x%04h in %0d cycles", address, ACK_CYCLES));
    reg_req = 1'b0;
  endtask

  logic [31:0] read_data;

  initial begin
    // The resets are held from time 0, and the whole design starts at X.
    #(RESET_NS / 2);
    check_outputs();
    check_clocking(1'b1);
    expect_value("res_tvalid in reset", res_tvalid, 1'b0);
    expect_value("reg_ack in reset", reg_ack, 1'b0);
    checking = 1'b1;

    // releases, one domain at a time
    #(RESET_NS / 2 + 0.3);
    rst_core_n = 1'b1;
    #0.7;
    rst_fe_n = 1'b1;
    #1.1;
    rst_reg_n = 1'b1;

    #(SETTLE_NS);
    check_clocking(1'b0);

    // register port in use, then the stream ready
    read_register(16'h0000, read_data);
    if (read_data !== 32'h0BA7_0001) begin
      fail($sformatf("ID reads 0x%08h", read_data));
    end
    read_register(16'h0002, read_data);
    read_register(16'h0041, read_data);
    read_register(16'h0045, read_data);
    res_tready = 1'b1;

    #(RUN_NS / 2);
    res_tready = 1'b0;
    #(RUN_NS / 2);
    check_outputs();
    check_clocking(1'b0);

    if (errors == 0) begin
      $display("XSIM PASS: control outputs known from %0.1f ns in reset to %0.1f ns, %0d scan outputs",
               RESET_NS / 2, $realtime, CHAINS);
      $finish;
    end
    $display("XSIM FAIL: %s (%0d errors)", first_error, errors);
    $fatal(1, "four-state simulation failed");
  end

endmodule
