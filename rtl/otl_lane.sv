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

  logic                                 core_clk;
  logic                                 rx_gated_clk;
  logic                                 rx_rst_sync_n;
  logic                                 rx_gate_en;
  logic                                 rx_gate_open;

  logic [PHY_WORD_BITS-1:0]             rx_data_q;
  logic                                 rx_valid_q;
  logic                                 rx_los_q;

  logic                                 rd_en_q;
  logic [BUF_ADDR_BITS-1:0]             rd_addr_q;
  logic [POS_BITS-1:0]                  rd_pos_q;
  logic                                 read_done;

  logic                                 word_valid;
  logic [PHY_WORD_BITS-1:0]             word;
  logic                                 link_up;
  logic                                 los;
  logic [6:0]                           word_gap;
  logic                                 starved;
  logic                                 force_oof;

  // CLOCK GATES

  otl_clock_gate u_core_gate (
    .clk       (clk),
    .enable    (gate_en),
    .scan_en   (scan_en),
    .gated_clk (core_clk)
  );

  // Only these two synchronizers see the free-running lane clock. The gate
  // also opens for a lane reset, so that the reset reaches the gated flops.
  otl_sync u_rx_reset_sync (
    .clk      (rx_clk),
    .async_in (rx_rst_n),
    .sync_out (rx_rst_sync_n)
  );

  otl_sync u_rx_gate_sync (
    .clk      (rx_clk),
    .async_in (gate_en),
    .sync_out (rx_gate_en)
  );

  assign rx_gate_open = rx_gate_en | ~rx_rst_sync_n;

  otl_clock_gate u_rx_gate (
    .clk       (rx_clk),
    .enable    (rx_gate_open),
    .scan_en   (scan_en),
    .gated_clk (rx_gated_clk)
  );

  // RECEIVE INPUT REGISTER

  always_ff @(posedge rx_gated_clk) begin
    if (!rx_rst_sync_n) begin
      rx_valid_q <= 1'b0;
    end else begin
      rx_valid_q <= rx_valid;
    end
  end

  always_ff @(posedge rx_gated_clk) begin
    rx_data_q <= rx_data;
    rx_los_q  <= rx_los;
  end

  // CLOCK CROSSING

  otl_cdc_fifo #(
    .WIDTH (PHY_WORD_BITS)
  ) u_fifo (
    .wr_clk   (rx_gated_clk),
    .wr_rst_n (rx_rst_sync_n),
    .wr_valid (rx_valid_q),
    .wr_data  (rx_data_q),
    .rd_clk   (core_clk),
    .rd_rst_n (rst_n),
    .rd_valid (word_valid),
    .rd_data  (word),
    .link_up  (link_up),
    .overflow (fifo_overflow)
  );

  otl_sync u_los_sync (
    .clk      (core_clk),
    .async_in (rx_los_q),
    .sync_out (los)
  );

  // FORCED LOSS OF FRAME

  always_ff @(posedge core_clk) begin
    if (!rst_n || word_valid) begin
      word_gap <= '0;
    end else if (!starved) begin
      word_gap <= word_gap + 1'b1;
    end
  end

  assign starved   = (word_gap == 7'(NO_WORD_CYCLES));
  assign force_oof = ~link_up | los | starved;

  // READ COMMAND REGISTER

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rd_en_q   <= 1'b0;
      read_done <= 1'b0;
    end else begin
      rd_en_q   <= rd_en;
      read_done <= rd_en_q;
    end
  end

  always_ff @(posedge core_clk) begin
    rd_addr_q <= rd_addr;
    rd_pos_q  <= rd_pos;
  end

  // LOGICAL LANES

  for (genvar s = 0; s < STREAMS_PER_PHY; s++) begin : g_stream
    logic [7:0]               chunk;
    logic                     byte_valid;
    logic [7:0]               byte_data;
    logic [2:0]               byte_index;
    logic                     fas_word;
    logic                     write_en;
    logic [BUF_ADDR_BITS-1:0] write_addr;
    logic [BUF_WORD_BITS-1:0] write_data;
    logic [BUF_WORD_BITS-1:0] read_data;

    // Stream s owns bits 39 - s, 34 - s, ..., 4 - s, earliest first
    for (genvar j = 0; j < 8; j++) begin : g_bit
      assign chunk[7 - j] = word[PHY_WORD_BITS - 1 - s - STREAMS_PER_PHY * j];
    end

    otl_aligner u_aligner (
      .clk          (core_clk),
      .rst_n        (rst_n),
      .force_oof    (force_oof),
      .chunk_valid  (word_valid),
      .chunk        (chunk),
      .in_frame     (in_frame[s]),
      .lane_id      (lane_id[s * LANE_ID_BITS +: LANE_ID_BITS]),
      .fas_error    (fas_error[s]),
      .llm_mismatch (llm_mismatch[s]),
      .byte_valid   (byte_valid),
      .byte_data    (byte_data),
      .byte_index   (byte_index),
      .fas_word     (fas_word)
    );

    otl_writer u_writer (
      .clk        (core_clk),
      .rst_n      (rst_n),
      .byte_valid (byte_valid),
      .byte_data  (byte_data),
      .byte_index (byte_index),
      .fas_word   (fas_word),
      .in_frame   (in_frame[s]),
      .lane_id    (lane_id[s * LANE_ID_BITS +: LANE_ID_BITS]),
      .read_pos   (rd_pos_q),
      .write_en   (write_en),
      .write_addr (write_addr),
      .write_data (write_data),
      .avail      (avail[s]),
      .overrun    (overrun[s])
    );

    otl_sram_64x64 u_buffer (
      .clk        (core_clk),
      .write_en   (write_en),
      .write_addr (write_addr),
      .write_data (write_data),
      .read_en    (rd_en_q),
      .read_addr  (rd_addr_q),
      .read_data  (read_data)
    );

    otl_reader u_reader (
      .clk        (core_clk),
      .rst_n      (rst_n),
      .word_valid (read_done),
      .read_data  (read_data),
      .slice      (slice_data[s * SLICE_WIDTH +: SLICE_WIDTH])
    );
  end

  // SCAN

  // Chains are stitched after synthesis
  assign scan_out = '0;

endmodule
