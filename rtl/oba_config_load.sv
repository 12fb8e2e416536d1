// Shadow copy of the register file in one domain, loaded through a synchronized request level.
module oba_config_load #(
  parameter int               WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             load_req,
  input  logic [WIDTH-1:0] load_data,
  output logic             load_ack,
  output logic             reload,
  output logic [WIDTH-1:0] shadow,
  output logic             loaded
);

  logic request;
  logic request_seen;

  oba_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (load_req),
    .q     (request)
  );

  // A request found high after reset counts as a rise, so a load that a reset interrupted is completed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      load_ack <= 1'b0;
      reload <= 1'b1;
      loaded <= 1'b0;
      shadow <= RESET_VALUE;
    end else begin
      request_seen <= request;
      load_ack <= request_seen;
      if (request && !request_seen) begin
        shadow <= load_data;
        reload <= 1'b0;
        loaded <= 1'b1;
      end
    end
  end

endmodule
