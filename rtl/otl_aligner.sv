// Frame alignment of one logical lane at all eight bit offsets.
module otl_aligner
  import otl_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    force_oof,      // loss of signal, link reset or no words

  input  logic                    chunk_valid,
  input  logic [7:0]              chunk,          // bit 7 received first

  output logic                    in_frame,
  output logic [LANE_ID_BITS-1:0] lane_id,
  output logic                    fas_error,
  output logic                    llm_mismatch,

  output logic                    byte_valid,
  output logic [7:0]              byte_data,
  output logic [2:0]              byte_index,     // byte of the 64-bit buffer word, 0 first
  output logic                    fas_word        // byte belongs to the word that starts with the FAS
);

  localparam int POSITION_BITS   = 14;
  localparam int PATTERN_END     = 4;             // position of FAS byte 5, the last searched byte
  localparam int MARKER_POSITION = 5;             // position of FAS byte 6, the LLM
  localparam int OFFSETS         = 8;

  typedef enum logic [1:0] {
    SEARCH,
    CONFIRM,
    LOCKED
  } frame_state_t;

  // Congruent to 16h + l mod 20, because 16h mod 20 is 4 x ((4h) mod 5).
  // The partial sum stays below 40, so one subtraction finishes the job.
  function automatic logic [LANE_ID_BITS-1:0] lane_of_marker(input logic [7:0] marker);
    logic [4:0] partial;
    logic [4:0] sum;
    case (marker[7:4])
      4'd1, 4'd6, 4'd11: partial = 5'd16;
      4'd2, 4'd7, 4'd12: partial = 5'd12;
      4'd3, 4'd8, 4'd13: partial = 5'd8;
      4'd4, 4'd9, 4'd14: partial = 5'd4;
      default:           partial = 5'd0;
    endcase
    sum = partial + {1'b0, marker[3:0]};
    return (sum >= 5'd20) ? sum - 5'd20 : sum;
  endfunction

  function automatic logic [2:0] first_offset(input logic [OFFSETS-1:0] hits);
    logic [2:0] offset;
    offset = '0;
    for (int k = OFFSETS - 1; k >= 0; k--) begin
      if (hits[k]) begin
        offset = 3'(k);
      end
    end
    return offset;
  endfunction

  logic [7:0]               last_chunk;
  logic [15:0]              pair;
  logic [OFFSETS-1:0]       is_fas [4];       // byte at each offset equals searched FAS byte b
  logic [OFFSETS-1:0]       run_one;          // first searched byte seen, per offset
  logic [OFFSETS-1:0]       run_two;          // first two
  logic [OFFSETS-1:0]       run_three;        // first three
  logic [OFFSETS-1:0]       hits;             // all four

  logic                     search_valid;
  logic [OFFSETS-1:0]       search_hits;
  logic [15:0]              search_pair;
  logic [7:0]               locked_byte;

  logic                     aligned_valid;
  logic [7:0]               aligned_byte;
  logic [LANE_ID_BITS-1:0]  aligned_lane;
  logic                     aligned_marker_ok;
  logic                     aligned_any_hit;
  logic [2:0]               aligned_first_hit;
  logic                     aligned_locked_hit;

  frame_state_t             state;
  logic [2:0]               offset;
  logic [POSITION_BITS-1:0] position;         // position of the next byte in the lane frame
  logic [2:0]               misses;
  logic                     pattern_seen;
  logic [LANE_ID_BITS-1:0]  candidate;
  logic                     candidate_valid;

  logic                     at_pattern;
  logic                     at_marker;
  logic                     marker_new;

  // PATTERN SEARCH

  // Each chunk is compared byte by byte at all eight offsets, and the run
  // of matching bytes is carried per offset from chunk to chunk. Only two
  // distinct byte values are searched, so this costs 16 byte compares a
  // chunk instead of eight 32-bit ones.
  assign pair = {last_chunk, chunk};

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < OFFSETS; k++) begin
        is_fas[b][k] = (pair[k +: 8] == FAS_SEARCH[31 - 8 * b -: 8]);
      end
    end
  end

  assign hits = run_three & is_fas[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_chunk <= '0;
      run_one    <= '0;
      run_two    <= '0;
      run_three  <= '0;
    end else if (chunk_valid) begin
      last_chunk <= chunk;
      run_one    <= is_fas[0];
      run_two    <= run_one & is_fas[1];
      run_three  <= run_two & is_fas[2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_valid <= 1'b0;
    end else begin
      search_valid <= chunk_valid;
    end
  end

  always_ff @(posedge clk) begin
    search_hits <= hits;
    search_pair <= pair;
  end

  // BYTE AT THE LOCKED OFFSET

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned_valid <= 1'b0;
    end else begin
      aligned_valid <= search_valid;
    end
  end

  // A new offset takes effect one byte late. That byte is the LLM of the
  // first sighting, which is never used.
  assign locked_byte = search_pair[{1'b0, offset} +: 8];

  always_ff @(posedge clk) begin
    aligned_byte       <= locked_byte;
    aligned_lane       <= lane_of_marker(locked_byte);
    aligned_marker_ok  <= (locked_byte < 8'(LLM_MODULUS));
    aligned_any_hit    <= |search_hits;
    aligned_first_hit  <= first_offset(search_hits);
    aligned_locked_hit <= search_hits[offset];
  end

  // FRAME STATE

  assign at_pattern = (position == POSITION_BITS'(PATTERN_END));
  assign at_marker  = (position == POSITION_BITS'(MARKER_POSITION));
  assign marker_new = candidate_valid & (candidate == aligned_lane);

  always_ff @(posedge clk) begin
    fas_error    <= 1'b0;
    llm_mismatch <= 1'b0;
    if (!rst_n || force_oof) begin
      state           <= SEARCH;
      offset          <= '0;
      position        <= '0;
      misses          <= '0;
      pattern_seen    <= 1'b0;
      candidate       <= '0;
      candidate_valid <= 1'b0;
      in_frame        <= 1'b0;
      lane_id         <= '0;
    end else if (aligned_valid) begin
      if (position == POSITION_BITS'(LANE_FRAME_BYTES - 1)) begin
        position <= '0;
      end else begin
        position <= position + 1'b1;
      end

      case (state)
        SEARCH: begin
          if (aligned_any_hit) begin
            state        <= CONFIRM;
            offset       <= aligned_first_hit;
            position     <= POSITION_BITS'(MARKER_POSITION);
            pattern_seen <= 1'b0;
          end
        end

        CONFIRM: begin
          if (at_pattern) begin
            pattern_seen <= aligned_locked_hit;
            if (!aligned_locked_hit) begin
              state <= SEARCH;
            end
          end
          if (at_marker && pattern_seen) begin
            if (aligned_marker_ok) begin
              state           <= LOCKED;
              in_frame        <= 1'b1;
              lane_id         <= aligned_lane;
              candidate       <= aligned_lane;
              candidate_valid <= 1'b1;
              misses          <= '0;
            end else begin
              state <= SEARCH;
            end
          end
        end

        default: begin    // LOCKED
          if (at_pattern) begin
            pattern_seen <= aligned_locked_hit;
            if (aligned_locked_hit) begin
              misses <= '0;
            end else begin
              fas_error       <= 1'b1;
              misses          <= misses + 1'b1;
              candidate_valid <= 1'b0;
              if (misses == 3'(OOF_MISS_FRAMES - 1)) begin
                state    <= SEARCH;
                in_frame <= 1'b0;
                lane_id  <= '0;
              end
            end
          end

          // A lane ID seen at two FAS positions in a row replaces the old one
          if (at_marker && pattern_seen) begin
            if (!aligned_marker_ok) begin
              llm_mismatch    <= 1'b1;
              candidate_valid <= 1'b0;
            end else begin
              candidate       <= aligned_lane;
              candidate_valid <= 1'b1;
              if (aligned_lane != lane_id) begin
                llm_mismatch <= 1'b1;
                if (marker_new) begin
                  lane_id <= aligned_lane;
                end
              end
            end
          end
        end
      endcase
    end
  end

  // BYTES TO THE WRITER

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      byte_valid <= 1'b0;
    end else begin
      byte_valid <= aligned_valid;
    end
  end

  always_ff @(posedge clk) begin
    byte_data  <= aligned_byte;
    byte_index <= position[2:0];
    fas_word   <= (position[POSITION_BITS-1:3] == '0);
  end

endmodule
