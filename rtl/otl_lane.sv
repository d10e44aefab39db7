// One physical lane: clock crossing, five frame aligners and their deskew buffers.
module otl_lane
  import otl_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   gate_en,

  input  logic                                   rx_clk,
  input  logic                                   rx_rst_n,
  input  logic [PHY_WORD_BITS-1:0]               rx_data,
  input  logic                                   rx_valid,
  input  logic                                   rx_los,

  input  logic                                   rd_en,
  input  logic [BUF_ADDR_BITS-1:0]               rd_addr,
  input  logic [POS_BITS-1:0]                    rd_pos,

  output logic [STREAMS_PER_PHY*SLICE_WIDTH-1:0] slice_data,
  output logic [STREAMS_PER_PHY-1:0]             in_frame,
  output logic [STREAMS_PER_PHY*LANE_ID_BITS-1:0] lane_id,
  output logic [STREAMS_PER_PHY-1:0]             avail,
  output logic [STREAMS_PER_PHY-1:0]             overrun,
  output logic [STREAMS_PER_PHY-1:0]             fas_error,
  output logic [STREAMS_PER_PHY-1:0]             llm_mismatch,
  output logic                                   fifo_overflow,

  input  logic                                   scan_en,
  input  logic [LANE_SCAN_CHAINS-1:0]            scan_in,
  output logic [LANE_SCAN_CHAINS-1:0]            scan_out
);

endmodule
