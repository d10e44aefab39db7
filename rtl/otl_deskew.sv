// Deskew controller: finds a common read position and paces the buffer reads.
module otl_deskew
  import otl_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,          // synchronous; includes the idle exit reset

  input  logic                                  port_enable,    // ENABLE high since the last idle, for counting only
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

  // CONSTANTS
  localparam logic [1:0] HUNTING  = 2'd0;
  localparam logic [1:0] ALIGNING = 2'd1;
  localparam logic [1:0] RUNNING  = 2'd2;

  localparam logic [1:0] FIND = 2'd0;   // step until some lane has passed the candidate
  localparam logic [1:0] PASS = 2'd1;   // step until no lane has
  localparam logic [1:0] FILL = 2'd2;   // wait until every lane holds the first row

  // Flags for a new rd_pos take 3 cycles in the lane and 1 in the top register.
  localparam int FLAG_DELAY = 4;

  // From row_start to the cycle after the last column leaves the output.
  localparam int ROW_FLIGHT = 2 + 2 + SLICES + LOGICAL_LANES;

  localparam int FRAMES            = POS_MODULUS / FRAME_WORDS;
  localparam int SEARCH_STEPS      = FRAMES;
  localparam int FRAME_ADDR_OFFSET = FRAME_WORDS % BUF_USED_WORDS;

  localparam logic [POS_BITS-1:0]       POS_FRAME_LAST  = POS_BITS'(POS_MODULUS - FRAME_WORDS);
  localparam logic [POS_BITS-1:0]       POS_ROW_LAST    = POS_BITS'(POS_MODULUS - 2);
  localparam logic [POS_BITS-1:0]       POS_FRAME_STEP  = POS_BITS'(FRAME_WORDS);
  localparam logic [BUF_ADDR_BITS-1:0]  ADDR_WRAP       = BUF_ADDR_BITS'(BUF_USED_WORDS - FRAME_ADDR_OFFSET);
  localparam logic [BUF_ADDR_BITS-1:0]  ADDR_FRAME_STEP = BUF_ADDR_BITS'(FRAME_ADDR_OFFSET);
  localparam logic [BUF_ADDR_BITS-1:0]  ADDR_ROW_LAST   = BUF_ADDR_BITS'(BUF_USED_WORDS - 2);
  localparam logic [6:0]                WORD_ROW_LAST   = 7'(FRAME_WORDS - 2);
  localparam logic [LANE_ID_BITS-1:0]   FRAME_LAST      = LANE_ID_BITS'(FRAMES - 1);
  localparam logic [4:0]                STEPS_LAST      = 5'(SEARCH_STEPS);
  localparam logic [2:0]                AGE_FRESH       = 3'(FLAG_DELAY);
  localparam logic [4:0]                GAP_FULL        = 5'(ROW_FLIGHT);
  localparam logic [4:0]                GAP_SPACED      = 5'(ROW_SPACING - 1);
  localparam logic [4:0]                GAP_DRAINED     = 5'(ROW_FLIGHT - 1);

  // LANE MAP FROM THE IDS
  logic [LOGICAL_LANES-1:0]              id_present;
  logic [LOGICAL_LANES*LANE_ID_BITS-1:0] map_next;

  always_comb begin
    map_next = '0;
    id_present = '0;
    for (int c = 0; c < LOGICAL_LANES; c++) begin
      for (int i = 0; i < LOGICAL_LANES; i++) begin
        if (lane_id[i*LANE_ID_BITS +: LANE_ID_BITS] == LANE_ID_BITS'(c)) begin
          id_present[c] = 1'b1;
          map_next[c*LANE_ID_BITS +: LANE_ID_BITS] = map_next[c*LANE_ID_BITS +: LANE_ID_BITS] | LANE_ID_BITS'(i);
        end
      end
    end
  end

  // Twenty streams cover twenty IDs only if the IDs are a permutation.
  logic                                  frame_all;
  logic                                  ids_complete;
  logic [LOGICAL_LANES*LANE_ID_BITS-1:0] map_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_all <= 1'b0;
      ids_complete <= 1'b0;
      map_seen <= '0;
    end else begin
      frame_all <= &in_frame;
      ids_complete <= &id_present;
      map_seen <= map_next;
    end
  end

  // CONTROL
  logic [1:0]                phase;
  logic [4:0]                steps;
  logic [2:0]                flag_age;
  logic [4:0]                row_gap;          // cycles since the last row_start, saturating
  logic                      row_second;
  logic [LANE_ID_BITS-1:0]   frame_index;      // R div 102
  logic [6:0]                word_index;       // R mod 102
  logic [BUF_ADDR_BITS-1:0]  addr_base;        // R mod 60

  logic lanes_lost;
  logic fresh;
  logic any_avail;
  logic all_avail;
  logic any_overrun;

  assign lanes_lost  = !frame_all || !ids_complete || (map_seen != lane_map);
  assign fresh       = (flag_age == AGE_FRESH);
  assign any_avail   = |avail;
  assign all_avail   = &avail;
  assign any_overrun = |overrun;

  logic [1:0] state_next;
  logic [1:0] phase_next;
  logic [4:0] steps_next;
  logic       step_frame;
  logic       step_row;
  logic       row_go;
  logic       leave;

  always_comb begin
    state_next = state;
    phase_next = phase;
    steps_next = steps;
    step_frame = 1'b0;
    step_row = 1'b0;
    row_go = 1'b0;
    leave = 1'b0;

    case (state)
      HUNTING: begin
        if (frame_all && ids_complete && !stop_req && quiet) begin
          state_next = ALIGNING;
          phase_next = FIND;
          steps_next = '0;
        end
      end

      ALIGNING: begin
        if (lanes_lost || stop_req) begin
          leave = 1'b1;
        end else if (fresh) begin
          case (phase)
            FIND: begin
              if (any_avail) begin
                phase_next = PASS;
                steps_next = '0;
                step_frame = 1'b1;
              end else if (steps == STEPS_LAST) begin
                leave = 1'b1;
              end else begin
                steps_next = steps + 5'd1;
                step_frame = 1'b1;
              end
            end
            PASS: begin
              if (!any_avail) begin
                phase_next = FILL;
              end else if (steps == STEPS_LAST) begin
                leave = 1'b1;
              end else begin
                steps_next = steps + 5'd1;
                step_frame = 1'b1;
              end
            end
            default: begin
              // The first row starts in the cycle that enters running, so
              // running always holds a row and a failed attempt to align
              // never counts as a loss of alignment. The search held row_gap
              // at its drained value, so the rows stay spaced.
              if (any_overrun) begin
                leave = 1'b1;
              end else if (all_avail) begin
                state_next = RUNNING;
                row_go = 1'b1;
              end
            end
          endcase
        end
      end

      default: begin
        // The second read of a row goes out whatever happens meanwhile.
        if (row_second) begin
          step_row = 1'b1;
        end else if (lanes_lost || stop_req || (fresh && any_overrun)) begin
          leave = 1'b1;
        end else if (fresh && all_avail && row_gap >= GAP_SPACED) begin
          row_go = 1'b1;
        end
      end
    endcase

    if (leave) begin
      state_next = HUNTING;
    end
  end

  logic counted_overrun;

  assign counted_overrun = fresh && any_overrun && (state == RUNNING || (state == ALIGNING && phase == FILL));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HUNTING;
      phase <= FIND;
      steps <= '0;
      row_second <= 1'b0;
      quiet <= 1'b1;
      alignment_lost <= 1'b0;
      overrun_event <= 1'b0;
    end else begin
      state <= state_next;
      phase <= phase_next;
      steps <= steps_next;
      row_second <= row_go;
      quiet <= (state_next == HUNTING) && (row_gap >= GAP_DRAINED);
      alignment_lost <= leave && (state == RUNNING) && port_enable;
      overrun_event <= leave && counted_overrun;
    end
  end

  // READ POSITION
  // R is kept as position, frame, word and address side by side, so no
  // divider is needed for row_rot, row_sof or rd_addr. Hunting holds R at
  // 0, where the search starts, so its flags are often fresh on entry.
  logic hunting;

  assign hunting = (state == HUNTING);

  always_ff @(posedge clk) begin
    if (!rst_n || hunting) begin
      rd_pos <= '0;
      frame_index <= '0;
      word_index <= '0;
      addr_base <= '0;
    end else if (step_frame) begin
      if (rd_pos >= POS_FRAME_LAST) begin
        rd_pos <= rd_pos - POS_FRAME_LAST;
      end else begin
        rd_pos <= rd_pos + POS_FRAME_STEP;
      end
      if (frame_index == FRAME_LAST) begin
        frame_index <= '0;
      end else begin
        frame_index <= frame_index + 1'b1;
      end
      if (addr_base >= ADDR_WRAP) begin
        addr_base <= addr_base - ADDR_WRAP;
      end else begin
        addr_base <= addr_base + ADDR_FRAME_STEP;
      end
    end else if (step_row) begin
      if (rd_pos == POS_ROW_LAST) begin
        rd_pos <= '0;
      end else begin
        rd_pos <= rd_pos + POS_BITS'(2);
      end
      if (word_index == WORD_ROW_LAST) begin
        word_index <= '0;
        if (frame_index == FRAME_LAST) begin
          frame_index <= '0;
        end else begin
          frame_index <= frame_index + 1'b1;
        end
      end else begin
        word_index <= word_index + 7'd2;
      end
      if (addr_base == ADDR_ROW_LAST) begin
        addr_base <= '0;
      end else begin
        addr_base <= addr_base + BUF_ADDR_BITS'(2);
      end
    end
  end

  // FLAG AGE AND ROW SPACING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_age <= '0;
      row_gap <= GAP_FULL;
    end else begin
      if (step_frame || step_row || (hunting && rd_pos != '0)) begin
        flag_age <= '0;
      end else if (!fresh) begin
        flag_age <= flag_age + 3'd1;
      end
      if (row_go) begin
        row_gap <= '0;
      end else if (row_gap != GAP_FULL) begin
        row_gap <= row_gap + 5'd1;
      end
    end
  end

  // READ COMMAND AND ROW TAG
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
      rd_addr <= '0;
      row_start <= 1'b0;
      row_rot <= '0;
      row_sof <= 1'b0;
    end else begin
      rd_en <= row_go || step_row;
      row_start <= row_go;
      if (row_go) begin
        rd_addr <= addr_base;
        row_rot <= frame_index;
        row_sof <= (word_index == '0);
      end else if (step_row) begin
        // R is always even, so R + 1 never carries out of bit 0.
        rd_addr <= {addr_base[BUF_ADDR_BITS-1:1], 1'b1};
      end
    end
  end

  // LANE MAP
  // Loaded only while hunting with no row in flight, so the crossbar never
  // sees it change under a row. Aligning starts from the last value loaded.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_map <= '0;
    end else if (hunting && quiet) begin
      lane_map <= map_seen;
    end
  end

endmodule
