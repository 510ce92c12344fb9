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
  // held its ready outputs low before its clock stops.
  // one token passes between the sides, and only the side that holds it may raise its enable. a side
  // hands the token over once its own enable is low and clk_sel has asked for the other side, and the
  // side that receives it hands it back at once if clk_sel has returned meanwhile, so the enables
  // never overlap, however quickly clk_sel changes. side a holds the token when token_a equals its
  // view of token_b, side b when they differ.

  logic [2:0] run_a;
  logic [3:0] select_a;
  logic [1:0] other_a;
  logic token_a;
  logic owner_a;
  logic enable_a;
  logic en_a;

  logic [2:0] run_b;
  logic [3:0] select_b;
  logic [1:0] other_b;
  logic token_b;
  logic owner_b;
  logic enable_b;
  logic en_b;

  assign owner_a = token_a == other_a[1];
  assign owner_b = token_b != other_b[1];

  // clk_a side
  always_ff @(negedge clk_a) begin
    run_a <= {run_a[1:0], rst_n};
    select_a <= {select_a[2:0], clk_sel};
    other_a <= {other_a[0], token_b};
    if (!run_a[2]) begin
      token_a <= 1'b0;
      enable_a <= 1'b0;
    end else begin
      token_a <= token_a ^ (owner_a & select_a[3] & ~enable_a);
      enable_a <= owner_a & ~select_a[3];
    end
  end

  assign en_a = enable_a & ~scan_mode;

  // clk_b side
  always_ff @(negedge clk_b) begin
    run_b <= {run_b[1:0], rst_n};
    select_b <= {select_b[2:0], clk_sel};
    other_b <= {other_b[0], token_a};
    if (!run_b[2]) begin
      token_b <= 1'b0;
      enable_b <= 1'b0;
    end else begin
      token_b <= token_b ^ (owner_b & ~select_b[3] & ~enable_b);
      enable_b <= owner_b & select_b[3];
    end
  end

  assign en_b = enable_b & ~scan_mode;

  // select
  // a NAND2 for each source, then a NAND3. the clock passes two inverting stages, so that each edge
  // takes the slower transition of one stage and the faster of the other, and the select adds little
  // to the difference between the rise and the fall of the clock. each source's edge passes a gate of
  // its own, so that its delay does not depend on the level of the other clock. the clock takes the NAND2's
  // A input, where rise and fall differ by 2 ps more than at B, which centres the phases at the registers.
  logic gated_a_n;
  logic gated_b_n;
  logic gated_scan_n;

  NAND2x2_ASAP7_75t_SL u_select_a (
    .A(clk_a),
    .B(en_a),
    .Y(gated_a_n)
  );

  NAND2x2_ASAP7_75t_SL u_select_b (
    .A(clk_b),
    .B(en_b),
    .Y(gated_b_n)
  );

  NAND2x2_ASAP7_75t_SL u_select_scan (
    .A(scan_clk),
    .B(scan_mode),
    .Y(gated_scan_n)
  );

  NAND3x2_ASAP7_75t_SL u_select (
    .A(gated_a_n),
    .B(gated_b_n),
    .C(gated_scan_n),
    .Y(clk_core)
  );

endmodule
