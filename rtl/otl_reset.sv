// Core reset synchronizer and its registered copies for the top's own logic.
module otl_reset #(
  parameter int COPIES = 2
) (
  input  logic              clk,
  input  logic              rst_n,        // pin, asynchronous
  output logic              rst_sync_n,   // ahead of distribution, for the partition reset registers
  output logic [COPIES-1:0] rst_copy_n
);

  otl_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (rst_sync_n)
  );

  // DISTRIBUTION
  // The copies are kept apart in synthesis so that each one drives its own region.
  for (genvar k = 0; k < COPIES; k++) begin : g_copy
    (* keep *) always_ff @(posedge clk) begin
      rst_copy_n[k] <= rst_sync_n;
    end
  end

endmodule
