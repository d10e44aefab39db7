// Row buffer for some bits of one slice, ending in the output register.
module otl_xbar_rowbuf
  import otl_pkg::*;
#(
  parameter int WIDTH = 16,
  parameter int DELAY = 0      // cycles this slice waits for the last slice of its block
) (
  input  logic                                clk,

  input  logic                                load,
  input  logic [LOGICAL_LANES-1:0][WIDTH-1:0] crossed,

  output logic [WIDTH-1:0]                    first_column
);

  localparam int DEPTH = LOGICAL_LANES + DELAY;

  logic [DEPTH-1:0][WIDTH-1:0] stage_q;      // stage 0 is the output register
  logic [DEPTH-1:0][WIDTH-1:0] stage_next;

  // SHIFT TOWARDS THE OUTPUT
  // The chain shifts on every cycle and has no hold state, so each bit costs one flop and one
  // two-input selection. Column j is loaded into stage DELAY + j and reaches the output
  // 2 + SLICES + j cycles after the row's read, in step with the other slices.
  always_comb begin
    stage_next = {crossed[LOGICAL_LANES-1], stage_q[DEPTH-1:1]};
    if (load) begin
      stage_next[DEPTH-2:DELAY] = crossed[LOGICAL_LANES-2:0];
    end
  end

  always_ff @(posedge clk) begin
    stage_q <= stage_next;
  end

  assign first_column = stage_q[0];

endmodule
