// A group of crossbar bit slices with its own copy of the selects and slice loads.
(* keep_hierarchy *)
module otl_xbar_slice
  import otl_pkg::*;
#(
  parameter int WIDTH = 16
) (
  input  logic                                        clk,

  input  logic [LOGICAL_LANES*WIDTH-1:0]              stream_data,     // stream i in bits i x WIDTH
  input  logic [LOGICAL_LANES-1:0][LOGICAL_LANES-1:0] column_hit,      // one-hot stream of each column
  input  logic [SLICES-1:0]                           load_next,

  output logic [LOGICAL_LANES-1:0][WIDTH-1:0]         crossed,
  output logic [SLICES-1:0]                           load
);

  logic [LOGICAL_LANES-1:0][WIDTH-1:0]         stream_q;
  logic [LOGICAL_LANES-1:0][LOGICAL_LANES-1:0] hit_q;
  logic [LOGICAL_LANES-1:0]                    column_hit_q;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    stream_q <= stream_data;
  end

  // SELECT AND LOAD COPIES
  // Every group keeps its own copy to split the fanout. The synthesis script must keep this
  // module's hierarchy, or the identical copies of all groups are merged into one.
  always_ff @(posedge clk) begin
    hit_q <= column_hit;
    load  <= load_next;
  end

  // 20 TO 1 SELECTION
  always_comb begin
    for (int column = 0; column < LOGICAL_LANES; column++) begin
      column_hit_q = hit_q[column];
      crossed[column] = '0;
      for (int stream = 0; stream < LOGICAL_LANES; stream++) begin
        if (column_hit_q[stream]) begin
          crossed[column] = crossed[column] | stream_q[stream];
        end
      end
    end
  end

endmodule
