module hic_test_clock_mux (
  input  logic hclk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic hclk_tree
);

  logic scan_mode_n;

  INVx1_ASAP7_75t_SL u_invert (
    .A(scan_mode),
    .Y(scan_mode_n)
  );

  AO22x2_ASAP7_75t_SL u_select (
    .A1(hclk),
    .A2(scan_mode_n),
    .B1(scan_clk),
    .B2(scan_mode),
    .Y (hclk_tree)
  );

endmodule
