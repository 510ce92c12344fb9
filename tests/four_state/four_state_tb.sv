`timescale 1ns/1ps

module four_state_tb;

  localparam real CLOCK_A_NS = 0.8138;
  localparam real CLOCK_B_NS = 1.0173;
  localparam real HCLK_NS = 5.0;
  localparam real CORE_RESET_NS = 20.0;
  localparam real AHB_RESET_NS = 15.0;
  localparam real CORE_RELEASE_NS = 12.3;
  localparam int SAMPLES = 48;
  localparam int FAILURE_LIMIT = 20;
  localparam real TIME_LIMIT_NS = 20000.0;

  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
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
  logic rxo_tready = 1'b1;
  logic hsel = 1'b0;
  logic [12:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic [15:0] scan_out;

  hic dut (
    .clk_a     (clk_a),
    .clk_b     (clk_b),
    .clk_sel   (1'b0),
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
    .hsize     (3'd2),
    .hwdata    (hwdata),
    .hready    (hreadyout),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .scan_clk  (1'b0),
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .scan_in   (16'd0),
    .scan_out  (scan_out)
  );

  // clocks
  initial begin
    #0.001;
    forever #(CLOCK_A_NS / 2.0) clk_a = ~clk_a;
  end

  initial begin
    #0.3127;
    forever #(CLOCK_B_NS / 2.0) clk_b = ~clk_b;
  end

  initial begin
    #1.1;
    forever #(HCLK_NS / 2.0) hclk = ~hclk;
  end

  int failures = 0;
  int checks = 0;
  int outputs = 0;
  int reads = 0;
  int unsigned random_state = 32'h6A09_E667;
  string order;

  function automatic void fail(input string message);
    failures++;
    $display("FOUR_STATE FAIL %0.3f ns: %s", $realtime, message);
    if (failures >= FAILURE_LIMIT) begin
      $display("FOUR_STATE FAIL stopped after %0d failures", failures);
      $finish;
    end
  endfunction

  initial begin
    #(TIME_LIMIT_NS);
    fail("time limit reached");
    $finish;
  end

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // registers that the RTL clears with the core reset, listed from the design at run time
  `include "core_registers.svh"

  // port levels
  // a domain's ports are judged from its first reset on. hreadyout may follow a transfer taken
  // before hresetn for one HCLK edge, so the AHB ports are judged from the second edge
  logic core_judged = 1'b0;
  logic ahb_judged = 1'b0;
  int ahb_reset_edges = 0;

  always @(negedge rst_n) begin
    #0.001;
    core_judged = 1'b1;
    if (^{obs_tready, rxi_tready, rxo_tvalid} !== 1'b0) begin
      fail($sformatf("obs_tready %b, rxi_tready %b, rxo_tvalid %b as rst_n falls", obs_tready, rxi_tready, rxo_tvalid));
    end
  end

  always @(posedge clk_a) begin
    #0.1;
    checks++;
    if (^scan_out === 1'bx) begin
      fail($sformatf("scan_out %b", scan_out));
    end
    if (core_judged && ^{obs_tready, rxi_tready, rxo_tvalid} === 1'bx) begin
      fail($sformatf("obs_tready %b, rxi_tready %b, rxo_tvalid %b", obs_tready, rxi_tready, rxo_tvalid));
    end
    if (core_judged && !rst_n && {obs_tready, rxi_tready, rxo_tvalid} !== 3'b000) begin
      fail($sformatf("obs_tready %b, rxi_tready %b, rxo_tvalid %b while rst_n is low", obs_tready, rxi_tready, rxo_tvalid));
    end
    if (core_judged && rxo_tvalid === 1'b1 && ^rxo_tdata === 1'bx) begin
      fail($sformatf("rxo_tdata %h offered", rxo_tdata));
    end
  end

  always @(posedge hclk) begin
    ahb_reset_edges = hresetn ? 0 : ahb_reset_edges + 1;
    if (ahb_reset_edges == 2) begin
      ahb_judged = 1'b1;
    end
    #2.2;
    if (ahb_judged && ^{hreadyout, hresp} === 1'bx) begin
      fail($sformatf("hreadyout %b, hresp %b", hreadyout, hresp));
    end
  end

  // the core registers once the core reset ends, and again after 20 idle cycles
  int register_checks = 0;

  always @(negedge dut.reset) begin
    if (core_judged) begin
      check_core_registers("at the end of the core reset");
      repeat (20) @(posedge clk_a);
      check_core_registers("20 cycles after the core reset");
      register_checks++;
    end
  end

  // streams
  logic streaming = 1'b0;
  int offered = 0;

  initial begin
    logic rx_taken;
    logic obs_taken;
    rx_taken = 1'b0;
    obs_taken = 1'b0;
    forever begin
      @(posedge clk_a);
      #0.05;
      if (rx_taken || !rxi_tvalid) begin
        rxi_tvalid = streaming;
        rxi_tdata = next_random();
        offered += streaming;
      end
      if (obs_taken || !obs_tvalid) begin
        obs_tvalid = streaming;
        obs_tdata = next_random();
      end
      #0.05;
      rx_taken = rxi_tvalid && rxi_tready === 1'b1;
      obs_taken = obs_tvalid && obs_tready === 1'b1;
      outputs += rxo_tvalid === 1'b1 && rxo_tready;
    end
  end

  task automatic stream(input int count);
    int target;
    target = offered + count;
    streaming = 1'b1;
    while (offered < target) begin
      @(posedge clk_a);
    end
    streaming = 1'b0;
  endtask

  // ahb
  task automatic ahb_access(input logic write, input logic [12:0] address, input logic [31:0] data);
    logic ready;
    @(posedge hclk);
    #0.2;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    do begin
      #2.0;
      ready = hreadyout;
      @(posedge hclk);
      #0.2;
    end while (ready !== 1'b1 && hresetn);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write ? data : next_random();
    do begin
      #2.0;
      ready = hreadyout;
      if (ready === 1'b1 && !write && hresp === 1'b0) begin
        reads++;
        if (^hrdata === 1'bx) begin
          fail($sformatf("hrdata %h at the end of a read of %03h", hrdata, address));
        end
      end
      @(posedge hclk);
      #0.2;
    end while (ready !== 1'b1 && hresetn);
  endtask

  // resets
  task automatic core_reset();
    rst_n = 1'b0;
    #(CORE_RESET_NS);
    rst_n = 1'b1;
    #(CORE_RELEASE_NS);
    repeat (25) @(posedge clk_a);
  endtask

  task automatic ahb_reset();
    hresetn = 1'b0;
    #(AHB_RESET_NS);
    hresetn = 1'b1;
    repeat (3) @(posedge hclk);
  endtask

  task automatic both_reset();
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(CORE_RESET_NS);
    rst_n = 1'b1;
    hresetn = 1'b1;
    #(CORE_RELEASE_NS);
    repeat (25) @(posedge clk_a);
  endtask

  task automatic check_all_ports(input string when);
    if (^{obs_tready, rxi_tready, rxo_tvalid, hreadyout, hresp, scan_out} === 1'bx) begin
      fail($sformatf("%s: obs_tready %b, rxi_tready %b, rxo_tvalid %b, hreadyout %b, hresp %b, scan_out %h",
                     when, obs_tready, rxi_tready, rxo_tvalid, hreadyout, hresp, scan_out));
    end
  endtask

  // sequence
  initial begin
    if (!$value$plusargs("order=%s", order)) begin
      order = "both";
    end
    #2.0;
    if (order == "both") begin
      both_reset();
    end else if (order == "core_first") begin
      core_reset();
      $display("four_state: after rst_n alone, hreadyout %b and hresp %b, which hresetn has not yet reset", hreadyout, hresp);
      ahb_reset();
    end else if (order == "ahb_first") begin
      ahb_reset();
      $display("four_state: after hresetn alone, obs_tready %b, rxi_tready %b, rxo_tvalid %b, which rst_n has not yet reset",
               obs_tready, rxi_tready, rxo_tvalid);
      core_reset();
    end else begin
      $display("FOUR_STATE FAIL +order=%s is none of both, core_first, ahb_first", order);
      $finish;
    end
    check_all_ports({"after the first resets (", order, ")"});

    // traffic, then each reset alone in the middle of it
    ahb_access(1'b0, 13'h000, 32'd0);
    ahb_access(1'b1, 13'h00C, 32'h0000_0A0B);
    ahb_access(1'b1, 13'h004, 32'h0000_0001);
    stream(SAMPLES);
    fork
      stream(SAMPLES);
      begin
        repeat (SAMPLES * 2) @(posedge clk_a);
        core_reset();
      end
    join
    check_all_ports("after rst_n alone in traffic");
    fork
      stream(SAMPLES);
      begin
        fork
          ahb_access(1'b0, 13'h00C, 32'd0);
          begin
            @(posedge hclk);
            @(posedge hclk);
            #1.0;
            ahb_reset();
          end
        join
      end
    join
    check_all_ports("after hresetn alone in traffic");
    both_reset();
    ahb_access(1'b0, 13'h000, 32'd0);
    stream(SAMPLES);
    repeat (40) @(posedge clk_a);
    check_all_ports("at the end");

    $display("four_state: order %s, %0d port samples, %0d outputs taken, %0d reads, %0d core resets with %0d registers checked",
             order, checks, outputs, reads, register_checks, CORE_REGISTERS);
    if (outputs == 0 || reads == 0 || register_checks < 3) begin
      fail("too few outputs, reads or core resets were seen for the checks to mean anything");
    end
    if (failures == 0) begin
      $display("FOUR_STATE PASS");
    end else begin
      $display("FOUR_STATE FAIL %0d checks failed", failures);
    end
    $finish;
  end

endmodule
