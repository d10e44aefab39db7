// Packs the aligned bytes of one logical lane into buffer words and tracks P.
module otl_writer
  import otl_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     byte_valid,
  input  logic [7:0]               byte_data,
  input  logic [2:0]               byte_index,
  input  logic                     fas_word,
  input  logic                     in_frame,
  input  logic [LANE_ID_BITS-1:0]  lane_id,

  input  logic [POS_BITS-1:0]      read_pos,        // R, registered at the lane boundary

  output logic                     write_en,
  output logic [BUF_ADDR_BITS-1:0] write_addr,
  output logic [BUF_WORD_BITS-1:0] write_data,

  output logic                     avail,
  output logic                     overrun
);

  localparam int MARKER_INDEX = 5;

  localparam logic signed [POS_BITS:0] WRAP         = (POS_BITS+1)'(POS_MODULUS);
  localparam logic signed [POS_BITS:0] UPPER        = (POS_BITS+1)'(POS_MODULUS / 2);
  localparam logic signed [POS_BITS:0] LOWER        = -UPPER;
  localparam logic signed [POS_BITS:0] AVAIL_LOW    = (POS_BITS+1)'(AVAIL_MIN_WORDS);
  localparam logic signed [POS_BITS:0] OVERRUN_LOW  = (POS_BITS+1)'(OVERRUN_WORDS);

  // Buffer address of the FAS word, (ID x 102) mod 60, which repeats every 10 IDs
  function automatic logic [BUF_ADDR_BITS-1:0] frame_addr(input logic [LANE_ID_BITS-1:0] id);
    logic [BUF_ADDR_BITS-1:0] addr;
    case (id)
      5'd1, 5'd11: addr = 6'd42;
      5'd2, 5'd12: addr = 6'd24;
      5'd3, 5'd13: addr = 6'd6;
      5'd4, 5'd14: addr = 6'd48;
      5'd5, 5'd15: addr = 6'd30;
      5'd6, 5'd16: addr = 6'd12;
      5'd7, 5'd17: addr = 6'd54;
      5'd8, 5'd18: addr = 6'd36;
      5'd9, 5'd19: addr = 6'd18;
      default:     addr = 6'd0;
    endcase
    return addr;
  endfunction

  // D of at least low, tested on the unwrapped difference of -2039 to 2039
  function automatic logic in_window(input logic signed [POS_BITS:0] value,
                                     input logic signed [POS_BITS:0] low);
    return (value >= low && value < UPPER) || (value >= low - WRAP && value < LOWER);
  endfunction

  logic [BUF_WORD_BITS-1:0] word;
  logic [7:0]               stored_byte;
  logic                     word_done;

  logic [POS_BITS-1:0]      write_pos;
  logic [LANE_ID_BITS-1:0]  write_id;         // lane ID that write_pos was counted from
  logic [POS_BITS-1:0]      position;         // P, words in the buffer
  logic [BUF_ADDR_BITS-1:0] address;          // P mod 60
  logic [LANE_ID_BITS-1:0]  position_id;      // lane ID that P was counted from
  logic                     position_valid;

  logic signed [POS_BITS:0] difference;
  logic [LANE_ID_BITS-1:0]  difference_id;
  logic                     difference_valid;

  // WORD ASSEMBLY

  assign stored_byte = (fas_word && byte_index == 3'(MARKER_INDEX)) ? OA2 : byte_data;
  assign word_done   = byte_valid & in_frame & (byte_index == 3'd7);

  // The word register feeds the buffer directly. Byte 0 of the next word
  // can arrive on the edge at which the buffer captures this one, and the
  // buffer then still samples the old byte.
  //
  // Each byte has its own enable and a constant select. Yosys turns a
  // variable part-select write into a shift that its Verilog output gives
  // as a select at a negative base, and Verilator reads that as base 0.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (byte_valid && byte_index == 3'(b)) begin
        word[8 * (7 - b) +: 8] <= stored_byte;
      end
    end
  end

  assign write_data = word;

  // WRITE REQUEST

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_en <= 1'b0;
    end else begin
      write_en <= word_done;
    end
  end

  // Loaded on every cycle, because they only matter while write_en is high
  always_ff @(posedge clk) begin
    if (fas_word) begin
      write_pos  <= POS_BITS'(lane_id * FRAME_WORDS);
      write_addr <= frame_addr(lane_id);
      write_id   <= lane_id;
    end else begin
      write_pos  <= position;
      write_addr <= address;
      write_id   <= position_id;
    end
  end

  // POSITION

  // P moves on the edge at which the buffer captures the word, so P always
  // counts exactly the words that a read can return.
  always_ff @(posedge clk) begin
    if (write_en) begin
      if (write_pos == POS_BITS'(POS_MODULUS - 1)) begin
        position <= '0;
      end else begin
        position <= write_pos + 1'b1;
      end
      if (write_addr == BUF_ADDR_BITS'(BUF_USED_WORDS - 1)) begin
        address <= '0;
      end else begin
        address <= write_addr + 1'b1;
      end
      position_id <= write_id;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !in_frame) begin
      position_valid <= 1'b0;
    end else if (write_en) begin
      position_valid <= 1'b1;
    end
  end

  // FLAGS

  // D = P - R is wrapped into -1020 to 1019. Rather than wrap it, each flag
  // tests the raw difference against both ranges that map onto its own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
    end else begin
      difference_valid <= position_valid & in_frame;
    end
  end

  always_ff @(posedge clk) begin
    difference    <= {1'b0, position} - {1'b0, read_pos};
    difference_id <= position_id;
  end

  // A lane ID that changes in frame reaches the lane port at once, but P
  // follows only at the next FAS word write. Both flags stay low while P
  // was counted from another ID, so the controller never sees the new ID
  // with flags of the old P.
  logic id_current;

  assign id_current = difference_valid & in_frame & (difference_id == lane_id);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      avail   <= 1'b0;
      overrun <= 1'b0;
    end else begin
      avail   <= id_current & in_window(difference, AVAIL_LOW);
      overrun <= id_current & in_window(difference, OVERRUN_LOW);
    end
  end

endmodule
