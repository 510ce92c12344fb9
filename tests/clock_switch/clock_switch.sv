`timescale 1ns/1ps

// the select's cells are found by their kit cell and instance name, so that the same probes work in the
// RTL hierarchy and in a flattened netlist, where the mux's own nets have lost their names. the enables
// are read at the B pins of the two NAND2 cells, the core clock at the output of the NAND3.
package clock_probe;
  logic clock = 1'b0;
  logic enable_a = 1'b0;
  logic enable_b = 1'b0;
  int select_cells = 0;
  int enable_a_cells = 0;
  int enable_b_cells = 0;

  // *u_clock_mux*.NAME, as the constraints find the select's cells
  function automatic bit named(input string probe_path, input string name);
    string path;
    string tail;
    int last;
    last = probe_path.len() - 1;
    while (last > 0 && probe_path[last] != ".") last--;
    path = probe_path.substr(0, last - 1);
    tail = {".", name};
    if (path.len() < tail.len() || path.substr(path.len() - tail.len(), path.len() - 1) != tail) return 0;
    for (int i = 0; i + 11 <= path.len() - tail.len(); i++) begin
      if (path.substr(i, i + 10) == "u_clock_mux") return 1;
    end
    return 0;
  endfunction
endpackage

module clock_select_probe (
  input logic clock
);

  bit found = 0;

  initial begin
    found = clock_probe::named($sformatf("%m"), "u_select");
    if (found) begin
      clock_probe::select_cells++;
      clock_probe::clock = clock;
    end
  end

  always @(clock) begin
    if (found) clock_probe::clock = clock;
  end

endmodule

module clock_enable_probe (
  input logic enable
);

  bit side_a = 0;
  bit side_b = 0;

  initial begin
    side_a = clock_probe::named($sformatf("%m"), "u_select_a");
    side_b = clock_probe::named($sformatf("%m"), "u_select_b");
    if (side_a) begin
      clock_probe::enable_a_cells++;
      clock_probe::enable_a = enable;
    end
    if (side_b) begin
      clock_probe::enable_b_cells++;
      clock_probe::enable_b = enable;
    end
  end

  always @(enable) begin
    if (side_a) clock_probe::enable_a = enable;
    if (side_b) clock_probe::enable_b = enable;
  end

endmodule

bind NAND3x2_ASAP7_75t_SL clock_select_probe probe (.clock(Y));
bind NAND2x2_ASAP7_75t_SL clock_enable_probe probe (.enable(B));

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

  always @(clock_probe::clock or clock_probe::enable_a or clock_probe::enable_b) begin
    clk_core = clock_probe::clock;
    en_a = clock_probe::enable_a;
    en_b = clock_probe::enable_b;
  end
  assign clk_a = bench.clk_a;
  assign clk_b = bench.clk_b;
  assign clk_sel = bench.clk_sel;
  assign rst_n = bench.rst_n;

  // clk_b at a chosen phase to clk_a
  // +clock_b_phase_ps=P starts clk_b P ps after clk_a instead of at the bench's own offset. the two
  // periods differ from 5:4 by 0.2 ps in 4 ns, so the phase at each switch also drifts with its time.
  localparam real CLOCK_B_NS = 1.0173;
  localparam real CLOCK_A_START_NS = 0.001;
  real clock_b_phase_ps = -1.0;
  logic clock_b = 1'b0;

  initial begin
    if ($value$plusargs("clock_b_phase_ps=%f", clock_b_phase_ps)) begin
      force bench.clk_b = clock_b;
      $display("clock_switch: clk_b starts %0.1f ps after clk_a", clock_b_phase_ps);
      #(CLOCK_A_START_NS + clock_b_phase_ps / 1000.0);
      forever begin
        #(CLOCK_B_NS / 2.0) clock_b = ~clock_b;
      end
    end
  end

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

  // traffic between switches
  // each clk_sel change starts a segment. every segment after a switch must carry outputs of both streams,
  // and, with backpressure, cycles in which rxo_tready holds an offered output outside the bench's own hold
  // around the switch. the bench compares every output with the model, so its pass makes each segment
  // bit-exact.
  localparam int SEGMENT_LIMIT = 16;
  int backpressure = 0;
  int segment = 0;
  int outputs[SEGMENT_LIMIT];
  int rx_inputs[SEGMENT_LIMIT];
  int obs_inputs[SEGMENT_LIMIT];
  int stalls[SEGMENT_LIMIT];
  real last_rise_a = -1.0;
  real last_rise_b = -1.0;

  initial begin
    void'($value$plusargs("backpressure=%d", backpressure));
    for (int i = 0; i < SEGMENT_LIMIT; i++) begin
      outputs[i] = 0;
      rx_inputs[i] = 0;
      obs_inputs[i] = 0;
      stalls[i] = 0;
    end
  end

  always @(posedge clk_a) last_rise_a = $realtime;
  always @(posedge clk_b) last_rise_b = $realtime;

  always @(posedge clk_core) begin
    if (armed && rst_n) begin
      if (bench.rxo_tvalid && bench.rxo_tready) outputs[segment]++;
      if (bench.rxo_tvalid && !bench.rxo_tready && !bench.output_hold) stalls[segment]++;
      if (bench.rxi_tvalid && bench.rxi_tready) rx_inputs[segment]++;
      if (bench.obs_tvalid && bench.obs_tready) obs_inputs[segment]++;
    end
  end

  always @(clk_sel) begin
    if (armed) begin
      selects++;
      $display("clock_switch: clk_sel to %b at %0.3f ns, last clk_b rise %0.1f ps after the last clk_a rise",
               clk_sel, $realtime, (last_rise_b - last_rise_a) * 1000.0);
      if (segment < SEGMENT_LIMIT - 1) begin
        segment++;
      end else begin
        fail("more clk_sel changes than segments counted");
      end
    end
  end

  // the verdict is also given as a bench line, since the bench's own line comes before this one
  final begin
    real shortest;
    shortest = shortest_high < shortest_low ? shortest_high : shortest_low;
    $display("clock_switch: %0d clk_sel changes, en_a rose %0d and en_b %0d times, %0d phases measured",
             selects, rises_a, rises_b, phases);
    $display("clock_switch: shortest high phase %0.1f ps, shortest low phase %0.1f ps", shortest_high, shortest_low);
    $display("FIGURE min_clock_phase_ps %0d", $rtoi(shortest));
    for (int i = 0; i <= segment; i++) begin
      $display("clock_switch: segment %0d: %0d outputs, %0d RX and %0d observation inputs, %0d stalled cycles",
               i, outputs[i], rx_inputs[i], obs_inputs[i], stalls[i]);
      if (i > 0 && (outputs[i] == 0 || rx_inputs[i] == 0 || obs_inputs[i] == 0)) begin
        fail($sformatf("no traffic on both streams after clk_sel change %0d", i));
      end
      if (i > 0 && backpressure > 0 && stalls[i] == 0) begin
        fail($sformatf("no backpressure after clk_sel change %0d", i));
      end
    end
    if (clock_probe::select_cells != 1 || clock_probe::enable_a_cells != 1 || clock_probe::enable_b_cells != 1) begin
      $display("CLOCK FAIL %0d NAND3 u_select, %0d NAND2 u_select_a and %0d NAND2 u_select_b found, expected one of each",
               clock_probe::select_cells, clock_probe::enable_a_cells, clock_probe::enable_b_cells);
      $display("BENCH FAIL clock select not found");
    end else if (!armed || phases == 0) begin
      $display("CLOCK FAIL no phase of the core clock was measured");
      $display("BENCH FAIL no core clock phase measured");
    end else if (failures == 0) begin
      $display("CLOCK PASS");
      if (bench.passed) begin
        $display("BENCH PASS");
      end
    end else begin
      $display("CLOCK FAIL %0d checks failed", failures);
      $display("BENCH FAIL %0d core clock checks failed", failures);
    end
  end

endmodule
