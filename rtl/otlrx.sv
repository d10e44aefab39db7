// OTL4.4 receive lane aligner and deskew, top level.
module otlrx
  import otl_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          rx_clk0,
  input  logic                          rx_rst_n0,
  input  logic [PHY_WORD_BITS-1:0]      rx_data0,
  input  logic                          rx_valid0,
  input  logic                          rx_los0,
  input  logic                          rx_clk1,
  input  logic                          rx_rst_n1,
  input  logic [PHY_WORD_BITS-1:0]      rx_data1,
  input  logic                          rx_valid1,
  input  logic                          rx_los1,
  input  logic                          rx_clk2,
  input  logic                          rx_rst_n2,
  input  logic [PHY_WORD_BITS-1:0]      rx_data2,
  input  logic                          rx_valid2,
  input  logic                          rx_los2,
  input  logic                          rx_clk3,
  input  logic                          rx_rst_n3,
  input  logic [PHY_WORD_BITS-1:0]      rx_data3,
  input  logic                          rx_valid3,
  input  logic                          rx_los3,

  output logic [BLOCK_BITS-1:0]         out_data,
  output logic                          out_valid,
  output logic                          out_sof,

  input  logic [31:0]                   mgmt_in_data,
  input  logic                          mgmt_in_valid,
  input  logic                          mgmt_in_last,
  output logic                          mgmt_in_ready,
  output logic [31:0]                   mgmt_out_data,
  output logic                          mgmt_out_valid,
  output logic                          mgmt_out_last,
  input  logic                          mgmt_out_ready,

  input  logic                          scan_en,
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  output logic [SCAN_CHAINS-1:0]        scan_out
);

endmodule
