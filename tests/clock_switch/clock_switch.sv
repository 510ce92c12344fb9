`timescale 1ns/1ps

module clock_switch;

  localparam real PHASE_LIMIT_PS = 400.0;
  localparam int FAILURE_LIMIT = 20;

  hic_tb bench ();

  // the mux inside the bench's block
  logic clk_core;
  logic en_a;
  logic en_b;
  logic clk_a;
  logic clk_b;
  logic clk_sel;
  logic rst_n;

  assign clk_core = bench.dut.u_clock_mux.clk_core;
  assign en_a = bench.dut.u_clock_mux.en_a;
  assign en_b = bench.dut.u_clock_mux.en_b;
  assign clk_a = bench.clk_a;
  assign clk_b = bench.clk_b;
  assign clk_sel = bench.clk_sel;
  assign rst_n = bench.rst_n;

  logic armed = 1'b0;
  int failures = 0;
  int phases = 0;
  int selects = 0;
  int rises_a = 0;
  int rises_b = 0;
  real last_edge = -1.0;
  real shortest_high = 1.0e9;
  real shortest_low = 1.0e9;

  function automatic void fail(input string message);
    failures++;
    if (failures <= FAILURE_LIMIT) begin
      $display("CLOCK FAIL %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // the enable flops start in a random state, so the clock is judged from the first moment in the
  // power-on reset at which both enables are low
  always @(en_a or en_b or rst_n) begin
    if (!armed && !rst_n && !en_a && !en_b) begin
      armed = 1'b1;
      $display("clock_switch: both enables low at %0.3f ns, checks start", $realtime);
    end
  end

  // phase widths
  always @(clk_core) begin
    real width;
    string kind;
    if (armed && last_edge >= 0.0) begin
      width = ($realtime - last_edge) * 1000.0;
      phases++;
      if (clk_core) begin
        shortest_low = width < shortest_low ? width : shortest_low;
      end else begin
        shortest_high = width < shortest_high ? width : shortest_high;
      end
      if (width < PHASE_LIMIT_PS) begin
        kind = clk_core ? "low" : "high";
        fail($sformatf("%s phase of %0.1f ps ending here", kind, width));
      end
    end
    if (armed) begin
      last_edge = $realtime;
    end
  end

  // enables
  always @(en_a or en_b) begin
    if (armed && en_a && en_b) begin
      fail("en_a and en_b both high");
    end
  end

  // an enable that changes while its clock is high cuts a phase short, even in a zero-delay model
  always @(en_a) begin
    if (armed && clk_a) begin
      fail($sformatf("en_a changed to %b while clk_a is high", en_a));
    end
    if (armed && en_a) begin
      rises_a++;
    end
  end

  always @(en_b) begin
    if (armed && clk_b) begin
      fail($sformatf("en_b changed to %b while clk_b is high", en_b));
    end
    if (armed && en_b) begin
      rises_b++;
    end
  end

  always @(clk_sel) begin
    if (armed) begin
      selects++;
    end
  end

  final begin
    real shortest;
    shortest = shortest_high < shortest_low ? shortest_high : shortest_low;
    $display("clock_switch: %0d clk_sel changes, en_a rose %0d and en_b %0d times, %0d phases measured",
             selects, rises_a, rises_b, phases);
    $display("clock_switch: shortest high phase %0.1f ps, shortest low phase %0.1f ps", shortest_high, shortest_low);
    $display("FIGURE min_clock_phase_ps %0d", $rtoi(shortest));
    if (!armed || phases == 0) begin
      $display("CLOCK FAIL no phase of the core clock was measured");
    end else if (failures == 0) begin
      $display("CLOCK PASS");
    end else begin
      $display("CLOCK FAIL %0d checks failed", failures);
    end
  end

endmodule
