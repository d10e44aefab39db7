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

  // An event in the cycle of the clear is kept as a count of one, so no event is lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= WIDTH'(incr);
    end else if (incr && !(&count)) begin
      count <= count + 1'b1;
    end
  end

endmodule
