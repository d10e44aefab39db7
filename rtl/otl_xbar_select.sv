// Column selects of one row: the lane map rotated by the row's frame number.
module otl_xbar_select
  import otl_pkg::*;
(
  input  logic                                             clk,

  input  logic [LOGICAL_LANES*LANE_ID_BITS-1:0]            lane_map,
  input  logic                                             row_start_q,
  input  logic [LANE_ID_BITS-1:0]                          row_rot_q,

  output logic [LOGICAL_LANES-1:0][LOGICAL_LANES-1:0]      column_hit     // one-hot stream of each column
);

  logic [LOGICAL_LANES-1:0][LANE_ID_BITS-1:0] lane_map_q;   // stream index of each lane ID
  logic [LANE_ID_BITS-1:0]                    rotation_q;
  logic [LOGICAL_LANES-1:0][LANE_ID_BITS-1:0] rotated;
  logic [LOGICAL_LANES-1:0][LANE_ID_BITS-1:0] previous;
  logic [LOGICAL_LANES-1:0]                   decoded;

  // BOUNDARY REGISTER AND ROW ROTATION
  // Both are taken once per row and held, so a lane map written while a row is in flight only
  // applies from the next row on.
  always_ff @(posedge clk) begin
    if (row_start_q) begin
      lane_map_q <= lane_map;
      rotation_q <= row_rot_q;
    end
  end

  // ROTATION
  // Column j takes lane ID (j + f) mod 20, built as rotations by 1, 2, 4, 8 and 16 mod 20.
  // Values of f from 20 to 31 never occur.
  always_comb begin
    rotated = lane_map_q;
    for (int bit_index = 0; bit_index < LANE_ID_BITS; bit_index++) begin
      previous = rotated;
      if (rotation_q[bit_index]) begin
        for (int column = 0; column < LOGICAL_LANES; column++) begin
          rotated[column] = previous[(column + (1 << bit_index)) % LOGICAL_LANES];
        end
      end
    end
  end

  // DECODE
  always_comb begin
    for (int column = 0; column < LOGICAL_LANES; column++) begin
      for (int stream = 0; stream < LOGICAL_LANES; stream++) begin
        decoded[stream] = rotated[column] == LANE_ID_BITS'(stream);
      end
      column_hit[column] = decoded;
    end
  end

endmodule
