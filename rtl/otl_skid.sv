// Word queue that ends in a two-entry skid pair, so that its head, valid and ready come from flops.
module otl_skid #(
  parameter int WIDTH = 33,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_ready,

  output logic [WIDTH-1:0] out_data,
  output logic             out_valid,
  input  logic             out_ready
);

  localparam int QUEUE_DEPTH = DEPTH - 2;   // entries ahead of the skid pair

  initial begin
    assert (DEPTH >= 2);
  end

  // FEED INTO THE PAIR
  logic [WIDTH-1:0] feed_data;
  logic             feed_valid;
  logic             feed_take;
  logic             pair_ready;              // skid register is empty, kept as its own flop

  assign feed_take = feed_valid & pair_ready;

  if (QUEUE_DEPTH == 0) begin : g_direct
    assign feed_data  = in_data;
    assign feed_valid = in_valid;
    assign in_ready   = pair_ready;
  end else begin : g_queue
    localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

    logic [WIDTH-1:0]      entry [QUEUE_DEPTH];
    logic [COUNT_BITS-1:0] count;
    logic [COUNT_BITS-1:0] count_next;
    logic [COUNT_BITS-1:0] fill;             // slot the pushed word lands in
    logic                  queue_room;       // queue was not full after the last edge
    logic                  push;
    logic                  pop;

    // A full queue still takes a word in a cycle where its head moves into the pair.
    assign in_ready = queue_room | pair_ready;
    assign push     = in_valid & in_ready;
    assign pop      = feed_take;

    always_comb begin
      count_next = count;
      if (push && !pop) begin
        count_next = count + 1'b1;
      end
      if (pop && !push) begin
        count_next = count - 1'b1;
      end
    end

    assign fill = pop ? count - 1'b1 : count;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count      <= '0;
        queue_room <= 1'b0;
      end else begin
        count      <= count_next;
        queue_room <= count_next != COUNT_BITS'(QUEUE_DEPTH);
      end
    end

    for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_entry
      logic [WIDTH-1:0] shifted;

      if (k == QUEUE_DEPTH - 1) begin : g_last
        assign shifted = entry[k];
      end else begin : g_inner
        assign shifted = entry[k + 1];
      end

      always_ff @(posedge clk) begin
        if (push && fill == COUNT_BITS'(k)) begin
          entry[k] <= in_data;
        end else if (pop) begin
          entry[k] <= shifted;
        end
      end
    end

    assign feed_data  = entry[0];
    assign feed_valid = count != '0;
  end

  // SKID PAIR
  // out_ready and the feed valid only choose between holding and loading
  // the head and the skid register, so both reach a flop through a few gates.
  logic [WIDTH-1:0] skid_data;
  logic             skid_valid;
  logic             head_load;

  assign head_load = out_ready | ~out_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      pair_ready <= 1'b0;
    end else if (head_load) begin
      out_valid  <= skid_valid | feed_take;
      skid_valid <= 1'b0;
      pair_ready <= 1'b1;
    end else begin
      skid_valid <= skid_valid | feed_take;
      pair_ready <= ~(skid_valid | feed_take);
    end
  end

  // The skid register follows the feed while it is empty, so its load
  // enable is a flop.
  always_ff @(posedge clk) begin
    if (pair_ready) begin
      skid_data <= feed_data;
    end
  end

  // The head is reset so that the port shows no unknown value after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_data <= '0;
    end else if (head_load && (skid_valid || feed_valid)) begin
      out_data <= skid_valid ? skid_data : feed_data;
    end
  end

endmodule
