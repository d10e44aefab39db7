// Crossbar partition: puts the 20 logical lanes back in order and emits the OTU4 stream.
module otl_xbar
  import otl_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 gate_en,

  input  logic [LOGICAL_LANES*SLICE_WIDTH-1:0] stream_data,
  input  logic                                 row_start,
  input  logic [LANE_ID_BITS-1:0]              row_rot,
  input  logic                                 row_sof,
  input  logic [LOGICAL_LANES*LANE_ID_BITS-1:0] lane_map,

  output logic [BLOCK_BITS-1:0]                out_data,
  output logic                                 out_valid,
  output logic                                 out_sof,

  input  logic                                 scan_en,
  input  logic [XBAR_SCAN_CHAINS-1:0]          scan_in,
  output logic [XBAR_SCAN_CHAINS-1:0]          scan_out
);

endmodule
