// Register-side reads of the clk_fe counters.
module oba_fe_status
  import oba_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           remote_req,
  input  logic [REMOTE_ADDRESS_BITS-1:0] remote_address,
  output logic                           remote_ack,
  output logic [63:0]                    remote_read_data,
  input  logic [31:0]                    skipped_count,
  input  logic [31:0]                    captured_count,
  input  logic [31:0]                    lost_count
);

  logic       request;
  logic [1:0] settle;
  logic       stale;
  logic       answered;
  logic [31:0] counter;

  oba_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (remote_req),
    .q     (request)
  );

  // counter select
  always_comb begin
    case (remote_address)
      8'h00:   counter = skipped_count;
      8'h01:   counter = captured_count;
      8'h07:   counter = lost_count;
      default: counter = '0;
    endcase
  end

  // A request already high when the synchronizer first shows the real level was cut by a reset of this domain,
  // so it is answered with 0 and not performed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= '0;
      stale <= 1'b1;
      answered <= 1'b0;
      remote_ack <= 1'b0;
    end else begin
      settle <= {settle[0], 1'b1};
      if (settle[1]) begin
        if (!request) begin
          stale <= 1'b0;
          answered <= 1'b0;
          remote_ack <= 1'b0;
        end else begin
          answered <= 1'b1;
          remote_ack <= answered;
        end
      end
    end
  end

  // read data, held through a reset of this domain
  always_ff @(posedge clk) begin
    if (rst_n && settle[1] && request && !answered) begin
      remote_read_data <= stale ? 64'd0 : {32'd0, counter};
    end
  end

endmodule
