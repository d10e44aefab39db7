module otlrx_tb;
  import otl_pkg::*;
  import otlrx_tb_pkg::*;

  localparam int MAX_ROW_GAP = 64;     // cycles between row starts at full rate, with margin
  localparam int FIT_ROWS    = 16;     // rows that pin down the row pattern before a timed marker

  typedef enum int {LINE_DATA, LINE_QUIET, LINE_JUNK, LINE_OFF} line_mode_e;
  typedef enum int {OUT_QUIET, OUT_FREE, OUT_STEADY} out_mode_e;
  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_HOLD} ready_mode_e;

  // RUN SETTINGS
  string       test = "workload";
  logic [63:0] seed = 64'd1;
  real         clk_period = 0.8889;
  real         watchdog_us = 100.0;
  int          offset_base = 0;
  bit          settings_ready = 1'b0;

  // PORTS
  logic                     clk = 1'b0;
  logic                     rst_n = 1'b0;
  logic [PHY_LANES-1:0]     rx_clk = '0;
  logic [PHY_LANES-1:0]     rx_rst_n = '0;
  wire  [PHY_WORD_BITS-1:0] rx_data [PHY_LANES];
  wire  [PHY_LANES-1:0]     rx_valid;
  logic [PHY_LANES-1:0]     rx_los = '0;
  logic [BLOCK_BITS-1:0]    out_data;
  logic                     out_valid;
  logic                     out_sof;
  logic [31:0]              mgmt_in_data = '0;
  logic                     mgmt_in_valid = 1'b0;
  logic                     mgmt_in_last = 1'b0;
  logic                     mgmt_in_ready;
  logic [31:0]              mgmt_out_data;
  logic                     mgmt_out_valid;
  logic                     mgmt_out_last;
  logic                     mgmt_out_ready = 1'b0;
  logic [SCAN_CHAINS-1:0]   scan_out;

  otlrx dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .rx_clk0        (rx_clk[0]),
    .rx_rst_n0      (rx_rst_n[0]),
    .rx_data0       (rx_data[0]),
    .rx_valid0      (rx_valid[0]),
    .rx_los0        (rx_los[0]),
    .rx_clk1        (rx_clk[1]),
    .rx_rst_n1      (rx_rst_n[1]),
    .rx_data1       (rx_data[1]),
    .rx_valid1      (rx_valid[1]),
    .rx_los1        (rx_los[1]),
    .rx_clk2        (rx_clk[2]),
    .rx_rst_n2      (rx_rst_n[2]),
    .rx_data2       (rx_data[2]),
    .rx_valid2      (rx_valid[2]),
    .rx_los2        (rx_los[2]),
    .rx_clk3        (rx_clk[3]),
    .rx_rst_n3      (rx_rst_n[3]),
    .rx_data3       (rx_data[3]),
    .rx_valid3      (rx_valid[3]),
    .rx_los3        (rx_los[3]),
    .out_data       (out_data),
    .out_valid      (out_valid),
    .out_sof        (out_sof),
    .mgmt_in_data   (mgmt_in_data),
    .mgmt_in_valid  (mgmt_in_valid),
    .mgmt_in_last   (mgmt_in_last),
    .mgmt_in_ready  (mgmt_in_ready),
    .mgmt_out_data  (mgmt_out_data),
    .mgmt_out_valid (mgmt_out_valid),
    .mgmt_out_last  (mgmt_out_last),
    .mgmt_out_ready (mgmt_out_ready),
    .scan_en        (1'b0),
    .scan_in        ({SCAN_CHAINS{1'b0}}),
    .scan_out       (scan_out)
  );

  // RANDOM NUMBERS

  // Channels: 0 setup, 1 to 4 lanes, 5 management, 6 scenario, 7 junk bytes.
  logic [63:0] random_state [8] = '{default: '0};

  function automatic logic [31:0] random_word(input int channel);
    logic [63:0] mixed;
    random_state[channel] = random_state[channel] + 64'h9E3779B97F4A7C15;
    mixed = mix64(random_state[channel]);
    return mixed[63:32];
  endfunction

  function automatic int random_below(input int channel, input int limit);
    logic [31:0] word;
    word = random_word(channel);
    return int'(word % limit);
  endfunction

  // LINE SOURCE

  longint       first_frame = 0;                                // frame number at lane byte 0
  int           stream_lane [LOGICAL_LANES] = '{default: 0};    // logical lane carried by stream 5N + s
  int           lane_stream [LOGICAL_LANES] = '{default: 0};
  int           lane_delay [LOGICAL_LANES] = '{default: 0};     // bits of one logical lane
  real          rx_period [PHY_LANES] = '{default: 1.4306};
  real          rx_phase [PHY_LANES] = '{default: 0.0};
  int           gap_period [PHY_LANES] = '{default: 0};
  line_mode_e   line_mode [PHY_LANES] = '{default: LINE_DATA};
  longint       line_cycles [PHY_LANES] = '{default: 0};
  longint       line_gaps [PHY_LANES] = '{default: 0};
  longint       next_byte [LOGICAL_LANES] = '{default: 0};
  logic [7:0]   held_byte [LOGICAL_LANES] = '{default: '0};
  int           bit_shift [LOGICAL_LANES] = '{default: 0};
  longint       cached_index [LOGICAL_LANES] = '{default: -1};
  logic [127:0] cached_data [LOGICAL_LANES] = '{default: '0};
  logic [39:0]  spread [256] = '{default: '0};
  int           pause_slots [PHY_LANES] = '{default: 0};   // rx_clk cycles still to hold back, in bursts
  real          last_marker [LOGICAL_LANES] = '{default: -1.0e9};  // when each lane last sent a lane marker
  int           markers_since_reset [LOGICAL_LANES] = '{default: 0};
  real          confirming_marker [LOGICAL_LANES] = '{default: 0.0};  // second marker after the last core reset
  bit           marker_at_reset = 1'b0;
  logic [127:0] fas_damage [longint];
  logic [7:0]   llm_value [longint];
  logic [127:0] block_patch [longint];   // payload blocks replaced, by frame x 1020 + block

  // Read with exists() first: Verilator evaluates both arms of a wide ?: and a read of a missing
  // key inserts it.
  function automatic logic [127:0] source_block(input longint frame, input int block);
    if (block_patch.exists(frame * FRAME_BLOCKS + block))
      return block_patch[frame * FRAME_BLOCKS + block];
    return frame_block(seed, frame, block);
  endfunction

  function automatic logic [127:0] line_block(input longint frame, input int block);
    logic [127:0] data;
    data = source_block(frame, block);
    if (block == 0) begin
      data[87:80] = llm_value.exists(frame) ? llm_value[frame] : 8'(frame % LLM_MODULUS);
      if (fas_damage.exists(frame))
        data = data ^ fas_damage[frame];
    end
    return data;
  endfunction

  function automatic logic [127:0] expected_word(input longint frame, input int block);
    logic [127:0] data;
    data = source_block(frame, block);
    if (block == 0 && fas_damage.exists(frame))
      data = data ^ fas_damage[frame];
    return data;
  endfunction

  function automatic longint frame_of_byte(input longint index);
    if (index >= 0)
      return first_frame + index / LANE_SHARE_BYTES;
    return first_frame - 1 - (-index - 1) / LANE_SHARE_BYTES;
  endfunction

  // Byte of a logical lane, ITU-T G.709 Annex C: block b of frame k goes to lane (b + k) mod 20.
  function automatic logic [7:0] lane_byte(input int lane, input longint index);
    longint frame;
    int     offset;
    int     block;
    if (index < 0)
      return 8'(random_word(7));
    if (index % LANE_SHARE_BYTES == 5 && int'(frame_of_byte(index) % LOGICAL_LANES) == lane) begin
      last_marker[lane] = $realtime;
      if ($realtime < release_time + 100.0)
        marker_at_reset = 1'b1;
      else if (markers_since_reset[lane] < 2) begin
        markers_since_reset[lane]++;
        confirming_marker[lane] = $realtime;
      end
    end
    if (cached_index[lane] != index / 16) begin
      frame = frame_of_byte(index);
      offset = int'(index % LANE_SHARE_BYTES);
      block = (lane - int'(frame % LOGICAL_LANES) + LOGICAL_LANES) % LOGICAL_LANES + LOGICAL_LANES * (offset / 16);
      cached_data[lane] = line_block(frame, block);
      cached_index[lane] = index / 16;
    end
    return cached_data[lane][127 - 8 * int'(index % 16) -: 8];
  endfunction

  // Next 8 line bits of a logical lane, shifted by its delay.
  function automatic logic [7:0] lane_bits(input int lane);
    logic [7:0]  fresh;
    logic [15:0] pair;
    fresh = lane_byte(lane, next_byte[lane]);
    next_byte[lane]++;
    pair = {held_byte[lane], fresh} << bit_shift[lane];
    held_byte[lane] = fresh;
    return pair[15:8];
  endfunction

  function automatic logic [39:0] junk_word();
    return {random_word(7), random_word(7)};
  endfunction

  function automatic bit gap_now(input int phy);
    longint due;
    if (gap_period[phy] == 0)
      return 1'b0;
    due = line_cycles[phy] / gap_period[phy];
    if (line_gaps[phy] + 1 < due || (line_gaps[phy] <= due && random_below(1 + phy, gap_period[phy]) == 0)) begin
      line_gaps[phy]++;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // One rx_clk cycle of a physical lane: stream s sits at bits 39 - s, 34 - s, ..., 4 - s.
  // Held words come in bursts of 24 rx_clk cycles, short of the 64 core cycles that take a lane out of frame.
  function automatic void line_step(input int phy, output logic [39:0] data, output logic valid);
    line_cycles[phy]++;
    // No words, and the source does not move on
    if (line_mode[phy] == LINE_OFF) begin
      data = '0;
      valid = 1'b0;
      return;
    end
    if (pause_slots[phy] > 0 && line_cycles[phy] % 48 < 24) begin
      pause_slots[phy]--;
      data = junk_word();
      valid = 1'b0;
      return;
    end
    if (line_mode[phy] == LINE_DATA && gap_now(phy)) begin
      data = junk_word();
      valid = 1'b0;
      return;
    end
    data = '0;
    for (int s = 0; s < STREAMS_PER_PHY; s++)
      data = data | (spread[lane_bits(stream_lane[STREAMS_PER_PHY * phy + s])] >> s);
    valid = line_mode[phy] != LINE_QUIET;
    if (line_mode[phy] != LINE_DATA)
      data = junk_word();
  endfunction

  function automatic longint lane_frame(input int lane);
    return frame_of_byte(next_byte[lane]);
  endfunction

  function automatic longint source_frame_min();
    longint frame;
    frame = lane_frame(0);
    for (int lane = 1; lane < LOGICAL_LANES; lane++)
      if (lane_frame(lane) < frame)
        frame = lane_frame(lane);
    return frame;
  endfunction

  function automatic longint source_frame_max();
    longint frame;
    frame = lane_frame(0);
    for (int lane = 1; lane < LOGICAL_LANES; lane++)
      if (lane_frame(lane) > frame)
        frame = lane_frame(lane);
    return frame;
  endfunction

  // Frame that the slowest stream of a physical lane is sending.
  function automatic longint phy_frame(input int phy);
    longint frame;
    frame = lane_frame(stream_lane[STREAMS_PER_PHY * phy]);
    for (int s = 1; s < STREAMS_PER_PHY; s++)
      if (lane_frame(stream_lane[STREAMS_PER_PHY * phy + s]) < frame)
        frame = lane_frame(stream_lane[STREAMS_PER_PHY * phy + s]);
    return frame;
  endfunction

  // Lane IDs of each physical lane when spaced: three lanes take five consecutive IDs with a gap
  // of one after each, and the fourth takes the gaps and the rest.
  localparam int SPACED_IDS [PHY_LANES][STREAMS_PER_PHY] = '{
    '{0, 1, 2, 3, 4}, '{6, 7, 8, 9, 10}, '{12, 13, 14, 15, 16}, '{5, 11, 17, 18, 19}
  };

  // Logical lane order and skew. Grouped puts five consecutive lane IDs on each physical lane,
  // so that a disturbed physical lane sees all its FAS blocks within five frames. Spaced does the
  // same for three lanes, which can then be disturbed one after the other every 26 to 28 frames.
  // Descending puts lane 19 - i on stream i.
  function automatic void choose_lanes(input bit grouped, input bit spaced, input bit descending, input real skew_ns);
    int order [LOGICAL_LANES];
    int group [PHY_LANES];
    int base;
    int spread_bits;
    int phy_delay [PHY_LANES];
    int swap;
    int pick;

    for (int i = 0; i < LOGICAL_LANES; i++)
      order[i] = i;
    for (int i = LOGICAL_LANES - 1; i > 0; i--) begin
      pick = random_below(0, i + 1);
      swap = order[i];
      order[i] = order[pick];
      order[pick] = swap;
    end
    if (grouped || spaced) begin
      base = random_below(0, LOGICAL_LANES);
      for (int phy = 0; phy < PHY_LANES; phy++)
        group[phy] = phy;
      for (int phy = PHY_LANES - 1; phy > 0; phy--) begin
        pick = random_below(0, phy + 1);
        swap = group[phy];
        group[phy] = group[pick];
        group[pick] = swap;
      end
      for (int phy = 0; phy < PHY_LANES; phy++) begin
        int ids [STREAMS_PER_PHY];
        for (int s = 0; s < STREAMS_PER_PHY; s++)
          ids[s] = (base + (spaced ? SPACED_IDS[group[phy]][s] : STREAMS_PER_PHY * group[phy] + s)) % LOGICAL_LANES;
        for (int s = STREAMS_PER_PHY - 1; s > 0; s--) begin
          pick = random_below(0, s + 1);
          swap = ids[s];
          ids[s] = ids[pick];
          ids[pick] = swap;
        end
        for (int s = 0; s < STREAMS_PER_PHY; s++)
          order[STREAMS_PER_PHY * phy + s] = ids[s];
      end
    end
    if (descending)
      for (int i = 0; i < LOGICAL_LANES; i++)
        order[i] = LOGICAL_LANES - 1 - i;
    for (int i = 0; i < LOGICAL_LANES; i++) begin
      stream_lane[i] = order[i];
      lane_stream[order[i]] = i;
    end

    // Skew between physical lanes, plus up to 7 bits between the streams of one lane. Stream 0 of
    // the earliest and of the latest physical lane take the extremes, so the full skew is met.
    spread_bits = int'(skew_ns / RX_PERIOD_NS * 8.0 + 0.999);
    if (spread_bits < 7)
      spread_bits = 7;
    phy_delay[0] = 0;
    phy_delay[1] = spread_bits - 7;
    phy_delay[2] = random_below(0, spread_bits - 6);
    phy_delay[3] = random_below(0, spread_bits - 6);
    if (skew_ns == 0.0)
      phy_delay = '{default: 0};
    for (int phy = PHY_LANES - 1; phy > 0; phy--) begin
      pick = random_below(0, phy + 1);
      swap = phy_delay[phy];
      phy_delay[phy] = phy_delay[pick];
      phy_delay[pick] = swap;
    end
    // The bit offset of stream i is (i + offset_base) mod 8, so the runs together put every stream
    // at all eight offsets.
    for (int i = 0; i < LOGICAL_LANES; i++) begin
      void'(random_below(0, 8));
      lane_delay[stream_lane[i]] = phy_delay[i / STREAMS_PER_PHY]
                                 + (i + offset_base + 8 - phy_delay[i / STREAMS_PER_PHY] % 8) % 8;
    end
    for (int phy = 0; phy < PHY_LANES && skew_ns > 0.0; phy++) begin
      if (phy_delay[phy] == 0)
        lane_delay[stream_lane[STREAMS_PER_PHY * phy]] = 0;
      if (phy_delay[phy] == spread_bits - 7)
        lane_delay[stream_lane[STREAMS_PER_PHY * phy]] = spread_bits;
    end
  endfunction

  // Lanes start half way through a frame, so that no lane marker arrives while the power-up reset ends.
  function automatic void start_source();
    int whole;
    int part;
    longint first;
    for (int value = 0; value < 256; value++)
      for (int j = 0; j < 8; j++)
        spread[value][39 - STREAMS_PER_PHY * j] = value[7 - j];
    first_frame = 1000 + random_below(0, LLM_MODULUS * 256);
    for (int lane = 0; lane < LOGICAL_LANES; lane++) begin
      whole = lane_delay[lane] / 8;
      part = lane_delay[lane] % 8;
      first = (part == 0 ? -whole : -whole - 1) + LANE_SHARE_BYTES / 2;
      bit_shift[lane] = part == 0 ? 0 : 8 - part;
      held_byte[lane] = lane_byte(lane, first);
      next_byte[lane] = first + 1;
    end
    for (int phy = 0; phy < PHY_LANES; phy++) begin
      rx_phase[phy] = 0.05 + 0.6 * real'(random_below(0, 1000)) / 1000.0;
      rx_period[phy] = RX_PERIOD_NS * (1.0 + real'(phy == 0 ? 0 : random_below(0, 21) - 10) * 1.0e-6);
    end
  endfunction

  real rx_next_rise [PHY_LANES] = '{default: 0.0};   // time of the next rising rx_clkN edge
  int  rx_withheld [PHY_LANES] = '{default: 0};      // rising rx_clkN edges still to leave out
  real rx_stretch [PHY_LANES] = '{default: 0.0};     // added once to the next phase of rx_clkN

  for (genvar phy = 0; phy < PHY_LANES; phy++) begin : g_line
    initial begin : clock
      real         edge_time;
      logic [39:0] lost_data;
      logic        lost_valid;
      wait (settings_ready);
      edge_time = rx_phase[phy];
      rx_next_rise[phy] = edge_time;
      forever begin
        if (edge_time > $realtime)
          #(edge_time - $realtime);
        if (!rx_clk[phy] && rx_withheld[phy] > 0) begin
          // The clock stays low, but the line moves on by one word, so the skew stays the same
          rx_withheld[phy]--;
          line_step(phy, lost_data, lost_valid);
          edge_time = edge_time + rx_period[phy];
          rx_next_rise[phy] = edge_time;
        end else begin
          // Updated ahead of the edge, so that a process woken by the edge reads the following one
          if (!rx_clk[phy])
            rx_next_rise[phy] = edge_time + rx_period[phy];
          rx_clk[phy] = ~rx_clk[phy];
          edge_time = edge_time + rx_period[phy] / 2.0;
          if (rx_stretch[phy] > 0.0) begin
            edge_time = edge_time + rx_stretch[phy];
            rx_next_rise[phy] = rx_next_rise[phy] + rx_stretch[phy];
            rx_stretch[phy] = 0.0;
          end
        end
      end
    end

    logic [PHY_WORD_BITS-1:0] line_data = '0;
    logic                     line_valid = 1'b0;

    assign rx_data[phy] = line_data;
    assign rx_valid[phy] = line_valid;

    always @(posedge rx_clk[phy]) begin : drive
      logic [39:0] data;
      logic        valid;
      line_step(phy, data, valid);
      line_data <= data;
      line_valid <= valid;
    end
  end

  initial begin : core_clock
    real edge_time;
    wait (settings_ready);
    edge_time = clk_period / 2.0;
    forever begin
      if (edge_time > $realtime)
        #(edge_time - $realtime);
      clk = ~clk;
      edge_time = edge_time + clk_period / 2.0;
    end
  end

  task automatic wait_rx_edge(input int phy);
    case (phy)
      0: @(posedge rx_clk[0]);
      1: @(posedge rx_clk[1]);
      2: @(posedge rx_clk[2]);
      default: @(posedge rx_clk[3]);
    endcase
  endtask

  // REPORTING

  bit failed = 1'b0;

  function automatic void fail(input string message);
    if (!failed)
      $display("BENCH FAIL %s at %0.3f us: %s", test, $realtime / 1000.0, message);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic void note(input string message);
    $display("[%9.3f us] %s", $realtime / 1000.0, message);
  endfunction

  // CORE CLOCK STEP: RESET DRIVER, OUTPUT CHECKER, MANAGEMENT BFM

  longint cycle = 0;
  int     reset_cycles_left = 16;
  int     reset_edges = 0;          // posedges in a row that sampled rst_n low
  int     release_edges = 0;        // posedges since rst_n rose
  bit     powered = 1'b0;
  bit     awaiting_ready = 1'b0;
  real    release_time = 0.0;

  always @(negedge clk) begin : core_step
    cycle++;
    if (rst_n) begin
      reset_edges = 0;
      release_edges++;
    end else begin
      reset_edges++;
      release_edges = 0;
    end
    if (reset_edges >= 4)
      powered = 1'b1;
    if (powered) begin
      check_reset_outputs();
      check_output();
    end

    if (reset_cycles_left > 0) begin
      if (rst_n)
        reset_asserted();
      rst_n = 1'b0;
      reset_cycles_left--;
    end else if (!rst_n) begin
      rst_n = 1'b1;
      reset_released();
    end

    if (powered)
      mgmt_step();
  end

  function automatic void check_reset_outputs();
    if (reset_edges >= 4) begin
      if (out_valid)
        fail("out_valid high 4 cycles into a core reset");
      if (mgmt_in_ready)
        fail("mgmt_in_ready high 4 cycles into a core reset");
      if (mgmt_out_valid)
        fail("mgmt_out_valid high 4 cycles into a core reset");
    end
    if (awaiting_ready && rst_n) begin
      if (mgmt_in_ready)
        awaiting_ready = 1'b0;
      else if (release_edges >= 5)
        fail("mgmt_in_ready still low 5 cycles after rst_n rose");
    end
  endfunction

  // OUTPUT CHECKER

  out_mode_e out_mode = OUT_QUIET;
  bit        in_burst = 1'b0;
  longint    next_frame = 0;
  int        next_block = 0;
  longint    last_frame = -1;
  longint    row_cycle = -1;
  real       row_edge_time = 0.0;     // rising clk edge that put the last row's first word out
  longint    word_cycle = -1;
  longint    sof_cycle = -1000;
  int        burst_count = 0;
  longint    row_count = 0;
  longint    sof_count = 0;
  longint    word_count = 0;
  real       sof_time = 0.0;
  real       first_sof_time = 0.0;
  longint    sof_frame = 0;
  longint    frame_end_frame = 0;
  longint    measure_frame = -1;      // frame whose last word ends the rate measurement
  real       row_times [$];           // first-word edges of the latest rows
  real       measure_end_time = 0.0;
  longint    row_runs = 0;            // periods of running seen at the port, told apart by RUN_GAP
  bit        log_rows = 1'b0;
  longint    row_log [$];             // first-word cycles of the rows while logged

  // Between two periods of running the controller drains, searches and fills, which takes far
  // longer than this, while rows of one period leave at most MAX_ROW_GAP cycles apart.
  localparam int RUN_GAP = 200;

  function automatic longint frame_of_sof(input logic [127:0] data);
    longint top;
    longint frame;
    top = source_frame_max();
    frame = top - ((top - longint'(data[79:72])) % 256 + 256) % 256;
    if (frame < top - 3)
      fail($sformatf("out_sof word %032h with MFAS %02h names frame %0d, older than the deskew buffer can hold (source at %0d)",
                     data, data[79:72], frame, top));
    return frame;
  endfunction

  function automatic void check_output();
    longint       frame;
    logic [127:0] expected;

    if (out_sof && !out_valid)
      fail("out_sof high without out_valid");
    if (!out_valid) begin
      if (reset_edges > 0) begin
        in_burst = 1'b0;
        row_cycle = -1;
      end else if (in_burst && next_block % ROW_BLOCKS != 0)
        fail($sformatf("row cut short after block %0d of frame %0d", next_block - 1, next_frame));
      if (out_mode == OUT_STEADY && in_burst && row_cycle >= 0 && cycle - row_cycle > MAX_ROW_GAP)
        fail($sformatf("output stalled for %0d cycles at block %0d of frame %0d", cycle - row_cycle, next_block, next_frame));
      return;
    end
    if (out_mode == OUT_QUIET)
      fail("out_valid while no row may leave the port");

    if (out_sof) begin
      frame = frame_of_sof(out_data);
      if (!(in_burst && next_block == 0 && frame == next_frame)) begin
        if (in_burst && next_block % ROW_BLOCKS != 0)
          fail($sformatf("out_sof inside a row, at block %0d of frame %0d", next_block, next_frame));
        if (out_mode == OUT_STEADY && in_burst)
          fail($sformatf("output jumped from block %0d of frame %0d to frame %0d", next_block, next_frame, frame));
        if (frame <= last_frame)
          fail($sformatf("frame %0d sent again or out of order (last was %0d)", frame, last_frame));
        in_burst = 1'b1;
        if (burst_count == 0)
          first_sof_time = $realtime;
        burst_count++;
        next_frame = frame;
        next_block = 0;
        note($sformatf("output burst %0d starts at frame %0d", burst_count, frame));
      end
      sof_count++;
      sof_cycle = cycle;
      sof_time = $realtime;
      sof_frame = frame;
    end else begin
      if (!in_burst)
        fail("out_valid without out_sof at the start of a burst");
      if (next_block == 0)
        fail($sformatf("out_sof missing on the first word of frame %0d", next_frame));
    end

    expected = expected_word(next_frame, next_block);
    if (out_data !== expected)
      fail($sformatf("block %0d of frame %0d: out_data %032h, expected %032h", next_block, next_frame, out_data, expected));

    if (next_block % ROW_BLOCKS == 0) begin
      if (row_cycle >= 0 && cycle - row_cycle < ROW_SPACING)
        fail($sformatf("row started %0d cycles after the previous one, below ROW_SPACING %0d", cycle - row_cycle, ROW_SPACING));
      if (row_cycle < 0 || cycle - row_cycle > RUN_GAP)
        row_runs++;
      if (log_rows)
        row_log.push_back(cycle);
      row_cycle = cycle;
      row_edge_time = $realtime - clk_period / 2.0;
      row_times.push_back(row_edge_time);
      if (row_times.size() > FIT_ROWS)
        void'(row_times.pop_front());
      row_count++;
    end else if (word_cycle != cycle - 1)
      fail($sformatf("block %0d of frame %0d not on the cycle after block %0d", next_block, next_frame, next_block - 1));

    word_cycle = cycle;
    word_count++;
    last_frame = next_frame;
    next_block++;
    if (next_block == FRAME_BLOCKS) begin
      if (next_frame == measure_frame)
        measure_end_time = $realtime;
      frame_end_frame = next_frame;
      next_frame++;
      next_block = 0;
    end
  endfunction

  // MANAGEMENT BFM

  logic [31:0] send_words [$];
  bit          send_last [$];
  bit          request_taken = 1'b0;
  longint      request_words = 0;
  int          request_gap_percent = 0;

  logic [31:0] expect_words [$];
  logic [31:0] expect_masks [$];
  bit          expect_last [$];
  logic [31:0] expect_request [$];        // request header that each expected word answers
  int          expect_address [$];        // register of each expected word, -1 for a header
  logic [31:0] received_words [$];
  longint      received_cycles [$];       // core cycle in which each response word was taken

  ready_mode_e ready_mode = READY_ALWAYS;
  int          ready_low_percent = 30;
  int          ready_grants = 0;           // transfers still let through under READY_HOLD
  bit          response_waiting = 1'b0;
  logic [31:0] held_data = '0;
  bit          held_last = 1'b0;
  int          tag_counter = 0;

  logic [31:0] values_scratch [$];

  bit          watch_on = 1'b0;           // keep reads of watch_address back to back
  int          watch_address = 0;

  // RC counters: expected range of each, cleared when read back
  longint      counter_low [128] = '{default: 0};
  longint      counter_high [128] = '{default: 0};
  longint      frames_read = 0;
  longint      read_sof_low = 0;
  longint      read_sof_high = 0;
  logic [31:0] lof_time = LOF_TIME_RESET;

  function automatic void reset_asserted();
    send_words.delete();
    send_last.delete();
    expect_words.delete();
    expect_masks.delete();
    expect_last.delete();
    expect_request.delete();
    expect_address.delete();
    request_taken = 1'b0;
    response_waiting = 1'b0;
  endfunction

  function automatic void reset_released();
    awaiting_ready = 1'b1;
    release_time = $realtime;
    marker_at_reset = 1'b0;
    for (int lane = 0; lane < LOGICAL_LANES; lane++) begin
      markers_since_reset[lane] = 0;
      if (last_marker[lane] > release_time - 20.0)
        marker_at_reset = 1'b1;
    end
    for (int address = 0; address < 128; address++) begin
      counter_low[address] = 0;
      counter_high[address] = 0;
    end
    sof_count = 0;
    frames_read = 0;
    lof_time = LOF_TIME_RESET;
  endfunction

  function automatic void receive_word(input logic [31:0] word, input bit last);
    logic [31:0] expected;
    logic [31:0] mask;
    bit          expected_last;
    logic [31:0] request;
    int          address;
    string       what;
    received_words.push_back(word);
    received_cycles.push_back(cycle);
    if (expect_words.size() == 0)
      fail($sformatf("response word %08h with no response outstanding", word));
    expected = expect_words.pop_front();
    mask = expect_masks.pop_front();
    expected_last = expect_last.pop_front();
    request = expect_request.pop_front();
    address = expect_address.pop_front();
    what = address < 0 ? $sformatf("request %08h, response header", request)
                       : $sformatf("request %08h, %s (%02h)", request, register_name(address), address);
    if ((word & mask) != (expected & mask))
      fail($sformatf("%s: read %08h, expected %08h (mask %08h)", what, word, expected, mask));
    if (last != expected_last)
      fail($sformatf("%s: mgmt_out_last is %0d, expected %0d", what, last, expected_last));
  endfunction

  function automatic void mgmt_step();
    bit keep;
    bit ready;

    // requests
    if (!rst_n) begin
      mgmt_in_valid = 1'b0;
      request_taken = 1'b0;
    end else begin
      keep = mgmt_in_valid && !request_taken;
      if (request_taken) begin
        void'(send_words.pop_front());
        void'(send_last.pop_front());
        request_words++;
      end
      if (watch_on && send_words.size() < 2)
        read_request(watch_address, 1);
      if (send_words.size() > 0 && (keep || random_below(5, 100) >= request_gap_percent)) begin
        mgmt_in_valid = 1'b1;
        mgmt_in_data = send_words[0];
        mgmt_in_last = send_last[0];
      end else begin
        mgmt_in_valid = 1'b0;
        mgmt_in_data = random_word(5);
        mgmt_in_last = random_word(5) & 1;
      end
      request_taken = mgmt_in_valid && mgmt_in_ready;
    end

    // responses
    if (response_waiting && reset_edges == 0 && rst_n)
      if (!mgmt_out_valid || mgmt_out_data != held_data || mgmt_out_last != held_last)
        fail($sformatf("response word %08h last %0d changed to %08h last %0d (valid %0d) before it was taken",
                       held_data, held_last, mgmt_out_data, mgmt_out_last, mgmt_out_valid));
    case (ready_mode)
      READY_ALWAYS: ready = 1'b1;
      READY_RANDOM: ready = random_below(5, 100) >= ready_low_percent;
      default:      ready = ready_grants > 0;
    endcase
    mgmt_out_ready = ready;
    response_waiting = mgmt_out_valid && !ready;
    held_data = mgmt_out_data;
    held_last = mgmt_out_last;
    if (mgmt_out_valid && ready && rst_n && reset_edges == 0) begin
      if (ready_mode == READY_HOLD && ready_grants > 0)
        ready_grants--;
      receive_word(mgmt_out_data, mgmt_out_last);
    end
  endfunction

  function automatic int next_tag();
    tag_counter = (tag_counter + 1) % 16;
    return tag_counter;
  endfunction

  function automatic void mgmt_post(input logic [31:0] request [$], input logic [31:0] response [$],
                                    input logic [31:0] masks [$], input int address);
    foreach (request[i]) begin
      send_words.push_back(request[i]);
      send_last.push_back(i == request.size() - 1);
    end
    foreach (response[i]) begin
      expect_words.push_back(response[i]);
      expect_masks.push_back(masks[i]);
      expect_last.push_back(i == response.size() - 1);
      expect_request.push_back(request[0]);
      expect_address.push_back(i == 0 || address < 0 ? -1 : address + i - 1);
    end
  endfunction

  task automatic mgmt_wait(input string what);
    longint limit;
    limit = cycle + 40000;
    while (send_words.size() > 0 || expect_words.size() > 0) begin
      @(negedge clk);
      if (cycle > limit)
        fail($sformatf("management %s not answered within 40000 cycles", what));
    end
  endtask

  // Read that is checked word by word: a zero mask bit leaves the bit free.
  function automatic void mgmt_expect(input int address, input logic [31:0] values [$], input logic [31:0] masks [$]);
    logic [31:0] request [$];
    request.push_back(header(OP_READ, next_tag(), values.size(), 0, address));
    values.push_front(header(OP_READ, tag_counter, values.size(), STATUS_OK, address));
    masks.push_front('1);
    mgmt_post(request, values, masks, address);
  endfunction

  task automatic mgmt_read(input int address, input int count, output logic [31:0] values [$]);
    logic [31:0] zeros [$];
    mgmt_wait("earlier request");
    repeat (count)
      zeros.push_back('0);
    received_words.delete();
    read_sof_low = cycle - sof_cycle < 8 ? sof_count - 1 : sof_count;
    mgmt_expect(address, zeros, zeros);
    mgmt_wait($sformatf("read of %s", register_name(address)));
    read_sof_high = sof_count;
    values = received_words;
    void'(values.pop_front());
  endtask

  function automatic void mgmt_write(input int address, input logic [31:0] values [$]);
    logic [31:0] response [$];
    logic [31:0] masks [$];
    response.push_back(header(OP_WRITE, next_tag(), values.size(), STATUS_OK, address));
    masks.push_back('1);
    for (int i = 0; i < values.size(); i++)
      if (address + i == REG_LOF_TIME)
        lof_time = values[i] & 32'h00FFFFFF;
    values.push_front(response[0]);
    mgmt_post(values, response, masks, -1);
  endfunction

  task automatic write_register(input int address, input logic [31:0] value);
    logic [31:0] values [$];
    values.push_back(value);
    mgmt_write(address, values);
    mgmt_wait($sformatf("write of %s", register_name(address)));
  endtask

  // Request whose header or length is at fault: the response is the header alone.
  function automatic void mgmt_refuse(input logic [31:0] request [$], input int status);
    logic [31:0] response [$];
    logic [31:0] masks [$];
    response.push_back({request[0][31:16], status[7:0], request[0][7:0]});
    masks.push_back('1);
    mgmt_post(request, response, masks, -1);
  endfunction

  task automatic check_register(input int address, input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] values [$];
    logic [31:0] masks [$];
    values.push_back(value);
    masks.push_back(mask);
    mgmt_expect(address, values, masks);
    mgmt_wait($sformatf("read of %s", register_name(address)));
  endtask

  // WATCHED REGISTER
  // One register read again and again, a data word every other cycle while mgmt_out_ready stays
  // high. Headers and data words land in received_words, with the cycle of each in received_cycles.
  task automatic watch_start(input int address);
    mgmt_wait("requests ahead of the watched reads");
    received_words.delete();
    received_cycles.delete();
    watch_address = address;
    watch_on = 1'b1;
  endtask

  task automatic watch_stop();
    watch_on = 1'b0;
    mgmt_wait($sformatf("watched reads of %s", register_name(watch_address)));
  endtask

  // EXPECTED REGISTER CONTENTS

  int id_turn = 0;    // added to the lane ID of every stream while the markers are turned

  function automatic logic [31:0] lane_id_value(input int phy);
    logic [31:0] value;
    value = '0;
    for (int s = 0; s < STREAMS_PER_PHY; s++)
      value[5 * s +: 5] = 5'((stream_lane[STREAMS_PER_PHY * phy + s] + id_turn) % LOGICAL_LANES);
    return value;
  endfunction

  function automatic logic [31:0] phy_streams(input int phy);
    return 32'h1F << (STREAMS_PER_PHY * phy);
  endfunction

  function automatic void expect_events(input int address, input int count);
    counter_low[address] += count;
    counter_high[address] += count;
  endfunction

  function automatic void allow_events(input int address, input int low, input int high);
    counter_low[address] += low;
    counter_high[address] += high;
  endfunction

  function automatic void expect_phy_oof(input int phy);
    for (int s = 0; s < STREAMS_PER_PHY; s++)
      expect_events(REG_OOF_EVENTS + STREAMS_PER_PHY * phy + s, 1);
  endfunction

  // Registers 00 to 0F after a core reset. STATUS.LOS and STATUS.IDLE may still show their reset value
  // while rx_losN crosses into the core clock, so they are left free where a lane is lost.
  function automatic void check_reset_values();
    logic [31:0] values [$];
    logic [31:0] masks [$];
    logic [31:0] status_mask;
    status_mask = rx_los == 0 ? '1 : 32'hFFFFFFE0;
    values = '{ID_VALUE, 32'h1, 32'h0, 32'h0, 32'h0, LOF_TIME_RESET, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
    masks = '{'1, '1, status_mask, '1, '1, '1, '1, '1, '0, '0, '0, '0, '1, '1, '1, '1};
    mgmt_expect(REG_ID, values, masks);
  endfunction

  task automatic running_service();
    logic [31:0] values [$];
    logic [31:0] masks [$];
    values = '{32'h000000C0, ALL_STREAMS, service_lof, lof_time, 32'h0, 32'h0, lane_id_value(0), lane_id_value(1), lane_id_value(2), lane_id_value(3)};
    masks = '{'1, '1, '1, '1, '1, '1, '1, '1, '1, '1};
    mgmt_expect(REG_STATUS, values, masks);
    mgmt_wait("status read");
  endtask

  // Every RC counter against its expected range, then FRAMES_SENT against the words seen with out_sof.
  task automatic counters_service();
    logic [31:0] values [$];
    int          bases [7];
    int          counts [7];
    longint      low;
    longint      high;
    int          address;
    bases = '{'h10, 'h20, 'h30, 'h40, 'h50, 'h60, 'h70};
    counts = '{16, 4, 16, 4, 16, 4, 11};
    for (int group = 0; group < 7; group++) begin
      mgmt_read(bases[group], counts[group], values);
      foreach (values[i]) begin
        address = bases[group] + i;
        if (address == REG_FRAMES_SENT) begin
          frames_read += values[i];
          if (frames_read < read_sof_low || frames_read > read_sof_high)
            fail($sformatf("FRAMES_SENT totals %0d, but %0d to %0d words with out_sof left the port", frames_read, read_sof_low, read_sof_high));
        end else begin
          low = counter_low[address];
          high = counter_high[address];
          if (values[i][31:16] != 0 || values[i] < low || values[i] > high)
            fail($sformatf("%s (%02h) reads %0d, expected %0d to %0d", register_name(address), address, values[i], low, high));
          counter_low[address] = 0;
          counter_high[address] = 0;
        end
      end
    end
  endtask

  // Register checks run in a process of their own, so that Verilator compiles each body once
  // instead of inlining it at every call.
  typedef enum int {SERVICE_NONE, SERVICE_COUNTERS, SERVICE_RUNNING} service_e;
  service_e    service = SERVICE_NONE;
  logic [31:0] service_lof = '0;

  task automatic check_counters();
    service = SERVICE_COUNTERS;
    wait (service == SERVICE_NONE);
  endtask

  task automatic check_running(input logic [31:0] lof);
    service_lof = lof;
    service = SERVICE_RUNNING;
    wait (service == SERVICE_NONE);
  endtask

  initial begin : services
    forever begin
      wait (service != SERVICE_NONE);
      if (service == SERVICE_COUNTERS)
        counters_service();
      else
        running_service();
      service = SERVICE_NONE;
    end
  end

  // SCENARIO STEPS

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_frames(input int count);
    longint target;
    longint limit;
    target = sof_count + count;
    limit = cycle + longint'(count) * 1500 + 3000;
    while (sof_count < target) begin
      @(negedge clk);
      if (cycle > limit)
        fail($sformatf("%0d frames did not leave the port in time", count));
    end
  endtask

  task automatic wait_source_frame(input longint frame);
    while (source_frame_min() < frame)
      wait_cycles(32);
  endtask

  task automatic wait_burst(input string what, input real timeout_us);
    int  start;
    real limit;
    start = burst_count;
    limit = $realtime + timeout_us * 1000.0;
    while (burst_count == start) begin
      @(negedge clk);
      if ($realtime > limit)
        fail($sformatf("no aligned output %s within %0.1f us", what, timeout_us));
    end
  endtask

  // Aligned output resumes: a clean burst, then steady rows.
  task automatic wait_realigned(input string what, input real timeout_us);
    out_mode = OUT_FREE;
    wait_burst(what, timeout_us);
    out_mode = OUT_STEADY;
  endtask

  task automatic settle_after_power_up();
    wait_realigned("after power-up", 80.0);
    wait_frames(2);
    check_running(32'h0);
    check_counters();
  endtask

  // A stream needs its FAS twice, 20 frames apart, so nothing can leave for 19 frames after a restart.
  task automatic quiet_for_realignment();
    longint frame;
    frame = source_frame_max();
    out_mode = OUT_QUIET;
    wait_source_frame(frame + 19);
    out_mode = OUT_FREE;
  endtask

  task automatic core_reset(input int cycles);
    reset_cycles_left = cycles;
    while (rst_n)
      @(negedge clk);
  endtask

  // Core reset with a read of 00 to 0F offered in the first cycle after rst_n rises.
  task automatic core_reset_then_read(input int cycles);
    core_reset(cycles);
    check_reset_values();
    while (!rst_n)
      @(negedge clk);
    mgmt_wait("read after core reset");
  endtask

  task automatic rx_reset_pulse(input int phy, input int cycles);
    wait_rx_edge(phy);
    rx_rst_n[phy] <= 1'b0;
    repeat (cycles)
      wait_rx_edge(phy);
    rx_rst_n[phy] <= 1'b1;
  endtask

  task automatic set_los(input int phy, input bit value, input line_mode_e mode);
    wait_rx_edge(phy);
    if (value && !rx_los[phy])
      expect_events(REG_LOS_EVENTS + phy, 1);
    rx_los[phy] <= value;
    line_mode[phy] = mode;
  endtask

  task automatic set_line(input int phy, input line_mode_e mode);
    wait_rx_edge(phy);
    line_mode[phy] = mode;
  endtask

  bit  grouped_lanes = 1'b0;
  bit  spaced_lanes = 1'b0;
  bit  descending_lanes = 1'b0;
  int  sweep_from = 4;
  int  sweep_to = 29;
  real skew_ns = 400.0;
  int  gap_cycles = 40;

  task automatic start_run();
    choose_lanes(grouped_lanes, spaced_lanes, descending_lanes, skew_ns);
    start_source();
    for (int phy = 0; phy < PHY_LANES; phy++)
      gap_period[phy] = gap_cycles;
    settings_ready = 1'b1;
    note($sformatf("%s: seed %0d, first frame %0d, skew %0.1f ns", test, seed, first_frame, skew_ns));
    for (int phy = 0; phy < PHY_LANES; phy++) begin
      repeat (4)
        wait_rx_edge(phy);
      rx_rst_n[phy] <= 1'b1;
    end
    while (!rst_n)
      @(negedge clk);
  endtask

  // RUNS

  // Full line rate with 400 ns of skew, measured over whole frames.
  task automatic run_workload();
    int     frames;
    longint first;
    longint start;
    real    start_time;
    real    end_time;
    real    gbps;
    frames = 32;
    check_reset_values();
    mgmt_wait("reset values");
    settle_after_power_up();

    // One marker of 240 or more on every lane keeps the port running. Below lane 16 its value
    // mod 20 is the lane's own ID.
    start = source_frame_max() + 2;
    for (int lane = 0; lane < LOGICAL_LANES; lane++) begin
      llm_value[start + (lane - int'(start % LOGICAL_LANES) + LOGICAL_LANES) % LOGICAL_LANES] =
        8'(LLM_MODULUS + (lane < 16 ? lane : random_below(6, 16)));
      expect_events(REG_LLM_MISMATCHES + lane_stream[lane], 1);
    end
    wait_source_frame(start + LOGICAL_LANES + 1);
    check_running(32'h0);
    check_counters();

    wait_frames(1);
    first = sof_frame;
    start_time = sof_time;
    measure_frame = first + frames - 1;
    $display("FIGURE line_from_ns %0.1f", start_time);
    ready_mode = READY_RANDOM;
    while (frame_end_frame < measure_frame) begin
      wait_cycles(3000 + random_below(6, 2000));
      if (random_below(6, 2))
        check_running(32'h0);
      else
        check_counters();
      if (random_below(6, 3) == 0) begin
        values_scratch = '{};
        repeat (11)
          values_scratch.push_back('1);
        mgmt_write(REG_LOS_EVENTS, values_scratch);
      end
    end
    end_time = measure_end_time;
    gbps = real'(frames) * real'(FRAME_BITS) / (end_time - start_time);
    $display("FIGURE line_to_ns %0.1f", end_time);
    $display("FIGURE line_gbps %0.3f", gbps);
    note($sformatf("%0d frames from %0.1f ns to %0.1f ns: %0.3f Gb/s", frames, start_time, end_time, gbps));
    check_counters();
  endtask

  // First of the five consecutive lane IDs on a physical lane of a grouped map.
  function automatic int group_first(input int phy);
    int first;
    first = stream_lane[STREAMS_PER_PHY * phy];
    for (int s = 1; s < STREAMS_PER_PHY; s++)
      if ((stream_lane[STREAMS_PER_PHY * phy + s] - first + LOGICAL_LANES) % LOGICAL_LANES > 10)
        first = stream_lane[STREAMS_PER_PHY * phy + s];
    return first;
  endfunction

  // Physical lane whose five lane IDs follow those of another.
  function automatic int next_group(input int phy);
    for (int other = 0; other < PHY_LANES; other++)
      if (group_first(other) == (group_first(phy) + STREAMS_PER_PHY) % LOGICAL_LANES)
        return other;
    return phy;
  endfunction

  task automatic reset_lane(input int phy);
    note($sformatf("rx_rst_n%0d pulse", phy));
    rx_reset_pulse(phy, 4);
    @(negedge clk);
    mgmt_expect(REG_ID, '{ID_VALUE, 32'h1}, '{'1, '1});
    mgmt_wait("read after lane reset");
    expect_phy_oof(phy);
  endtask

  // Each rx_rst_nN alone in mid-traffic, two lanes per realignment. A lane is reset in the frame before
  // the first FAS block of its five lanes, and the lane with the next five IDs two frames later, so
  // both realign within 30 frames.
  task automatic run_rx_reset();
    int     order [PHY_LANES];
    int     distance;
    int     best;
    longint frame;
    settle_after_power_up();

    best = LOGICAL_LANES + 1;
    for (int candidate = 0; candidate < PHY_LANES; candidate++) begin
      frame = phy_frame(candidate) + 1;
      distance = (group_first(candidate) + 2 * LOGICAL_LANES - 1 - int'(frame % LOGICAL_LANES)) % LOGICAL_LANES;
      if (distance < best) begin
        best = distance;
        order[0] = candidate;
      end
    end
    for (int i = 1; i < PHY_LANES; i++)
      order[i] = next_group(order[i - 1]);

    for (int pair = 0; pair < 2; pair++) begin
      frame = phy_frame(order[2 * pair]) + 1;
      frame += (group_first(order[2 * pair]) + 2 * LOGICAL_LANES - 1 - int'(frame % LOGICAL_LANES)) % LOGICAL_LANES;
      while (phy_frame(order[2 * pair]) < frame)
        wait_cycles(64);
      wait_cycles(400);

      out_mode = OUT_FREE;
      reset_lane(order[2 * pair]);
      expect_events(REG_LOSS_OF_ALIGNMENT, 1);
      wait_cycles(200);
      mgmt_expect(REG_STATUS, '{32'h0, ALL_STREAMS & ~phy_streams(order[2 * pair])}, '{'1, '1});
      mgmt_wait("status after lane reset");
      out_mode = OUT_QUIET;
      wait_cycles(1500 + random_below(6, 500));
      reset_lane(order[2 * pair + 1]);
      wait_cycles(200);
      mgmt_expect(REG_STATUS, '{32'h0, ALL_STREAMS & ~phy_streams(order[2 * pair]) & ~phy_streams(order[2 * pair + 1])}, '{'1, '1});
      mgmt_wait("status after the second lane reset");
      quiet_for_realignment();
      wait_realigned("after two lane resets", 30.0);
      wait_frames(2);
      check_running(32'h0);
      check_counters();
    end
  endtask

  // Power-up with every lane lost, resets in idle, then idle entry and exit by loss of signal in mid-traffic.
  task automatic run_idle_los();
    int order [PHY_LANES];
    int pick;
    int swap;
    longint first_los;
    longint last_los;
    out_mode = OUT_QUIET;
    check_reset_values();
    mgmt_wait("reset values in idle");
    wait_cycles(50);
    check_register(REG_STATUS, 32'h1F, '1);

    for (int phy = 0; phy < PHY_LANES; phy++)
      rx_reset_pulse(phy, 3 + phy);
    note("core reset during idle");
    core_reset_then_read(8);
    wait_cycles(50);
    check_register(REG_STATUS, 32'h1F, '1);
    for (int phy = 0; phy < PHY_LANES; phy++)
      allow_events(REG_LOS_EVENTS + phy, 0, 1);
    write_register(REG_LOF_TIME, 32'd3000);
    wait_cycles(3400);
    check_register(REG_LOF, ALL_STREAMS, '1);
    check_counters();

    for (int phy = 0; phy < PHY_LANES; phy++)
      set_los(phy, 1'b0, LINE_DATA);
    wait_cycles(300);
    check_register(REG_STATUS, 32'h0, 32'h9F);
    check_register(REG_LOF, ALL_STREAMS, '1);
    quiet_for_realignment();
    wait_realigned("after leaving idle", 40.0);
    wait_frames(3);
    check_running(32'h0);
    check_counters();

    for (int i = 0; i < PHY_LANES; i++)
      order[i] = i;
    for (int i = PHY_LANES - 1; i > 0; i--) begin
      pick = random_below(6, i + 1);
      swap = order[i];
      order[i] = order[pick];
      order[pick] = swap;
    end
    out_mode = OUT_FREE;
    note("all lanes lose signal");
    first_los = cycle;
    foreach (order[i]) begin
      set_los(order[i], 1'b1, i % 2 ? LINE_JUNK : LINE_QUIET);
      expect_phy_oof(order[i]);
      last_los = cycle;
      wait_cycles(40 + random_below(6, 200));
    end
    expect_events(REG_LOSS_OF_ALIGNMENT, 1);
    wait_cycles(100);
    out_mode = OUT_QUIET;
    check_register(REG_STATUS, 32'h1F, '1);
    while (cycle < first_los + 3000 - 400)
      @(negedge clk);
    check_register(REG_LOF, 32'h0, '1);
    while (cycle < last_los + 3000 + 400)
      @(negedge clk);
    check_register(REG_LOF, ALL_STREAMS, '1);
    check_counters();

    foreach (order[i]) begin
      set_los(order[i], 1'b0, LINE_DATA);
      wait_cycles(random_below(6, 100));
    end
    wait_cycles(200);
    check_register(REG_STATUS, 32'h0, '1);
    check_register(REG_LOF, ALL_STREAMS, '1);
    quiet_for_realignment();
    wait_realigned("after the second idle", 40.0);
    wait_frames(3);
    check_running(32'h0);
    check_counters();
  endtask

  // The lanes stop in idle, so LANE_ID0 to LANE_ID3 keep the IDs that the streams had.
  task automatic check_lane_ids(input string what);
    mgmt_expect(REG_LANE_ID, '{lane_id_value(0), lane_id_value(1), lane_id_value(2), lane_id_value(3)}, '{'1, '1, '1, '1});
    mgmt_wait($sformatf("lane IDs %s", what));
  endtask

  // The first out_sof must follow the FAS that completes the last confirmation within 1,500 cycles.
  // At zero skew a later one shows read flags that are one cycle stale.
  task automatic check_first_alignment();
    real last;
    if (marker_at_reset) begin
      note("a lane marker came as the reset ended, so the first alignment time is not judged");
      return;
    end
    last = 0.0;
    for (int lane = 0; lane < LOGICAL_LANES; lane++) begin
      if (markers_since_reset[lane] < 2)
        fail($sformatf("output started before lane %0d sent its marker twice", lane));
      if (confirming_marker[lane] > last)
        last = confirming_marker[lane];
    end
    note($sformatf("first out_sof %0.0f cycles after the last confirming marker", (first_sof_time - last) / clk_period));
    if (first_sof_time - last > 1500.0 * clk_period)
      fail($sformatf("first out_sof %0.0f cycles after the last confirming marker, limit 1500", (first_sof_time - last) / clk_period));
  endtask

  // Idle by CONTROL.ENABLE in mid-traffic and loss of signal while disabled, then a core reset alone in mid-traffic.
  task automatic run_idle_enable();
    longint rows;
    write_register(REG_LOF_TIME, 32'd2000);
    wait_realigned("after power-up", 80.0);
    check_first_alignment();
    wait_frames(2);
    check_running(32'h0);
    check_counters();

    // The write takes effect a few cycles into a row, so idle entry must let that row finish.
    rows = row_count;
    while (row_count == rows)
      @(negedge clk);
    out_mode = OUT_FREE;
    note("ENABLE cleared");
    write_register(REG_CONTROL, 32'h0);
    wait_cycles(100);
    out_mode = OUT_QUIET;
    for (int stream = 0; stream < LOGICAL_LANES; stream++)
      allow_events(REG_OOF_EVENTS + stream, 0, 1);
    mgmt_expect(REG_CONTROL, '{32'h0, 32'h10, 32'h0, 32'h0}, '{'1, 32'h1F, '1, '1});
    mgmt_wait("status when disabled");
    wait_cycles(2600);
    check_register(REG_LOF, 32'h0, '1);
    check_lane_ids("while disabled");
    check_counters();

    for (int phy = 0; phy < PHY_LANES; phy++) begin
      set_los(phy, 1'b1, phy % 2 ? LINE_JUNK : LINE_QUIET);
      wait_cycles(random_below(6, 100));
    end
    for (int stream = 0; stream < LOGICAL_LANES; stream++)
      allow_events(REG_OOF_EVENTS + stream, 0, 1);
    wait_cycles(100);
    check_register(REG_STATUS, 32'h1F, 32'h1F);
    check_lane_ids("with every lane lost while disabled");
    write_register(REG_CONTROL, 32'h1);
    wait_cycles(1500);
    mgmt_expect(REG_STATUS, '{32'h1F, 32'h0, 32'h0}, '{32'h1F, '1, '1});
    mgmt_wait("status with ENABLE set in idle");
    wait_cycles(900);
    mgmt_expect(REG_STATUS, '{32'h1F, 32'h0, ALL_STREAMS}, '{32'h1F, '1, '1});
    mgmt_wait("loss of frame in idle");
    check_counters();

    for (int phy = 0; phy < PHY_LANES; phy++)
      set_los(phy, 1'b0, LINE_DATA);
    quiet_for_realignment();
    wait_realigned("after leaving idle", 40.0);
    wait_frames(3);
    check_running(32'h0);
    check_counters();

    // Core reset alone in mid-row, with a response half sent and an access right after
    ready_mode = READY_HOLD;
    ready_grants = 3;
    mgmt_expect(REG_ID, '{ID_VALUE, 32'h1, 32'hC0, ALL_STREAMS, 32'h0, lof_time, 32'h0, 32'h0},
                '{'1, '1, '1, '1, '1, '1, '1, '1});
    wait_cycles(60);
    if (!mgmt_out_valid)
      fail("no response word waiting under back-pressure");
    rows = row_count;
    while (row_count == rows)
      @(negedge clk);
    wait_cycles(2 + random_below(6, 14));
    out_mode = OUT_FREE;
    note("core reset in mid-row and mid-response");
    ready_mode = READY_RANDOM;
    core_reset_then_read(6 + random_below(6, 10));
    check_counters();

    quiet_for_realignment();
    wait_realigned("after the core reset", 40.0);
    wait_frames(2);
    check_running(32'h0);
    check_counters();
  endtask

  // One lane without words, one lost with valid low, one lost with junk.
  task automatic run_lane_los();
    int kept;
    int quiet;
    int lost;
    int junk;
    int roles [3];
    int pick;
    int swap;
    int kept_id;
    int lead;
    int slots;
    longint start;
    longint runs;
    write_register(REG_LOF_TIME, 32'd1000);
    settle_after_power_up();

    kept = random_below(6, PHY_LANES);
    roles = '{(kept + 1) % 4, (kept + 2) % 4, (kept + 3) % 4};
    for (int i = 2; i > 0; i--) begin
      pick = random_below(6, i + 1);
      swap = roles[i];
      roles[i] = roles[pick];
      roles[pick] = swap;
    end
    quiet = roles[0];
    lost = roles[1];
    junk = roles[2];

    // Start three frames ahead of the first FAS of the disturbed lanes, so that all of them restart before it.
    kept_id = group_first(kept);
    while (source_frame_min() % LOGICAL_LANES != (kept_id + LOGICAL_LANES + STREAMS_PER_PHY - 3) % LOGICAL_LANES)
      wait_cycles(64);

    out_mode = OUT_FREE;
    start = cycle;
    note($sformatf("lane %0d without words, lane %0d lost, lane %0d lost with junk", quiet, lost, junk));
    set_line(quiet, LINE_QUIET);
    expect_phy_oof(quiet);
    expect_events(REG_LOSS_OF_ALIGNMENT, 1);
    wait_cycles(300);
    out_mode = OUT_QUIET;
    set_line(quiet, LINE_DATA);
    wait_cycles(200);
    set_los(lost, 1'b1, LINE_QUIET);
    expect_phy_oof(lost);
    wait_cycles(200);
    set_los(junk, 1'b1, LINE_DATA);
    expect_phy_oof(junk);
    wait_cycles(16);
    set_line(junk, LINE_JUNK);
    wait_cycles(100);

    mgmt_expect(REG_STATUS, '{32'h0 | (1 << lost) | (1 << junk), phy_streams(kept)}, '{'1, '1});
    mgmt_wait("status with two lanes lost");
    while (cycle < start + 1300)
      @(negedge clk);
    check_register(REG_LOF, phy_streams(quiet), '1);
    while (cycle < start + 2200)
      @(negedge clk);
    check_register(REG_LOF, ALL_STREAMS & ~phy_streams(kept), '1);
    set_los(junk, 1'b0, LINE_DATA);
    wait_cycles(300);
    set_los(lost, 1'b0, LINE_DATA);
    check_counters();

    quiet_for_realignment();
    wait_realigned("after loss of signal", 40.0);
    wait_frames(2);
    check_running(32'h0);
    check_counters();

    // One physical lane runs 65 words ahead of the others while rows are read, then falls back.
    lead = 0;
    for (int phy = 1; phy < PHY_LANES; phy++)
      if (lane_delay[stream_lane[STREAMS_PER_PHY * phy]] < lane_delay[stream_lane[STREAMS_PER_PHY * lead]])
        lead = phy;
    note($sformatf("lane %0d moves 65 words ahead", lead));
    start = cycle;
    runs = row_runs;
    row_log = '{row_cycle};
    log_rows = 1'b1;
    watch_start(REG_STATUS);
    out_mode = OUT_FREE;
    for (int phy = 0; phy < PHY_LANES; phy++)
      if (phy != lead)
        pause_slots[phy] = 520;
    while (pause_slots[(lead + 1) % PHY_LANES] > 0)
      wait_cycles(32);
    out_mode = OUT_QUIET;
    wait_cycles(4000);

    // Part of the way back, to where the last stream fills one cycle before the lead overruns
    out_mode = OUT_FREE;
    lead_to_entry_race(lead, slots);
    hold_entry_race(runs);
    out_mode = OUT_STEADY;

    // The rest of the way back
    pause_slots[lead] = 520 - slots;
    while (pause_slots[lead] > 0)
      wait_cycles(32);
    for (int phy = 0; phy < PHY_LANES; phy++) begin
      line_gaps[phy] = line_cycles[phy] / gap_cycles;
      gap_period[phy] = gap_cycles;
    end
    allow_events(REG_OVERRUNS, 1, int'((cycle - start) / 600) + 2);
    wait_frames(2);
    check_running(32'h0);
    check_counters();
  endtask

  // ENTRY RACE
  // With no gaps and one lane clock period, byte b of a stream is complete on the rx_clkN edge
  // that fetches byte b + 1, at stream_lag + (b + 1) periods. The last stream fills R with the
  // word at R + 1 and the first overruns it with the word at R + 57, 448 bytes on. A skew of 448
  // periods less one core cycle therefore puts the overrun one cycle after the fill, at every R.
  localparam int RACE_BYTES       = 448;
  localparam int RACE_WAIT_CYCLES = 6000;   // three attempts or more
  localparam int RACE_ROW_BEFORE  = 100;    // a STATUS word that shows running lies this close to a row
  localparam int RACE_ROW_AFTER   = 16;

  function automatic real stream_lag(input int stream);
    int phy;
    phy = stream / STREAMS_PER_PHY;
    return rx_next_rise[phy] - real'(next_byte[stream_lane[stream]]) * rx_period[phy];
  endfunction

  // Lag of the last stream behind the first, which must be on physical lane 'lead'
  function automatic real stream_skew(input int lead);
    int first;
    int last;
    first = 0;
    last = 0;
    for (int i = 1; i < LOGICAL_LANES; i++) begin
      if (stream_lag(i) < stream_lag(first))
        first = i;
      if (stream_lag(i) > stream_lag(last))
        last = i;
    end
    if (first / STREAMS_PER_PHY != lead || last / STREAMS_PER_PHY == lead)
      fail($sformatf("streams %0d and %0d span the skew, expected the first on lane %0d", first, last, lead));
    return stream_lag(last) - stream_lag(first);
  endfunction

  // No lane clock rises close to now, so next_byte and rx_next_rise agree
  task automatic wait_lane_edges_clear();
    bit clear;
    do begin
      @(negedge clk);
      clear = 1'b1;
      for (int phy = 0; phy < PHY_LANES; phy++)
        if (rx_next_rise[phy] - $realtime < 0.05 || rx_next_rise[phy] - $realtime > rx_period[phy] - 0.05)
          clear = 1'b0;
    end while (!clear);
  endtask

  // Lead held back by whole rx_clk cycles and one stretched phase
  task automatic lead_to_entry_race(input int lead, output int slots);
    real target;
    real excess;
    real skew;
    gap_period = '{default: 0};
    rx_period = '{default: RX_PERIOD_NS};
    target = real'(RACE_BYTES) * RX_PERIOD_NS - clk_period;
    wait_lane_edges_clear();
    excess = stream_skew(lead) - target;
    if (excess < 0.0)
      fail($sformatf("skew of %0.3f ns is already below the entry race at %0.3f ns", excess + target, target));
    slots = int'($floor(excess / RX_PERIOD_NS));
    pause_slots[lead] = slots;
    rx_stretch[lead] = excess - real'(slots) * RX_PERIOD_NS;
    while (pause_slots[lead] > 0 || rx_stretch[lead] > 0.0)
      wait_cycles(8);

    wait_lane_edges_clear();
    skew = stream_skew(lead);
    if (skew < target - 0.002 || skew > target + 0.002)
      fail($sformatf("skew set to %0.4f ns for the entry race, expected %0.4f ns", skew, target));
    note($sformatf("lane %0d back by %0d rx_clk cycles, %0.3f ns from the first stream to the last", lead, slots, skew));
  endtask

  // At the race an attempt that enters running starts its first row in that cycle, and one that
  // fails counts in OVERRUNS alone. So LOSS_OF_ALIGNMENT, counted since 'runs' was taken, lies
  // between the periods of running that have ended and all those that left rows at the port. The
  // STATUS reads since then must show running only around rows.
  task automatic hold_entry_race(input longint runs);
    logic [31:0] values [$];
    logic [31:0] status_words [$];
    longint      status_cycles [$];
    longint      limit;
    longint      overlapping;
    longint      ended;
    bit          near;
    limit = cycle + RACE_WAIT_CYCLES;
    while (row_runs == runs && cycle < limit)
      @(negedge clk);
    wait_cycles(40);
    watch_stop();
    wait_cycles(RACE_ROW_AFTER);
    log_rows = 1'b0;
    status_words = received_words;
    status_cycles = received_cycles;

    // Exits from running
    overlapping = 1 + row_runs - runs;
    ended = overlapping - (cycle - row_cycle <= RUN_GAP ? 1 : 0);
    mgmt_read(REG_LOSS_OF_ALIGNMENT, 1, values);
    if (values[0] < ended || values[0] > overlapping)
      fail($sformatf("LOSS_OF_ALIGNMENT reads %0d, but rows left the port in %0d periods of running, of which %0d ended",
                     values[0], overlapping, ended));
    counter_low[REG_LOSS_OF_ALIGNMENT] = 0;
    counter_high[REG_LOSS_OF_ALIGNMENT] = 0;

    // Running only with rows
    for (int i = 1; i < status_words.size(); i += 2) begin
      if (status_words[i][6:5] == 2'd2 || status_words[i][7]) begin
        near = 1'b0;
        foreach (row_log[k])
          if (row_log[k] >= status_cycles[i] - RACE_ROW_BEFORE && row_log[k] <= status_cycles[i] + RACE_ROW_AFTER)
            near = 1'b1;
        if (!near)
          fail($sformatf("STATUS reads %08h, running, with no row at the port from %0d cycles before to %0d after",
                         status_words[i], RACE_ROW_BEFORE, RACE_ROW_AFTER));
      end
    end

    if (row_runs == runs)
      fail($sformatf("no row left the port within %0d cycles at the entry race", RACE_WAIT_CYCLES));
    note($sformatf("%0d reads of STATUS, %0d periods of running, %0d losses of alignment", status_words.size() / 2, overlapping, values[0]));
  endtask

  // FAS and LLM errors through the hysteresis on four lanes at once. Lane offsets within a period of
  // 20 frames: the marked lane first, the lane with scattered misses one frame later, the lane that
  // misses five in a row three frames later, and the lane with unrepeated markers after that.
  //   period        0       1        2        3        4
  //   marked        other   other    own      own                ID taken in 1, given back in 3
  //   scattered     miss    -        miss     miss     miss       stays in frame
  //   missed        miss    miss     miss     miss     miss       out of frame in 4
  //   unrepeated    other   240+     other    -                  keeps its ID
  task automatic run_fas_llm();
    int     marked;
    int     scattered;
    int     missed;
    int     unrepeated;
    int     other;
    int     repeat_other;
    int     early;
    int     later;
    longint start;
    logic [127:0] damage;

    // False FAS patterns in the payload of the first frame, ahead of the first real FAS of the two
    // lanes that see theirs first. Both confirm at the false position and miss their first real
    // FAS. One finds no pattern 16,320 bytes on, the other finds it again with a marker of 240 or
    // more, so both go out of frame and confirm only at their second and third real FAS. That
    // holds the first output back until the later one has confirmed.
    early = int'((first_frame + 1) % LOGICAL_LANES);
    later = int'((first_frame + 2) % LOGICAL_LANES);
    plant_false_fas(early, first_frame, 8'h5A);
    plant_false_fas(early, first_frame + LOGICAL_LANES, 8'(LLM_MODULUS + early % 16));
    plant_false_fas(later, first_frame, 8'hA5);
    note($sformatf("false FAS on lanes %0d and %0d", early, later));
    wait_source_frame(first_frame + 23);
    mgmt_expect(REG_IN_FRAME, '{32'h0}, '{(32'h1 << lane_stream[early]) | (32'h1 << lane_stream[later])});
    mgmt_wait("in-frame bits after the false FAS");
    while (lane_frame(later) < first_frame + 2 * LOGICAL_LANES + 2)
      wait_cycles(32);
    wait_cycles(64);
    wait_realigned("after power-up", 30.0);
    wait_frames(1);
    check_counters();

    start = source_frame_max() + 2;
    marked = int'(start % LOGICAL_LANES);
    scattered = (marked + 1) % LOGICAL_LANES;
    missed = (marked + 3) % LOGICAL_LANES;
    unrepeated = (marked + 4 + random_below(6, 16)) % LOGICAL_LANES;
    other = (marked + 5 + random_below(6, 15)) % LOGICAL_LANES;
    do
      repeat_other = random_below(6, LOGICAL_LANES);
    while (repeat_other == unrepeated);
    note($sformatf("LLM errors on lanes %0d and %0d, FAS misses on lanes %0d (scattered) and %0d (5 in a row)",
                   marked, unrepeated, scattered, missed));

    for (int p = 0; p < 5; p++) begin
      damage = '0;
      damage[88 + random_below(6, 32)] = 1'b1;
      fas_damage[start + 3 + 20 * p] = damage;
      if (p != 1)
        fas_damage[start + 1 + 20 * p] = damage;
    end
    llm_value[start] = 8'(other + 20 * random_below(6, 12));
    llm_value[start + 20] = 8'(other + 20 * random_below(6, 12));
    llm_value[start + unrepeated - marked + (unrepeated < marked ? 20 : 0)] = 8'(repeat_other + 20 * random_below(6, 12));
    llm_value[start + unrepeated - marked + (unrepeated < marked ? 40 : 20)] = 8'(LLM_MODULUS + random_below(6, 16));
    llm_value[start + unrepeated - marked + (unrepeated < marked ? 60 : 40)] = 8'(repeat_other + 20 * random_below(6, 12));
    // Every other lane sends one marker of 240 or more in the first period. Below lane 16 its value
    // mod 20 is the lane's own ID.
    for (int lane = 0; lane < LOGICAL_LANES; lane++)
      if (lane != marked && lane != scattered && lane != missed && lane != unrepeated) begin
        llm_value[start + (lane - marked + LOGICAL_LANES) % LOGICAL_LANES] = 8'(LLM_MODULUS + (lane < 16 ? lane : random_below(6, 16)));
        expect_events(REG_LLM_MISMATCHES + lane_stream[lane], 1);
      end
    expect_events(REG_LLM_MISMATCHES + lane_stream[marked], 4);
    expect_events(REG_LLM_MISMATCHES + lane_stream[unrepeated], 3);
    expect_events(REG_FAS_ERRORS + lane_stream[scattered], 4);
    expect_events(REG_FAS_ERRORS + lane_stream[missed], 5);
    expect_events(REG_OOF_EVENTS + lane_stream[missed], 1);
    expect_events(REG_LOSS_OF_ALIGNMENT, 2);

    // A single miss, a single mismatch and a marker of 240 or more keep the port running
    wait_source_frame(start + 19);
    out_mode = OUT_FREE;
    wait_source_frame(start + 21);
    out_mode = OUT_QUIET;
    note("lane ID taken from two equal markers");
    mgmt_read(REG_LANE_ID + lane_stream[marked] / STREAMS_PER_PHY, 1, values_scratch);
    if (values_scratch[0][5 * (lane_stream[marked] % STREAMS_PER_PHY) +: 5] != 5'(other))
      fail($sformatf("stream %0d did not take lane ID %0d from two equal markers", lane_stream[marked], other));

    // The marked lane takes its own ID back, the port realigns and stays up through a fourth miss
    wait_source_frame(start + 59);
    wait_realigned("after the lane ID came back", 8.0);
    wait_source_frame(start + 82);
    out_mode = OUT_FREE;
    wait_source_frame(start + 85);
    out_mode = OUT_QUIET;
    check_register(REG_IN_FRAME, ALL_STREAMS & ~(1 << lane_stream[missed]), '1);
    check_counters();
  endtask

  // Frame in which logical lane 'lane' sends its first FAS after frame 'frame'.
  function automatic longint next_fas_frame(input int lane, input longint frame);
    return frame + 1 + (lane - int'((frame + 1) % LOGICAL_LANES) + LOGICAL_LANES) % LOGICAL_LANES;
  endfunction

  // Frame by which every stream of a physical lane that loses signal in frame 'frame' is back in
  // frame: each needs its next FAS and the one 20 frames later.
  function automatic longint relock_frame(input int phy, input longint frame);
    longint last;
    last = 0;
    for (int s = 0; s < STREAMS_PER_PHY; s++)
      if (next_fas_frame(stream_lane[STREAMS_PER_PHY * phy + s], frame) > last)
        last = next_fas_frame(stream_lane[STREAMS_PER_PHY * phy + s], frame);
    return last + LOGICAL_LANES;
  endfunction

  // Next byte of the stream of a physical lane that is furthest ahead.
  function automatic longint phy_lead_byte(input int phy);
    longint most;
    most = next_byte[stream_lane[STREAMS_PER_PHY * phy]];
    for (int s = 1; s < STREAMS_PER_PHY; s++)
      if (next_byte[stream_lane[STREAMS_PER_PHY * phy + s]] > most)
        most = next_byte[stream_lane[STREAMS_PER_PHY * phy + s]];
    return most;
  endfunction

  // Physical lane and frame for a loss of signal after which the port can realign soonest.
  // Lanes in 'avoid' are not taken.
  function automatic void choose_los_lane(input logic [PHY_LANES-1:0] avoid, output int phy, output longint frame);
    longint best;
    longint lead;
    longint earliest;
    best = -1;
    for (int candidate = 0; candidate < PHY_LANES; candidate++) begin
      if (avoid[candidate])
        continue;
      lead = phy_lead_byte(candidate);
      earliest = frame_of_byte(lead) + (lead % LANE_SHARE_BYTES < 560 ? 0 : 1);
      for (longint f = earliest; f < earliest + LOGICAL_LANES; f++)
        if (best < 0 || relock_frame(candidate, f) < best) begin
          best = relock_frame(candidate, f);
          phy = candidate;
          frame = f;
        end
    end
  endfunction

  task automatic wait_marker_sent(input int lane, input longint frame);
    while (next_byte[lane] <= (frame - first_frame) * LANE_SHARE_BYTES + 8)
      wait_cycles(16);
  endtask

  // Lane markers of two logical lanes ten IDs apart exchanged at two FAS positions each, then given
  // back. Once both streams carry the other ID, their P lies 1,020 words from that of the other 18
  // streams, so the 20 positions span half the range and every search gives up in its pass phase.
  // No row may leave until the markers are back. The pair is chosen with one stream ahead of
  // another stream and one behind, by three words or more, so no frame start leaves every lane
  // unavailable and no attempt reaches fill. A physical lane that carries neither stream loses
  // signal while the controller searches, which counts nothing towards LOSS_OF_ALIGNMENT.
  task automatic run_llm_exchange();
    int          first;
    int          second;
    int          pick;
    int          polls;
    int          phy;
    int          trail;
    int          lead;
    longint      start;
    longint      frame;
    logic [31:0] ids [PHY_LANES];
    logic [31:0] values [$];
    logic [PHY_LANES-1:0] avoid;
    settle_after_power_up();

    pick = random_below(6, LOGICAL_LANES);
    first = -1;
    for (int k = 0; k < LOGICAL_LANES && first < 0; k++) begin
      first = (pick + k) % LOGICAL_LANES;
      second = (first + LOGICAL_LANES / 2) % LOGICAL_LANES;
      trail = 0;
      lead = 1 << 30;
      for (int lane = 0; lane < LOGICAL_LANES; lane++)
        if (lane != first && lane != second) begin
          if (lane_delay[lane] > trail)
            trail = lane_delay[lane];
          if (lane_delay[lane] < lead)
            lead = lane_delay[lane];
        end
      if (lane_delay[first] > trail - 3 * BUF_WORD_BITS && lane_delay[second] > trail - 3 * BUF_WORD_BITS)
        first = -1;
      else if (lane_delay[first] < lead + 3 * BUF_WORD_BITS && lane_delay[second] < lead + 3 * BUF_WORD_BITS)
        first = -1;
    end
    if (first < 0)
      fail("no pair of lanes ten IDs apart has other lanes on both sides");

    start = next_fas_frame(first, source_frame_max() + 1);
    for (int period = 0; period < 2; period++) begin
      frame = start + LOGICAL_LANES * period;
      llm_value[frame] = 8'((frame + LOGICAL_LANES / 2) % LLM_MODULUS);
      llm_value[frame + LOGICAL_LANES / 2] = 8'(frame % LLM_MODULUS);
    end
    note($sformatf("lane markers of lanes %0d and %0d exchanged from frame %0d", first, second, start));
    expect_events(REG_LLM_MISMATCHES + lane_stream[first], 4);
    expect_events(REG_LLM_MISMATCHES + lane_stream[second], 4);
    expect_events(REG_LOSS_OF_ALIGNMENT, 1);

    // The first changed ID ends the burst after the row in progress
    wait_source_frame(start + LOGICAL_LANES - 1);
    out_mode = OUT_FREE;
    wait_marker_sent(first, start + LOGICAL_LANES);
    wait_cycles(200);
    out_mode = OUT_QUIET;

    // Both IDs exchanged: the lane ID registers show it, and the port is not running
    wait_marker_sent(second, start + LOGICAL_LANES + LOGICAL_LANES / 2);
    wait_cycles(200);
    for (int n = 0; n < PHY_LANES; n++)
      ids[n] = lane_id_value(n);
    ids[lane_stream[first] / STREAMS_PER_PHY][5 * (lane_stream[first] % STREAMS_PER_PHY) +: 5] = 5'(second);
    ids[lane_stream[second] / STREAMS_PER_PHY][5 * (lane_stream[second] % STREAMS_PER_PHY) +: 5] = 5'(first);
    mgmt_expect(REG_STATUS, '{32'h0, ALL_STREAMS, 32'h0, 32'h0, 32'h0, 32'h0, ids[0], ids[1], ids[2], ids[3]},
                '{32'h9F, '1, '0, '0, '0, '0, '1, '1, '1, '1});
    mgmt_wait("lane IDs after the exchange");

    // Loss of signal on another lane while the controller searches
    avoid = '0;
    avoid[lane_stream[first] / STREAMS_PER_PHY] = 1'b1;
    avoid[lane_stream[second] / STREAMS_PER_PHY] = 1'b1;
    choose_los_lane(avoid, phy, frame);
    while (frame_of_byte(phy_lead_byte(phy)) < frame)
      wait_cycles(8);
    polls = 0;
    do begin
      mgmt_read(REG_STATUS, 1, values);
      if (values[0][7] || values[0][6:5] == 2'd2)
        fail($sformatf("STATUS %08h shows the port running while the lane markers are exchanged", values[0]));
      if (++polls > 100)
        fail("STATE never showed aligning while the lane markers were exchanged");
    end while (values[0][6:5] != 2'd1);
    note($sformatf("rx_los%0d while aligning", phy));
    set_los(phy, 1'b1, LINE_DATA);
    repeat (8)
      wait_rx_edge(phy);
    set_los(phy, 1'b0, LINE_DATA);
    expect_phy_oof(phy);

    // Markers given back: the port realigns once the second stream carries its own ID again
    wait_marker_sent(second, start + 3 * LOGICAL_LANES + LOGICAL_LANES / 2);
    wait_cycles(64);
    wait_realigned("after the lane markers were given back", 8.0);
    wait_frames(2);
    check_running(32'h0);
    check_counters();
  endtask

  // Every logical lane takes the ID ten above its own from two equal markers, keeps it through
  // markers of 240 or more, and takes its own back the same way, so every stream counts eight
  // mismatches. Turning every ID by the same amount moves every P by the same number of frames, so
  // the port must realign on the turned IDs and rebuild the same stream. From the first change to
  // the last, two streams share an ID and no row may leave.
  //   marker   ID+10   ID+10   240+ (2 or 3)   own   own   240+ (2 or 1)
  //   lane ID          ID+10                         own
  // The last change of each turn completes the permutation while that stream's P still counts
  // from its old ID. The turns are placed so that this old P is available at R = 0 and the P of
  // the other 19 streams is not, and the second turn ends on the stream ten lanes on, so the two
  // completing streams differ. The port must still realign within one frame and the skew.
  localparam int REALIGN_CYCLES = 2200;    // 137 words at 12.875 cycles, the search and the read pipeline

  // The first change of the first turn must reach the controller in the cycle in which a row starts,
  // and that row must still leave whole through the old lane map. With the gaps stopped the rows
  // follow the slowest stream every 16 rx_clk cycles, so the last FIT_ROWS rows fix the core edges of
  // the next ones, and one long rx_clkN cycle on the marker's physical lane moves the marker onto one.
  // The ID then holds back every row whose first word would leave more than MARKER_ROW_CYCLES after
  // the first core edge MARKER_SETTLE_NS past the rx_clkN edge that sends the marker byte. These are
  // latencies of this RTL up to the buffer read, plus the 2 + SLICES cycles from the read to the
  // output word. The check after the change fails if they shrink, but not if they grow.
  localparam real MARKER_SETTLE_NS  = 2.5;
  localparam int  MARKER_ROW_CYCLES = 11 + 2 + SLICES;
  localparam int  TIMED_LEAD_BITS   = 6 * BUF_WORD_BITS;   // the marker's lane stays clear of the slowest stream

  function automatic real next_core_edge(input real reference, input real moment);
    return reference + $ceil((moment - reference) / clk_period) * clk_period;
  endfunction

  // A physical lane that leads the slowest stream by 'bits' or more, so that it does not pace the rows
  function automatic bit phy_leads(input int phy, input int bits);
    int latest;
    int own;
    latest = 0;
    own = 0;
    for (int i = 0; i < LOGICAL_LANES; i++) begin
      if (lane_delay[stream_lane[i]] > latest)
        latest = lane_delay[stream_lane[i]];
      if (i / STREAMS_PER_PHY == phy && lane_delay[stream_lane[i]] > own)
        own = lane_delay[stream_lane[i]];
    end
    return own + bits <= latest;
  endfunction

  // Stretches one rx_clkN cycle so that the marker of 'lane' in 'frame' reaches the controller as a
  // row starts, and gives the core edge on which that row's first word must leave.
  task automatic time_marker(input int lane, input longint frame, output real target);
    int     phy;
    longint marker_byte;
    real    period;
    real    fit_low;
    real    fit_high;
    real    reference;
    real    sent;
    real    stretch;
    real    early;
    real    late;

    phy = lane_stream[lane] / STREAMS_PER_PHY;
    marker_byte = (frame - first_frame) * LANE_SHARE_BYTES + 5;
    gap_period = '{default: 0};
    row_times.delete();
    while (next_byte[lane] < marker_byte - 16)
      @(negedge clk);
    while (rx_next_rise[phy] - $realtime < 0.05 || rx_next_rise[phy] - $realtime > rx_period[phy] - 0.05)
      @(negedge clk);
    if (row_times.size() < FIT_ROWS)
      fail($sformatf("only %0d rows left before the marker of lane %0d, %0d needed to time it", row_times.size(), lane, FIT_ROWS));

    // Row pattern
    period = 16.0 * RX_PERIOD_NS;
    fit_low = -1.0e12;
    fit_high = 1.0e12;
    foreach (row_times[k]) begin
      if (row_times[k] - real'(k) * period - clk_period > fit_low)
        fit_low = row_times[k] - real'(k) * period - clk_period;
      if (row_times[k] - real'(k) * period < fit_high)
        fit_high = row_times[k] - real'(k) * period;
    end
    if (fit_low >= fit_high)
      fail("rows did not follow the slowest stream steadily before the timed marker");

    // Earliest row that the stretched marker can meet, half a core cycle clear of either edge
    reference = row_times[FIT_ROWS - 1];
    sent = rx_next_rise[phy] + real'(marker_byte - next_byte[lane]) * rx_period[phy];
    target = 0.0;
    for (int row = FIT_ROWS; row < FIT_ROWS + 8 && target == 0.0; row++) begin
      early = next_core_edge(reference, fit_low + real'(row) * period - 0.05);
      late = next_core_edge(reference, fit_high + real'(row) * period + 0.05);
      stretch = early - real'(MARKER_ROW_CYCLES) * clk_period - clk_period / 2.0 - MARKER_SETTLE_NS - sent;
      if (late - early < clk_period / 2.0 && stretch >= 0.1 && stretch < 2.0 * period)
        target = early;
    end
    if (target == 0.0)
      fail($sformatf("no row start within reach of the marker of lane %0d", lane));
    rx_stretch[phy] = stretch;
    note($sformatf("rx_clk%0d stretched by %0.3f ns, so that the marker of lane %0d meets the row leaving at %0.3f us",
                   phy, stretch, lane, target / 1000.0));
  endtask

  task automatic run_lane_ids();
    longint start;
    longint frame;
    longint turned;
    longint given_back;
    int     last [2];
    int     extra;
    int     turned_id;
    real    marker_time;
    real    cycles;
    real    target;
    settle_after_power_up();

    // The first turn ends on a lane with ID 1 to 9, the second on the lane ten IDs on
    start = source_frame_max() + 2;
    while ((start + LOGICAL_LANES - 1) % LOGICAL_LANES == 0 || (start + LOGICAL_LANES - 1) % LOGICAL_LANES > 9
           || !phy_leads(lane_stream[start % LOGICAL_LANES] / STREAMS_PER_PHY, TIMED_LEAD_BITS)) begin
      start++;
      if (start > source_frame_max() + 2 + LOGICAL_LANES)
        fail("no lane that starts a turn leads the slowest stream far enough to be timed");
    end
    last[0] = int'((start + LOGICAL_LANES - 1) % LOGICAL_LANES);
    last[1] = (last[0] + LOGICAL_LANES / 2) % LOGICAL_LANES;

    // Markers of 240 or more carry the lane ID in force, mod 20, where they can
    for (int lane = 0; lane < LOGICAL_LANES; lane++) begin
      turned = start + LOGICAL_LANES + (lane - int'(start % LOGICAL_LANES) + LOGICAL_LANES) % LOGICAL_LANES;
      given_back = start + 5 * LOGICAL_LANES + LOGICAL_LANES / 2
                 + (lane - int'((start + LOGICAL_LANES / 2) % LOGICAL_LANES) + LOGICAL_LANES) % LOGICAL_LANES;
      extra = int'((given_back - turned) / LOGICAL_LANES) - 2;
      turned_id = (lane + LOGICAL_LANES / 2) % LOGICAL_LANES;
      for (int k = 0; k < 8; k++) begin
        frame = turned - LOGICAL_LANES + LOGICAL_LANES * k;
        if (k < 2)
          llm_value[frame] = 8'((frame + LOGICAL_LANES / 2) % LLM_MODULUS);
        else if (k < 2 + extra)
          llm_value[frame] = 8'(LLM_MODULUS + (turned_id < 16 ? turned_id : random_below(6, 16)));
        else if (k >= 4 + extra)
          llm_value[frame] = 8'(LLM_MODULUS + (lane < 16 ? lane : random_below(6, 16)));
      end
      expect_events(REG_LLM_MISMATCHES + lane_stream[lane], 8);
    end
    note($sformatf("lane markers turned by ten from frame %0d, the turns completed by lanes %0d and %0d", start, last[0], last[1]));
    expect_events(REG_LOSS_OF_ALIGNMENT, 2);

    for (int turn = 0; turn < 2; turn++) begin
      frame = turn == 0 ? start + LOGICAL_LANES : start + 5 * LOGICAL_LANES + LOGICAL_LANES / 2;
      wait_source_frame(frame - 1);
      out_mode = OUT_FREE;
      if (turn == 0)
        time_marker((last[turn] + 1) % LOGICAL_LANES, frame, target);
      wait_marker_sent((last[turn] + 1) % LOGICAL_LANES, frame);
      wait_cycles(200);
      out_mode = OUT_QUIET;

      // The row that started as the ID arrived is the last one, and it left whole
      if (turn == 0) begin
        if (row_edge_time < target - 0.1 || row_edge_time > target + 0.1)
          fail($sformatf("last row before the ID change left at %0.3f us, expected the row at %0.3f us",
                         row_edge_time / 1000.0, target / 1000.0));
        for (int phy = 0; phy < PHY_LANES; phy++) begin
          line_gaps[phy] = line_cycles[phy] / gap_cycles;
          gap_period[phy] = gap_cycles;
        end
      end
      wait_marker_sent(last[turn], frame + LOGICAL_LANES - 1);
      marker_time = last_marker[last[turn]];
      id_turn = turn == 0 ? LOGICAL_LANES / 2 : 0;
      wait_cycles(64);
      wait_realigned(turn == 0 ? "on the turned lane IDs" : "on the lane IDs given back", 8.0);
      cycles = (sof_time - marker_time) / clk_period;
      note($sformatf("first out_sof %0.0f cycles after the marker of lane %0d completed the permutation", cycles, last[turn]));
      if (cycles > REALIGN_CYCLES)
        fail($sformatf("first out_sof %0.0f cycles after the marker that completed the permutation, limit %0d", cycles, REALIGN_CYCLES));
      wait_frames(2);
      check_running(32'h0);
    end
    wait_source_frame(start + 8 * LOGICAL_LANES + 1);
    wait_frames(1);
    check_running(32'h0);
    check_counters();
  endtask

  // IN_FRAME read back to back around a loss of signal on one physical lane. Every stream is in
  // frame before it. The lane's five bits then fall together, once, and stay low, because no
  // stream can confirm its FAS again within the reads. The other fifteen stay set.
  function automatic void check_in_frame_fall(input int phy, input longint lost_cycle);
    logic [31:0] lane_bits;
    logic [31:0] word;
    bit          fallen;
    longint      after;
    lane_bits = phy_streams(phy);
    fallen = 1'b0;
    if (received_words.size() < 8)
      fail($sformatf("only %0d words from the reads of IN_FRAME around rx_los%0d", received_words.size(), phy));
    if ((received_words[1] & lane_bits) != lane_bits)
      fail($sformatf("IN_FRAME reads %08h before rx_los%0d rose, not every stream in frame", received_words[1], phy));
    for (int i = 1; i < received_words.size(); i += 2) begin
      word = received_words[i];
      after = received_cycles[i] - lost_cycle;
      if (word != (word & ALL_STREAMS) || (word | lane_bits) != ALL_STREAMS)
        fail($sformatf("IN_FRAME reads %08h %0d cycles after rx_los%0d rose, with streams of other lanes out of frame", word, after, phy));
      if ((word & lane_bits) != 0 && (word & lane_bits) != lane_bits)
        fail($sformatf("IN_FRAME reads %08h %0d cycles after rx_los%0d rose, with the lane's streams apart", word, after, phy));
      if (fallen && (word & lane_bits) != 0)
        fail($sformatf("IN_FRAME reads %08h %0d cycles after rx_los%0d rose: the lane's streams are back in frame after falling, with no FAS confirmed",
                       word, after, phy));
      if ((word & lane_bits) == 0)
        fallen = 1'b1;
    end
    if (!fallen)
      fail($sformatf("IN_FRAME still shows the streams of lane %0d %0d cycles after rx_los%0d rose", phy,
                     received_cycles[received_cycles.size() - 1] - lost_cycle, phy));
  endfunction

  // A loss of signal on one physical lane swept over 26 consecutive core cycles of a row. Offset d
  // puts the rx_clkN edge that first samples rx_losN high in the core cycle that ends d rising
  // edges after the edge that put out the first word of a row. Rows start every 25 or 26 cycles,
  // so the loss reaches the controller at every cycle of a row. Each pulse must end the burst
  // on a whole row, count one loss of alignment, and lead to a clean realignment. Offsets 4 to
  // 29 are split over two runs by +sweep_from and +sweep_to to keep each run short.
  //
  // rx_losN changes 20 ps after the rx_clkN edge, as a flop on the far side would drive it. The
  // lane samples it on a gated copy of rx_clkN that rises a delta later, so a change made in the
  // edge itself would already be taken in that edge. The two-cycle pulse starts where its first
  // sampling edge falls early in a core cycle, which delays the lane's crossing of it the most.
  localparam real LOS_DRIVE_NS = 0.02;
  localparam real LATE_SAMPLE  = 0.75;    // core cycles from that edge to the next core edge, at least

  task automatic run_los_sweep();
    int     phy;
    int     offset;
    int     rows;
    int     width;
    longint frame;
    longint lost_cycle;
    real    target;
    real    rise;
    bit     placed;
    settle_after_power_up();

    offset = sweep_from;
    while (offset <= sweep_to) begin
      choose_los_lane('0, phy, frame);
      while (frame_of_byte(phy_lead_byte(phy)) < frame)
        wait_cycles(8);

      // One and two rx_clk cycles for the first two pulses of a run
      width = offset - sweep_from < 2 ? offset - sweep_from + 1 : 8;
      watch_start(REG_IN_FRAME);
      placed = 1'b0;
      while (!placed && frame_of_byte(phy_lead_byte(phy)) == frame && phy_lead_byte(phy) % LANE_SHARE_BYTES < 760) begin
        rows = row_count;
        wait (row_count != rows);
        target = row_edge_time + real'(offset) * clk_period;
        rise = rx_next_rise[phy];
        while (rise + rx_period[phy] < target - clk_period + 0.002)
          rise += rx_period[phy];
        if (rise + rx_period[phy] < target - 0.002 && rise > $realtime + 0.002
            && (width != 2 || rise + rx_period[phy] < target - LATE_SAMPLE * clk_period)) begin
          #(rise - $realtime - 0.001);
          wait_rx_edge(phy);
          #(LOS_DRIVE_NS);
          out_mode = OUT_FREE;
          rx_los[phy] = 1'b1;
          lost_cycle = cycle;
          placed = 1'b1;
        end
      end
      if (!placed) begin
        watch_stop();
        continue;
      end

      note($sformatf("rx_los%0d taken %0d cycles after the first word of a row, for %0d rx_clk cycles", phy, offset, width));
      expect_events(REG_LOS_EVENTS + phy, 1);
      expect_phy_oof(phy);
      expect_events(REG_LOSS_OF_ALIGNMENT, 1);
      repeat (width)
        wait_rx_edge(phy);
      #(LOS_DRIVE_NS);
      rx_los[phy] = 1'b0;
      wait_cycles(100);
      watch_stop();
      check_in_frame_fall(phy, lost_cycle);
      out_mode = OUT_QUIET;
      check_counters();
      quiet_for_realignment();
      wait_realigned($sformatf("after rx_los%0d at offset %0d", phy, offset), 40.0);
      offset++;
    end
    wait_frames(2);
    check_running(32'h0);
    check_counters();
  endtask

  // Physical lane 0 leaves frame twice while the port runs, and each time its streams must come
  // back with nothing left over from before. The lane order is descending, so lane 0 carries
  // lanes 19 to 15 and stream 0 carries lane 19.
  //
  // First rx_clk0 stops for 200 ns, 4 cycles into a lane reset, while an FAS of the lane is due.
  // The FIFO cannot finish its reset handshake without the clock, and no word may reach the
  // aligners before it has, so that FAS is never checked and no FAS error or LLM mismatch is
  // counted.
  //
  // Then a loss of signal in frame 7 of the 20-frame group. Lane 19 finds its FAS last, in frame
  // 19, and completes the permutation when it confirms 20 frames later. Its P from before the
  // loss (frame 7, below 1,020 words) would be available at R = 0, while the P of all 20 streams
  // (frame 19, above 1,020 words) is not, so a search that took the old P would align one frame
  // or more late. The first out_sof must follow that marker within REALIGN_CYCLES.
  localparam int STOP_LEAD_BYTES = 32;     // lane bytes between the reset and the FAS
  localparam int STOP_CYCLES     = 140;    // rx_clk0 cycles withheld, 200 ns
  localparam int LOSS_FRAME      = 7;

  task automatic run_relock();
    int     lane;
    int     last;
    longint frame;
    longint index;
    real    marker_time;
    real    cycles;
    settle_after_power_up();

    // Lane reset ahead of the next FAS on lane 0
    frame = -1;
    for (int s = 0; s < STREAMS_PER_PHY; s++)
      if (frame < 0 || next_fas_frame(stream_lane[s], lane_frame(stream_lane[s]) + 1) < frame) begin
        lane = stream_lane[s];
        frame = next_fas_frame(lane, lane_frame(lane) + 1);
      end
    index = (frame - first_frame) * LANE_SHARE_BYTES - STOP_LEAD_BYTES;
    while (next_byte[lane] < index - 64)
      wait_cycles(16);
    out_mode = OUT_FREE;
    while (next_byte[lane] < index)
      wait_rx_edge(0);
    note($sformatf("rx_rst_n0 with rx_clk0 stopped, %0d bytes ahead of the FAS of lane %0d in frame %0d", STOP_LEAD_BYTES, lane, frame));
    rx_rst_n[0] <= 1'b0;
    repeat (4)
      wait_rx_edge(0);
    rx_withheld[0] = STOP_CYCLES;
    wait (rx_withheld[0] == 0);
    repeat (4)
      wait_rx_edge(0);
    rx_rst_n[0] <= 1'b1;
    expect_phy_oof(0);
    expect_events(REG_LOSS_OF_ALIGNMENT, 1);
    wait_cycles(200);
    out_mode = OUT_QUIET;
    check_counters();
    quiet_for_realignment();
    wait_realigned("after the lane reset", 40.0);
    wait_frames(2);
    check_running(32'h0);
    check_counters();

    // Loss of signal on lane 0 in frame LOSS_FRAME of the group
    frame = lane_frame(stream_lane[0]) + 1;
    frame += (LOSS_FRAME - int'(frame % LOGICAL_LANES) + LOGICAL_LANES) % LOGICAL_LANES;
    last = stream_lane[0];
    for (int s = 1; s < STREAMS_PER_PHY; s++)
      if (next_fas_frame(stream_lane[s], frame) > next_fas_frame(last, frame))
        last = stream_lane[s];
    while (lane_frame(stream_lane[0]) < frame)
      wait_cycles(16);
    wait_cycles(200);
    out_mode = OUT_FREE;
    note($sformatf("rx_los0 in frame %0d, lane %0d completes the permutation", frame, last));
    set_los(0, 1'b1, LINE_DATA);
    repeat (8)
      wait_rx_edge(0);
    set_los(0, 1'b0, LINE_DATA);
    expect_phy_oof(0);
    expect_events(REG_LOSS_OF_ALIGNMENT, 1);
    wait_cycles(200);
    out_mode = OUT_QUIET;
    check_counters();
    wait_marker_sent(last, next_fas_frame(last, frame) + LOGICAL_LANES);
    marker_time = last_marker[last];
    wait_realigned("after the loss of signal", 8.0);
    cycles = (sof_time - marker_time) / clk_period;
    note($sformatf("first out_sof %0.0f cycles after the marker of lane %0d completed the permutation", cycles, last));
    if (cycles > REALIGN_CYCLES)
      fail($sformatf("first out_sof %0.0f cycles after the marker that completed the permutation, limit %0d", cycles, REALIGN_CYCLES));
    wait_frames(2);
    check_running(32'h0);
    check_counters();
  endtask

  // False FAS in the payload of one logical lane: FAS bytes 2 to 5 and a marker at bytes 1 to 5 of
  // a block in the middle of its share of the frame.
  function automatic void plant_false_fas(input int lane, input longint frame, input logic [7:0] marker);
    int           block;
    logic [127:0] data;
    block = (lane - int'(frame % LOGICAL_LANES) + LOGICAL_LANES) % LOGICAL_LANES + LOGICAL_LANES * 40;
    data = frame_block(seed, frame, block);
    data[119:80] = {8'hF6, 8'hF6, 8'h28, 8'h28, marker};
    block_patch[frame * FRAME_BLOCKS + block] = data;
  endfunction

  // IDLE SEQUENCE
  // With no row in flight, counted from the first cycle in which ENABLE reads 0: STATUS.IDLE from the
  // next cycle, the drain from the third, then the first cycle after the drain without a request
  // and 16 cycles of reset.
  localparam int IDLE_DRAIN_CYCLES = 30 + SLICES;
  localparam int IDLE_WAKE_CYCLES  = 16;
  localparam int LONG_LOF_TIME     = 131200;   // above 2^17 cycles

  // STATUS.IDLE in cycle 'at' while ENABLE reads 0 from cycle 'low' to cycle 'high' - 1
  function automatic bit idle_expected(input longint at, input longint low, input longint high);
    longint last;
    last = low + 3 + IDLE_DRAIN_CYCLES + IDLE_WAKE_CYCLES;
    if (high + IDLE_WAKE_CYCLES > last)
      last = high + IDLE_WAKE_CYCLES;
    return at > low && at <= last;
  endfunction

  // ENABLE cleared and set again by two writes, with reads from register 0 of the given lengths
  // between them, then reads of STATUS back to back. With mgmt_out_ready high every response word
  // leaves the same number of cycles after it is formed, so the cycles in which the words leave
  // stand for the cycles in which they were formed. Returns the first cycle with ENABLE at 1 again.
  task automatic enable_pulse(input int counts [$], input int polls, output longint high);
    int          address [$];        // register of each response word, -1 for a read header, -2 for a write's
    longint      low;
    longint      at;
    logic [31:0] expected;

    mgmt_wait("requests ahead of the ENABLE pulse");
    received_words.delete();
    received_cycles.delete();
    write_request(REG_CONTROL, 32'h0, address);
    foreach (counts[k]) begin
      read_request(REG_ID, counts[k]);
      address.push_back(-1);
      for (int i = 0; i < counts[k]; i++)
        address.push_back(REG_ID + i);
    end
    write_request(REG_CONTROL, 32'h1, address);
    repeat (polls) begin
      read_request(REG_STATUS, 1);
      address.push_back(-1);
      address.push_back(REG_STATUS);
    end
    mgmt_wait("ENABLE pulse");

    low = -1;
    high = -1;
    foreach (address[i]) begin
      if (address[i] == -2) begin
        if (low < 0)
          low = received_cycles[i] + 1;
        else
          high = received_cycles[i] + 1;
      end
    end
    if (received_cycles.size() != address.size() || high < 0)
      fail($sformatf("ENABLE pulse: %0d response words for %0d expected", received_cycles.size(), address.size()));
    if (idle_expected(received_cycles[received_cycles.size() - 1] - 1, low, high))
      fail($sformatf("ENABLE pulse: the last read is formed %0d cycles after ENABLE fell, before STATUS.IDLE clears",
                     received_cycles[received_cycles.size() - 1] - low));
    foreach (address[i]) begin
      at = received_cycles[i];
      if (address[i] == REG_CONTROL)
        expected = (at >= low && at < high) ? 32'h0 : 32'h1;
      else if (address[i] == REG_STATUS)
        expected = idle_expected(at, low, high) ? 32'h10 : 32'h0;
      else
        continue;
      if (received_words[i] != expected)
        fail($sformatf("%s formed %0d cycles after ENABLE fell (ENABLE low for %0d cycles) reads %08h, expected %08h",
                       register_name(address[i]), at - low, high - low, received_words[i], expected));
    end
    note($sformatf("ENABLE low for %0d cycles, STATUS.IDLE checked up to %0d cycles after its fall", high - low,
                   received_cycles[received_cycles.size() - 1] - low));
  endtask

  // Write of one register, with its response header marked -2 in 'address'.
  function automatic void write_request(input int register, input logic [31:0] value, ref int address [$]);
    mgmt_write(register, '{value});
    address.push_back(-2);
  endfunction

  // Read whose words are judged by the caller: only the header is checked as it arrives.
  function automatic void read_request(input int register, input int count);
    logic [31:0] values [$];
    logic [31:0] masks [$];
    repeat (count) begin
      values.push_back('0);
      masks.push_back('0);
    end
    mgmt_expect(register, values, masks);
  endfunction

  // Idle entry and exit by ENABLE with no traffic, cycle by cycle, then loss of frame after a
  // LOF_TIME above 2^17 cycles. No stream comes in frame, so the controller stays hunting and no
  // row is ever in flight.
  task automatic run_idle_timing();
    int     reads [$][$];
    longint high;
    out_mode = OUT_QUIET;
    check_reset_values();
    mgmt_wait("reset values");
    wait_cycles(20);

    // Pulses that end well before the drain does, and around its end
    reads = '{'{}, '{16}, '{16, 16}, '{16, 15, 1}, '{16, 16, 1}, '{16, 16, 2}};
    foreach (reads[i]) begin
      enable_pulse(reads[i], 30, high);
      wait_cycles(20);
    end

    // A long pulse, after which the loss of frame timers restart from zero
    write_register(REG_LOF_TIME, LONG_LOF_TIME);
    reads = '{'{16, 16, 16, 16, 16, 16, 16, 16, 16, 16, 16, 16}};
    enable_pulse(reads[0], 30, high);
    check_register(REG_LOF, 32'h0, '1);
    for (int phy = 0; phy < PHY_LANES; phy++)
      set_los(phy, 1'b1, LINE_OFF);
    while (cycle < high + LONG_LOF_TIME - 500)
      wait_cycles(100);
    check_register(REG_LOF, 32'h0, '1);
    while (cycle < high + LONG_LOF_TIME + 500)
      wait_cycles(100);
    check_register(REG_LOF, ALL_STREAMS, '1);
    check_counters();
  endtask

  // Management packets, every error status, back-pressure and core resets inside packets. It ends
  // long before any stream can be in frame, so no row may leave.
  task automatic run_mgmt();
    logic [31:0] values [$];
    logic [31:0] masks [$];
    logic [31:0] request [$];
    logic [31:0] word;
    longint taken;
    int     lost [2];
    int     pulses [2];
    out_mode = OUT_QUIET;
    check_reset_values();
    mgmt_wait("reset values");

    // Every address after reset
    for (int base = 0; base < 128; base += 16) begin
      values.delete();
      masks.delete();
      for (int address = base; address < base + 16; address++) begin
        case (address)
          REG_ID:       values.push_back(ID_VALUE);
          REG_CONTROL:  values.push_back(32'h1);
          REG_LOF_TIME: values.push_back(LOF_TIME_RESET);
          default:      values.push_back(32'h0);
        endcase
        masks.push_back(address >= REG_LANE_ID && address < REG_LANE_ID + 4 ? 32'h0 : '1);
      end
      mgmt_expect(base, values, masks);
    end
    mgmt_wait("reads of every address");

    // Writes of all ones everywhere: only CONTROL and LOF_TIME take them
    ready_mode = READY_RANDOM;
    request_gap_percent = 20;
    for (int base = 0; base < 128; base += 16) begin
      values.delete();
      for (int address = base; address < base + 16; address++)
        values.push_back('1);
      mgmt_write(base, values);
    end
    for (int base = 0; base < 128; base += 16) begin
      values.delete();
      masks.delete();
      for (int address = base; address < base + 16; address++) begin
        case (address)
          REG_ID:       values.push_back(ID_VALUE);
          REG_CONTROL:  values.push_back(32'h1);
          REG_LOF_TIME: values.push_back(32'h00FFFFFF);
          default:      values.push_back(32'h0);
        endcase
        masks.push_back(address >= REG_LANE_ID && address < REG_LANE_ID + 4 ? 32'h0 : '1);
      end
      mgmt_expect(base, values, masks);
    end
    mgmt_wait("reads after writes of all ones");

    // Write then read in successive packets
    for (int i = 0; i < 8; i++) begin
      word = random_word(6) & 32'h00FFFFFF;
      mgmt_write(REG_LOF_TIME, '{word | (random_word(6) & 32'hFF000000)});
      mgmt_expect(REG_LOF_TIME, '{word}, '{'1});
    end
    mgmt_write(REG_LOF, '{32'hFFFFFFFF, LOF_TIME_RESET, 32'h5});
    mgmt_expect(REG_LOF, '{32'h0, LOF_TIME_RESET, 32'h0}, '{'1, '1, '1});
    mgmt_wait("write and read pairs");

    // Error statuses, answered in order
    mgmt_refuse('{header(0, next_tag(), 1, 0, REG_ID)}, STATUS_HEADER);
    mgmt_refuse('{header(3, next_tag(), 1, 0, REG_ID), 32'h1, 32'h2}, STATUS_HEADER);
    mgmt_refuse('{header(15, next_tag(), 4, 0, REG_STATUS)}, STATUS_HEADER);
    mgmt_refuse('{header(OP_READ, next_tag(), 1, 8'h5A, REG_ID)}, STATUS_HEADER);
    mgmt_refuse('{header(OP_WRITE, next_tag(), 1, 8'h01, REG_LOF_TIME), 32'h111}, STATUS_HEADER);
    mgmt_refuse('{header(OP_READ, next_tag(), 0, 0, REG_ID)}, STATUS_COUNT);
    mgmt_refuse('{header(OP_READ, next_tag(), 17, 0, REG_ID)}, STATUS_COUNT);
    mgmt_refuse('{header(OP_READ, next_tag(), 255, 0, REG_ID)}, STATUS_COUNT);
    request = '{header(OP_WRITE, next_tag(), 17, 0, REG_ID)};
    repeat (17)
      request.push_back(32'h222);
    mgmt_refuse(request, STATUS_COUNT);
    mgmt_refuse('{header(OP_WRITE, next_tag(), 0, 0, REG_LOF_TIME), 32'h333}, STATUS_COUNT);
    mgmt_refuse('{header(OP_READ, next_tag(), 2, 0, 'h7F)}, STATUS_RANGE);
    mgmt_refuse('{header(OP_READ, next_tag(), 1, 0, 'h80)}, STATUS_RANGE);
    mgmt_refuse('{header(OP_READ, next_tag(), 16, 0, 'hF0)}, STATUS_RANGE);
    request = '{header(OP_WRITE, next_tag(), 16, 0, 'h75)};
    repeat (16)
      request.push_back(32'h444);
    mgmt_refuse(request, STATUS_RANGE);
    mgmt_expect('h7F, '{32'h0}, '{'1});
    mgmt_expect('h70, '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0}, '{'1, '1, '1, '1, '1, '1, '1, '1, '1, '1, '1, '1, '1, '1, '1, '1});
    mgmt_expect(REG_LOF_TIME, '{LOF_TIME_RESET}, '{'1});
    mgmt_refuse('{header(OP_READ, next_tag(), 1, 0, REG_ID), 32'h555}, STATUS_LENGTH);
    mgmt_refuse('{header(OP_READ, next_tag(), 1, 8'h01, REG_ID)}, STATUS_HEADER);
    mgmt_refuse('{header(OP_READ, next_tag(), 2, 0, REG_CONTROL), 32'h5A5, 32'h5A6}, STATUS_LENGTH);
    mgmt_refuse('{header(OP_READ, next_tag(), 0, 0, REG_ID), 32'h5A7}, STATUS_COUNT);
    mgmt_refuse('{header(OP_READ, next_tag(), 1, 0, REG_CONTROL), 32'h5A8}, STATUS_LENGTH);
    mgmt_expect(REG_CONTROL, '{32'h1}, '{'1});
    mgmt_refuse('{header(OP_WRITE, next_tag(), 2, 0, REG_LOF_TIME), 32'h666}, STATUS_LENGTH);
    mgmt_expect(REG_LOF_TIME, '{32'h666}, '{'1});
    mgmt_refuse('{header(OP_WRITE, next_tag(), 1, 0, REG_LOF_TIME), 32'h777, 32'h888, 32'h999}, STATUS_LENGTH);
    mgmt_expect(REG_LOF_TIME, '{32'h777}, '{'1});
    mgmt_refuse('{header(OP_WRITE, next_tag(), 1, 0, REG_LOF_TIME)}, STATUS_LENGTH);
    mgmt_expect(REG_LOF_TIME, '{32'h777}, '{'1});
    mgmt_wait("error statuses");

    // Responses held back: the decoder must stop taking requests
    ready_mode = READY_HOLD;
    ready_grants = 0;
    request_gap_percent = 0;
    taken = request_words;
    for (int i = 0; i < 12; i++)
      mgmt_expect(REG_ID, '{ID_VALUE, 32'h1, 32'h0, 32'h0}, '{'1, '1, 32'hFF, '1});
    wait_cycles(400);
    if (request_words - taken > 8)
      fail($sformatf("%0d request words taken while no response could leave", request_words - taken));
    ready_mode = READY_RANDOM;
    ready_low_percent = 60;
    mgmt_wait("requests under back-pressure");
    ready_low_percent = 30;

    // Core reset inside a request, then inside a response
    request_gap_percent = 60;
    taken = request_words;
    values.delete();
    for (int i = 0; i < 16; i++)
      values.push_back(32'h1000 + i);
    mgmt_write(REG_LOF_TIME, values);
    while (request_words < taken + 5)
      @(negedge clk);
    note("core reset inside a request");
    core_reset_then_read(5);
    request_gap_percent = 10;
    ready_mode = READY_HOLD;
    ready_grants = 5;
    mgmt_expect(REG_ID, '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0}, '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0});
    wait_cycles(80);
    if (!mgmt_out_valid || expect_words.size() != 12)
      fail("read response not held half sent");
    note("core reset inside a response");
    ready_mode = READY_RANDOM;
    core_reset_then_read(4);

    // Loss of signal pulses while LOS_EVENTS is read back to back: no rising edge may be lost,
    // including one that meets a clear-on-read.
    lost[0] = random_below(6, 2);
    lost[1] = 2 + random_below(6, 2);
    pulses[0] = 9 + random_below(6, 6);
    pulses[1] = 4 + random_below(6, 6);
    fork
      for (int i = 0; i < pulses[0]; i++) begin
        set_los(lost[0], 1'b1, LINE_DATA);
        repeat (4 + random_below(6, 12))
          wait_rx_edge(lost[0]);
        set_los(lost[0], 1'b0, LINE_DATA);
        repeat (4 + random_below(6, 12))
          wait_rx_edge(lost[0]);
      end
      for (int i = 0; i < pulses[1]; i++) begin
        set_los(lost[1], 1'b1, LINE_JUNK);
        repeat (4 + random_below(6, 20))
          wait_rx_edge(lost[1]);
        set_los(lost[1], 1'b0, LINE_DATA);
        repeat (4 + random_below(6, 20))
          wait_rx_edge(lost[1]);
      end
      for (int i = 0; i < 30; i++) begin
        mgmt_read(REG_LOS_EVENTS, 4, values);
        foreach (values[phy]) begin
          counter_low[REG_LOS_EVENTS + phy] -= values[phy];
          counter_high[REG_LOS_EVENTS + phy] -= values[phy];
          if (counter_high[REG_LOS_EVENTS + phy] < 0)
            fail($sformatf("LOS_EVENTS%0d has counted more rising edges than were sent", phy));
        end
      end
    join
    wait_cycles(100);
    check_counters();

    // A lane clock far above its rate overfills the clock-crossing FIFO
    rx_period[3] = 0.5;
    repeat (200)
      wait_rx_edge(3);
    rx_period[3] = RX_PERIOD_NS;
    repeat (20)
      wait_rx_edge(3);
    allow_events(REG_FIFO_OVERFLOWS + 3, 1, 200);
    wait_cycles(100);
    check_counters();
  endtask

  // MAIN

  initial begin : watchdog
    wait (settings_ready);
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run not finished after %0.0f us", watchdog_us));
  end

  initial begin : main
    longint number;
    real    period;
    if ($value$plusargs("test=%s", test))
      ;
    if ($value$plusargs("seed=%d", number))
      seed = 64'(number);
    if ($value$plusargs("period_ns=%f", period))
      clk_period = period;
    if ($value$plusargs("sweep_from=%d", number))
      sweep_from = int'(number);
    if ($value$plusargs("sweep_to=%d", number))
      sweep_to = int'(number);
    random_state[0] = mix64(seed ^ 64'h0123456789ABCDEF);
    for (int channel = 1; channel < 8; channel++)
      random_state[channel] = mix64(random_state[channel - 1] + 64'(channel));

    skew_ns = 100.0 + real'(random_below(0, 300));
    case (test)
      "workload": begin
        watchdog_us = 140.0;
        skew_ns = 400.0;
        gap_cycles = 16384;
      end
      "rx_reset": begin
        offset_base = 1;
        watchdog_us = 230.0;
        grouped_lanes = 1'b1;
      end
      "idle_los": begin
        offset_base = 2;
        watchdog_us = 170.0;
        rx_los = '1;
        line_mode = '{LINE_QUIET, LINE_QUIET, LINE_JUNK, LINE_JUNK};
      end
      "idle_enable": begin
        offset_base = 3;
        watchdog_us = 230.0;
        skew_ns = 0.0;
        gap_cycles = 0;
      end
      "lane_los": begin
        offset_base = 4;
        watchdog_us = 180.0;
        grouped_lanes = 1'b1;
      end
      "fas_llm": begin
        offset_base = 5;
        watchdog_us = 220.0;
        skew_ns = 400.0;
      end
      "llm_exchange": begin
        offset_base = 6;
        watchdog_us = 220.0;
        skew_ns = 400.0;
        grouped_lanes = 1'b1;
      end
      "los_sweep": begin
        offset_base = 7;
        if (sweep_from < 4 || sweep_to > 29 || sweep_from > sweep_to) begin
          $display("BENCH FAIL los_sweep: offsets %0d to %0d are not a range within 4 to 29", sweep_from, sweep_to);
          $finish;
        end
        watchdog_us = 120.0 + 35.0 * real'(sweep_to - sweep_from + 1);
        skew_ns = 200.0;
        spaced_lanes = 1'b1;
      end
      "lane_ids": begin
        watchdog_us = 300.0;
        skew_ns = 400.0;
      end
      "relock": begin
        watchdog_us = 220.0;
        skew_ns = 400.0;
        descending_lanes = 1'b1;
      end
      "idle_timing": begin
        watchdog_us = 140.0;
        line_mode = '{default: LINE_OFF};
      end
      "mgmt":        watchdog_us = 10.0;
      default: begin
        $display("BENCH FAIL unknown test %s", test);
        $finish;
      end
    endcase

    start_run();
    case (test)
      "workload":    run_workload();
      "rx_reset":  run_rx_reset();
      "idle_los":    run_idle_los();
      "idle_enable": run_idle_enable();
      "lane_los":    run_lane_los();
      "fas_llm":     run_fas_llm();
      "llm_exchange": run_llm_exchange();
      "los_sweep":   run_los_sweep();
      "lane_ids":    run_lane_ids();
      "relock":      run_relock();
      "idle_timing": run_idle_timing();
      default:       run_mgmt();
    endcase
    mgmt_wait("last requests");
    wait_cycles(50);
    if (!failed) begin
      $display("FIGURE cycles %0d", cycle);
      note($sformatf("%0d words, %0d frames, %0d bursts, %0d request words", word_count, sof_count, burst_count, request_words));
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
