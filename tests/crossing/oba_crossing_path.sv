`timescale 1ns/1fs

// One crossing bus between two instances, each bit with its own transport delay up to the constraint's bound
module oba_crossing_path #(
  parameter int  WIDTH = 1,
  parameter real BOUND_NS = 1.0,
  parameter bit  SYNCHRONIZED = 1'b0,
  parameter int  SEED_OFFSET = 0
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  integer           seed;
  real              delay_ns [0:WIDTH-1];
  logic [WIDTH-1:0] arrived;
  integer           changes;
  integer           late_changes;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    seed = seed * 7919 + SEED_OFFSET;
    changes = 0;
    late_changes = 0;
    for (int i = 0; i < WIDTH; i++) begin
      delay_ns[i] = 0.0;
    end
  end

  for (genvar i = 0; i < WIDTH; i++) begin : bits
    always @(d[i]) begin
      arrived[i] <= #(delay_ns[i]) d[i];
    end
  end

  // A metastable first stage is modelled by holding the change back until just after the next clk edge, so that
  // the stage takes the new value one cycle late.
  if (SYNCHRONIZED) begin : resolve
    for (genvar i = 0; i < WIDTH; i++) begin : bits
      always @(arrived[i]) begin
        changes = changes + 1;
        if ($random(seed) & 1) begin
          late_changes = late_changes + 1;
          @(posedge clk);
          #0.001;
        end
        q[i] = arrived[i];
      end
    end
  end else begin : direct
    assign q = arrived;
  end

  // With extremes every bit takes 0 or the bound, the widest skew between bits.
  task automatic redraw(input logic extremes);
    real step_ns;
    step_ns = extremes ? BOUND_NS : BOUND_NS / 65535.0;
    for (int i = 0; i < WIDTH; i++) begin
      delay_ns[i] = step_ns * ($random(seed) & (extremes ? 1 : 65535));
    end
  endtask

endmodule
