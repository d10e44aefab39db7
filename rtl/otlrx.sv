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

  localparam int XBAR_PART   = PHY_LANES;
  localparam int DESKEW_PART = PHY_LANES + 1;
  localparam int PARTS       = PHY_LANES + 2;

  localparam int MGMT_COPY   = 0;
  localparam int REGS_COPY   = 1;
  localparam int RESET_COPIES = 2;

  localparam int LANE_SCAN_BASE = TOP_SCAN_CHAINS;
  localparam int XBAR_SCAN_BASE = TOP_SCAN_CHAINS + PHY_LANES * LANE_SCAN_CHAINS;

  localparam int LANE_SLICE_BITS = STREAMS_PER_PHY * SLICE_WIDTH;
  localparam int LANE_ID_WIDTH   = STREAMS_PER_PHY * LANE_ID_BITS;

  // CORE RESET
  logic                    rst_sync_n;
  logic [RESET_COPIES-1:0] rst_copy_n;

  otl_reset #(
    .COPIES (RESET_COPIES)
  ) u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (rst_sync_n),
    .rst_copy_n (rst_copy_n)
  );

  // LOSS OF SIGNAL
  logic [PHY_LANES-1:0] los;

  otl_sync #(
    .WIDTH (PHY_LANES)
  ) u_los_sync (
    .clk      (clk),
    .async_in ({rx_los3, rx_los2, rx_los1, rx_los0}),
    .sync_out (los)
  );

  // IDLE SEQUENCER
  logic             port_enable;
  logic             deskew_quiet;
  logic             idle;
  logic [PARTS-1:0] gate_en;
  logic [PARTS-1:0] part_rst_n;
  logic             xbar_rst_n;
  logic             deskew_rst_n;

  otl_idle #(
    .PARTS (PARTS)
  ) u_idle (
    .clk         (clk),
    .rst_n       (rst_copy_n[MGMT_COPY]),
    .rst_sync_n  (rst_sync_n),
    .port_enable (port_enable),
    .los         (los),
    .quiet       (deskew_quiet),
    .idle        (idle),
    .gate_en     (gate_en),
    .part_rst_n  (part_rst_n)
  );

  assign xbar_rst_n   = part_rst_n[XBAR_PART];
  assign deskew_rst_n = part_rst_n[DESKEW_PART];

  // LANE PARTITIONS
  logic                      rd_en;
  logic [BUF_ADDR_BITS-1:0]  rd_addr;
  logic [POS_BITS-1:0]       rd_pos;

  logic [PHY_LANES-1:0][LANE_SLICE_BITS-1:0] lane_slice;
  logic [PHY_LANES-1:0][STREAMS_PER_PHY-1:0] lane_in_frame;
  logic [PHY_LANES-1:0][LANE_ID_WIDTH-1:0]   lane_id;
  logic [PHY_LANES-1:0][STREAMS_PER_PHY-1:0] lane_avail;
  logic [PHY_LANES-1:0][STREAMS_PER_PHY-1:0] lane_overrun;
  logic [PHY_LANES-1:0][STREAMS_PER_PHY-1:0] lane_fas_error;
  logic [PHY_LANES-1:0][STREAMS_PER_PHY-1:0] lane_llm_mismatch;
  logic [PHY_LANES-1:0]                      lane_fifo_overflow;

  otl_lane u_lane0 (
    .clk           (clk),
    .rst_n         (part_rst_n[0]),
    .gate_en       (gate_en[0]),
    .rx_clk        (rx_clk0),
    .rx_rst_n      (rx_rst_n0),
    .rx_data       (rx_data0),
    .rx_valid      (rx_valid0),
    .rx_los        (rx_los0),
    .rd_en         (rd_en),
    .rd_addr       (rd_addr),
    .rd_pos        (rd_pos),
    .slice_data    (lane_slice[0]),
    .in_frame      (lane_in_frame[0]),
    .lane_id       (lane_id[0]),
    .avail         (lane_avail[0]),
    .overrun       (lane_overrun[0]),
    .fas_error     (lane_fas_error[0]),
    .llm_mismatch  (lane_llm_mismatch[0]),
    .fifo_overflow (lane_fifo_overflow[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[LANE_SCAN_BASE + 0 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out      (scan_out[LANE_SCAN_BASE + 0 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  otl_lane u_lane1 (
    .clk           (clk),
    .rst_n         (part_rst_n[1]),
    .gate_en       (gate_en[1]),
    .rx_clk        (rx_clk1),
    .rx_rst_n      (rx_rst_n1),
    .rx_data       (rx_data1),
    .rx_valid      (rx_valid1),
    .rx_los        (rx_los1),
    .rd_en         (rd_en),
    .rd_addr       (rd_addr),
    .rd_pos        (rd_pos),
    .slice_data    (lane_slice[1]),
    .in_frame      (lane_in_frame[1]),
    .lane_id       (lane_id[1]),
    .avail         (lane_avail[1]),
    .overrun       (lane_overrun[1]),
    .fas_error     (lane_fas_error[1]),
    .llm_mismatch  (lane_llm_mismatch[1]),
    .fifo_overflow (lane_fifo_overflow[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[LANE_SCAN_BASE + 1 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out      (scan_out[LANE_SCAN_BASE + 1 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  otl_lane u_lane2 (
    .clk           (clk),
    .rst_n         (part_rst_n[2]),
    .gate_en       (gate_en[2]),
    .rx_clk        (rx_clk2),
    .rx_rst_n      (rx_rst_n2),
    .rx_data       (rx_data2),
    .rx_valid      (rx_valid2),
    .rx_los        (rx_los2),
    .rd_en         (rd_en),
    .rd_addr       (rd_addr),
    .rd_pos        (rd_pos),
    .slice_data    (lane_slice[2]),
    .in_frame      (lane_in_frame[2]),
    .lane_id       (lane_id[2]),
    .avail         (lane_avail[2]),
    .overrun       (lane_overrun[2]),
    .fas_error     (lane_fas_error[2]),
    .llm_mismatch  (lane_llm_mismatch[2]),
    .fifo_overflow (lane_fifo_overflow[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[LANE_SCAN_BASE + 2 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out      (scan_out[LANE_SCAN_BASE + 2 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  otl_lane u_lane3 (
    .clk           (clk),
    .rst_n         (part_rst_n[3]),
    .gate_en       (gate_en[3]),
    .rx_clk        (rx_clk3),
    .rx_rst_n      (rx_rst_n3),
    .rx_data       (rx_data3),
    .rx_valid      (rx_valid3),
    .rx_los        (rx_los3),
    .rd_en         (rd_en),
    .rd_addr       (rd_addr),
    .rd_pos        (rd_pos),
    .slice_data    (lane_slice[3]),
    .in_frame      (lane_in_frame[3]),
    .lane_id       (lane_id[3]),
    .avail         (lane_avail[3]),
    .overrun       (lane_overrun[3]),
    .fas_error     (lane_fas_error[3]),
    .llm_mismatch  (lane_llm_mismatch[3]),
    .fifo_overflow (lane_fifo_overflow[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[LANE_SCAN_BASE + 3 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out      (scan_out[LANE_SCAN_BASE + 3 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  // PARTITION STATUS CAPTURE
  // Partition outputs freeze while their clock is gated and go to reset
  // values under the exit reset. Event pulses are therefore counted only when
  // the partition was clocked and out of reset in the cycle that made them,
  // so a pulse frozen high is counted once and the exit reset adds no events.
  logic [PHY_LANES-1:0]     lane_live;
  logic                     xbar_live;
  logic                     deskew_live;
  logic [LOGICAL_LANES-1:0] stream_live;

  always_ff @(posedge clk) begin
    lane_live   <= gate_en[PHY_LANES-1:0] & part_rst_n[PHY_LANES-1:0];
    xbar_live   <= gate_en[XBAR_PART] & part_rst_n[XBAR_PART];
    deskew_live <= gate_en[DESKEW_PART] & part_rst_n[DESKEW_PART];
  end

  logic [LOGICAL_LANES-1:0] stream_los;

  for (genvar i = 0; i < LOGICAL_LANES; i++) begin : g_stream_live
    assign stream_live[i] = lane_live[i / STREAMS_PER_PHY];
    assign stream_los[i]  = los[i / STREAMS_PER_PHY];
  end

  logic [LOGICAL_LANES-1:0]              in_frame_q;
  logic [LOGICAL_LANES*LANE_ID_BITS-1:0] lane_id_q;
  logic [LOGICAL_LANES-1:0]              avail_q;
  logic [LOGICAL_LANES-1:0]              overrun_q;
  logic [LOGICAL_LANES-1:0]              fas_error_q;
  logic [LOGICAL_LANES-1:0]              llm_mismatch_q;
  logic [LOGICAL_LANES-1:0]              lane_fall_q;
  logic [LOGICAL_LANES-1:0]              los_hold;
  logic [LOGICAL_LANES-1:0]              los_mask;
  logic [LOGICAL_LANES-1:0]              frame_seen;
  logic [LOGICAL_LANES-1:0]              frame_seen_q;
  logic [LOGICAL_LANES-1:0]              oof_event_q;
  logic [PHY_LANES-1:0]                  fifo_overflow_q;
  logic                                  alignment_lost_q;
  logic                                  overrun_event_q;
  logic                                  frame_sent_q;
  logic                                  alignment_lost;
  logic                                  overrun_event;

  always_ff @(posedge clk) begin
    in_frame_q       <= lane_in_frame;
    lane_id_q        <= lane_id;
    avail_q          <= lane_avail;
    overrun_q        <= lane_overrun;
    fas_error_q      <= lane_fas_error & stream_live;
    llm_mismatch_q   <= lane_llm_mismatch & stream_live;
    lane_fall_q      <= in_frame_q & ~lane_in_frame & stream_live;
    frame_seen_q     <= frame_seen;
    oof_event_q      <= frame_seen_q & ~frame_seen & (los_mask | lane_fall_q) & {LOGICAL_LANES{port_enable}};
    fifo_overflow_q  <= lane_fifo_overflow & lane_live;
    alignment_lost_q <= alignment_lost & deskew_live;
    overrun_event_q  <= overrun_event & deskew_live;
    frame_sent_q     <= out_valid & out_sof & xbar_live;
  end

  // A gated lane keeps showing its last in-frame state, so the registers
  // take a stream as out of frame while its lane has loss of signal. A fall
  // counts when it comes from loss of signal or from the lane while clocked.
  // The lane takes rx_losN through rx_clkN and a synchronizer of its own, so
  // its report reaches in_frame_q some cycles after stream_los, more as
  // rx_clkN runs slower. The mask therefore holds from stream_los until the
  // lane reports the stream out of frame, and a loss of signal of any width
  // takes IN_FRAME down once.
  always_ff @(posedge clk) begin
    if (!rst_copy_n[REGS_COPY]) begin
      los_hold <= '0;
    end else begin
      los_hold <= los_mask & in_frame_q;
    end
  end

  assign los_mask   = stream_los | los_hold;
  assign frame_seen = in_frame_q & ~los_mask;

  // ENABLE CAUSE OF IDLE
  // ENABLE that falls and rises again before idle is reached still causes
  // that idle period. The controller is therefore told that ENABLE is high
  // only once it has stayed high since the port last left idle, so an exit
  // from running caused by such a pulse is not a loss of alignment.
  logic enable_held;

  always_ff @(posedge clk) begin
    if (!rst_copy_n[REGS_COPY]) begin
      enable_held <= 1'b1;
    end else if (!port_enable) begin
      enable_held <= 1'b0;
    end else if (!idle) begin
      enable_held <= 1'b1;
    end
  end

  // DESKEW CONTROLLER
  logic                                  deskew_clk;
  logic                                  row_start;
  logic [LANE_ID_BITS-1:0]               row_rot;
  logic                                  row_sof;
  logic [LOGICAL_LANES*LANE_ID_BITS-1:0] lane_map;
  logic [1:0]                            align_state;

  otl_clock_gate u_deskew_gate (
    .clk       (clk),
    .enable    (gate_en[DESKEW_PART]),
    .scan_en   (scan_en),
    .gated_clk (deskew_clk)
  );

  otl_deskew u_deskew (
    .clk            (deskew_clk),
    .rst_n          (deskew_rst_n),
    .port_enable    (enable_held),
    .stop_req       (idle),
    .in_frame       (in_frame_q),
    .lane_id        (lane_id_q),
    .avail          (avail_q),
    .overrun        (overrun_q),
    .rd_en          (rd_en),
    .rd_addr        (rd_addr),
    .rd_pos         (rd_pos),
    .row_start      (row_start),
    .row_rot        (row_rot),
    .row_sof        (row_sof),
    .lane_map       (lane_map),
    .state          (align_state),
    .quiet          (deskew_quiet),
    .alignment_lost (alignment_lost),
    .overrun_event  (overrun_event)
  );

  // CROSSBAR PARTITION
  otl_xbar u_xbar (
    .clk         (clk),
    .rst_n       (xbar_rst_n),
    .gate_en     (gate_en[XBAR_PART]),
    .stream_data (lane_slice),
    .row_start   (row_start),
    .row_rot     (row_rot),
    .row_sof     (row_sof),
    .lane_map    (lane_map),
    .out_data    (out_data),
    .out_valid   (out_valid),
    .out_sof     (out_sof),
    .scan_en     (scan_en),
    .scan_in     (scan_in[XBAR_SCAN_BASE +: XBAR_SCAN_CHAINS]),
    .scan_out    (scan_out[XBAR_SCAN_BASE +: XBAR_SCAN_CHAINS])
  );

  // MANAGEMENT AND REGISTERS
  logic        wr_en;
  logic [6:0]  wr_addr;
  logic [31:0] wr_data;
  logic        rd_req;
  logic [6:0]  rd_req_addr;
  logic [31:0] rd_data;

  otl_mgmt u_mgmt (
    .clk            (clk),
    .rst_n          (rst_copy_n[MGMT_COPY]),
    .mgmt_in_data   (mgmt_in_data),
    .mgmt_in_valid  (mgmt_in_valid),
    .mgmt_in_last   (mgmt_in_last),
    .mgmt_in_ready  (mgmt_in_ready),
    .mgmt_out_data  (mgmt_out_data),
    .mgmt_out_valid (mgmt_out_valid),
    .mgmt_out_last  (mgmt_out_last),
    .mgmt_out_ready (mgmt_out_ready),
    .wr_en          (wr_en),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .rd_en          (rd_req),
    .rd_addr        (rd_req_addr),
    .rd_data        (rd_data)
  );

  otl_regs u_regs (
    .clk            (clk),
    .rst_n          (rst_copy_n[REGS_COPY]),
    .wr_en          (wr_en),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .rd_en          (rd_req),
    .rd_addr        (rd_req_addr),
    .rd_data        (rd_data),
    .port_enable    (port_enable),
    .los            (los),
    .idle           (idle),
    .align_state    (align_state),
    .in_frame       (frame_seen),
    .lane_id        (lane_id_q),
    .fas_error      (fas_error_q),
    .llm_mismatch   (llm_mismatch_q),
    .oof_event      (oof_event_q),
    .fifo_overflow  (fifo_overflow_q),
    .alignment_lost (alignment_lost_q),
    .overrun_event  (overrun_event_q),
    .frame_sent     (frame_sent_q)
  );

  // TOP SCAN CHAINS
  // The top's own chains are stitched by the scan insertion step.
  assign scan_out[0 +: TOP_SCAN_CHAINS] = '0;

  // ASSERTIONS
  // The properties are plain boolean expressions over $past, because the
  // simulators in use accept no sequence operators.

`ifndef SYNTHESIS
  // Flops power up at any value, and the synchronous reset takes a few cycles
  // to flush them out of its own registers, so the checks start once the
  // reset has been low for eight cycles in a row.
  logic [3:0] reset_cycles = '0;
  logic       checks_armed = 1'b0;
  always @(posedge clk)
    if (rst_n)
      reset_cycles <= '0;
    else if (reset_cycles != 4'd8)
      reset_cycles <= reset_cycles + 4'd1;
  always @(posedge clk)
    if (reset_cycles == 4'd8)
      checks_armed <= 1'b1;

  // The first word of a row leaves 4 + SLICES cycles after the row's read
  // command. A crossbar reset anywhere in that window voids the check, and
  // the window terms below cover the latency of every accepted slice width.
  localparam int ROW_LATENCY = 4 + SLICES;

  initial begin
    assert (ROW_LATENCY <= 8);
  end

  row_latency: assert property (@(posedge clk) disable iff (!xbar_rst_n || !checks_armed)
    !($past(row_start, ROW_LATENCY) && $past(xbar_rst_n, 1) && $past(xbar_rst_n, 2) && $past(xbar_rst_n, 3)
      && $past(xbar_rst_n, 4) && $past(xbar_rst_n, 5) && $past(xbar_rst_n, 6) && $past(xbar_rst_n, 7))
    || (out_valid && !$past(out_valid)));

  row_first_word: assert property (@(posedge clk) disable iff (!xbar_rst_n || !checks_armed)
    !(out_valid && !$past(out_valid)) || $past(row_start, ROW_LATENCY));

  // Rows start at least ROW_SPACING cycles apart. The longer distances are
  // nested, because the lint warns about a single $past deeper than 10.
  for (genvar k = 1; k < ROW_SPACING; k++) begin : g_row_spacing
    if (k <= 10) begin : g_near
      row_spacing: assert property (@(posedge clk) disable iff (!deskew_rst_n || !checks_armed)
        !(row_start && $past(row_start, k)));
    end else if (k <= 20) begin : g_mid
      row_spacing: assert property (@(posedge clk) disable iff (!deskew_rst_n || !checks_armed)
        !(row_start && $past($past(row_start, k - 10), 10)));
    end else begin : g_far
      row_spacing: assert property (@(posedge clk) disable iff (!deskew_rst_n || !checks_armed)
        !(row_start && $past($past($past(row_start, k - 20), 10), 10)));
    end
  end
`endif

endmodule
