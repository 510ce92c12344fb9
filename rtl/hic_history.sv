module hic_history (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic eq_valid,
  input  logic [31:0] eq_sample,

  input  logic slot,
  input  logic [31:0] rx_number,
  input  logic [10:0] delay_d,
  input  logic [5:0] delay_fraction,
  input  logic signed [17:0] gain_i,
  input  logic signed [17:0] gain_q,

  output logic [31:0] tap0,
  output logic [31:0] tap1,
  output logic [31:0] tap2,
  output logic [31:0] tap3,
  output logic [5:0] sample_fraction,
  output logic signed [17:0] sample_gain_i,
  output logic signed [17:0] sample_gain_q,
  output logic underrun_pulse
);

  logic [3:1] delayed_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      delayed_slot <= '0;
    end else begin
      delayed_slot <= {delayed_slot[2:1], slot};
    end
  end

  // pairing of equalized samples into words
  logic odd_sample;
  logic write_pending;
  logic write_go;
  logic [9:0] word_count;
  logic [63:0] write_word;
  logic word_clock;

  assign write_go = write_pending & ~slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      odd_sample <= 1'b0;
      write_pending <= 1'b0;
      word_count <= '0;
    end else begin
      if (eq_valid) begin
        odd_sample <= ~odd_sample;
      end
      write_pending <= (eq_valid & odd_sample) | (write_pending & slot);
      if (write_go) begin
        word_count <= word_count + 10'd1;
      end
    end
  end

  hic_clock_gate u_word_gate (
    .clk      (clk),
    .enable   (eq_valid),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(word_clock)
  );

  // an even sample passes through the low half and is in place when its odd partner arrives
  always_ff @(posedge word_clock) begin
    write_word <= {eq_sample, write_word[63:32]};
  end

  // samples written minus slots started, so that sample j is written when j < lead + n
  logic signed [31:0] lead;

  always_ff @(posedge clk) begin
    if (reset) begin
      lead <= '0;
    end else if (slot) begin
      lead <= lead - 32'sd1;
    end else if (write_go) begin
      lead <= lead + 32'sd2;
    end
  end

  // read of samples base .. base + 3 for basis sample n + 8
  logic signed [12:0] base;
  logic [1:0] first_bank;
  logic [3:0] read_enable;
  logic [7:0] read_address [4];
  logic startup_over;
  logic early;
  logic signed [32:0] margin;
  logic [3:0] negative;
  logic [3:0] written;

  assign base = 13'(rx_number[10:0]) + 13'sd6 - 13'(delay_d);
  assign first_bank = base[2:1];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [1:0] distance;
      distance = 2'(i) - first_bank;
      read_enable[i] = distance[1] == 1'b0 || (distance == 2'd2 && base[0]);
      read_address[i] = base[10:3] + 8'(2'(i) < first_bank);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      startup_over <= 1'b0;
    end else if (slot && rx_number[31:11] != '0) begin
      startup_over <= 1'b1;
    end
  end

  assign early = ~startup_over & (rx_number[31:11] == '0);
  assign margin = 33'(lead) + 33'(delay_d);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      negative[k] = early & (base < -13'(k));
      written[k] = margin >= 33'(7 + k);
    end
  end

  // memory ports, a write waits for a cycle without a read
  logic [3:0] bank_enable;
  logic [3:0] bank_write;
  logic [7:0] bank_address [4];
  logic [3:0] write_select;
  logic [63:0] read_data [4];

  assign write_select = 4'b0001 << word_count[1:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_enable <= '0;
      bank_write <= '0;
    end else begin
      bank_enable <= slot ? read_enable : write_select & {4{write_go}};
      bank_write <= write_select & {4{write_go}};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      bank_address[i] <= slot ? read_address[i] : word_count[9:2];
    end
  end

  hic_sram_256x64 u_bank0 (
    .clk       (clk),
    .enable    (bank_enable[0]),
    .write     (bank_write[0]),
    .address   (bank_address[0]),
    .write_data(write_word),
    .read_data (read_data[0])
  );

  hic_sram_256x64 u_bank1 (
    .clk       (clk),
    .enable    (bank_enable[1]),
    .write     (bank_write[1]),
    .address   (bank_address[1]),
    .write_data(write_word),
    .read_data (read_data[1])
  );

  hic_sram_256x64 u_bank2 (
    .clk       (clk),
    .enable    (bank_enable[2]),
    .write     (bank_write[2]),
    .address   (bank_address[2]),
    .write_data(write_word),
    .read_data (read_data[2])
  );

  hic_sram_256x64 u_bank3 (
    .clk       (clk),
    .enable    (bank_enable[3]),
    .write     (bank_write[3]),
    .address   (bank_address[3]),
    .write_data(write_word),
    .read_data (read_data[3])
  );

  // fraction and gain travel with the sample they were read for
  logic [2:0] base_low;
  logic [3:0] sample_valid;
  logic read_clock;

  hic_clock_gate u_read_gate (
    .clk      (clk),
    .enable   (slot),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(read_clock)
  );

  always_ff @(posedge read_clock) begin
    base_low <= base[2:0];
    sample_valid <= ~negative & written;
    sample_fraction <= delay_fraction;
    sample_gain_i <= gain_i;
    sample_gain_q <= gain_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      underrun_pulse <= 1'b0;
    end else begin
      underrun_pulse <= slot & ~written[3];
    end
  end

  // taps, zero for samples not yet written
  logic [31:0] selected [4];
  logic tap_clock;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [2:0] offset;
      logic [1:0] bank;
      offset = 3'(base_low[0]) + 3'(k);
      bank = base_low[2:1] + offset[2:1];
      selected[k] = offset[0] ? read_data[bank][63:32] : read_data[bank][31:0];
      if (!sample_valid[k]) begin
        selected[k] = '0;
      end
    end
  end

  hic_clock_gate u_tap_gate (
    .clk      (clk),
    .enable   (delayed_slot[3]),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(tap_clock)
  );

  always_ff @(posedge tap_clock) begin
    tap0 <= selected[3];
    tap1 <= selected[2];
    tap2 <= selected[1];
    tap3 <= selected[0];
  end

endmodule
