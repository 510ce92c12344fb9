`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int LONGEST_LIMIT = 4096;
  localparam int SHIFT_OUT = 128;
  localparam real SCAN_NS = 10.0;

  logic scan_clk = 1'b0;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [31:0] hrdata;
  logic [31:0] rxo_tdata;
  logic hreadyout;
  logic hresp;
  logic obs_tready;
  logic rxi_tready;
  logic rxo_tvalid;

  hic dut (
    .clk_a     (1'b0),
    .clk_b     (1'b0),
    .clk_sel   (1'b0),
    .hclk      (1'b0),
    .rst_n     (1'b1),
    .hresetn   (1'b1),
    .obs_tdata (32'd0),
    .obs_tvalid(1'b0),
    .obs_tready(obs_tready),
    .rxi_tdata (32'd0),
    .rxi_tvalid(1'b0),
    .rxi_tready(rxi_tready),
    .rxo_tdata (rxo_tdata),
    .rxo_tvalid(rxo_tvalid),
    .rxo_tready(1'b0),
    .hsel      (1'b0),
    .haddr     (13'd0),
    .htrans    (2'd0),
    .hwrite    (1'b0),
    .hsize     (3'd2),
    .hwdata    (32'd0),
    .hready    (1'b1),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  int lengths [CHAINS];
  int measured [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  logic pattern [CHAINS][LONGEST_LIMIT + SHIFT_OUT];
  logic observed [CHAINS][LONGEST_LIMIT + SHIFT_OUT + 1];
  int longest;
  int cycles;
  int failures;
  int cells;
  int unsigned random_state;
  logic inverting;
  string polarity;
  logic value;
  int run;
  int length;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  initial begin
    failures = 0;
    longest = 0;
    cells = 0;
    random_state = 32'h2545_F491;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length)) begin
        $display("SCAN FAIL no +length%0d given", chain);
        $finish;
      end
      lengths[chain] = length;
      if (lengths[chain] < 1 || lengths[chain] > LONGEST_LIMIT) begin
        $display("SCAN FAIL chain %0d: length %0d out of range", chain, lengths[chain]);
        $finish;
      end
      longest = lengths[chain] > longest ? lengths[chain] : longest;
      cells += lengths[chain];
      measured[chain] = -1;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end

    // each input holds its value for 1 to 16 cycles. Few transitions keep the logic behind the
    // flops quiet, which sets the run time, and the uneven runs still show a shift by one cell
    cycles = longest + SHIFT_OUT;
    for (int chain = 0; chain < CHAINS; chain++) begin
      value = next_random() % 2;
      run = 0;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (run == 0) begin
          value = ~value;
          run = next_random() % 16 + 1;
        end
        pattern[chain][cycle] = value;
        run--;
      end
    end

    // shift: inputs change and outputs are read half a period after each rising edge
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      #(SCAN_NS / 2.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        if (cycle < cycles) begin
          scan_in[chain] = pattern[chain][cycle];
        end
      end
      #(SCAN_NS / 2.0);
      if (cycle < cycles) begin
        scan_clk = 1'b1;
        #(SCAN_NS / 2.0);
        scan_clk = 1'b0;
      end
    end

    // output after k edges is the input of cycle k - L, inverted once per cell
    for (int chain = 0; chain < CHAINS; chain++) begin
      inverting = lengths[chain] % 2 == 1;
      polarity = inverting ? "output inverted" : "output not inverted";
      for (int cycle = 0; cycle <= cycles; cycle++) begin
        if (measured[chain] < 0 && (observed[chain][cycle] === 1'b0 || observed[chain][cycle] === 1'b1)) begin
          measured[chain] = cycle;
        end
      end
      for (int cycle = lengths[chain]; cycle <= cycles; cycle++) begin
        if (observed[chain][cycle] !== (pattern[chain][cycle - lengths[chain]] ^ inverting)) begin
          mismatches[chain]++;
          if (first_mismatch[chain] < 0) begin
            first_mismatch[chain] = cycle;
          end
        end
      end
      $display("scan_shift: chain %2d, %0d cells expected, first known output after %0d edges, %s, %0d of %0d bits wrong",
               chain, lengths[chain], measured[chain], polarity,
               mismatches[chain], cycles + 1 - lengths[chain]);
      if (measured[chain] != lengths[chain]) begin
        $display("SCAN FAIL chain %0d: %0d cells expected, first known output after %0d edges", chain, lengths[chain], measured[chain]);
        failures++;
      end
      if (mismatches[chain] != 0) begin
        $display("SCAN FAIL chain %0d: %0d bits differ from the input shifted by %0d cells, the first after edge %0d",
                 chain, mismatches[chain], lengths[chain], first_mismatch[chain]);
        failures++;
      end
    end

    // the output gates hold every chain off the pins outside scan mode
    scan_mode = 1'b0;
    #1.0;
    if (scan_out !== 16'h0000) begin
      $display("SCAN FAIL scan_out %b with scan_mode 0", scan_out);
      failures++;
    end

    $display("FIGURE scan_cells %0d", cells);
    $display("FIGURE scan_longest_chain %0d", longest);
    if (failures == 0) begin
      $display("SCAN PASS %0d chains, %0d cells, %0d shift cycles", CHAINS, cells, cycles);
    end else begin
      $display("SCAN FAIL %0d checks failed", failures);
    end
    $finish;
  end

endmodule
