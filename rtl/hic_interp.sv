module hic_interp (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic slot,
  input  logic [31:0] tap0,
  input  logic [31:0] tap1,
  input  logic [31:0] tap2,
  input  logic [31:0] tap3,
  input  logic [5:0] sample_fraction,
  input  logic signed [17:0] sample_gain_i,
  input  logic signed [17:0] sample_gain_q,

  output logic [31:0] z
);

  // slot offsets: taps in cycle 4, gain products for the previous sample in cycles 4 to 7,
  // z of the sample before that loaded in cycle 6
  logic [10:1] delayed_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      delayed_slot <= '0;
    end else begin
      delayed_slot <= {delayed_slot[9:1], slot};
    end
  end

  // interpolator, real parts in cycle 4 and imaginary parts in cycle 5
  logic [31:0] taps [4];
  logic signed [17:0] coefficient [4];
  logic signed [33:0] tap_product [4];

  assign taps[0] = tap0;
  assign taps[1] = tap1;
  assign taps[2] = tap2;
  assign taps[3] = tap3;

  hic_interp_table u_table (
    .fraction(sample_fraction),
    .tap0    (coefficient[0]),
    .tap1    (coefficient[1]),
    .tap2    (coefficient[2]),
    .tap3    (coefficient[3])
  );

  for (genvar i = 0; i < 4; i++) begin : gen_tap
    hic_mult u_mult (
      .clk        (clk),
      .data       (delayed_slot[5] ? taps[i][31:16] : taps[i][15:0]),
      .coefficient(coefficient[i]),
      .product    (tap_product[i])
    );
  end

  logic signed [34:0] pair_sum [2];
  logic signed [20:0] tap_sum;
  logic signed [20:0] interp_real;
  logic signed [20:0] interp_imag;

  always_ff @(posedge clk) begin
    pair_sum[0] <= 35'(tap_product[0]) + 35'(tap_product[1]);
    pair_sum[1] <= 35'(tap_product[2]) + 35'(tap_product[3]);
  end

  assign tap_sum = 21'((36'(pair_sum[0]) + 36'(pair_sum[1])) >>> 15);

  always_ff @(posedge clk) begin
    if (delayed_slot[8]) begin
      interp_real <= tap_sum;
    end
    if (delayed_slot[9]) begin
      interp_imag <= tap_sum;
    end
  end

  // the gain of the sample read one slot earlier, carried for two slots
  logic signed [17:0] next_gain_i;
  logic signed [17:0] next_gain_q;
  logic signed [17:0] active_gain_i;
  logic signed [17:0] active_gain_q;
  logic next_gain_clock;
  logic active_gain_clock;

  hic_clock_gate u_next_gain_gate (
    .clk      (clk),
    .enable   (delayed_slot[4]),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(next_gain_clock)
  );

  hic_clock_gate u_active_gain_gate (
    .clk      (clk),
    .enable   (delayed_slot[3]),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(active_gain_clock)
  );

  always_ff @(posedge next_gain_clock) begin
    next_gain_i <= sample_gain_i;
    next_gain_q <= sample_gain_q;
  end

  always_ff @(posedge active_gain_clock) begin
    active_gain_i <= next_gain_i;
    active_gain_q <= next_gain_q;
  end

  // complex gain: gr*ar - gi*ai, then gi*ar + gr*ai
  logic use_imag_sum;
  logic use_imag_gain;
  logic signed [15:0] interp_rounded;
  logic signed [33:0] gain_product;
  logic signed [34:0] gain_sum;
  logic signed [15:0] z_rounded;
  logic signed [15:0] z_real;
  logic z_clock;

  assign use_imag_sum = delayed_slot[5] | delayed_slot[7];
  assign use_imag_gain = delayed_slot[5] | delayed_slot[6];

  hic_round #(.WIDTH(21)) u_interp_round (
    .value  (use_imag_sum ? interp_imag : interp_real),
    .rounded(interp_rounded)
  );

  hic_mult u_gain_mult (
    .clk        (clk),
    .data       (interp_rounded),
    .coefficient(use_imag_gain ? active_gain_q : active_gain_i),
    .product    (gain_product)
  );

  always_ff @(posedge clk) begin
    if (delayed_slot[7] || delayed_slot[9]) begin
      gain_sum <= 35'(gain_product);
    end else if (delayed_slot[8]) begin
      gain_sum <= gain_sum - 35'(gain_product);
    end else if (delayed_slot[10]) begin
      gain_sum <= gain_sum + 35'(gain_product);
    end
  end

  hic_round #(.WIDTH(20)) u_gain_round (
    .value  (gain_sum[34:15]),
    .rounded(z_rounded)
  );

  always_ff @(posedge clk) begin
    if (delayed_slot[9]) begin
      z_real <= z_rounded;
    end
  end

  hic_clock_gate u_z_gate (
    .clk      (clk),
    .enable   (delayed_slot[6]),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(z_clock)
  );

  // the imaginary sum of the previous slot is still held here in cycle 6
  always_ff @(posedge z_clock) begin
    z <= {z_rounded, z_real};
  end

endmodule
