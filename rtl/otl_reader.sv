// Cuts the two buffer words of a row into slices for the crossbar.
module otl_reader
  import otl_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     word_valid,   // read_data holds a word read on the last edge
  input  logic [BUF_WORD_BITS-1:0] read_data,
  output logic [SLICE_WIDTH-1:0]   slice
);

  localparam int PADDED_BITS = SLICES * SLICE_WIDTH;
  localparam int PHASE_BITS  = 3;

  logic [BUF_WORD_BITS-1:0] first_word;       // word R
  logic [BUF_WORD_BITS-1:0] second_word;      // word R + 1
  logic [BLOCK_BITS-1:0]    arriving_block;
  logic [PADDED_BITS-1:0]   held_block;
  logic [PHASE_BITS-1:0]    phase;            // slice now in the output register, 1 first
  logic                     row_start;
  logic [SLICE_WIDTH-1:0]   slice_next;

  // SLICE SELECT

  // Slice 1 is formed while word R + 1 is still on the buffer output, so
  // it is cut from the arriving block. Later slices come from the held one.
  assign arriving_block = {first_word, read_data};

  always_comb begin
    held_block = '0;
    held_block[PADDED_BITS-1 -: BLOCK_BITS] = {first_word, second_word};
  end

  assign row_start = word_valid & ((phase == '0) | (phase == PHASE_BITS'(SLICES)));

  always_comb begin
    slice_next = '0;
    if (row_start) begin
      slice_next = read_data[BUF_WORD_BITS-1 -: SLICE_WIDTH];
    end else if (phase == PHASE_BITS'(1)) begin
      slice_next = arriving_block[BLOCK_BITS-1-SLICE_WIDTH -: SLICE_WIDTH];
    end else begin
      for (int k = 2; k < SLICES; k++) begin
        if (phase == PHASE_BITS'(k)) begin
          slice_next = held_block[PADDED_BITS-1-k*SLICE_WIDTH -: SLICE_WIDTH];
        end
      end
    end
  end

  // WORD HOLD

  always_ff @(posedge clk) begin
    if (row_start) begin
      first_word <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == PHASE_BITS'(1)) begin
      second_word <= read_data;
    end
  end

  // OUTPUT SLICE

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
      slice <= '0;
    end else begin
      slice <= slice_next;
      if (row_start) begin
        phase <= PHASE_BITS'(1);
      end else if (phase == '0 || phase == PHASE_BITS'(SLICES)) begin
        phase <= '0;
      end else begin
        phase <= phase + 1'b1;
      end
    end
  end

endmodule
