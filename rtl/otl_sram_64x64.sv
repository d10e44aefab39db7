// Deskew buffer of one logical lane, a kit 64 x 64 two-port register file.
module otl_sram_64x64
  import otl_pkg::*;
(
  input  logic                     clk,

  input  logic                     write_en,
  input  logic [BUF_ADDR_BITS-1:0] write_addr,
  input  logic [BUF_WORD_BITS-1:0] write_data,

  input  logic                     read_en,
  input  logic [BUF_ADDR_BITS-1:0] read_addr,
  output logic [BUF_WORD_BITS-1:0] read_data
);

  // Both ports run on the core clock. Whole words are written, so the bit
  // mask is held open.
  fakeregfile_64x64 u_macro (
    .wclk      (clk),
    .wen_in    (write_en),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({BUF_WORD_BITS{1'b1}}),
    .rclk      (clk),
    .ren_in    (read_en),
    .raddr_in  (read_addr),
    .rdata_out (read_data)
  );

endmodule
