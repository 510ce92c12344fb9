module hic_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic scan_en,
  output logic gated_clk
);

  logic open;

  // reset opens the gate so that the registers behind it see their reset
  assign open = enable | reset;

  ICGx1_ASAP7_75t_R u_cell (
    .CLK (clk),
    .ENA (open),
    .SE  (scan_en),
    .GCLK(gated_clk)
  );

endmodule
