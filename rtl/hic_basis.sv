module hic_basis (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic slot,
  input  logic [31:0] z,
  input  logic [31:0] nco2_freq,
  input  logic [31:0] nco3_freq,

  output logic [31:0] basis_square,
  output logic [31:0] basis_cube
);

  // each multiplier works on a different sample in each of cycles 4 to 7 of a slot:
  // the rotation of the square (4), the rotation of the cube (5), the cube (6) and the square (7)
  logic [10:1] delayed_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      delayed_slot <= '0;
    end else begin
      delayed_slot <= {delayed_slot[9:1], slot};
    end
  end

  // phase accumulators
  logic [31:0] phase2;
  logic [31:0] phase3;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase2 <= '0;
      phase3 <= '0;
    end else if (slot) begin
      phase2 <= phase2 + nco2_freq;
      phase3 <= phase3 + nco3_freq;
    end
  end

  // quarter-wave lookup, square term in cycle 3 and cube term in cycle 4
  logic [9:0] phase;
  logic [1:0] quadrant;
  logic [7:0] sine_index;
  logic [7:0] cosine_index;
  logic signed [15:0] sine_entry;
  logic signed [15:0] cosine_entry;
  logic [15:0] sine_magnitude;
  logic [15:0] cosine_magnitude;
  logic sine_negative;
  logic cosine_negative;

  assign phase = delayed_slot[4] ? phase3[31:22] : phase2[31:22];
  assign quadrant = phase[9:8];
  assign sine_index = quadrant[0] ? ~phase[7:0] : phase[7:0];
  assign cosine_index = quadrant[0] ? phase[7:0] : ~phase[7:0];

  hic_sine_table u_sine_table (
    .index(sine_index),
    .value(sine_entry)
  );

  hic_sine_table u_cosine_table (
    .index(cosine_index),
    .value(cosine_entry)
  );

  always_ff @(posedge clk) begin
    sine_magnitude <= sine_entry;
    cosine_magnitude <= cosine_entry;
    sine_negative <= quadrant[1];
    cosine_negative <= quadrant[1] ^ quadrant[0];
  end

  logic signed [17:0] sine_value;
  logic signed [17:0] cosine_value;

  assign sine_value = sine_negative ? -18'(sine_magnitude) : 18'(sine_magnitude);
  assign cosine_value = cosine_negative ? -18'(cosine_magnitude) : 18'(cosine_magnitude);

  // operands
  logic signed [20:0] square_sum_real;
  logic signed [20:0] square_sum_imag;
  logic signed [20:0] cube_sum_real;
  logic signed [20:0] cube_sum_imag;
  logic signed [15:0] square_level_real;
  logic signed [15:0] square_level_imag;
  logic signed [15:0] cube_level_real;
  logic signed [15:0] cube_level_imag;
  logic [31:0] square_term;
  logic signed [15:0] data_real;
  logic signed [15:0] data_imag;
  logic signed [17:0] coefficient_real;
  logic signed [17:0] coefficient_imag;
  logic use_z;

  hic_round #(.WIDTH(21)) u_square_level_round_real (
    .value  (square_sum_real),
    .rounded(square_level_real)
  );

  hic_round #(.WIDTH(21)) u_square_level_round_imag (
    .value  (square_sum_imag),
    .rounded(square_level_imag)
  );

  hic_round #(.WIDTH(21)) u_cube_level_round_real (
    .value  (cube_sum_real),
    .rounded(cube_level_real)
  );

  hic_round #(.WIDTH(21)) u_cube_level_round_imag (
    .value  (cube_sum_imag),
    .rounded(cube_level_imag)
  );

  logic square_term_clock;

  hic_clock_gate u_square_term_gate (
    .clk      (clk),
    .enable   (delayed_slot[6]),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(square_term_clock)
  );

  always_ff @(posedge square_term_clock) begin
    square_term <= {square_level_imag, square_level_real};
  end

  always_comb begin
    if (delayed_slot[7]) begin
      data_real = z[15:0];
      data_imag = z[31:16];
    end else if (delayed_slot[4]) begin
      data_real = square_term[15:0];
      data_imag = square_term[31:16];
    end else if (delayed_slot[5]) begin
      data_real = cube_level_real;
      data_imag = cube_level_imag;
    end else begin
      data_real = square_level_real;
      data_imag = square_level_imag;
    end
  end

  assign use_z = delayed_slot[6] | delayed_slot[7];
  assign coefficient_real = use_z ? 18'($signed(z[15:0])) : cosine_value;
  assign coefficient_imag = use_z ? 18'($signed(z[31:16])) : sine_value;

  // multipliers and sums
  logic signed [33:0] product [4];
  logic signed [20:0] sum_real;
  logic signed [20:0] sum_imag;

  hic_mult u_mult0 (
    .clk        (clk),
    .data       (data_real),
    .coefficient(coefficient_real),
    .product    (product[0])
  );

  hic_mult u_mult1 (
    .clk        (clk),
    .data       (data_imag),
    .coefficient(coefficient_imag),
    .product    (product[1])
  );

  hic_mult u_mult2 (
    .clk        (clk),
    .data       (data_real),
    .coefficient(coefficient_imag),
    .product    (product[2])
  );

  hic_mult u_mult3 (
    .clk        (clk),
    .data       (data_imag),
    .coefficient(coefficient_real),
    .product    (product[3])
  );

  assign sum_real = 21'((35'(product[0]) - 35'(product[1])) >>> 14);
  assign sum_imag = 21'((35'(product[2]) + 35'(product[3])) >>> 14);

  logic signed [20:0] rotated_square_real;
  logic signed [20:0] rotated_square_imag;
  logic signed [20:0] rotated_cube_real;
  logic signed [20:0] rotated_cube_imag;
  logic [4:1] sum_clock;

  // one gate per sum register, loaded in cycles 7 to 10
  for (genvar i = 1; i <= 4; i++) begin : gen_sum_gate
    hic_clock_gate u_gate (
      .clk      (clk),
      .enable   (delayed_slot[6+i]),
      .reset    (reset),
      .scan_en  (scan_en),
      .gated_clk(sum_clock[i])
    );
  end

  always_ff @(posedge sum_clock[1]) begin
    rotated_square_real <= sum_real;
    rotated_square_imag <= sum_imag;
  end

  always_ff @(posedge sum_clock[2]) begin
    rotated_cube_real <= sum_real;
    rotated_cube_imag <= sum_imag;
  end

  always_ff @(posedge sum_clock[3]) begin
    cube_sum_real <= sum_real;
    cube_sum_imag <= sum_imag;
  end

  always_ff @(posedge sum_clock[4]) begin
    square_sum_real <= sum_real;
    square_sum_imag <= sum_imag;
  end

  // outputs, zero until the first sample read after a reset has come through
  logic [2:0] slot_count;
  logic filled;
  logic signed [15:0] square_real;
  logic signed [15:0] square_imag;
  logic signed [15:0] cube_real;
  logic signed [15:0] cube_imag;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_count <= '0;
    end else if (slot && !filled) begin
      slot_count <= slot_count + 3'd1;
    end
  end

  assign filled = slot_count == 3'd6;

  hic_round #(.WIDTH(21)) u_square_round_real (
    .value  (rotated_square_real),
    .rounded(square_real)
  );

  hic_round #(.WIDTH(21)) u_square_round_imag (
    .value  (rotated_square_imag),
    .rounded(square_imag)
  );

  hic_round #(.WIDTH(21)) u_cube_round_real (
    .value  (rotated_cube_real),
    .rounded(cube_real)
  );

  hic_round #(.WIDTH(21)) u_cube_round_imag (
    .value  (rotated_cube_imag),
    .rounded(cube_imag)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      basis_square <= '0;
      basis_cube <= '0;
    end else begin
      if (delayed_slot[3]) begin
        basis_square <= filled ? {square_imag, square_real} : '0;
      end
      if (delayed_slot[4]) begin
        basis_cube <= filled ? {cube_imag, cube_real} : '0;
      end
    end
  end

endmodule
