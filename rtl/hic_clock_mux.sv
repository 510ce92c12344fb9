module hic_clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic scan_clk,
  input  logic clk_sel,
  input  logic rst_n,
  input  logic scan_mode,
  output logic clk_core
);

  // every flop here works on the falling edge, so that an enable changes only while its clock is low.
  // clk_sel passes four stages, two more than the core's own synchronizer, so that the core has
  // held its ready outputs low before its clock stops

  logic [2:0] run_a;
  logic [3:0] select_a;
  logic [1:0] other_a;
  logic enable_a;
  logic en_a;

  logic [2:0] run_b;
  logic [3:0] select_b;
  logic [1:0] other_b;
  logic enable_b;
  logic en_b;

  // clk_a side
  always_ff @(negedge clk_a) begin
    run_a <= {run_a[1:0], rst_n};
    select_a <= {select_a[2:0], clk_sel};
    other_a <= {other_a[0], enable_b};
    enable_a <= run_a[2] & ~select_a[3] & ~other_a[1];
  end

  assign en_a = enable_a & ~scan_mode;

  // clk_b side
  always_ff @(negedge clk_b) begin
    run_b <= {run_b[1:0], rst_n};
    select_b <= {select_b[2:0], clk_sel};
    other_b <= {other_b[0], enable_a};
    enable_b <= run_b[2] & select_b[3] & ~other_b[1];
  end

  assign en_b = enable_b & ~scan_mode;

  // select
  AO222x2_ASAP7_75t_SL u_select (
    .A1(en_a),
    .A2(clk_a),
    .B1(en_b),
    .B2(clk_b),
    .C1(scan_mode),
    .C2(scan_clk),
    .Y (clk_core)
  );

endmodule
