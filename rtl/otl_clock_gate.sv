// Root clock gate of one branch, a kit integrated clock gate.
module otl_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,      // opens the gate in shift mode
  output logic gated_clk
);

  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
