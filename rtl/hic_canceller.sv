module hic_canceller #(
  parameter int TAPS = 8,
  localparam int INDEX_WIDTH = $clog2(2 * TAPS)
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic slot,
  input  logic [31:0] rx_sample,
  input  logic [31:0] basis_square,
  input  logic [31:0] basis_cube,
  output logic residual_valid,
  output logic [31:0] residual,

  input  logic adapt_enable,
  input  logic [4:0] mu_cancel,
  output logic lms_issue,
  output logic [31:0] lms_error,
  output logic [31:0] lms_regressor,
  output logic [47:0] lms_coefficient,
  output logic [4:0] lms_mu,
  output logic [4:0] lms_tag,
  input  logic lms_done,
  input  logic [47:0] lms_result,
  input  logic [4:0] lms_result_tag,

  input  logic coef_write,
  input  logic [INDEX_WIDTH-1:0] coef_index,
  input  logic coef_part,
  input  logic [23:0] coef_write_data,
  input  logic [INDEX_WIDTH-1:0] coef_read_index,
  input  logic coef_read_part,
  output logic [23:0] coef_read_data,

  output logic [31:0] capture_rx,
  output logic [31:0] capture_square,
  output logic [31:0] capture_cube
);

  localparam int MACS = 2 * TAPS;
  localparam int GROUPS1 = (TAPS + 2) / 3;
  localparam int GROUPS2 = (GROUPS1 + 2) / 3;

  // the real part negates its inputs in two of the four phases, and each negation needs a +1
  localparam logic signed [39:0] ROUNDING_REAL = 40'sd32768 + 40'(2 * GROUPS2);
  localparam logic signed [39:0] ROUNDING_IMAG = 40'sd32768;

  // slot timing: slot_delay[i] is high i + 1 cycles after the slot pulse
  logic [8:0] slot_delay;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_delay <= '0;
    end else begin
      slot_delay <= {slot_delay[7:0], slot};
    end
  end

  // estimates for samples n and n + 1; the head is the one for the next slot
  logic signed [23:0] estimate_i;
  logic signed [23:0] estimate_q;
  logic signed [23:0] waiting_i;
  logic signed [23:0] waiting_q;
  logic estimate_valid;
  logic waiting_valid;
  logic estimate_free;
  logic finish;
  logic signed [39:0] next_i;
  logic signed [39:0] next_q;

  assign estimate_free = ~estimate_valid | slot;

  // est(0) and est(1) are zero after a reset
  always_ff @(posedge clk) begin
    if (reset) begin
      estimate_valid <= 1'b1;
      waiting_valid <= 1'b1;
      estimate_i <= '0;
      estimate_q <= '0;
      waiting_i <= '0;
      waiting_q <= '0;
    end else begin
      estimate_valid <= ~estimate_free | waiting_valid | finish;
      waiting_valid <= (waiting_valid | finish) & ~estimate_free | waiting_valid & finish;
      if (estimate_free) begin
        estimate_i <= waiting_valid ? waiting_i : next_i[39:16];
        estimate_q <= waiting_valid ? waiting_q : next_q[39:16];
      end
      if (finish & (waiting_valid | ~estimate_free)) begin
        waiting_i <= next_i[39:16];
        waiting_q <= next_q[39:16];
      end
    end
  end

  // subtract and saturate
  logic signed [24:0] difference_i;
  logic signed [24:0] difference_q;
  logic [15:0] error_i;
  logic [15:0] error_q;
  logic [31:0] residual_stage;

  assign difference_i = 25'(signed'(rx_sample[15:0])) - 25'(estimate_i);
  assign difference_q = 25'(signed'(rx_sample[31:16])) - 25'(estimate_q);

  always_comb begin
    if (difference_i[24:15] == {10{difference_i[24]}}) begin
      error_i = difference_i[15:0];
    end else begin
      error_i = {difference_i[24], {15{~difference_i[24]}}};
    end
    if (difference_q[24:15] == {10{difference_q[24]}}) begin
      error_q = difference_q[15:0];
    end else begin
      error_q = {difference_q[24], {15{~difference_q[24]}}};
    end
  end

  // two stages to the east port, for a latency of 4 from the handshake
  always_ff @(posedge clk) begin
    residual_stage <= {error_q, error_i};
    residual <= residual_stage;
  end

  assign residual_valid = slot_delay[1];

  // basis delay lines, one entry longer than the taps for the lms regressor
  logic line_clock;
  logic [31:0] square_line [TAPS + 1];
  logic [31:0] cube_line [TAPS + 1];

  hic_clock_gate u_line_gate (
    .clk      (clk),
    .enable   (slot),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(line_clock)
  );

  always_ff @(posedge line_clock) begin
    if (reset) begin
      for (int k = 0; k <= TAPS; k++) begin
        square_line[k] <= '0;
        cube_line[k] <= '0;
      end
    end else begin
      square_line[0] <= basis_square;
      cube_line[0] <= basis_cube;
      for (int k = 1; k <= TAPS; k++) begin
        square_line[k] <= square_line[k - 1];
        cube_line[k] <= cube_line[k - 1];
      end
    end
  end

  assign capture_rx = rx_sample;
  assign capture_square = square_line[2];
  assign capture_cube = cube_line[2];

  // coefficient under update, n mod 2T
  logic [INDEX_WIDTH-1:0] tap;

  always_ff @(posedge clk) begin
    if (reset) begin
      tap <= '0;
    end else if (slot) begin
      tap <= (tap == INDEX_WIDTH'(MACS - 1)) ? '0 : tap + 1'b1;
    end
  end

  // coefficient bank, one clock gate per tap
  logic [47:0] bank [MACS];
  logic [MACS-1:0] bank_clock;
  logic [MACS-1:0] host_write;
  logic [MACS-1:0] step_write;
  logic step_lost;

  for (genvar k = 0; k < MACS; k++) begin : g_bank
    assign host_write[k] = coef_write & (coef_index == INDEX_WIDTH'(k));
    assign step_write[k] = lms_done & (lms_result_tag == 5'(k)) & ~step_lost & ~host_write[k];

    hic_clock_gate u_gate (
      .clk      (clk),
      .enable   (host_write[k] | step_write[k]),
      .reset    (reset),
      .scan_en  (scan_en),
      .gated_clk(bank_clock[k])
    );

    logic [47:0] word;

    always_ff @(posedge bank_clock[k]) begin
      if (reset) begin
        word <= '0;
      end else if (host_write[k]) begin
        if (coef_part) begin
          word[47:24] <= coef_write_data;
        end else begin
          word[23:0] <= coef_write_data;
        end
      end else begin
        word <= lms_result;
      end
    end

    assign bank[k] = word;
  end

  // a host write to the tap of a step in flight wins, and the step is dropped
  always_ff @(posedge clk) begin
    if (reset) begin
      step_lost <= 1'b0;
    end else if (lms_issue) begin
      step_lost <= coef_write & (coef_index == tap);
    end else if (coef_write & (5'(coef_index) == lms_result_tag)) begin
      step_lost <= 1'b1;
    end
  end

  // lms request: the regressor is the basis sample that formed est(n) at this tap
  always_comb begin
    lms_regressor = '0;
    lms_coefficient = '0;
    for (int k = 0; k < TAPS; k++) begin
      lms_regressor = lms_regressor | (tap == INDEX_WIDTH'(k) ? square_line[k + 1] : '0);
      lms_regressor = lms_regressor | (tap == INDEX_WIDTH'(k + TAPS) ? cube_line[k + 1] : '0);
    end
    for (int k = 0; k < MACS; k++) begin
      lms_coefficient = lms_coefficient | (tap == INDEX_WIDTH'(k) ? bank[k] : '0);
    end
  end

  assign lms_issue = slot & adapt_enable;
  assign lms_error = {error_q, error_i};
  assign lms_mu = mu_cancel;
  assign lms_tag = 5'(tap);

  // host read: the decoded index is a register, so the word is selected one cycle after the index is set.
  // the index is held through the access, and the register file takes the word one cycle after the access
  // starts.
  logic [MACS-1:0] read_select;
  logic [47:0] read_word;

  always_ff @(posedge clk) begin
    for (int k = 0; k < MACS; k++) begin
      read_select[k] <= coef_read_index == INDEX_WIDTH'(k);
    end
  end

  always_comb begin
    read_word = '0;
    for (int k = 0; k < MACS; k++) begin
      read_word = read_word | (read_select[k] ? bank[k] : '0);
    end
  end

  assign coef_read_data = coef_read_part ? read_word[47:24] : read_word[23:0];

  // multiplier operands: even macs take the real products first, odd macs the imaginary ones
  logic select_q_data;
  logic select_q_coefficient;
  logic signed [33:0] products_even [3 * GROUPS1];
  logic signed [33:0] products_odd [3 * GROUPS1];

  always_ff @(posedge clk) begin
    select_q_data <= slot_delay[0] | slot_delay[1];
    select_q_coefficient <= slot_delay[0] | slot_delay[2];
  end

  for (genvar m = 0; m < MACS; m++) begin : g_mac
    logic [31:0] basis;
    logic signed [15:0] data;
    logic signed [17:0] coefficient;
    logic signed [33:0] product;

    if (m < TAPS) begin : g_square
      assign basis = square_line[m];
    end else begin : g_cube
      assign basis = cube_line[m - TAPS];
    end

    if (m % 2 == 0) begin : g_even
      assign data = select_q_data ? basis[31:16] : basis[15:0];
      assign products_even[m / 2] = product;
    end else begin : g_odd
      assign data = select_q_data ? basis[15:0] : basis[31:16];
      assign products_odd[m / 2] = product;
    end

    // the first product cycle reads the bank, and the other three read the word held from it, so that
    // a write during the slot never splits one estimate between two values of the coefficient
    logic hold_clock;
    logic [17:0] held_i;
    logic [17:0] held_q;

    hic_clock_gate u_hold_gate (
      .clk      (clk),
      .enable   (slot_delay[0]),
      .reset    (reset),
      .scan_en  (scan_en),
      .gated_clk(hold_clock)
    );

    always_ff @(posedge hold_clock) begin
      held_q <= bank[m][47:30];
      held_i <= bank[m][23:6];
    end

    always_comb begin
      if (slot_delay[0]) begin
        coefficient = bank[m][23:6];
      end else if (select_q_coefficient) begin
        coefficient = held_q;
      end else begin
        coefficient = held_i;
      end
    end

    hic_mult u_mult (
      .clk        (clk),
      .data       (data),
      .coefficient(coefficient),
      .product    (product)
    );
  end

  for (genvar i = TAPS; i < 3 * GROUPS1; i++) begin : g_pad
    assign products_even[i] = '0;
    assign products_odd[i] = '0;
  end

  // adder tree, one level of three-input sums per cycle
  logic signed [34:0] level1_even [3 * GROUPS2];
  logic signed [34:0] level1_odd [3 * GROUPS2];
  logic signed [36:0] level2_even [GROUPS2];
  logic signed [36:0] level2_odd [GROUPS2];

  for (genvar g = 0; g < GROUPS1; g++) begin : g_level1
    logic signed [34:0] sum_even;
    logic signed [34:0] sum_odd;

    always_ff @(posedge clk) begin
      sum_even <= 35'(products_even[3 * g]) + 35'(products_even[3 * g + 1]) + 35'(products_even[3 * g + 2]);
      sum_odd <= 35'(products_odd[3 * g]) + 35'(products_odd[3 * g + 1]) + 35'(products_odd[3 * g + 2]);
    end

    assign level1_even[g] = sum_even;
    assign level1_odd[g] = sum_odd;
  end

  for (genvar i = GROUPS1; i < 3 * GROUPS2; i++) begin : g_level1_pad
    assign level1_even[i] = '0;
    assign level1_odd[i] = '0;
  end

  for (genvar g = 0; g < GROUPS2; g++) begin : g_level2
    always_ff @(posedge clk) begin
      level2_even[g] <= 37'(level1_even[3 * g]) + 37'(level1_even[3 * g + 1]) + 37'(level1_even[3 * g + 2]);
      level2_odd[g] <= 37'(level1_odd[3 * g]) + 37'(level1_odd[3 * g + 1]) + 37'(level1_odd[3 * g + 2]);
    end
  end

  // accumulate the four product phases: real = even rr - even qq + odd rr - odd qq
  logic load;
  logic negate_real;
  logic swap;
  logic signed [39:0] accumulator_i;
  logic signed [39:0] accumulator_q;

  assign load = slot_delay[5];
  assign negate_real = slot_delay[6] | slot_delay[8];
  assign swap = slot_delay[7] | slot_delay[8];
  assign finish = slot_delay[8];

  always_comb begin
    next_i = load ? ROUNDING_REAL : accumulator_i;
    next_q = load ? ROUNDING_IMAG : accumulator_q;
    for (int g = 0; g < GROUPS2; g++) begin
      next_i = next_i + (negate_real ? ~40'(swap ? level2_odd[g] : level2_even[g]) : 40'(swap ? level2_odd[g] : level2_even[g]));
      next_q = next_q + 40'(swap ? level2_even[g] : level2_odd[g]);
    end
  end

  always_ff @(posedge clk) begin
    accumulator_i <= next_i;
    accumulator_q <= next_q;
  end

endmodule
