// Row timing of the crossbar: slice loads and the output flags.
module otl_xbar_control
  import otl_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic                             row_start_q,
  input  logic                             row_sof_q,

  output logic [SLICES-1:0]                load_next,    // slice k reaches the crossbar output next cycle
  output logic                             out_valid,
  output logic                             out_sof
);

  localparam int COLUMN_BITS = $clog2(LOGICAL_LANES);

  logic [SLICES+1:0]      start_pipe;      // bit i is high after edge i of the row
  logic                   row_sof_held;
  logic [COLUMN_BITS-1:0] columns_left;
  logic                   last_slice;

  // ROW PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pipe <= '0;
    end else begin
      start_pipe <= {start_pipe[SLICES:0], row_start_q};
    end
  end

  always_ff @(posedge clk) begin
    if (row_start_q) begin
      row_sof_held <= row_sof_q;
    end
  end

  assign last_slice = start_pipe[SLICES+1];

  // The slice groups register their own copies of the loads, which need no reset because these
  // are clear one cycle into a reset.
  assign load_next = start_pipe[SLICES:1];

  // OUTPUT FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      columns_left <= '0;
      out_valid    <= 1'b0;
      out_sof      <= 1'b0;
    end else if (last_slice) begin
      columns_left <= COLUMN_BITS'(LOGICAL_LANES - 1);
      out_valid    <= 1'b1;
      out_sof      <= row_sof_held;
    end else begin
      out_valid <= columns_left != '0;
      out_sof   <= 1'b0;
      if (columns_left != '0) begin
        columns_left <= columns_left - COLUMN_BITS'(1);
      end
    end
  end

endmodule
