// Deskew controller: finds a common read position and paces the buffer reads.
module otl_deskew
  import otl_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,          // synchronous; includes the idle exit reset

  input  logic                                  port_enable,    // CONTROL.ENABLE
  input  logic                                  stop_req,       // idle entry: start no new row

  input  logic [LOGICAL_LANES-1:0]              in_frame,       // registered in the top, stream i = 5N + s
  input  logic [LOGICAL_LANES*LANE_ID_BITS-1:0] lane_id,
  input  logic [LOGICAL_LANES-1:0]              avail,
  input  logic [LOGICAL_LANES-1:0]              overrun,

  output logic                                  rd_en,
  output logic [BUF_ADDR_BITS-1:0]              rd_addr,
  output logic [POS_BITS-1:0]                   rd_pos,

  output logic                                  row_start,
  output logic [LANE_ID_BITS-1:0]               row_rot,
  output logic                                  row_sof,
  output logic [LOGICAL_LANES*LANE_ID_BITS-1:0] lane_map,

  output logic [1:0]                            state,          // 0 hunting, 1 aligning, 2 running
  output logic                                  quiet,          // no row in flight
  output logic                                  alignment_lost, // one-cycle pulse, counted by LOSS_OF_ALIGNMENT
  output logic                                  overrun_event   // one-cycle pulse, counted by OVERRUNS
);

endmodule
