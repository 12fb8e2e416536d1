// Register-side access to the clk_core counters and the modem table.
module oba_core_status
  import oba_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           remote_req,
  input  logic [REMOTE_ADDRESS_BITS-1:0] remote_address,
  input  logic                           remote_write,
  input  logic [63:0]                    remote_write_data,
  output logic                           remote_ack,
  output logic [63:0]                    remote_read_data,
  input  logic [31:0]                    dropped_count,
  input  logic [31:0]                    partial_count,
  input  logic [31:0]                    orphaned_count,
  input  logic [31:0]                    analysed_count,
  input  logic [31:0]                    burst_count,
  output logic                           modem_request,
  output logic                           modem_write,
  output logic                           modem_clear,
  output logic [5:0]                     modem_index,
  output logic [63:0]                    modem_write_data,
  input  logic                           modem_done,
  input  logic [63:0]                    modem_read_data
);

  logic        request;
  logic [1:0]  settle;
  logic        stale;
  logic        answered;
  logic        modem_busy;
  logic        modem_wanted;
  logic        modem_access;
  logic        start;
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
      8'h02:   counter = dropped_count;
      8'h03:   counter = partial_count;
      8'h04:   counter = orphaned_count;
      8'h05:   counter = analysed_count;
      8'h06:   counter = burst_count;
      default: counter = '0;
    endcase
  end

  assign modem_access = remote_address[7];
  assign start = settle[1] && request && !answered && !modem_busy && !modem_request;

  // A request already high when the synchronizer first shows the real level was cut by a reset of this domain,
  // so it is answered with 0 and not performed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= '0;
      stale <= 1'b1;
      answered <= 1'b0;
      remote_ack <= 1'b0;
      modem_busy <= 1'b0;
      modem_wanted <= 1'b0;
      modem_request <= 1'b0;
      modem_write <= 1'b0;
      modem_clear <= 1'b0;
      modem_index <= '0;
    end else begin
      settle <= {settle[0], 1'b1};
      modem_request <= 1'b0;

      // modem table access
  // An access whose request fell before modem_done (a clk_reg reset) finishes unanswered, so a later request
  // never takes its data.
      if (start && modem_access && !stale) begin
        modem_request <= 1'b1;
        modem_busy <= 1'b1;
        modem_wanted <= 1'b1;
        modem_write <= remote_write;
        modem_clear <= remote_address[6];
        modem_index <= remote_address[5:0];
      end
      if (modem_done) begin
        modem_busy <= 1'b0;
      end

      // handshake
      if (settle[1]) begin
        if (!request) begin
          modem_wanted <= 1'b0;
          stale <= 1'b0;
          answered <= 1'b0;
          remote_ack <= 1'b0;
        end else begin
          remote_ack <= answered;
          if (start && (stale || !modem_access)) begin
            answered <= 1'b1;
          end
          if (modem_wanted && modem_done) begin
            answered <= 1'b1;
            modem_wanted <= 1'b0;
          end
        end
      end
    end
  end

  // modem write data
  always_ff @(posedge clk) begin
    if (start && modem_access) begin
      modem_write_data <= remote_write_data;
    end
  end

  // read data, held through a reset of this domain
  always_ff @(posedge clk) begin
    if (rst_n && start && (stale || !modem_access)) begin
      remote_read_data <= stale ? 64'd0 : {32'd0, counter};
    end else if (rst_n && settle[1] && request && modem_wanted && modem_done) begin
      remote_read_data <= modem_read_data;
    end
  end

endmodule
