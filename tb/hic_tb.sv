`timescale 1ns/1ps

module hic_tb;

  // command opcodes
  localparam int WRITE = 'h01;
  localparam int READ = 'h02;
  localparam int WRITE_ERROR = 'h03;
  localparam int READ_ERROR = 'h04;
  localparam int STREAM = 'h05;
  localparam int WAIT_STREAM = 'h06;
  localparam int DRAIN = 'h07;
  localparam int RESET_CORE = 'h08;
  localparam int RESET_AHB = 'h09;
  localparam int RESET_BOTH = 'h0A;
  localparam int SWITCH = 'h0B;
  localparam int WAIT = 'h0C;
  localparam int FIGURES = 'h0D;
  localparam int END = 'h0E;
  localparam int SIZE_ERROR = 'h0F;
  localparam int SWITCH_RESET_AHB = 'h10;
  localparam int SHADOW_EXPECT = 'h11;
  localparam int BACKPRESSURE = 'h12;
  localparam int OUTPUT_HOLD = 'h13;
  localparam int RESET_WRITE = 'h14;
  localparam int READ_EITHER = 'h15;
  localparam int POLL = 'h16;
  localparam int WRITE_AIMED = 'h17;

  // register map
  localparam int unsigned ID_ADDRESS = 'h000;
  localparam int unsigned CTRL_ADDRESS = 'h004;
  localparam int unsigned STATUS_ADDRESS = 'h008;
  localparam int unsigned EQ_COEF_ADDRESS = 'h200;
  localparam int SHADOW_BIT = 2;

  // SHADOW writes aimed at the switch point
  localparam int AIM_FIRST_NEW = 1;
  localparam int AIM_LAST_OLD = 2;

  // what a core reset meets
  localparam int RESET_READS_ID = 0;
  localparam int RESET_WRITES = 1;
  localparam int RESET_WAITS = 2;

  // timing of the block and its neighbors
  localparam real CLOCK_B_NS = 1.0173;
  localparam real HCLK_NS = 5.0;
  localparam real CORE_RESET_NS = 20.0;
  localparam real AHB_RESET_NS = 15.0;
  localparam real CORE_RELEASE_NS = 14.6;
  localparam int AHB_RESET_OFFSET = 2;
  localparam int LATENCY_LIMIT = 5;
  localparam int SLOT_CYCLES = 5;
  localparam int LEAD_LIMIT = 512;
  localparam int OUTPUT_BUFFER_DEPTH = 2;
  localparam int QUIET_CYCLES = 3;
  localparam int SWITCH_QUIET_FROM = 7;
  localparam int SWITCH_QUIET_UNTIL = 16;
  localparam int EQUALIZER_CYCLES = 15;
  localparam real EDGE_MARGIN_NS = 0.02;
  localparam real REQUEST_AFTER_ADDRESS_NS = HCLK_NS;
  localparam real SHADOW_EDGE_NS = 0.01;

  // bench limits
  localparam int SETTLE_CYCLES = 20;
  localparam int SWITCH_CYCLES = 40;
  localparam int DRAIN_CYCLES = 500;
  localparam int WATCHDOG_CYCLES = 5000;
  localparam int AHB_TIMEOUT_CYCLES = 200;
  localparam real TIME_LIMIT_NS = 2000000.0;
  localparam int FAILURE_LIMIT = 5;
  localparam int AIM_EDGES = 16;
  localparam int POLL_READ_LIMIT = 40;
  localparam int POLL_GROUPS = 4;
  localparam real AIM_MARGIN_NS = 0.1;
  localparam int AIM_CYCLES = 600;
  localparam real RESET_AFTER_REQUEST_NS = 1.0;

  // ports
  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic clk_sel = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic [31:0] obs_tdata = '0;
  logic obs_tvalid = 1'b0;
  logic obs_tready;
  logic [31:0] rxi_tdata = '0;
  logic rxi_tvalid = 1'b0;
  logic rxi_tready;
  logic [31:0] rxo_tdata;
  logic rxo_tvalid;
  logic rxo_tready = 1'b0;
  logic hsel = 1'b0;
  logic [12:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic hready;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic scan_clk = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // the block is the only slave
  assign hready = hreadyout;

  hic dut (
    .clk_a     (clk_a),
    .clk_b     (clk_b),
    .clk_sel   (clk_sel),
    .hclk      (hclk),
    .rst_n     (rst_n),
    .hresetn   (hresetn),
    .obs_tdata (obs_tdata),
    .obs_tvalid(obs_tvalid),
    .obs_tready(obs_tready),
    .rxi_tdata (rxi_tdata),
    .rxi_tvalid(rxi_tvalid),
    .rxi_tready(rxi_tready),
    .rxo_tdata (rxo_tdata),
    .rxo_tvalid(rxo_tvalid),
    .rxo_tready(rxo_tready),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // run options
  string test_name = "";
  string case_directory = "";
  string mode_name = "a";
  string spacing_name = "fixed";
  real period_a = 0.8138;
  int backpressure = 0;
  int obs_lag = 0;
  int seed = 1;
  logic random_spacing = 1'b0;
  logic start_in_b = 1'b0;

  // case data
  int unsigned obs_words[$];
  int unsigned rx_words[$];
  int unsigned expect_words[$];
  int unsigned shadow_words[$];
  int unsigned command_words[$];

  // bench state
  int failures = 0;
  logic passed = 1'b0;
  int cycle = 0;
  int progress_cycle = 0;
  int command_index = 0;
  int command_opcode = 0;
  logic checks_on = 1'b0;
  int unsigned random_state = 32'h1234_5678;
  int unsigned scan_random_state = 32'h8765_4321;
  event cycle_event;
  real drive_time = -1.0;
  logic cycle_select = 1'b0;
  real edge_time = 0.0;
  real edge_period = 0.0;
  logic edge_select = 1'b0;
  real hclk_edge_time = 0.0;

  // set from outside, by a bench that forces clk_sel, while the core clock is off the clock counted here
  logic clock_moved = 1'b0;

  // stream job
  logic job_active = 1'b0;
  int job_rx_count = 0;
  int job_obs_count = 0;
  int job_extra = 0;
  int job_rx_offered = 0;
  int job_obs_offered = 0;
  int job_rx_done = 0;
  int job_obs_done = 0;
  logic job_hold_after = 1'b0;
  int rx_offer_cycles[];
  logic rx_offering = 1'b0;
  logic obs_offering = 1'b0;
  int rx_position = 0;
  int obs_position = 0;
  int next_rx_cycle = 0;
  int next_obs_cycle = 0;
  logic offer_in_reset = 1'b0;
  logic output_hold = 1'b0;
  logic command_hold = 1'b0;

  // shadow mode
  // each output takes expect.hex (bit 0 of its choice) or shadow.hex (bit 1). a SHADOW write applies from the first
  // RX handshake in a core cycle that starts after its request edge, and a cycle that starts within
  // SHADOW_EDGE_NS of that edge may take either, since the synchronizer may then take the request at either edge.
  logic shadow_loaded = 1'b0;
  logic shadow_value = 1'b0;
  logic shadow_pending = 1'b0;
  logic shadow_target = 1'b0;
  real shadow_request_time = -1.0;
  logic [1:0] output_choice[];
  int output_kept_from[];
  logic output_open[];
  int output_rx_cycle[];
  int shadow_writes_in_traffic[2] = '{0, 0};
  int shadow_last_old[2] = '{0, 0};
  int shadow_first_new[2] = '{0, 0};
  int shadow_kept = 0;
  int shadow_at_edge = 0;
  int shadow_full_writes = 0;

  // a write that hresetn ended may or may not take effect, and the next read of CTRL tells which. from its
  // request edge until that read each output may take either value, switching once at most.
  logic shadow_open = 1'b0;
  logic shadow_open_target = 1'b0;
  real shadow_open_time = -1.0;
  logic shadow_open_switched = 1'b0;
  int shadow_open_writes = 0;
  int shadow_open_effective = 0;
  int shadow_open_outputs = 0;

  // coefficient writes aimed at a cycle of a slot
  // writes.hex gives, for each aimed write, the outputs of its window for every sample k from which the write may
  // apply whole. Each output of the window removes the candidates that it does not match, and the write's own
  // timing removes those before the first sample that can have used it and after the first that must have.
  logic aimed_loaded = 1'b0;
  int unsigned aimed_words[$];
  int aimed_first_sample[$];
  int aimed_candidates[$];
  int aimed_first_output[$];
  int aimed_length[$];
  int aimed_position[$];
  logic [63:0] aimed_left[$];
  logic aimed_failed[$];
  int aimed_sample[$];
  int aimed_slot_cycle[$];
  int aimed_next = 0;
  int output_event[];
  int aimed_count[2][SLOT_CYCLES];

  // STATUS polls, by group; a read's offset is its core cycle less the cycle of the aimed handshake
  int poll_busy_last[POLL_GROUPS];
  int poll_done_first[POLL_GROUPS];
  int poll_count[POLL_GROUPS];
  int poll_reads[POLL_GROUPS];

  // output checking
  int expect_index = 0;
  int outputs_due = 0;
  int pending_cycles[$];
  logic pending_clean[$];
  logic head_seen = 1'b0;
  int last_ready_low_cycle = 0;
  int rx_since_reset = 0;
  int obs_since_reset = 0;
  int last_rx_cycle = 0;
  int last_obs_cycle = 0;
  int job_first_rx_cycle = -1;
  int job_first_obs_cycle = -1;
  int last_stream_cycle = 0;
  int last_rxi_ready_cycle = -100;
  int last_obs_ready_cycle = -100;
  logic last_rxi_ready_select = 1'b0;
  logic last_obs_ready_select = 1'b0;
  int quiet_until_cycle = -1;
  int switch_cycle = -100;
  int clock_moved_cycle = -100;
  int outputs_checked = 0;
  int ahb_accesses = 0;
  real release_time = -1.0;
  logic first_ready_due = 1'b0;
  int first_obs_ready_cycle = -1;
  int first_rxi_ready_cycle = -1;
  int ahb_reset_edges = 0;

  // figures
  logic window_open = 1'b0;
  logic window_done = 1'b0;
  logic interval_open = 1'b0;
  longint interval_sum[2] = '{0, 0};
  int interval_count[2] = '{0, 0};
  int latency_max = 0;
  int latency_count = 0;

  // values of the last cycle, taken after every driver has settled
  int sampled_cycle = 0;
  real sampled_time = 0.0;
  logic sampled_checks_on = 1'b0;
  logic sampled_rst_n = 1'b1;
  logic sampled_select = 1'b0;
  logic sampled_clock_moved = 1'b0;
  logic sampled_offer_in_reset = 1'b0;
  logic driving_offer_in_reset = 1'b0;
  logic sampled_obs_tvalid = 1'b0;
  logic sampled_obs_tready = 1'b0;
  logic sampled_rxi_tvalid = 1'b0;
  logic sampled_rxi_tready = 1'b0;
  logic sampled_rxo_tvalid = 1'b0;
  logic sampled_rxo_tready = 1'b0;
  logic [31:0] sampled_rxo_tdata = '0;
  logic [15:0] sampled_scan_out = '0;
  logic previous_rst_n = 1'b1;
  logic previous_rxo_tvalid = 1'b0;
  logic previous_rxo_tready = 1'b0;
  logic [31:0] previous_rxo_tdata = '0;

  // ahb master
  logic ahb_abort = 1'b0;
  real ahb_start_time = -1.0;
  real ahb_end_time = -1.0;
  logic ahb_address_done = 1'b0;
  real ahb_address_time = -1.0;
  logic ahb_after_reset = 1'b1;

  function automatic void fail(input string message);
    $display("BENCH FAIL cycle %0d, %0.3f ns, command %0d: %s", cycle, $realtime, command_index, message);
    failures++;
    if (failures >= FAILURE_LIMIT) begin
      $display("BENCH FAIL stopped after %0d failures", failures);
      $finish;
    end
  endfunction

  function automatic void stop(input string message);
    $display("BENCH FAIL cycle %0d, %0.3f ns, command %0d: %s", cycle, $realtime, command_index, message);
    $finish;
  endfunction

  function automatic void check_bus_reset(input string when);
    if (hreadyout !== 1'b1) begin
      fail($sformatf("hreadyout %b %s", hreadyout, when));
    end
    if (hresp !== 1'b0) begin
      fail($sformatf("hresp %b %s", hresp, when));
    end
  endfunction

  // xorshift, so that the timing pattern depends on the seed alone
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // scan_in has its own sequence, so that the stream and bus timing stay as they were
  function automatic int unsigned next_scan_random();
    scan_random_state ^= scan_random_state << 13;
    scan_random_state ^= scan_random_state >> 17;
    scan_random_state ^= scan_random_state << 5;
    return scan_random_state;
  endfunction

  function automatic int spacing();
    if (random_spacing) begin
      return SLOT_CYCLES + int'(next_random() % 4);
    end
    return clk_sel ? 8 : SLOT_CYCLES;
  endfunction

  task automatic load_words(input string name, output int unsigned words[$]);
    string path;
    int file;
    int unsigned count;
    int unsigned value;
    path = {case_directory, "/", name};
    file = $fopen(path, "r");
    if (file == 0) begin
      stop($sformatf("cannot open %s", path));
    end
    if ($fscanf(file, "%h", count) != 1) begin
      stop($sformatf("%s has no word count", path));
    end
    for (int i = 0; i < int'(count); i++) begin
      if ($fscanf(file, "%h", value) != 1) begin
        stop($sformatf("%s ends after %0d of %0d words", path, i, count));
      end
      words.push_back(value);
    end
    $fclose(file);
  endtask

  // run options
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      stop("no +test=NAME given");
    end
    void'($value$plusargs("mode=%s", mode_name));
    void'($value$plusargs("spacing=%s", spacing_name));
    void'($value$plusargs("backpressure=%d", backpressure));
    void'($value$plusargs("obs_lag=%d", obs_lag));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_a));
    if (mode_name != "a" && mode_name != "b") begin
      stop($sformatf("+mode=%s is neither a nor b", mode_name));
    end
    if (spacing_name != "fixed" && spacing_name != "random") begin
      stop($sformatf("+spacing=%s is neither fixed nor random", spacing_name));
    end
    if (backpressure < 0 || backpressure > 90 || obs_lag < 0 || obs_lag > 8 || period_a <= 0.2) begin
      stop("timing option out of range");
    end
    start_in_b = mode_name == "b";
    random_spacing = spacing_name == "random";
    clk_sel = start_in_b;
    random_state = 32'h9E37_79B9 ^ seed;
    if (random_state == 0) begin
      random_state = 32'h1234_5678;
    end
    scan_random_state = 32'h7F4A_7C15 ^ seed;
    if (scan_random_state == 0) begin
      scan_random_state = 32'h8765_4321;
    end
    case_directory = {"tests/cases/", test_name};
    $display("hic_tb: test %s, mode %s, spacing %s, backpressure %0d%%, obs_lag %0d, seed %0d, clk_a period %0.4f ns",
             test_name, mode_name, spacing_name, backpressure, obs_lag, seed, period_a);
  end

  // clocks
  initial begin
    #0.001;
    forever begin
      #(period_a / 2.0) clk_a = ~clk_a;
    end
  end

  // clk_b starts at an offset that is no multiple of either period, since the two clocks are asynchronous
  initial begin
    #0.3127;
    forever begin
      #(CLOCK_B_NS / 2.0) clk_b = ~clk_b;
    end
  end

  initial begin
    #1.1;
    forever begin
      #(HCLK_NS / 2.0) hclk = ~hclk;
    end
  end

  initial begin
    #(TIME_LIMIT_NS);
    stop("watchdog: simulation time limit reached");
  end

  // bus levels during hresetn
  // the AHB-Lite reset rule holds from the moment hresetn falls, before any HCLK edge has cleared the slave's
  // flops, so the levels are checked just after the fall as well as at the sample point of every HCLK cycle.
  initial begin
    forever begin
      @(negedge hresetn);
      #0.01;
      if (checks_on) begin
        check_bus_reset("as hresetn falls");
      end
    end
  end

  initial begin
    forever begin
      @(posedge hclk);
      hclk_edge_time = $realtime;
      ahb_reset_edges = hresetn ? 0 : ahb_reset_edges + 1;
      #2.2;
      if (checks_on && !hresetn) begin
        check_bus_reset(ahb_reset_edges == 0 ? "in the HCLK cycle in which hresetn fell"
                        : $sformatf("after HCLK edge %0d of hresetn", ahb_reset_edges));
      end
    end
  end

  // cycle process: one pass per edge of the selected clock
  initial begin
    #0.002;
    forever begin
      cycle_select = clk_sel;
      if (cycle_select) begin
        @(posedge clk_b);
      end else begin
        @(posedge clk_a);
      end
      if (cycle_select == edge_select && edge_time > 0.0) begin
        edge_period = $realtime - edge_time;
      end
      edge_select = cycle_select;
      edge_time = $realtime;
      cycle++;
      #0.05;
      if (sampled_checks_on) begin
        check_cycle();
      end
      drive_cycle();
      if (cycle - progress_cycle > WATCHDOG_CYCLES) begin
        stop($sformatf("watchdog: no progress for %0d cycles in command %0d (opcode %0d); RX %0d of %0d and observation %0d of %0d accepted, %0d outputs due, %0d taken",
                       WATCHDOG_CYCLES, command_index, command_opcode, job_rx_done, job_rx_count,
                       job_obs_done, job_obs_count, outputs_due, expect_index));
      end
      drive_time = $realtime;
      -> cycle_event;
      #0.05;
      sample_cycle();
    end
  end

  function automatic void sample_cycle();
    sampled_cycle = cycle;
    sampled_time = $realtime;
    sampled_checks_on = checks_on;
    sampled_rst_n = rst_n;
    sampled_select = cycle_select;
    sampled_clock_moved = clock_moved;
    clock_moved = 1'b0;
    sampled_offer_in_reset = driving_offer_in_reset;
    sampled_obs_tvalid = obs_tvalid;
    sampled_obs_tready = obs_tready;
    sampled_rxi_tvalid = rxi_tvalid;
    sampled_rxi_tready = rxi_tready;
    sampled_rxo_tvalid = rxo_tvalid;
    sampled_rxo_tready = rxo_tready;
    sampled_rxo_tdata = rxo_tdata;
    sampled_scan_out = scan_out;
  endfunction

  function automatic void check_cycle();
    int c;
    logic obs_handshake;
    logic rx_handshake;
    logic output_handshake;
    logic handover;
    real cycle_start;
    real cycle_end;
    logic at_edge;
    int boundary;
    c = sampled_cycle;
    cycle_start = sampled_time - 0.1;
    cycle_end = $realtime - 0.05;

    // SHADOW write taking effect
    // outputs still in the buffer when the first new cycle begins, and taken from its s + 3 on, have waited there
    // while the register changed
    at_edge = 1'b0;
    boundary = 0;
    if (shadow_pending && shadow_request_time >= 0.0) begin
      if (cycle_start > shadow_request_time + SHADOW_EDGE_NS) begin
        shadow_value = shadow_target;
        shadow_pending = 1'b0;
        boundary = 2;
        for (int i = expect_index; i < outputs_due && i < output_kept_from.size(); i++) begin
          output_kept_from[i] = c + 3;
        end
        if (command_hold) begin
          if (outputs_due - expect_index < OUTPUT_BUFFER_DEPTH) begin
            fail($sformatf("SHADOW write with rxo_tready held: %0d outputs waiting as it applies, so the buffer is not full",
                           outputs_due - expect_index));
          end
          shadow_full_writes++;
        end
      end else if (cycle_start >= shadow_request_time - SHADOW_EDGE_NS) begin
        at_edge = 1'b1;
      end else if (cycle_end > shadow_request_time + SHADOW_EDGE_NS) begin
        boundary = 1;
      end
    end
    obs_handshake = sampled_obs_tvalid && sampled_obs_tready;
    rx_handshake = sampled_rxi_tvalid && sampled_rxi_tready;
    output_handshake = sampled_rxo_tvalid && sampled_rxo_tready;

    // handshakes gated in reset
    if (!sampled_rst_n) begin
      if (sampled_obs_tready || sampled_rxi_tready || sampled_rxo_tvalid) begin
        fail($sformatf("obs_tready %b, rxi_tready %b, rxo_tvalid %b while rst_n is low",
                       sampled_obs_tready, sampled_rxi_tready, sampled_rxo_tvalid));
      end
    end else if (c <= quiet_until_cycle && (sampled_obs_tready || sampled_rxi_tready)) begin
      fail($sformatf("obs_tready %b, rxi_tready %b within %0d cycles of rst_n rising",
                     sampled_obs_tready, sampled_rxi_tready, QUIET_CYCLES));
    end

    // both ready registers are cleared by the reset and restart in the same cycle, within the release time
    if (!sampled_rst_n) begin
      first_ready_due = 1'b1;
      first_obs_ready_cycle = -1;
      first_rxi_ready_cycle = -1;
    end else if (first_ready_due) begin
      if (sampled_obs_tready && first_obs_ready_cycle < 0) begin
        first_obs_ready_cycle = c;
      end
      if (sampled_rxi_tready && first_rxi_ready_cycle < 0) begin
        first_rxi_ready_cycle = c;
      end
      if ((sampled_obs_tready || sampled_rxi_tready) && sampled_time - 0.1 > release_time + CORE_RELEASE_NS) begin
        fail($sformatf("first ready in a cycle from %0.3f ns after rst_n rose", sampled_time - 0.1 - release_time));
      end
      if (first_obs_ready_cycle >= 0 && first_rxi_ready_cycle >= 0) begin
        if (first_obs_ready_cycle != first_rxi_ready_cycle) begin
          fail($sformatf("after the core reset obs_tready rose in cycle %0d and rxi_tready in cycle %0d",
                         first_obs_ready_cycle, first_rxi_ready_cycle));
        end
        first_ready_due = 1'b0;
      end
    end

    if (sampled_scan_out != 16'h0000) begin
      fail($sformatf("scan_out %04h while scan_mode is 0", sampled_scan_out));
    end

    // clock switch hold, from the latest cycle in which the core can have seen clk_sel
    if (c >= switch_cycle + SWITCH_QUIET_FROM && c <= switch_cycle + SWITCH_QUIET_UNTIL
        && (sampled_obs_tready || sampled_rxi_tready)) begin
      fail($sformatf("obs_tready %b, rxi_tready %b in cycle %0d after the clk_sel change",
                     sampled_obs_tready, sampled_rxi_tready, c - switch_cycle));
    end
    if (!sampled_rst_n || sampled_offer_in_reset) begin
      if (obs_handshake || rx_handshake || output_handshake) begin
        fail("a stream transfer completed during a core reset");
      end
      obs_handshake = 1'b0;
      rx_handshake = 1'b0;
      output_handshake = 1'b0;
    end

    // ready spacing and observation lead
    // the core runs on the old clock for a few cycles after a switch, so cycles of two clocks are not compared.
    // until the core can have seen the change, its readies follow the old clock but are sampled on the new one.
    // a clk_sel pulse can also stop or move the core clock without the core seeing it, and one core cycle then
    // spans two cycles here, so no pair of cycles is compared across a cycle in which the core clock moved.
    if (sampled_clock_moved) begin
      clock_moved_cycle = c;
    end
    handover = c > switch_cycle && c < switch_cycle + SWITCH_QUIET_FROM;
    if (sampled_rxi_tready) begin
      if (c - last_rxi_ready_cycle < SLOT_CYCLES && last_rxi_ready_select == sampled_select && !handover
          && clock_moved_cycle <= last_rxi_ready_cycle) begin
        fail($sformatf("rxi_tready high in cycles %0d and %0d", last_rxi_ready_cycle, c));
      end
      last_rxi_ready_cycle = c;
      last_rxi_ready_select = sampled_select;
    end
    if (sampled_obs_tready) begin
      if (c - last_obs_ready_cycle < SLOT_CYCLES && last_obs_ready_select == sampled_select && !handover
          && clock_moved_cycle <= last_obs_ready_cycle) begin
        fail($sformatf("obs_tready high in cycles %0d and %0d", last_obs_ready_cycle, c));
      end
      last_obs_ready_cycle = c;
      last_obs_ready_select = sampled_select;
      if (obs_since_reset - rx_since_reset >= LEAD_LIMIT) begin
        fail($sformatf("obs_tready high with the observation %0d samples ahead", obs_since_reset - rx_since_reset));
      end
    end

    // output valid held until taken
    if (previous_rxo_tvalid && !previous_rxo_tready && previous_rst_n && sampled_rst_n) begin
      if (!sampled_rxo_tvalid) begin
        fail($sformatf("rxo_tvalid fell before output %0d was taken", expect_index));
      end else if (sampled_rxo_tdata != previous_rxo_tdata) begin
        fail($sformatf("rxo_tdata changed from %08h to %08h before output %0d was taken",
                       previous_rxo_tdata, sampled_rxo_tdata, expect_index));
      end
    end
    previous_rst_n = sampled_rst_n;
    previous_rxo_tvalid = sampled_rxo_tvalid;
    previous_rxo_tready = sampled_rxo_tready;
    previous_rxo_tdata = sampled_rxo_tdata;

    // output latency
    if (sampled_rst_n && !sampled_offer_in_reset && sampled_rxo_tvalid && !head_seen) begin
      if (pending_cycles.size() == 0) begin
        fail($sformatf("rxo_tvalid high with %08h and no RX sample waiting for its output", sampled_rxo_tdata));
      end else begin
        int rx_cycle;
        logic clean;
        int latency;
        rx_cycle = pending_cycles.pop_front();
        clean = pending_clean.pop_front();
        latency = c - rx_cycle;
        if (clean && last_ready_low_cycle < rx_cycle) begin
          if (latency > LATENCY_LIMIT) begin
            fail($sformatf("output %0d appeared %0d cycles after its RX handshake", expect_index, latency));
          end
          if (window_open) begin
            latency_count++;
            if (latency > latency_max) begin
              latency_max = latency;
            end
          end
        end
      end
      head_seen = 1'b1;
    end
    if (!sampled_rxo_tready) begin
      last_ready_low_cycle = c;
    end

    // output data
    if (output_handshake) begin
      if (expect_index >= outputs_due) begin
        fail($sformatf("output %08h taken with no RX sample waiting for it", sampled_rxo_tdata));
      end else if (expect_index >= expect_words.size()) begin
        fail($sformatf("output %0d is beyond the %0d expected words", expect_index, expect_words.size()));
      end else begin
        check_output(expect_index, sampled_rxo_tdata, c);
      end
      expect_index++;
      outputs_checked++;
      head_seen = 1'b0;
      progress_cycle = cycle;
    end

    // accepted inputs
    if (obs_handshake) begin
      if (job_obs_done == 0) begin
        job_first_obs_cycle = c;
      end
      last_obs_cycle = c;
      obs_position++;
      job_obs_done++;
      obs_offering = 1'b0;
      obs_since_reset++;
      last_stream_cycle = c;
      progress_cycle = cycle;
    end
    if (rx_handshake) begin
      if (job_rx_done == 0) begin
        job_first_rx_cycle = c;
      end
      rx_position++;
      job_rx_done++;
      rx_offering = 1'b0;
      rx_since_reset++;
      pending_cycles.push_back(c);
      pending_clean.push_back(expect_index == outputs_due);
      if (outputs_due < output_choice.size()) begin
        output_rx_cycle[outputs_due] = c;
        if (at_edge) begin
          output_choice[outputs_due] = 2'b11;
          shadow_at_edge++;
        end else if (shadow_open && shadow_open_time >= 0.0 && cycle_start > shadow_open_time - SHADOW_EDGE_NS) begin
          output_choice[outputs_due] = 2'b11;
          output_open[outputs_due] = 1'b1;
        end else begin
          output_choice[outputs_due] = shadow_value ? 2'b10 : 2'b01;
        end
        if (boundary == 1) begin
          shadow_last_old[sampled_select]++;
        end else if (boundary == 2) begin
          shadow_first_new[sampled_select]++;
        end
      end
      outputs_due++;
      if (window_open && interval_open) begin
        interval_sum[sampled_select] += longint'(c) - longint'(last_rx_cycle);
        interval_count[sampled_select]++;
      end
      interval_open = 1'b1;
      last_rx_cycle = c;
      last_stream_cycle = c;
      if (job_rx_done == job_rx_count && job_hold_after) begin
        output_hold = 1'b1;
      end
      progress_cycle = cycle;
    end
    if (job_active && job_rx_done == job_rx_count && job_obs_done == job_obs_count) begin
      job_active = 1'b0;
    end
  endfunction

  function automatic void check_output(input int index, input logic [31:0] data, input int c);
    logic [1:0] choice;
    logic cleaned;
    logic raw;
    if (index < output_event.size() && output_event[index] >= 0) begin
      check_aimed(output_event[index], index, data);
      return;
    end
    choice = index < output_choice.size() ? output_choice[index] : 2'b01;
    if (choice[1] && !shadow_loaded) begin
      fail($sformatf("rxo sample %0d taken with SHADOW at 1, and the case has no shadow.hex", index));
      return;
    end
    cleaned = choice[0] && data == expect_words[index];
    raw = choice[1] && data == shadow_words[index];
    case (choice)
      2'b01: if (!cleaned) begin
        fail($sformatf("rxo sample %0d (RX handshake in cycle %0d): got %08h, expected %08h",
                       index, output_rx_cycle[index], data, expect_words[index]));
      end
      2'b10: if (!raw) begin
        fail($sformatf("rxo sample %0d (RX handshake in cycle %0d) with SHADOW at 1: got %08h, expected %08h",
                       index, output_rx_cycle[index], data, shadow_words[index]));
      end
      default: begin
        if (!cleaned && !raw) begin
          fail($sformatf("rxo sample %0d (RX handshake in cycle %0d) at a SHADOW write: got %08h, expected %08h or %08h",
                         index, output_rx_cycle[index], data, expect_words[index], shadow_words[index]));
        end else if (output_open[index]) begin
          shadow_open_outputs++;
          if (cleaned != raw && raw == shadow_open_target) begin
            shadow_open_switched = 1'b1;
          end else if (cleaned != raw && shadow_open_switched) begin
            fail($sformatf("rxo sample %0d took the old SHADOW value after an earlier one took the value of the write that hresetn ended",
                           index));
          end
        end
      end
    endcase
    if (choice != 2'b11 && output_kept_from[index] > 0 && c >= output_kept_from[index]) begin
      shadow_kept++;
    end
  endfunction

  function automatic int unsigned aimed_word(input int e, input int k, input int index);
    return aimed_words[aimed_position[e] + k * aimed_length[e] + index - aimed_first_output[e]];
  endfunction

  // the first candidate applies the write from the earliest sample, so its window holds the new value throughout
  function automatic void check_aimed(input int e, input int index, input logic [31:0] data);
    logic [63:0] left;
    int matched;
    if (aimed_failed[e]) begin
      return;
    end
    left = '0;
    matched = -1;
    for (int k = 0; k < aimed_candidates[e]; k++) begin
      if (aimed_word(e, k, index) == data) begin
        left[k] = aimed_left[e][k];
        if (matched < 0) begin
          matched = k;
        end
      end
    end
    aimed_left[e] = left;
    if (left == '0) begin
      aimed_failed[e] = 1'b1;
      if (matched < 0) begin
        fail($sformatf("rxo sample %0d after aimed write %0d (effect at the end of cycle s + %0d of sample %0d): got %08h, which no whole application of the write gives (%08h with the new value throughout, %08h with the old)",
                       index, e, aimed_slot_cycle[e], aimed_sample[e], data, aimed_word(e, 0, index),
                       aimed_word(e, aimed_candidates[e] - 1, index)));
      end else begin
        fail($sformatf("rxo sample %0d after aimed write %0d (effect at the end of cycle s + %0d of sample %0d): got %08h, which fits no application sample that the earlier outputs and the write's timing leave",
                       index, e, aimed_slot_cycle[e], aimed_sample[e], data));
      end
    end
  endfunction

  // a canceller coefficient read by the slot of RX sample n - 2 forms est(n), and an equalizer tap forms y(t) within
  // 15 cycles of the handshake of observation sample t
  function automatic void aimed_timing(input int e, input logic equalizer, input int started_rx, input int started_obs,
                                       input int ended_rx, input int ended_obs);
    int first;
    int last;
    int sample;
    if (equalizer) begin
      first = started_obs - (EQUALIZER_CYCLES / SLOT_CYCLES);
      last = ended_obs;
    end else begin
      first = started_rx + 1;
      last = ended_rx + 2;
    end
    if (first < aimed_first_sample[e] || last > aimed_first_sample[e] + aimed_candidates[e] - 1) begin
      fail($sformatf("aimed write %0d may apply from sample %0d to %0d, and the case gives candidates from %0d to %0d",
                     e, first, last, aimed_first_sample[e], aimed_first_sample[e] + aimed_candidates[e] - 1));
    end
    for (int k = 0; k < aimed_candidates[e]; k++) begin
      sample = aimed_first_sample[e] + k;
      if (sample < first || sample > last) begin
        aimed_left[e][k] = 1'b0;
      end
    end
    if (aimed_left[e] == '0 && !aimed_failed[e]) begin
      aimed_failed[e] = 1'b1;
      fail($sformatf("aimed write %0d: the outputs fit no application sample from %0d to %0d", e, first, last));
    end
  endfunction

  // the first access after a reset may raise its request one HCLK cycle late, so no case changes SHADOW there
  function automatic void shadow_write_start(input logic value, input logic in_traffic);
    if (shadow_open) begin
      stop("CTRL written before the read that shows whether a write ended by hresetn took effect");
    end
    if (ahb_after_reset && value != shadow_value) begin
      stop("SHADOW written in the first access after a reset");
    end
    if (shadow_pending) begin
      shadow_value = shadow_target;
      shadow_pending = 1'b0;
    end
    if (value == shadow_value) begin
      return;
    end
    shadow_target = value;
    shadow_pending = 1'b1;
    shadow_request_time = -1.0;
    if (in_traffic) begin
      shadow_writes_in_traffic[cycle_select]++;
    end
  endfunction

  function automatic void shadow_open_start(input logic value);
    if (shadow_pending || shadow_open || value == shadow_value) begin
      stop("a CTRL write that hresetn ends must change SHADOW, with no other write of it unresolved");
    end
    shadow_open = 1'b1;
    shadow_open_target = value;
    shadow_open_time = -1.0;
    shadow_open_switched = 1'b0;
    shadow_open_writes++;
  endfunction

  // the read after a write that hresetn ended; a write whose address phase it cut short never reached the block
  function automatic void shadow_open_resolve(input logic value);
    shadow_open = 1'b0;
    if (shadow_open_time < 0.0) begin
      if (value != shadow_value) begin
        fail("SHADOW changed by a write whose address phase hresetn cut short");
      end
    end else if (value == shadow_open_target) begin
      shadow_value = value;
      shadow_open_effective++;
    end else begin
      if (shadow_open_switched) begin
        fail("SHADOW reads back its old value, but an output took the value of the write that hresetn ended");
      end
      for (int i = expect_index; i < outputs_due && i < output_open.size(); i++) begin
        if (output_open[i]) begin
          output_choice[i] = shadow_value ? 2'b10 : 2'b01;
          output_open[i] = 1'b0;
        end
      end
    end
  endfunction

  // the address phase of a CTRL write has ended, and its request follows one HCLK cycle later
  function automatic void shadow_address_phase();
    if (shadow_pending && shadow_request_time < 0.0) begin
      shadow_request_time = $realtime + REQUEST_AFTER_ADDRESS_NS;
    end
    if (shadow_open && shadow_open_time < 0.0) begin
      shadow_open_time = $realtime + REQUEST_AFTER_ADDRESS_NS;
    end
  endfunction

  // observation samples of the command that must be in before RX sample i is offered
  function automatic int obs_needed(input int i);
    int needed;
    needed = i + job_extra - 1;
    if (needed < 0) begin
      return 0;
    end
    return needed < job_obs_count ? needed : job_obs_count;
  endfunction

  function automatic logic obs_due();
    int j;
    j = job_obs_offered;
    if (j < job_extra) begin
      return cycle >= next_obs_cycle;
    end
    j = j - job_extra;
    return j < job_rx_offered && cycle >= rx_offer_cycles[j] + obs_lag;
  endfunction

  function automatic void drive_cycle();
    driving_offer_in_reset = offer_in_reset;
    if (offer_in_reset) begin
      rxi_tvalid = 1'b1;
      rxi_tdata = rx_position < rx_words.size() ? rx_words[rx_position] : next_random();
      obs_tvalid = 1'b1;
      obs_tdata = obs_position < obs_words.size() ? obs_words[obs_position] : next_random();
    end else begin
      if (job_active && !rx_offering && job_rx_offered < job_rx_count && cycle >= next_rx_cycle
          && job_obs_done >= obs_needed(job_rx_offered)) begin
        if (rx_position >= rx_words.size()) begin
          stop($sformatf("rx.hex holds %0d samples and the commands need more", rx_words.size()));
        end
        rx_offering = 1'b1;
        rx_offer_cycles[job_rx_offered] = cycle;
        next_rx_cycle = cycle + spacing();
        job_rx_offered++;
      end
      if (job_active && !obs_offering && job_obs_offered < job_obs_count && obs_due()) begin
        if (obs_position >= obs_words.size()) begin
          stop($sformatf("obs.hex holds %0d samples and the commands need more", obs_words.size()));
        end
        obs_offering = 1'b1;
        job_obs_offered++;
        next_obs_cycle = cycle + spacing();
      end
      rxi_tvalid = rx_offering;
      rxi_tdata = rx_offering ? rx_words[rx_position] : next_random();
      obs_tvalid = obs_offering;
      obs_tdata = obs_offering ? obs_words[obs_position] : next_random();
    end

    // scan_en deselects every scan input in the functional modes, so scan_in carries noise
    scan_in = !scan_en && !scan_mode ? 16'(next_scan_random()) : '0;

    if (output_hold || command_hold) begin
      rxo_tready = 1'b0;
    end else if (backpressure > 0) begin
      rxo_tready = int'(next_random() % 100) >= backpressure;
    end else begin
      rxo_tready = 1'b1;
    end
  endfunction

  task automatic next_cycle();
    @(cycle_event);
  endtask

  task automatic align_cycle();
    real now;
    now = $realtime;
    if (now - drive_time > 0.001 || now - drive_time < -0.001) begin
      next_cycle();
    end
  endtask

  task automatic wait_job();
    while (job_active) begin
      next_cycle();
    end
  endtask

  // the last slot's step and the last observation slot finish before a register access
  task automatic settle();
    wait_job();
    while (cycle < last_stream_cycle + SETTLE_CYCLES) begin
      next_cycle();
    end
  endtask

  // waits until a transfer started now would raise the bridge's request inside the cycle of a coming RX handshake
  // (AIM_LAST_OLD), or just before that cycle starts (AIM_FIRST_NEW). a sample is offered every spacing and taken
  // at the next high rxi_tready, which comes every 5 cycles while the block waits.
  task automatic aim_shadow_write(input int target);
    real request;
    real handshake_time;
    int step;
    int offer;
    int handshake;
    if (!job_active || random_spacing || backpressure != 0 || command_hold) begin
      stop("an aimed SHADOW write needs a stream in progress at fixed spacing and without backpressure");
    end
    align_cycle();
    for (int waited = 0; waited < AIM_CYCLES; waited++) begin
      request = hclk_edge_time + 2.0 * HCLK_NS + REQUEST_AFTER_ADDRESS_NS;
      if (hclk_edge_time + HCLK_NS <= $realtime) begin
        request += HCLK_NS;
      end
      step = spacing();
      for (int j = 0; j < 4; j++) begin
        offer = next_rx_cycle + j * step;
        handshake = last_rxi_ready_cycle + SLOT_CYCLES * ((offer - last_rxi_ready_cycle + SLOT_CYCLES - 1) / SLOT_CYCLES);
        handshake_time = edge_time + real'(handshake - cycle) * edge_period;
        if (offer > cycle + 1 && job_rx_offered + j < job_rx_count && edge_period > 0.0) begin
          if (target == AIM_FIRST_NEW && handshake_time - request > AIM_MARGIN_NS
              && handshake_time - request < edge_period - AIM_MARGIN_NS) begin
            return;
          end
          if (target == AIM_LAST_OLD && request - handshake_time > AIM_MARGIN_NS
              && request - handshake_time < edge_period - AIM_MARGIN_NS) begin
            return;
          end
        end
      end
      next_cycle();
    end
    stop($sformatf("aimed SHADOW write: no start found in %0d cycles", AIM_CYCLES));
  endtask

  task automatic drain();
    int start;
    wait_job();
    start = cycle;
    while (expect_index < outputs_due) begin
      if (cycle - start > DRAIN_CYCLES) begin
        stop($sformatf("drain: %0d outputs still missing after %0d cycles", outputs_due - expect_index, DRAIN_CYCLES));
      end
      next_cycle();
    end
  endtask

  task automatic start_job(input int rx_count, input int obs_count, input logic hold_after);
    job_rx_count = rx_count;
    job_obs_count = obs_count;
    job_extra = obs_count > rx_count ? obs_count - rx_count : 0;
    job_rx_offered = 0;
    job_obs_offered = 0;
    job_rx_done = 0;
    job_obs_done = 0;
    job_first_rx_cycle = -1;
    job_first_obs_cycle = -1;
    job_hold_after = hold_after;
    rx_offer_cycles = new[rx_count > 0 ? rx_count : 1];
    job_active = rx_count > 0 || obs_count > 0;
  endtask

  // the cycle that the first edge of the selected clock after time t starts, or -1 when an edge lies so near t
  // that a synchronizer may take either
  function automatic int cycle_after(input real t);
    int steps;
    real next_edge;
    if (edge_period <= 0.0) begin
      return -1;
    end
    steps = int'($floor((t - edge_time) / edge_period)) + 1;
    next_edge = edge_time + steps * edge_period;
    if (next_edge - t < EDGE_MARGIN_NS || t - (next_edge - edge_period) < EDGE_MARGIN_NS) begin
      return -1;
    end
    return cycle + steps;
  endfunction

  // the request edge ends the first data-phase cycle, two HCLK cycles after the address phase starts. A write takes
  // effect at the end of the second core cycle after the first core edge that follows it (cycles 2), and a read
  // takes the word held in the next cycle (cycles 3).
  function automatic int access_cycle(input real address_edge, input int cycles);
    int first;
    first = cycle_after(address_edge + 2.0 * HCLK_NS);
    return first < 0 ? -1 : first + cycles;
  endfunction

  // the first HCLK edge whose access cycle is no earlier than earliest and lies phase cycles after a cycle of the
  // slot grid through the cycle anchor
  task automatic aim_edge(input int cycles, input int anchor, input int phase, input int earliest,
                          output real address_edge, output int access);
    real next_edge;
    int found;
    next_edge = hclk_edge_time + HCLK_NS;
    while (next_edge < $realtime + 1.5) begin
      next_edge += HCLK_NS;
    end
    repeat (AIM_EDGES) begin
      found = access_cycle(next_edge, cycles);
      if (found >= earliest && ((found - anchor - phase) % SLOT_CYCLES + SLOT_CYCLES) % SLOT_CYCLES == 0) begin
        address_edge = next_edge;
        access = found;
        return;
      end
      next_edge += HCLK_NS;
    end
    stop($sformatf("aim: none of the next %0d HCLK edges reaches cycle %0d of the slot grid", AIM_EDGES, phase));
  endtask

  // single transfers; returns at a drive point of the cycle after the last data phase cycle
  task automatic ahb_access(input logic write, input int unsigned address, input int unsigned data,
                            input logic [2:0] size, output logic error, output int unsigned read_data);
    real now;
    logic ready_seen;
    logic error_first;
    int wait_cycles;
    error = 1'b0;
    read_data = 0;
    ahb_address_done = 1'b0;
    now = $realtime;
    if (now - ahb_start_time > 0.001 || now - ahb_start_time < -0.001) begin
      @(posedge hclk);
      #0.2;
    end

    // address phase
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address[12:0];
    hwrite = write;
    hsize = size;
    wait_cycles = 0;
    ready_seen = 1'b0;
    while (!ready_seen) begin
      #2.0;
      if (ahb_abort) begin
        return;
      end
      ready_seen = hready;
      @(posedge hclk);
      if (ready_seen) begin
        ahb_address_done = 1'b1;
        ahb_address_time = $realtime;
        if (write && address == CTRL_ADDRESS) begin
          shadow_address_phase();
        end
      end
      #0.2;
      if (ahb_abort) begin
        return;
      end
      wait_cycles++;
      if (wait_cycles > AHB_TIMEOUT_CYCLES) begin
        stop($sformatf("ahb: hready low for %0d cycles in the address phase of %03h", AHB_TIMEOUT_CYCLES, address));
      end
    end

    // data phase, with random address and control of an unselected next transfer
    ahb_unselected();
    hwdata = write ? data : next_random();
    error_first = 1'b0;
    wait_cycles = 0;
    forever begin
      #2.0;
      if (ahb_abort) begin
        return;
      end
      if (hreadyout) begin
        if (hresp && !error_first) begin
          fail($sformatf("ahb: ERROR for %03h without the first ERROR cycle", address));
        end
        if (!hresp && error_first) begin
          fail($sformatf("ahb: OKAY for %03h after a first ERROR cycle", address));
        end
        error = hresp;
        read_data = hrdata;
        break;
      end
      if (hresp) begin
        error_first = 1'b1;
      end else if (error_first) begin
        fail($sformatf("ahb: ERROR for %03h withdrawn while hreadyout is low", address));
      end
      @(posedge hclk);
      #0.2;
      if (ahb_abort) begin
        return;
      end
      wait_cycles++;
      if (wait_cycles > AHB_TIMEOUT_CYCLES) begin
        stop($sformatf("ahb: hreadyout low for %0d cycles in the data phase of %03h", AHB_TIMEOUT_CYCLES, address));
      end
    end
    @(posedge hclk);
    ahb_end_time = $realtime;
    ahb_after_reset = 1'b0;
    #0.2;
    ahb_idle();
    ahb_start_time = $realtime;
    ahb_accesses++;
    progress_cycle = cycle;
  endtask

  function automatic void ahb_unselected();
    hsel = 1'b0;
    htrans = 2'(next_random());
    haddr = 13'(next_random());
    hwrite = 1'(next_random());
    hsize = 3'(next_random());
  endfunction

  function automatic void ahb_idle();
    ahb_unselected();
    hwdata = next_random();
  endfunction

  task automatic core_reset(input int next_expect, input logic both, input logic stream_through, input int meets,
                            input int unsigned address, input int unsigned data);
    real rise_time;
    real now;
    if (next_expect != outputs_due) begin
      fail($sformatf("reset: next_expect %0d, but %0d outputs are due from the RX samples accepted", next_expect, outputs_due));
    end
    if (outputs_due - expect_index > 3) begin
      fail($sformatf("reset: %0d outputs not taken, more than the 3 that may be in flight", outputs_due - expect_index));
    end
    rst_n = 1'b0;
    if (both) begin
      hresetn = 1'b0;
    end
    offer_in_reset = 1'b1;
    rx_offering = 1'b0;
    obs_offering = 1'b0;
    pending_cycles.delete();
    pending_clean.delete();
    head_seen = 1'b0;
    expect_index = next_expect;
    outputs_due = next_expect;
    rx_since_reset = 0;
    obs_since_reset = 0;
    interval_open = 1'b0;
    shadow_value = 1'b0;
    shadow_pending = 1'b0;
    shadow_open = 1'b0;
    fork
      begin
        #(CORE_RESET_NS);
        rst_n = 1'b1;
        if (both) begin
          hresetn = 1'b1;
        end
        ahb_after_reset = 1'b1;
        offer_in_reset = 1'b0;
        output_hold = 1'b0;
        quiet_until_cycle = cycle + QUIET_CYCLES;
        rise_time = $realtime;
        release_time = rise_time;
      end
      begin
        logic error;
        int unsigned value;
        if (!both && meets == RESET_READS_ID) begin
          ahb_access(1'b0, ID_ADDRESS, 0, 3'd2, error, value);
          if (!error) begin
            fail("ahb: read of ID during a core reset ended with OKAY");
          end
        end else if (!both && meets == RESET_WRITES) begin
          ahb_access(1'b1, address, data, 3'd2, error, value);
          if (!error) begin
            fail($sformatf("ahb: write %08h to %03h during a core reset ended with OKAY", data, address));
          end
        end
      end
    join
    if (stream_through) begin
      progress_cycle = cycle;
      return;
    end
    now = $realtime;
    if (rise_time + CORE_RELEASE_NS > now) begin
      #(rise_time + CORE_RELEASE_NS - now);
    end
    progress_cycle = cycle;
    next_cycle();
  endtask

  // a write that is waiting in the bridge when rst_n falls, in its first data-phase cycle or after its request
  task automatic reset_write(input int next_expect, input int unsigned address, input int unsigned data,
                             input int when);
    if (when == 0) begin
      core_reset(next_expect, 1'b0, 1'b0, RESET_WRITES, address, data);
      return;
    end
    ahb_address_done = 1'b0;
    fork
      begin
        logic error;
        int unsigned value;
        ahb_access(1'b1, address, data, 3'd2, error, value);
        if (!error) begin
          fail($sformatf("ahb: write %08h to %03h waiting in the bridge as rst_n fell ended with OKAY", data, address));
        end
      end
      begin
        wait (ahb_address_done);
        #(ahb_address_time + (when == 1 ? HCLK_NS / 2.0 : REQUEST_AFTER_ADDRESS_NS + RESET_AFTER_REQUEST_NS) - $realtime);
        core_reset(next_expect, 1'b0, 1'b0, RESET_WAITS, 0, 0);
      end
    join
  endtask

  // STATUS read back to back while a stream runs, the first read aimed offset cycles after the handshake of the
  // stream's first sample; every read must show the busy word until one shows the done word
  task automatic poll_status(input logic aim_obs, input int group, input int rx_count, input int obs_count,
                             input int unsigned busy, input int unsigned done, input int offset,
                             input logic hold_after);
    real address_edge;
    int read_cycle;
    int handshake;
    int first_sample;
    int read_cycles[$];
    int read_state[$];
    logic finished;
    logic error;
    int unsigned value;
    string stream_name;
    stream_name = aim_obs ? "observation" : "RX";
    if (group < 0 || group >= POLL_GROUPS) begin
      stop($sformatf("poll group %0d", group));
    end
    align_cycle();
    aim_edge(3, aim_obs ? last_obs_cycle : last_rx_cycle, offset, cycle + 3 + offset, address_edge, read_cycle);
    handshake = read_cycle - offset;
    first_sample = aim_obs ? obs_since_reset : rx_since_reset;
    start_job(rx_count, obs_count, hold_after);
    next_rx_cycle = handshake;
    next_obs_cycle = handshake;
    #(address_edge - 1.0 - $realtime);

    finished = 1'b0;
    while (!finished) begin
      ahb_access(1'b0, STATUS_ADDRESS, 0, 3'd2, error, value);
      if (aim_obs ? job_first_obs_cycle >= 0 : job_first_rx_cycle >= 0) begin
        handshake = aim_obs ? job_first_obs_cycle : job_first_rx_cycle;
      end
      read_cycles.push_back(read_cycle);
      read_state.push_back(error ? 2 : value == done ? 1 : value == busy ? 0 : 2);
      if (error) begin
        fail("STATUS read of a poll ended with ERROR");
        finished = 1'b1;
      end else if (value == done) begin
        finished = 1'b1;
      end else if (value != busy) begin
        fail($sformatf("STATUS read %0d of a poll, core cycle %0d, %0d cycles after the handshake of %s sample %0d: got %08h, expected %08h while busy or %08h when done",
                       read_cycles.size(), read_cycle, read_cycle - handshake, stream_name, first_sample, value, busy, done));
        finished = 1'b1;
      end else if (read_cycles.size() >= POLL_READ_LIMIT) begin
        fail($sformatf("STATUS still %08h after %0d reads of a poll", value, POLL_READ_LIMIT));
        finished = 1'b1;
      end
      read_cycle = access_cycle(ahb_end_time, 3);
    end

    // a read aimed before the handshake can end the poll before the handshake comes
    while (aim_obs ? job_first_obs_cycle < 0 : job_first_rx_cycle < 0) begin
      next_cycle();
    end
    handshake = aim_obs ? job_first_obs_cycle : job_first_rx_cycle;
    foreach (read_cycles[i]) begin
      if (read_cycles[i] >= 0) begin
        if (read_state[i] == 1 && read_cycles[i] - handshake < poll_done_first[group]) begin
          poll_done_first[group] = read_cycles[i] - handshake;
        end
        if (read_state[i] == 0 && read_cycles[i] - handshake > poll_busy_last[group]) begin
          poll_busy_last[group] = read_cycles[i] - handshake;
        end
      end
    end
    poll_count[group]++;
    poll_reads[group] += read_cycles.size();
  endtask

  // one coefficient word written while a stream runs, taking effect at the end of cycle slot_cycle of the slot of a
  // sample from first to last: RX samples for a canceller coefficient, observation samples for an equalizer tap
  task automatic aimed_write(input int slot_cycle, input int unsigned address, input int unsigned data,
                             input int first, input int last);
    real address_edge;
    int effect;
    int e;
    logic equalizer;
    string stream_name;
    int anchor;
    int anchor_sample;
    int sample;
    logic found;
    int started_rx;
    int started_obs;
    int handshake;
    int count;
    logic error;
    int unsigned value;
    if (!aimed_loaded || aimed_next >= aimed_first_sample.size()) begin
      stop("aimed write with no entry left in writes.hex");
    end
    e = aimed_next;
    aimed_next++;
    equalizer = address >= EQ_COEF_ADDRESS;
    stream_name = equalizer ? "observation" : "RX";

    // the slot grid is taken from the stream's own handshakes
    align_cycle();
    while ((equalizer ? job_obs_done : job_rx_done) < 2) begin
      if (!job_active) begin
        stop($sformatf("aimed write %0d outside a background stream", e));
      end
      next_cycle();
    end
    anchor = equalizer ? last_obs_cycle : last_rx_cycle;
    anchor_sample = (equalizer ? obs_since_reset : rx_since_reset) - 1;
    address_edge = hclk_edge_time + HCLK_NS;
    while (address_edge < $realtime + 1.5) begin
      address_edge += HCLK_NS;
    end
    found = 1'b0;
    while (!found) begin
      effect = access_cycle(address_edge, 2);
      if (address_edge > $realtime + AIM_EDGES * 10 * HCLK_NS) begin
        stop($sformatf("aimed write %0d: no core cycle found for the HCLK edges ahead", e));
      end
      if (effect >= anchor) begin
        sample = anchor_sample + (effect - anchor) / SLOT_CYCLES;
        if (sample > last) begin
          stop($sformatf("aimed write %0d: no HCLK edge puts its effect in cycle %0d of the slot of %s sample %0d to %0d",
                         e, slot_cycle, stream_name, first, last));
        end
        found = sample >= first && (effect - anchor) % SLOT_CYCLES == slot_cycle;
      end
      if (!found) begin
        address_edge += HCLK_NS;
      end
    end
    aimed_sample[e] = sample;
    aimed_slot_cycle[e] = slot_cycle;
    #(address_edge - 1.0 - $realtime);
    started_rx = rx_since_reset;
    started_obs = obs_since_reset;
    ahb_access(1'b1, address, data, 3'd2, error, value);
    if (error) begin
      fail($sformatf("aimed write %08h to %03h ended with ERROR", data, address));
    end
    aimed_timing(e, equalizer, started_rx, started_obs, rx_since_reset, obs_since_reset);

    // the aim holds only if the stream kept its grid until after the write took effect
    handshake = equalizer ? last_obs_cycle : last_rx_cycle;
    count = equalizer ? obs_since_reset : rx_since_reset;
    if (handshake - anchor != SLOT_CYCLES * (count - 1 - anchor_sample) || handshake <= effect) begin
      fail($sformatf("aimed write %0d: the %s stream left its %0d-cycle grid before cycle %0d",
                     e, stream_name, SLOT_CYCLES, effect));
    end else begin
      aimed_count[equalizer][slot_cycle]++;
    end
  endtask

  // each write's entry holds its header, the window of its first candidate, and for each further candidate the
  // outputs in which it differs from the one before, as a count and pairs of position and word
  task automatic load_aimed();
    int file;
    int unsigned words[$];
    int position;
    int changes;
    int slot;
    int e;
    file = $fopen({case_directory, "/writes.hex"}, "r");
    if (file == 0) begin
      return;
    end
    $fclose(file);
    load_words("writes.hex", words);
    output_event = new[expect_words.size()];
    foreach (output_event[i]) begin
      output_event[i] = -1;
    end
    position = 0;
    e = 0;
    while (position < words.size()) begin
      if (position + 4 > words.size()) begin
        stop($sformatf("writes.hex ends inside the header of write %0d", e));
      end
      aimed_first_sample.push_back(int'(words[position]));
      aimed_candidates.push_back(int'(words[position + 1]));
      aimed_first_output.push_back(int'(words[position + 2]));
      aimed_length.push_back(int'(words[position + 3]));
      aimed_position.push_back(aimed_words.size());
      aimed_left.push_back('1);
      aimed_failed.push_back(1'b0);
      aimed_sample.push_back(-1);
      aimed_slot_cycle.push_back(-1);
      position += 4;
      if (aimed_candidates[e] < 1 || aimed_candidates[e] > 64 || aimed_length[e] < 1
          || aimed_first_output[e] + aimed_length[e] > expect_words.size() || position + aimed_length[e] > words.size()) begin
        stop($sformatf("writes.hex: write %0d has a bad header", e));
      end
      for (int i = 0; i < aimed_length[e]; i++) begin
        aimed_words.push_back(words[position + i]);
      end
      position += aimed_length[e];
      for (int k = 1; k < aimed_candidates[e]; k++) begin
        for (int i = 0; i < aimed_length[e]; i++) begin
          aimed_words.push_back(aimed_words[aimed_words.size() - aimed_length[e]]);
        end
        changes = position < words.size() ? int'(words[position]) : -1;
        if (changes < 0 || changes > aimed_length[e] || position + 1 + 2 * changes > words.size()) begin
          stop($sformatf("writes.hex: candidate %0d of write %0d runs past the file", k, e));
        end
        for (int i = 0; i < changes; i++) begin
          if (words[position + 1 + 2 * i] >= aimed_length[e]) begin
            stop($sformatf("writes.hex: candidate %0d of write %0d changes a word outside its window", k, e));
          end
          slot = aimed_position[e] + k * aimed_length[e] + int'(words[position + 1 + 2 * i]);
          aimed_words[slot] = words[position + 2 + 2 * i];
        end
        position += 1 + 2 * changes;
      end
      for (int i = aimed_first_output[e]; i < aimed_first_output[e] + aimed_length[e]; i++) begin
        if (output_event[i] >= 0) begin
          stop($sformatf("writes.hex: the windows of writes %0d and %0d overlap", output_event[i], e));
        end
        output_event[i] = e;
      end
      if (aimed_candidates[e] < 64) begin
        aimed_left[e] = (64'd1 << aimed_candidates[e]) - 1;
      end
      e++;
    end
    aimed_loaded = 1'b1;
  endtask

  // the master is reset with the slave, so it leaves the bus at once
  task automatic ahb_reset(input int offset, input int unsigned address, input int unsigned data);
    real now;
    now = $realtime;
    if (now - ahb_start_time > 0.001 || now - ahb_start_time < -0.001) begin
      @(posedge hclk);
      #0.2;
    end
    ahb_start_time = $realtime;
    ahb_abort = 1'b0;
    fork
      begin
        logic error;
        int unsigned value;
        ahb_access(1'b1, address, data, 3'd2, error, value);
      end
      begin
        #(offset > 0 ? offset * HCLK_NS - 0.1 : 0.1);
        hresetn = 1'b0;
        ahb_after_reset = 1'b1;
        ahb_abort = 1'b1;
        ahb_idle();
        #(AHB_RESET_NS);
        hresetn = 1'b1;
        #0.1;
      end
    join
    ahb_abort = 1'b0;
    ahb_start_time = $realtime;
    progress_cycle = cycle;
  endtask

  function automatic logic hold_before(input int index);
    int opcode;
    if (index >= command_words.size()) begin
      return 1'b0;
    end
    opcode = int'(command_words[index] >> 24);
    if (opcode == SWITCH || opcode == SWITCH_RESET_AHB) begin
      return 1'b1;
    end
    return (opcode == RESET_CORE || opcode == RESET_BOTH || opcode == RESET_WRITE) && command_words[index][0];
  endfunction

  function automatic int unsigned argument_word(input int index);
    if (index >= command_words.size()) begin
      stop($sformatf("commands.hex ends inside command %0d", command_index));
    end
    return command_words[index];
  endfunction

  function automatic int argument_count(input int opcode);
    case (opcode)
      WRITE, READ, WRITE_ERROR, STREAM, RESET_CORE, RESET_BOTH, SIZE_ERROR: return 2;
      READ_ERROR, SWITCH, WAIT, BACKPRESSURE, OUTPUT_HOLD: return 1;
      RESET_AHB, READ_EITHER: return 3;
      SWITCH_RESET_AHB, WRITE_AIMED, RESET_WRITE: return 4;
      POLL: return 5;
      default: return 0;
    endcase
  endfunction

  // a run without a FIGURES command prints what it measured at its end, and an empty window is no failure there
  function automatic void print_figures(input logic required);
    if (interval_count[0] > 0) begin
      $display("FIGURE cycles_per_sample_a %0.2f", real'(interval_sum[0]) / real'(interval_count[0]));
    end
    if (interval_count[1] > 0) begin
      $display("FIGURE cycles_per_sample_b %0.2f", real'(interval_sum[1]) / real'(interval_count[1]));
    end
    if (required && interval_count[start_in_b] == 0) begin
      fail("figures: no RX handshake interval in the measurement window");
    end
    if (latency_count > 0) begin
      $display("FIGURE rx_latency_cycles %0d", latency_max);
    end else if (required) begin
      fail("figures: no output latency measured in the window");
    end
  endfunction

  // commands
  initial begin
    int pc;
    int opcode;
    int unsigned argument;
    int unsigned word1;
    int unsigned word2;
    int unsigned word3;
    int unsigned word4;
    int unsigned word5;
    logic error;
    int unsigned value;
    #0.002;
    load_words("obs.hex", obs_words);
    load_words("rx.hex", rx_words);
    load_words("expect.hex", expect_words);
    load_words("commands.hex", command_words);
    output_choice = new[expect_words.size()];
    output_kept_from = new[expect_words.size()];
    output_open = new[expect_words.size()];
    output_rx_cycle = new[expect_words.size()];
    load_aimed();
    foreach (poll_count[g]) begin
      poll_busy_last[g] = -1000000;
      poll_done_first[g] = 1000000;
      poll_count[g] = 0;
      poll_reads[g] = 0;
    end

    // power-on reset
    #1.0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    checks_on = 1'b1;
    #(2.0 * CORE_RESET_NS);
    rst_n = 1'b1;
    hresetn = 1'b1;
    quiet_until_cycle = cycle + QUIET_CYCLES;
    release_time = $realtime;
    #(CORE_RELEASE_NS);
    next_cycle();
    progress_cycle = cycle;

    pc = 0;
    forever begin
      if (pc >= command_words.size()) begin
        stop("commands.hex ends without END");
      end
      command_index = pc;
      opcode = int'(command_words[pc] >> 24);
      argument = command_words[pc] & 32'h00FF_FFFF;
      command_opcode = opcode;
      word1 = argument_count(opcode) > 0 ? argument_word(pc + 1) : 0;
      word2 = argument_count(opcode) > 1 ? argument_word(pc + 2) : 0;
      word3 = argument_count(opcode) > 2 ? argument_word(pc + 3) : 0;
      word4 = argument_count(opcode) > 3 ? argument_word(pc + 4) : 0;
      word5 = argument_count(opcode) > 4 ? argument_word(pc + 5) : 0;
      pc += 1 + argument_count(opcode);
      progress_cycle = cycle;
      if (opcode != STREAM && opcode != WAIT_STREAM && !job_active) begin
        interval_open = 1'b0;
      end
      case (opcode)
        WRITE: begin
          logic in_traffic;
          if (!job_active) settle();
          in_traffic = job_active;
          if (argument[1:0] != 0) begin
            aim_shadow_write(int'(argument[1:0]));
          end
          if (word1 == CTRL_ADDRESS) begin
            shadow_write_start(word2[SHADOW_BIT], in_traffic);
          end
          ahb_access(1'b1, word1, word2, 3'd2, error, value);
          if (error) fail($sformatf("write %08h to %03h ended with ERROR", word2, word1));
        end
        READ: begin
          if (!job_active) settle();
          ahb_access(1'b0, word1, 0, 3'd2, error, value);
          if (error) begin
            fail($sformatf("read of %03h ended with ERROR", word1));
          end else if (value != word2) begin
            fail($sformatf("read of %03h: got %08h, expected %08h", word1, value, word2));
          end
        end
        WRITE_ERROR: begin
          if (!job_active) settle();
          ahb_access(1'b1, word1, word2, 3'd2, error, value);
          if (!error) fail($sformatf("write %08h to %03h ended with OKAY, expected ERROR", word2, word1));
        end
        READ_ERROR: begin
          if (!job_active) settle();
          ahb_access(1'b0, word1, 0, 3'd2, error, value);
          if (!error) fail($sformatf("read of %03h ended with OKAY (%08h), expected ERROR", word1, value));
        end
        SIZE_ERROR: begin
          if (!job_active) settle();
          ahb_access(1'b1, word1, 0, word2[2:0], error, value);
          if (!error) fail($sformatf("write to %03h with hsize %0d ended with OKAY, expected ERROR", word1, word2));
        end
        STREAM: begin
          wait_job();
          if (!window_done) window_open = 1'b1;
          start_job(int'(word1), int'(word2), hold_before(pc));
          if (!argument[0]) wait_job();
        end
        WAIT_STREAM: begin
          wait_job();
        end
        DRAIN: begin
          drain();
        end
        RESET_CORE, RESET_BOTH: begin
          wait_job();
          align_cycle();
          while (cycle < last_rx_cycle + 1 + int'(word1)) begin
            next_cycle();
          end
          core_reset(int'(word2), opcode == RESET_BOTH, argument[1], RESET_READS_ID, 0, 0);
        end
        RESET_WRITE: begin
          wait_job();
          align_cycle();
          while (cycle < last_rx_cycle + 1 + int'(word1)) begin
            next_cycle();
          end
          reset_write(int'(word2), word3, word4, int'(argument[3:2]));
        end
        RESET_AHB: begin
          if (!job_active) settle();
          if (word2 == CTRL_ADDRESS) begin
            shadow_open_start(word3[SHADOW_BIT]);
          end
          ahb_reset(int'(word1), word2, word3);
        end
        READ_EITHER: begin
          if (!job_active) settle();
          ahb_access(1'b0, word1, 0, 3'd2, error, value);
          if (error) begin
            fail($sformatf("read of %03h ended with ERROR", word1));
          end else if (value != word2 && value != word3) begin
            fail($sformatf("read of %03h: got %08h, expected %08h or %08h", word1, value, word2, word3));
          end else if (word1 == CTRL_ADDRESS && shadow_open) begin
            shadow_open_resolve(value[SHADOW_BIT]);
          end
        end
        SWITCH: begin
          settle();
          output_hold = 1'b1;
          align_cycle();
          clk_sel = word1[0];
          switch_cycle = cycle;
          repeat (SWITCH_CYCLES) begin
            next_cycle();
            progress_cycle = cycle;
          end
          output_hold = 1'b0;
        end
        SWITCH_RESET_AHB: begin
          settle();
          output_hold = 1'b1;
          @(posedge hclk);
          #1.0;
          fork
            ahb_reset(AHB_RESET_OFFSET, word2, word3);
            begin
              // clk_sel changes after the address phase, so that the bridge's request waits for the switch
              @(posedge hclk);
              @(posedge hclk);
              #0.5;
              align_cycle();
              clk_sel = word1[0];
              switch_cycle = cycle;
              repeat (SWITCH_CYCLES) begin
                next_cycle();
                progress_cycle = cycle;
              end
            end
          join
          output_hold = 1'b0;
          ahb_access(1'b0, word2, 0, 3'd2, error, value);
          if (error) begin
            fail($sformatf("read of %03h after hresetn ended with ERROR", word2));
          end else if (value != word3 && value != word4) begin
            fail($sformatf("read of %03h after hresetn: got %08h, expected %08h or the old %08h", word2, value, word3, word4));
          end
        end
        WAIT: begin
          repeat (int'(word1)) begin
            next_cycle();
            progress_cycle = cycle;
          end
        end
        SHADOW_EXPECT: begin
          load_words("shadow.hex", shadow_words);
          if (shadow_words.size() != expect_words.size()) begin
            stop($sformatf("shadow.hex holds %0d words and expect.hex %0d", shadow_words.size(), expect_words.size()));
          end
          shadow_loaded = 1'b1;
        end
        BACKPRESSURE: begin
          if (word1 > 90) stop($sformatf("backpressure of %0d%%", word1));
          backpressure = int'(word1);
          $display("hic_tb: backpressure %0d%% from cycle %0d", backpressure, cycle);
        end
        OUTPUT_HOLD: begin
          command_hold = word1[0];
        end
        POLL: begin
          wait_job();
          if (!window_done) window_open = 1'b1;
          poll_status(argument[0], int'(argument[15:8]), int'(word1), int'(word2), word3, word4, int'(word5),
                      hold_before(pc));
        end
        WRITE_AIMED: begin
          aimed_write(int'(argument[2:0]), word1, word2, int'(word3), int'(word4));
        end
        FIGURES: begin
          wait_job();
          window_open = 1'b0;
          window_done = 1'b1;
          print_figures(1'b1);
        end
        END: begin
          drain();
          if (expect_index != expect_words.size()) begin
            fail($sformatf("%0d outputs received of the %0d expected", expect_index, expect_words.size()));
          end
          if (!window_done && !random_spacing && backpressure == 0) begin
            print_figures(1'b0);
          end
          $display("hic_tb: %0d outputs checked, %0d RX and %0d observation samples, %0d AHB accesses",
                   outputs_checked, rx_position, obs_position, ahb_accesses);
          // a run that writes SHADOW in traffic must reach both sides of the switch point and a buffered sample
          for (int select = 0; select < 2; select++) begin
            if (shadow_writes_in_traffic[select] > 0) begin
              $display("hic_tb: mode %s, %0d SHADOW writes in traffic; %0d RX handshakes in the last core cycle before a request edge and %0d in the first after it",
                       select ? "b" : "a", shadow_writes_in_traffic[select], shadow_last_old[select], shadow_first_new[select]);
              if (shadow_last_old[select] == 0 || shadow_first_new[select] == 0) begin
                fail($sformatf("mode %s: no RX handshake in the last core cycle before a SHADOW write applies, or none in the first",
                               select ? "b" : "a"));
              end
            end
          end
          if (shadow_writes_in_traffic[0] + shadow_writes_in_traffic[1] > 0) begin
            $display("hic_tb: %0d outputs waited in the buffer while SHADOW changed, %0d writes applied with the buffer full, %0d handshakes within %0.0f ps of a request edge",
                     shadow_kept, shadow_full_writes, shadow_at_edge, 1000.0 * SHADOW_EDGE_NS);
            if (shadow_kept == 0) begin
              fail("no output waited in the buffer while a SHADOW write took effect");
            end
          end
          if (shadow_open_writes > 0) begin
            $display("hic_tb: %0d SHADOW writes ended by hresetn, %0d took effect; %0d outputs taken while either value could hold",
                     shadow_open_writes, shadow_open_effective, shadow_open_outputs);
          end
          if (aimed_next != aimed_first_sample.size()) begin
            fail($sformatf("%0d aimed writes made of the %0d in writes.hex", aimed_next, aimed_first_sample.size()));
          end
          if (aimed_next > 0) begin
            $display("hic_tb: aimed writes taking effect at the end of cycles s to s + 4: canceller %0d %0d %0d %0d %0d, equalizer %0d %0d %0d %0d %0d",
                     aimed_count[0][0], aimed_count[0][1], aimed_count[0][2], aimed_count[0][3], aimed_count[0][4],
                     aimed_count[1][0], aimed_count[1][1], aimed_count[1][2], aimed_count[1][3], aimed_count[1][4]);
          end
          foreach (poll_count[g]) begin
            if (poll_count[g] > 0) begin
              if (poll_busy_last[g] >= poll_done_first[g]) begin
                fail($sformatf("poll group %0d: busy read %0d cycles after the aimed handshake, done already %0d cycles after it",
                               g, poll_busy_last[g], poll_done_first[g]));
              end else if (poll_busy_last[g] + 1 != poll_done_first[g]) begin
                fail($sformatf("poll group %0d: busy read up to %0d cycles after the aimed handshake and done from %0d, so no read fell in the cycle in which busy fell",
                               g, poll_busy_last[g], poll_done_first[g]));
              end else begin
                $display("hic_tb: poll group %0d, %0d polls and %0d reads: busy read %0d and done %0d cycles after the aimed handshake",
                         g, poll_count[g], poll_reads[g], poll_busy_last[g], poll_done_first[g]);
              end
            end
          end
          $display("FIGURE cycles %0d", cycle);
          if (failures == 0) begin
            passed = 1'b1;
            $display("BENCH PASS");
          end else begin
            $display("BENCH FAIL %0d checks failed", failures);
          end
          $finish;
        end
        default: begin
          stop($sformatf("unknown opcode %02h", opcode));
        end
      endcase
    end
  end

endmodule
