// Reset synchronizer: asynchronous assertion, release after two clk edges
module oba_reset_sync (
  input  logic clk,
  input  logic rst_port_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk or negedge rst_port_n) begin
    if (!rst_port_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // ATPG drives the domain's reset straight from the port in test mode
  assign rst_n = test_mode ? rst_port_n : stage2_q;

endmodule
