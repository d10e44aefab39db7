// Shift-register FIFO whose head, valid and ready are all flops.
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

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]      entry [DEPTH];
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic [COUNT_BITS-1:0] fill;         // slot the pushed word lands in
  logic                  push;
  logic                  pop;

  assign push = in_valid & in_ready;
  assign pop  = out_valid & out_ready;

  // OCCUPANCY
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
      count     <= '0;
      out_valid <= 1'b0;
      in_ready  <= 1'b0;
    end else begin
      count     <= count_next;
      out_valid <= count_next != '0;
      in_ready  <= count_next != COUNT_BITS'(DEPTH);
    end
  end

  // STORAGE
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic [WIDTH-1:0] shifted;

    if (k == DEPTH - 1) begin : g_last
      assign shifted = entry[k];
    end else begin : g_inner
      assign shifted = entry[k + 1];
    end

    // The head is reset so that the port shows no unknown value after reset.
    always_ff @(posedge clk) begin
      if (k == 0 && !rst_n) begin
        entry[k] <= '0;
      end else if (push && fill == COUNT_BITS'(k)) begin
        entry[k] <= in_data;
      end else if (pop) begin
        entry[k] <= shifted;
      end
    end
  end

  assign out_data = entry[0];

endmodule
