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

  // the switch and return in progress, if any
  logic returning = 1'b0;
  string return_name = "";
  logic return_overlap = 1'b0;
  real return_shortest = 1.0e9;

  function automatic void fail(input string message);
    failures++;
    if (failures <= FAILURE_LIMIT) begin
      if (returning) begin
        $display("CLOCK FAIL %0.3f ns: %s (%s)", $realtime, message, return_name);
      end else begin
        $display("CLOCK FAIL %0.3f ns: %s", $realtime, message);
      end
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
      if (returning && width < return_shortest) begin
        return_shortest = width;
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
      if (returning) return_overlap = 1'b1;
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

  // core clock off the counted clock
  // the bench counts edges of the clock that clk_sel selects. during a pulse of clk_sel the core clock can skip
  // such an edge or run on the other clock, which the core need not see, so the bench is told which of its
  // cycles to leave out of its ready spacing.
  always @(en_a or en_b or bench.cycle or bench.cycle_select) begin
    if (returning && (bench.cycle_select ? en_b !== 1'b1 || en_a !== 1'b0 : en_a !== 1'b1 || en_b !== 1'b0)) begin
      bench.clock_moved = 1'b1;
    end
  end

  // ready spacing in core cycles
  int core_cycle = 0;
  int last_rxi_ready_core = -100;
  int last_obs_ready_core = -100;

  always @(posedge clk_core) begin
    core_cycle++;
    #0.05;
    if (armed && rst_n === 1'b1) begin
      if (bench.rxi_tready === 1'b1) begin
        if (core_cycle - last_rxi_ready_core < bench.SLOT_CYCLES) begin
          fail($sformatf("rxi_tready high in core cycles %0d and %0d", last_rxi_ready_core, core_cycle));
        end
        last_rxi_ready_core = core_cycle;
      end
      if (bench.obs_tready === 1'b1) begin
        if (core_cycle - last_obs_ready_core < bench.SLOT_CYCLES) begin
          fail($sformatf("obs_tready high in core cycles %0d and %0d", last_obs_ready_core, core_cycle));
        end
        last_obs_ready_core = core_cycle;
      end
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
    end
    if (armed && !returning) begin
      $display("clock_switch: clk_sel to %b at %0.3f ns, last clk_b rise %0.1f ps after the last clk_a rise",
               clk_sel, $realtime, (last_rise_b - last_rise_a) * 1000.0);
      if (segment < SEGMENT_LIMIT - 1) begin
        segment++;
      end else begin
        fail("more clk_sel changes than segments counted");
      end
    end
  end

  // switch and return
  // in the switch_back case clk_sel leaves the selected side and returns 1 to 5 ns later while the streams are
  // drained and idle, one width in each WAIT of the case, at RETURN_PHASES points over a clk_b period. the
  // points count from a clk_b rise less than 203.5 ps after a clk_a rise. the simulated half periods are
  // rounded to 407 ps and 509 ps, so the clk_a phase of a point drifts by 2 ps in every 4 ns.
  localparam int WAIT_OPCODE = 'h0C;
  localparam int RETURN_PHASES = 24;
  localparam real RETURN_WIDTHS_NS[9] = '{1.0, 1.5, 2.0, 2.5, 3.0, 3.5, 4.0, 4.5, 5.0};
  localparam real CLOCK_A_NS = 0.8138;
  localparam real BEAT_NS = CLOCK_B_NS - CLOCK_A_NS;

  // the block's neighbors take up the streams 30 ns after a clk_sel change, so the core clock must run on the
  // selected side by then
  localparam real RESUME_NS = 30.0;
  localparam int RESUME_CYCLES = 8;

  string test_name = "";
  logic sweep = 1'b0;
  int returns = 0;
  int returns_overlapped = 0;
  int returns_short = 0;
  int returns_stopped = 0;

  task automatic switch_back(input real width, input int point);
    logic home;
    logic on_home;
    logic resumed;
    string enables;
    string resume;
    real phase_a;
    real phase_b;
    string order;
    home = clk_sel;
    order = home ? "B to A to B" : "A to B to A";

    // phase point
    do begin
      @(posedge clk_b);
    end while ($realtime - last_rise_a >= BEAT_NS);
    #(point * CLOCK_B_NS / RETURN_PHASES);
    phase_a = ($realtime - last_rise_a) * 1000.0;
    phase_b = ($realtime - last_rise_b) * 1000.0;
    return_name = $sformatf("%s, back after %0.1f ns, %0.1f ps after a clk_b rise and %0.1f ps after a clk_a rise",
                            order, width, phase_b, phase_a);
    return_overlap = 1'b0;
    return_shortest = 1.0e9;
    returning = 1'b1;

    // pulse
    if (home) force bench.clk_sel = 1'b0;
    else force bench.clk_sel = 1'b1;
    #(width);
    if (home) force bench.clk_sel = 1'b1;
    else force bench.clk_sel = 1'b0;
    release bench.clk_sel;

    // core clock on the home side
    #(RESUME_NS);
    resumed = 1'b1;
    repeat (RESUME_CYCLES) begin
      if (home) @(posedge clk_b);
      else @(posedge clk_a);
      #0.01;
      on_home = home ? en_b === 1'b1 && en_a === 1'b0 : en_a === 1'b1 && en_b === 1'b0;
      if (resumed && (clk_core !== 1'b1 || !on_home)) begin
        fail($sformatf("core clock %b, en_a %b, en_b %b %0.0f ns after the return", clk_core, en_a, en_b, RESUME_NS));
        resumed = 1'b0;
      end
      if (home) @(negedge clk_b);
      else @(negedge clk_a);
      #0.01;
      if (resumed && clk_core !== 1'b0) begin
        fail($sformatf("core clock high in the low phase of its clock %0.0f ns after the return", RESUME_NS));
        resumed = 1'b0;
      end
    end

    returns++;
    if (return_overlap) returns_overlapped++;
    if (return_shortest < PHASE_LIMIT_PS) returns_short++;
    if (!resumed) returns_stopped++;
    enables = "enables apart";
    resume = "";
    if (return_overlap) enables = "both enables high";
    if (!resumed) resume = ", core clock not back on its side";
    $display("clock_switch: return %s: %s, shortest phase %0.1f ps%s", return_name, enables, return_shortest, resume);
    returning = 1'b0;
  endtask

  initial begin
    int wait_index;
    void'($value$plusargs("test=%s", test_name));
    if (test_name == "switch_back") begin
      wait_index = -1;
      foreach (RETURN_WIDTHS_NS[w]) begin
        wait (bench.command_opcode == WAIT_OPCODE && bench.command_index != wait_index);
        wait_index = bench.command_index;
        for (int point = 0; point < RETURN_PHASES; point++) begin
          switch_back(RETURN_WIDTHS_NS[w], point);
        end
        if (bench.command_opcode != WAIT_OPCODE || bench.command_index != wait_index) begin
          fail($sformatf("the returns after %0.1f ns outlasted their WAIT", RETURN_WIDTHS_NS[w]));
        end
      end
      sweep = 1'b1;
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
    if (test_name == "switch_back") begin
      $display("clock_switch: %0d returns, %0d with both enables high, %0d with a phase under %0.0f ps, %0d with the core clock not back",
               returns, returns_overlapped, returns_short, PHASE_LIMIT_PS, returns_stopped);
      if (!sweep) begin
        fail($sformatf("%0d of %0d returns made", returns, RETURN_PHASES * $size(RETURN_WIDTHS_NS)));
      end
    end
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
