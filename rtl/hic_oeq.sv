module hic_oeq (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic obs_slot,
  input  logic [31:0] obs_sample,
  output logic eq_valid,
  output logic [31:0] eq_sample,

  input  logic train_start,
  input  logic cal_busy,
  input  logic [9:0] train_length,
  input  logic [4:0] mu_eq,
  output logic train_busy,
  output logic train_done_pulse,
  output logic ref_read,
  output logic [8:0] ref_index,
  input  logic [31:0] ref_sample,

  output logic lms_issue,
  output logic [31:0] lms_error,
  output logic [31:0] lms_regressor,
  output logic [47:0] lms_coefficient,
  output logic [4:0] lms_mu,
  output logic [2:0] lms_tag,
  input  logic lms_done,
  input  logic [47:0] lms_result,
  input  logic [2:0] lms_result_tag,

  input  logic coef_write,
  input  logic [2:0] coef_index,
  input  logic coef_part,
  input  logic [23:0] coef_write_data,
  input  logic [2:0] coef_read_index,
  input  logic coef_read_part,
  output logic [23:0] coef_read_data
);

  logic [10:1] delayed_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      delayed_slot <= '0;
    end else begin
      delayed_slot <= {delayed_slot[9:1], obs_slot};
    end
  end

  // delay line, two samples longer than the filter for the training regressor
  logic [31:0] line [1:9];
  logic [31:0] x [8];
  logic line_clock;

  hic_clock_gate u_line_gate (
    .clk      (clk),
    .enable   (delayed_slot[3]),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(line_clock)
  );

  always_ff @(posedge line_clock) begin
    if (reset) begin
      for (int k = 1; k <= 9; k++) begin
        line[k] <= '0;
      end
    end else begin
      line[1] <= obs_sample;
      for (int k = 2; k <= 9; k++) begin
        line[k] <= line[k-1];
      end
    end
  end

  assign x[0] = obs_sample;

  for (genvar k = 1; k < 8; k++) begin : gen_regressor
    assign x[k] = line[k];
  end

  logic signed [23:0] coefficient_i [8];
  logic signed [23:0] coefficient_q [8];

  // training run
  logic [9:0] position;
  logic [9:0] length;
  logic [9:0] reference_number;
  logic [9:0] step_number;
  logic finish;

  assign reference_number = position - 10'd1;
  assign step_number = position - 10'd2;

  always_ff @(posedge clk) begin
    if (reset) begin
      train_busy <= 1'b0;
      position <= '0;
      length <= '0;
    end else begin
      if (train_start && !train_busy && !cal_busy) begin
        train_busy <= 1'b1;
        position <= '1;
        length <= train_length;
      end else if (finish) begin
        train_busy <= 1'b0;
      end else if (obs_slot && train_busy) begin
        position <= position + 10'd1;
      end
    end
  end

  // reference read in cycle 4, error of the previous sample in cycle 8
  logic [31:0] error;
  logic signed [16:0] difference [2];
  logic [15:0] limited [2];
  logic error_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      ref_read <= 1'b0;
    end else begin
      ref_read <= delayed_slot[3] & train_busy & (reference_number < length);
    end
  end

  always_ff @(posedge clk) begin
    ref_index <= reference_number[8:0];
  end

  assign difference[0] = 17'($signed(ref_sample[15:0])) - 17'($signed(eq_sample[15:0]));
  assign difference[1] = 17'($signed(ref_sample[31:16])) - 17'($signed(eq_sample[31:16]));

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      if (difference[part][16] == difference[part][15]) begin
        limited[part] = difference[part][15:0];
      end else if (difference[part][16]) begin
        limited[part] = 16'h8000;
      end else begin
        limited[part] = 16'h7fff;
      end
    end
  end

  hic_clock_gate u_error_gate (
    .clk      (clk),
    .enable   (delayed_slot[7] & train_busy),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(error_clock)
  );

  always_ff @(posedge error_clock) begin
    error <= {limited[1], limited[0]};
  end

  // the step from error i is issued in cycle 3 of the slot of sample t0 + i + 2 and written into
  // the bank at the end of cycle 4 of the next slot, after that slot's products, so the engine's
  // result is held from its done cycle until then
  logic [2:0] step_tap;
  logic [2:0] held_tag;
  logic result_ready;
  logic step_write;
  logic [47:0] held_result;
  logic result_clock;

  assign step_tap = step_number[2:0];
  assign lms_issue = delayed_slot[3] & train_busy & (step_number < length);
  assign lms_error = error;
  assign lms_regressor = line[4'd2 + 4'(step_tap)];
  assign lms_coefficient = {coefficient_q[step_tap], coefficient_i[step_tap]};
  assign lms_tag = step_tap;
  assign lms_mu = mu_eq;

  assign step_write = delayed_slot[4] & result_ready;
  assign finish = step_write & (position == length + 10'd2);

  // TRAIN_DONE is set at the edge at which train_busy falls, so that every STATUS read shows one of them
  assign train_done_pulse = finish;

  always_ff @(posedge clk) begin
    if (reset) begin
      result_ready <= 1'b0;
    end else if (lms_done) begin
      result_ready <= 1'b1;
    end else if (step_write) begin
      result_ready <= 1'b0;
    end
  end

  hic_clock_gate u_result_gate (
    .clk      (clk),
    .enable   (lms_done),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(result_clock)
  );

  always_ff @(posedge result_clock) begin
    held_result <= lms_result;
    held_tag <= lms_result_tag;
  end

  // coefficient bank, one clock gate per tap and part; a host write and a step on one tap
  // in the same cycle keep the host write and drop the step

  for (genvar k = 0; k < 8; k++) begin : gen_bank
    logic host_hit;
    logic host_i;
    logic host_q;
    logic step_hit;
    logic clock_i;
    logic clock_q;
    logic signed [23:0] value_i;
    logic signed [23:0] value_q;

    assign host_hit = coef_write & (coef_index == 3'(k));
    assign host_i = host_hit & ~coef_part;
    assign host_q = host_hit & coef_part;
    assign step_hit = step_write & (held_tag == 3'(k)) & ~host_hit;

    hic_clock_gate u_gate_i (
      .clk      (clk),
      .enable   (host_i | step_hit),
      .reset    (reset),
      .scan_en  (scan_en),
      .gated_clk(clock_i)
    );

    hic_clock_gate u_gate_q (
      .clk      (clk),
      .enable   (host_q | step_hit),
      .reset    (reset),
      .scan_en  (scan_en),
      .gated_clk(clock_q)
    );

    always_ff @(posedge clock_i) begin
      if (reset) begin
        value_i <= (k == 0) ? 24'sh400000 : '0;
      end else if (host_i) begin
        value_i <= coef_write_data;
      end else begin
        value_i <= held_result[23:0];
      end
    end

    always_ff @(posedge clock_q) begin
      if (reset) begin
        value_q <= '0;
      end else if (host_q) begin
        value_q <= coef_write_data;
      end else begin
        value_q <= held_result[47:24];
      end
    end

    assign coefficient_i[k] = value_i;
    assign coefficient_q[k] = value_q;
  end

  // host read: the decoded index is a register, as in the canceller
  logic [7:0] read_select;
  logic [23:0] read_i;
  logic [23:0] read_q;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      read_select[k] <= coef_read_index == 3'(k);
    end
  end

  always_comb begin
    read_i = '0;
    read_q = '0;
    for (int k = 0; k < 8; k++) begin
      read_i = read_i | (read_select[k] ? coefficient_i[k] : '0);
      read_q = read_q | (read_select[k] ? coefficient_q[k] : '0);
    end
  end

  assign coef_read_data = coef_read_part ? read_q : read_i;

  // products hr*xr, hi*xi, hr*xi, hi*xr in cycles 0 to 3
  logic use_imag_data;
  logic use_imag_coefficient;
  logic signed [33:0] product [8];

  assign use_imag_data = delayed_slot[1] | delayed_slot[2];
  assign use_imag_coefficient = delayed_slot[1] | delayed_slot[3];

  for (genvar k = 0; k < 8; k++) begin : gen_tap
    // cycle 0 reads the tap, and cycles 1 to 3 read the word held from it, so that a write during the
    // slot never splits one output between two values of the tap
    logic hold_clock;
    logic signed [17:0] held_i;
    logic signed [17:0] held_q;
    logic signed [17:0] coefficient;

    hic_clock_gate u_hold_gate (
      .clk      (clk),
      .enable   (obs_slot),
      .reset    (reset),
      .scan_en  (scan_en),
      .gated_clk(hold_clock)
    );

    always_ff @(posedge hold_clock) begin
      held_i <= coefficient_i[k][23:6];
      held_q <= coefficient_q[k][23:6];
    end

    always_comb begin
      if (obs_slot) begin
        coefficient = coefficient_i[k][23:6];
      end else if (use_imag_coefficient) begin
        coefficient = held_q;
      end else begin
        coefficient = held_i;
      end
    end

    hic_mult u_mult (
      .clk        (clk),
      .data       (use_imag_data ? x[k][31:16] : x[k][15:0]),
      .coefficient(coefficient),
      .product    (product[k])
    );
  end

  // adder tree and accumulator
  logic signed [34:0] pair_sum [4];
  logic signed [35:0] quad_sum [2];
  logic signed [36:0] tap_sum;
  logic signed [37:0] accumulator;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      pair_sum[i] <= 35'(product[2*i]) + 35'(product[2*i+1]);
    end
    for (int i = 0; i < 2; i++) begin
      quad_sum[i] <= 36'(pair_sum[2*i]) + 36'(pair_sum[2*i+1]);
    end
    tap_sum <= 37'(quad_sum[0]) + 37'(quad_sum[1]);
  end

  always_ff @(posedge clk) begin
    if (delayed_slot[7]) begin
      accumulator <= accumulator - 38'(tap_sum);
    end else if (delayed_slot[9]) begin
      accumulator <= accumulator + 38'(tap_sum);
    end else begin
      accumulator <= 38'(tap_sum);
    end
  end

  // output
  logic signed [15:0] rounded;
  logic signed [15:0] output_real;
  logic output_clock;

  hic_round #(.WIDTH(23)) u_round (
    .value  (accumulator[37:15]),
    .rounded(rounded)
  );

  always_ff @(posedge clk) begin
    if (delayed_slot[8]) begin
      output_real <= rounded;
    end
  end

  hic_clock_gate u_output_gate (
    .clk      (clk),
    .enable   (delayed_slot[10]),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(output_clock)
  );

  always_ff @(posedge output_clock) begin
    eq_sample <= {rounded, output_real};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      eq_valid <= 1'b0;
    end else begin
      eq_valid <= delayed_slot[10];
    end
  end

endmodule
