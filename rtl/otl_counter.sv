// Saturating event counter, cleared when a read takes its value.
module otl_counter #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             incr,
  input  logic             clear,
  output logic [WIDTH-1:0] count
);

  // A count wider than 16 bits is split into chunks of 16, and each chunk
  // keeps a registered flag that it holds all ones. The flags give the
  // carries and the saturation, so no carry ripples through more than one
  // chunk. A single chunk tests its own count instead.
  localparam int CHUNK_BITS = 16;
  localparam int CHUNKS     = (WIDTH + CHUNK_BITS - 1) / CHUNK_BITS;

  logic [CHUNKS-1:0] carry;            // carry into each chunk
  logic [CHUNKS-1:0] full;             // chunk holds all ones

  assign carry[0] = incr & ~(&full);

  for (genvar k = 0; k < CHUNKS; k++) begin : g_chunk
    localparam int LOW  = k * CHUNK_BITS;
    localparam int BITS = (WIDTH - LOW < CHUNK_BITS) ? WIDTH - LOW : CHUNK_BITS;

    localparam logic [BITS-1:0] ALL_ONES  = '1;
    localparam logic [BITS-1:0] ONE_SHORT = ALL_ONES - 1'b1;

    logic [BITS-1:0] value;
    logic [BITS-1:0] cleared;

    if (k < CHUNKS - 1) begin : g_carry
      assign carry[k + 1] = carry[k] & full[k];
    end

    // An event in the cycle of the clear is kept as a count of one, so no event is lost.
    assign cleared = BITS'(k == 0 && incr);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        value <= '0;
      end else if (clear) begin
        value <= cleared;
      end else if (carry[k]) begin
        value <= value + 1'b1;
      end
    end

    if (CHUNKS == 1) begin : g_single
      assign full[k] = &value;
    end else begin : g_flag
      logic full_q;

      assign full[k] = full_q;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          full_q <= 1'b0;
        end else if (clear) begin
          full_q <= cleared == ALL_ONES;
        end else if (carry[k]) begin
          full_q <= value == ONE_SHORT;
        end
      end
    end

    assign count[LOW +: BITS] = value;
  end

endmodule
