// Register file with the alarms, loss-of-frame timers and event counters.
module otl_regs
  import otl_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  input  logic                                  wr_en,
  input  logic [6:0]                            wr_addr,
  input  logic [31:0]                           wr_data,
  input  logic                                  rd_en,
  input  logic [6:0]                            rd_addr,
  output logic [31:0]                           rd_data,         // the cycle after rd_en, zero otherwise

  output logic                                  port_enable,

  input  logic [PHY_LANES-1:0]                  los,
  input  logic                                  idle,
  input  logic [1:0]                            align_state,
  input  logic [LOGICAL_LANES-1:0]              in_frame,
  input  logic [LOGICAL_LANES*LANE_ID_BITS-1:0] lane_id,

  input  logic [LOGICAL_LANES-1:0]              fas_error,
  input  logic [LOGICAL_LANES-1:0]              llm_mismatch,
  input  logic [LOGICAL_LANES-1:0]              oof_event,
  input  logic [PHY_LANES-1:0]                  fifo_overflow,
  input  logic                                  alignment_lost,
  input  logic                                  overrun_event,
  input  logic                                  frame_sent
);

  localparam logic [31:0] BLOCK_ID      = 32'h4F54_4C34;
  localparam logic [23:0] LOF_TIME_INIT = 24'h33_7F98;   // 3 ms of clk

  localparam logic [6:0] ADDR_ID        = 7'h00;
  localparam logic [6:0] ADDR_CONTROL   = 7'h01;
  localparam logic [6:0] ADDR_STATUS    = 7'h02;
  localparam logic [6:0] ADDR_IN_FRAME  = 7'h03;
  localparam logic [6:0] ADDR_LOF       = 7'h04;
  localparam logic [6:0] ADDR_LOF_TIME  = 7'h05;
  localparam logic [6:0] ADDR_LANE_ID   = 7'h08;
  localparam logic [6:0] ADDR_FAS       = 7'h10;
  localparam logic [6:0] ADDR_LLM       = 7'h30;
  localparam logic [6:0] ADDR_OOF       = 7'h50;
  localparam logic [6:0] ADDR_PORT      = 7'h70;   // LOS, FIFO overflows, then the port counters

  localparam int PORT_COUNTERS = 2 * PHY_LANES + 3;
  localparam int LANE_ID_WIDTH = STREAMS_PER_PHY * LANE_ID_BITS;

  // CONFIGURATION
  logic [23:0] lof_time;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_enable <= 1'b1;
      lof_time    <= LOF_TIME_INIT;
    end else if (wr_en) begin
      if (wr_addr == ADDR_CONTROL) begin
        port_enable <= wr_data[0];
      end
      if (wr_addr == ADDR_LOF_TIME) begin
        lof_time <= wr_data[23:0];
      end
    end
  end

  // LOSS OF FRAME
  // A timer counts the cycles in which the stream's frame state disagrees
  // with its alarm, and the alarm toggles on the LOF_TIME-th such cycle
  // (0 acts as 1). The compare with LOF_TIME is registered as expired, so
  // the timer starts at 2 to keep that cycle, and a new LOF_TIME reaches
  // the compare one cycle after the register takes it.
  localparam logic [11:0] TIMER_START = 12'd2;

  logic [LOGICAL_LANES-1:0] lof;
  logic [LOGICAL_LANES-1:0] frame_seen;
  logic                     lof_short;      // LOF_TIME of 0 or 1

  assign lof_short  = lof_time[23:1] == '0;
  assign frame_seen = in_frame & {LOGICAL_LANES{port_enable}};

  for (genvar i = 0; i < LOGICAL_LANES; i++) begin : g_lof
    logic [11:0] timer_low;
    logic [11:0] timer_high;
    logic        low_full;                  // carry into timer_high, registered
    logic        expired;
    logic        counting;
    logic        restart;

    assign counting = in_frame[i] == lof[i];
    assign restart  = !port_enable || !counting || expired;

    // The timer can wrap only in the cycle that sets expired, and the
    // restart that follows discards the wrapped value.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        timer_low  <= TIMER_START;
        timer_high <= '0;
        low_full   <= 1'b0;
        expired    <= 1'b0;
      end else if (restart) begin
        timer_low  <= TIMER_START;
        timer_high <= '0;
        low_full   <= 1'b0;
        expired    <= lof_short;
      end else begin
        timer_low  <= timer_low + 1'b1;
        low_full   <= timer_low == 12'hFFE;
        if (low_full) begin
          timer_high <= timer_high + 1'b1;
        end
        expired    <= {timer_high, timer_low} >= lof_time;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || !port_enable) begin
        lof[i] <= 1'b0;
      end else if (counting && expired) begin
        lof[i] <= !lof[i];
      end
    end
  end

  // READ DECODE
  // The decode of a counter's address is also its clear, so the clear falls
  // in the cycle whose value the read takes.
  logic [LOGICAL_LANES-1:0] fas_hit;
  logic [LOGICAL_LANES-1:0] llm_hit;
  logic [LOGICAL_LANES-1:0] oof_hit;
  logic [PORT_COUNTERS-1:0] port_hit;
  logic                     misc_hit;

  for (genvar i = 0; i < LOGICAL_LANES; i++) begin : g_stream_hit
    assign fas_hit[i] = rd_en && rd_addr == ADDR_FAS + 7'(i);
    assign llm_hit[i] = rd_en && rd_addr == ADDR_LLM + 7'(i);
    assign oof_hit[i] = rd_en && rd_addr == ADDR_OOF + 7'(i);
  end

  for (genvar j = 0; j < PORT_COUNTERS; j++) begin : g_port_hit
    assign port_hit[j] = rd_en && rd_addr == ADDR_PORT + 7'(j);
  end

  assign misc_hit = rd_en && rd_addr[6:4] == 3'b000;

  // STREAM COUNTERS
  logic [15:0] fas_count [LOGICAL_LANES];
  logic [15:0] llm_count [LOGICAL_LANES];
  logic [15:0] oof_count [LOGICAL_LANES];

  for (genvar i = 0; i < LOGICAL_LANES; i++) begin : g_stream_count
    otl_counter #(
      .WIDTH (16)
    ) u_fas (
      .clk   (clk),
      .rst_n (rst_n),
      .incr  (fas_error[i]),
      .clear (fas_hit[i]),
      .count (fas_count[i])
    );

    otl_counter #(
      .WIDTH (16)
    ) u_llm (
      .clk   (clk),
      .rst_n (rst_n),
      .incr  (llm_mismatch[i]),
      .clear (llm_hit[i]),
      .count (llm_count[i])
    );

    otl_counter #(
      .WIDTH (16)
    ) u_oof (
      .clk   (clk),
      .rst_n (rst_n),
      .incr  (oof_event[i]),
      .clear (oof_hit[i]),
      .count (oof_count[i])
    );
  end

  // PORT COUNTERS
  logic [PHY_LANES-1:0]     los_last;
  logic [PORT_COUNTERS-1:0] port_event;
  logic [31:0]              port_count [PORT_COUNTERS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      los_last <= '0;
    end else begin
      los_last <= los;
    end
  end

  assign port_event = {frame_sent, overrun_event, alignment_lost, fifo_overflow, los & ~los_last};

  for (genvar j = 0; j < PORT_COUNTERS; j++) begin : g_port_count
    localparam int WIDTH = (j == PORT_COUNTERS - 1) ? 32 : 16;

    logic [WIDTH-1:0] count;

    otl_counter #(
      .WIDTH (WIDTH)
    ) u_count (
      .clk   (clk),
      .rst_n (rst_n),
      .incr  (port_event[j]),
      .clear (port_hit[j]),
      .count (count)
    );

    assign port_count[j] = 32'(count);
  end

  // READ STAGE
  // Each group is an AND-OR over its own decoded hits and is registered
  // before the groups are merged. A group with no hit registers zero.
  logic [31:0] misc_word;
  logic [31:0] misc_q;
  logic [15:0] fas_q;
  logic [15:0] llm_q;
  logic [15:0] oof_q;
  logic [31:0] port_q;

  always_comb begin
    misc_word = '0;
    case (rd_addr[3:0])
      ADDR_ID[3:0]:             misc_word = BLOCK_ID;
      ADDR_CONTROL[3:0]:        misc_word = {31'b0, port_enable};
      ADDR_STATUS[3:0]:         misc_word = {24'b0, align_state == 2'd2, align_state, idle, los};
      ADDR_IN_FRAME[3:0]:       misc_word = 32'(frame_seen);
      ADDR_LOF[3:0]:            misc_word = 32'(lof);
      ADDR_LOF_TIME[3:0]:       misc_word = {8'b0, lof_time};
      ADDR_LANE_ID[3:0]:        misc_word = 32'(lane_id[0 * LANE_ID_WIDTH +: LANE_ID_WIDTH]);
      ADDR_LANE_ID[3:0] + 4'd1: misc_word = 32'(lane_id[1 * LANE_ID_WIDTH +: LANE_ID_WIDTH]);
      ADDR_LANE_ID[3:0] + 4'd2: misc_word = 32'(lane_id[2 * LANE_ID_WIDTH +: LANE_ID_WIDTH]);
      ADDR_LANE_ID[3:0] + 4'd3: misc_word = 32'(lane_id[3 * LANE_ID_WIDTH +: LANE_ID_WIDTH]);
      default:                  misc_word = '0;
    endcase
  end

  logic [15:0] fas_or;
  logic [15:0] llm_or;
  logic [15:0] oof_or;
  logic [31:0] port_or;

  always_comb begin
    fas_or  = '0;
    llm_or  = '0;
    oof_or  = '0;
    port_or = '0;
    for (int i = 0; i < LOGICAL_LANES; i++) begin
      fas_or = fas_or | (fas_count[i] & {16{fas_hit[i]}});
      llm_or = llm_or | (llm_count[i] & {16{llm_hit[i]}});
      oof_or = oof_or | (oof_count[i] & {16{oof_hit[i]}});
    end
    for (int j = 0; j < PORT_COUNTERS; j++) begin
      port_or = port_or | (port_count[j] & {32{port_hit[j]}});
    end
  end

  always_ff @(posedge clk) begin
    misc_q <= misc_word & {32{misc_hit}};
    fas_q  <= fas_or;
    llm_q  <= llm_or;
    oof_q  <= oof_or;
    port_q <= port_or;
  end

  assign rd_data = misc_q | port_q | {16'b0, fas_q | llm_q | oof_q};

endmodule
