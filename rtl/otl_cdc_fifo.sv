// Eight-entry clock-crossing FIFO with a reset handshake between its two sides.
module otl_cdc_fifo #(
  parameter int WIDTH = 40
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,        // receive-side reset, already synchronized
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  output logic             link_up,         // both sides out of reset, pops allowed
  output logic             overflow         // one pulse per dropped word
);

  localparam int INDEX_BITS = 3;
  localparam int DEPTH      = 1 << INDEX_BITS;
  localparam int PTR_BITS   = INDEX_BITS + 1;

  // The read side owns the link. It raises hold on its own reset or when the
  // write side drops ready, and clears it only once the write side has seen
  // hold and reset its pointer. Each level stays put until the other side has
  // answered it, so no pulse can be missed whatever the two clock rates are.

  logic                hold;                // read side, holds both pointer sets
  logic                hold_wr;
  logic                hold_ack;            // write side, echoes hold
  logic                hold_ack_rd;
  logic                wr_ready;            // write side out of reset and acknowledged
  logic                wr_ready_rd;
  logic                wr_live;
  logic                rd_live;

  logic [PTR_BITS-1:0] wr_bin;
  logic [PTR_BITS-1:0] wr_gray;
  logic [PTR_BITS-1:0] wr_gray_rd;
  logic [PTR_BITS-1:0] wr_bin_next;
  logic [PTR_BITS-1:0] rd_bin;
  logic [PTR_BITS-1:0] rd_gray;
  logic [PTR_BITS-1:0] rd_gray_wr;
  logic [PTR_BITS-1:0] rd_bin_next;

  logic                full;
  logic                push;
  logic                drop;
  logic                pop;
  logic                overflow_toggle;
  logic                overflow_toggle_rd;
  logic                overflow_seen;

  logic [WIDTH-1:0]    storage [DEPTH];

  // WRITE SIDE

  otl_sync u_hold_sync (
    .clk      (wr_clk),
    .async_in (hold),
    .sync_out (hold_wr)
  );

  otl_sync #(
    .WIDTH (PTR_BITS)
  ) u_rd_gray_sync (
    .clk      (wr_clk),
    .async_in (rd_gray),
    .sync_out (rd_gray_wr)
  );

  always_ff @(posedge wr_clk) begin
    hold_ack <= hold_wr;
  end

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_ready <= 1'b0;
    end else if (hold_ack) begin
      wr_ready <= 1'b1;
    end
  end

  assign wr_live     = wr_ready & ~hold_wr & ~hold_ack;
  assign full        = (wr_gray == {~rd_gray_wr[PTR_BITS-1:PTR_BITS-2], rd_gray_wr[PTR_BITS-3:0]});
  assign push        = wr_live & wr_valid & ~full;
  assign drop        = wr_live & wr_valid & full;
  assign wr_bin_next = wr_bin + 1'b1;

  always_ff @(posedge wr_clk) begin
    if (hold_wr) begin
      wr_bin          <= '0;
      wr_gray         <= '0;
      overflow_toggle <= 1'b0;
    end else begin
      if (push) begin
        wr_bin  <= wr_bin_next;
        wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
      end
      if (drop) begin
        overflow_toggle <= ~overflow_toggle;
      end
    end
  end

  always_ff @(posedge wr_clk) begin
    if (push) begin
      storage[wr_bin[INDEX_BITS-1:0]] <= wr_data;
    end
  end

  // READ SIDE

  otl_sync u_ready_sync (
    .clk      (rd_clk),
    .async_in (wr_ready),
    .sync_out (wr_ready_rd)
  );

  otl_sync u_ack_sync (
    .clk      (rd_clk),
    .async_in (hold_ack),
    .sync_out (hold_ack_rd)
  );

  otl_sync #(
    .WIDTH (PTR_BITS)
  ) u_wr_gray_sync (
    .clk      (rd_clk),
    .async_in (wr_gray),
    .sync_out (wr_gray_rd)
  );

  otl_sync u_overflow_sync (
    .clk      (rd_clk),
    .async_in (overflow_toggle),
    .sync_out (overflow_toggle_rd)
  );

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      hold <= 1'b1;
    end else if (!wr_ready_rd) begin
      hold <= 1'b1;
    end else if (hold_ack_rd) begin
      hold <= 1'b0;
    end
  end

  assign rd_live     = ~hold & ~hold_ack_rd;
  assign pop         = rd_live & (rd_gray != wr_gray_rd);
  assign rd_bin_next = rd_bin + 1'b1;

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n || hold) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (pop) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= pop;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (pop) begin
      rd_data <= storage[rd_bin[INDEX_BITS-1:0]];
    end
  end

  // OVERFLOW EVENTS

  // The toggle is cleared together with the write pointer, which happens a
  // full handshake before rd_live returns, so a cleared toggle never pulses.
  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      overflow_seen <= 1'b0;
      overflow      <= 1'b0;
    end else begin
      overflow_seen <= overflow_toggle_rd;
      overflow      <= rd_live & (overflow_toggle_rd ^ overflow_seen);
    end
  end

  assign link_up = rd_live;

endmodule
