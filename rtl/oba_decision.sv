// Order decision of one minislot. It takes log2q8 of the noise sum and the pilot and data counts,
// then reads the twelve error sums back from the error-sum memories one per cycle and tests each
// order against the floor and the pilot-noise limit. The lowest consistent order wins, found in a
// fixed schedule of eighteen cycles through one shared log2q8 unit.
module oba_decision (
  input  logic         clk,
  input  logic         rst_n,

  // minislot
  input  logic         start,
  input  logic [31:0]  noise_sum,
  input  logic [9:0]   pilots,
  input  logic [9:0]   data,
  input  logic [9:0]   margin,
  input  logic [15:0]  floor_level,

  // error-sum memories
  output logic         read_enable,
  output logic         read_word,
  input  logic [127:0] read_data,

  // result
  output logic         done,
  output logic [3:0]   order
);

  // log2q8 for constants
  function automatic int log2_fixed(input int value);
    int lut [16];
    int msb;
    logic [3:0] fraction;
    lut = '{0, 22, 44, 63, 82, 100, 118, 134, 150, 165, 179, 193, 207, 220, 232, 244};
    msb = 0;
    for (int b = 0; b < 31; b++) begin
      if (value >= (1 << b)) begin
        msb = b;
      end
    end
    fraction = (msb >= 4) ? 4'(value >> (msb - 4)) : 4'(value << (4 - msb));
    log2_fixed = 256 * msb + lut[fraction];
  endfunction

  // log2q8(16 E(k)), order 1 first
  localparam int NOISE_SCALE [12] = '{
    log2_fixed(16 * 1),   log2_fixed(16 * 2),   log2_fixed(16 * 6),    log2_fixed(16 * 10),
    log2_fixed(16 * 20),  log2_fixed(16 * 42),  log2_fixed(16 * 82),   log2_fixed(16 * 170),
    log2_fixed(16 * 330), log2_fixed(16 * 682), log2_fixed(16 * 1322), log2_fixed(16 * 2730)
  };

  // schedule
  logic       active;
  logic [4:0] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      step <= '0;
    end else if (start) begin
      active <= 1'b1;
      step <= '0;
    end else if (active) begin
      active <= (step != 5'd17);
      step <= step + 5'd1;
    end
  end

  assign done = active && (step == 5'd17);

  // sum reads: order k is read in step k
  logic [2:0] read_sum;
  logic [2:0] arrived_sum;

  assign read_enable = active && (step >= 5'd1) && (step <= 5'd12);
  assign read_word = (step >= 5'd7);
  assign read_sum = (step >= 5'd7) ? 3'(step - 5'd7) : 3'(step - 5'd1);

  always_ff @(posedge clk) begin
    arrived_sum <= read_sum;
  end

  logic [20:0] error_sum;

  always_ff @(posedge clk) begin
    error_sum <= read_data[21 * arrived_sum +: 21];
  end

  // shared log2q8: noise sum, pilots, data, then the error sums
  logic [31:0]        log2_input;
  logic signed [15:0] log2_result;

  always_comb begin
    case (step)
      5'd0:    log2_input = noise_sum;
      5'd1:    log2_input = 32'(pilots);
      5'd2:    log2_input = 32'(data);
      default: log2_input = 32'(error_sum);
    endcase
  end

  oba_log2 #(.WIDTH(32)) u_log2 (
    .value  (log2_input),
    .log    (log2_result)
  );

  logic signed [15:0] log_noise;
  logic signed [15:0] log_pilots;
  logic signed [15:0] log_data;
  logic signed [15:0] log_error;
  logic               noise_present;
  logic               data_present;
  logic               error_zero;

  always_ff @(posedge clk) begin
    case (step)
      5'd0: begin
        log_noise <= log2_result;
        noise_present <= (noise_sum != 32'd0);
      end
      5'd1: log_pilots <= log2_result;
      5'd2: begin
        log_data <= log2_result;
        data_present <= (data != 10'd0);
      end
      default: begin
        log_error <= log2_result;
        error_zero <= (error_sum == 21'd0);
      end
    endcase
  end

  // noise limit without the order's term
  logic signed [17:0] noise_base;

  always_ff @(posedge clk) begin
    if (step == 5'd2) begin
      noise_base <= 18'(log_noise) - 18'(log_pilots) - 18'sd3584 + 18'(margin);
    end
  end

  // order k is compared in step k + 4
  logic [3:0]         compare_order;
  logic signed [17:0] error_level;
  logic signed [17:0] noise_limit;
  logic               zero_sum;
  logic [3:0]         winner;
  logic               consistent;

  always_ff @(posedge clk) begin
    compare_order <= 4'(step - 5'd3);
    error_level <= 18'(log_error) - 18'(log_data);
    noise_limit <= noise_base + 18'(NOISE_SCALE[4'(step - 5'd4)]);
    zero_sum <= error_zero;
  end

  assign consistent = zero_sum
                   || (error_level <= 18'(signed'(floor_level)))
                   || (noise_present && (error_level <= noise_limit));

  always_ff @(posedge clk) begin
    if (start) begin
      winner <= '0;
    end else if ((step >= 5'd5) && (step <= 5'd16) && consistent && (winner == 4'd0)) begin
      winner <= compare_order;
    end
  end

  assign order = data_present ? winner : 4'd0;

endmodule
