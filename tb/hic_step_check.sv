// the checker keeps its own copy of the canceller's bank, stepped by the specification's formula from the
// residual register, so that a step held late or read from a stale copy differs from it. A host write may land
// inside a slot's product cycles, so each multiplier must read, in all four, the word that the copy held in the
// first of them.
module hic_step_check #(
  parameter int TAPS = 8
) (
  input logic clk,
  input logic reset,
  input logic residual_valid,
  input logic [31:0] residual,
  input logic lms_issue,
  input logic [31:0] lms_regressor,
  input logic [4:0] lms_mu,
  input logic [4:0] lms_tag,
  input logic coef_write,
  input logic [4:0] coef_index,
  input logic coef_part,
  input logic [23:0] coef_write_data,
  input logic [47:0] bank [2 * TAPS],
  input logic [3:0] product_cycle,
  input logic select_q_coefficient
);

  localparam int MACS = 2 * TAPS;
  localparam int STEP_CYCLES = 4;
  localparam int ISSUE_TO_RESIDUAL = 2;

  typedef struct {
    int tap;
    int issue_cycle;
    int due_cycle;
    logic [31:0] regressor;
    int mu;
    logic [47:0] coefficient;
    logic [47:0] result;
    logic paired;
    logic dropped;
  } step_t;

  // multiplier operands
  logic [17:0] operand [MACS];

  for (genvar m = 0; m < MACS; m++) begin : g_operand
    assign operand[m] = hic_canceller.g_mac[m].coefficient;
  end

  logic [47:0] expected [MACS];
  logic [47:0] held [MACS];
  logic known = 1'b0;
  int cycle = 0;
  int steps_checked = 0;
  step_t steps[$];

  function automatic logic [23:0] saturate(input longint value);
    if (value > (longint'(1) << 23) - 1) begin
      return 24'h7FFFFF;
    end
    if (value < -(longint'(1) << 23)) begin
      return 24'h800000;
    end
    return value[23:0];
  endfunction

  // w + rnd(e conj(u), mu), saturated to 24 bits in each part
  function automatic logic [47:0] stepped(input logic [47:0] coefficient, input logic [31:0] error,
                                          input logic [31:0] regressor, input int mu);
    longint error_i;
    longint error_q;
    longint regressor_i;
    longint regressor_q;
    longint half;
    longint real_part;
    longint imag_part;
    longint coefficient_i;
    longint coefficient_q;
    error_i = longint'(signed'(error[15:0]));
    error_q = longint'(signed'(error[31:16]));
    regressor_i = longint'(signed'(regressor[15:0]));
    regressor_q = longint'(signed'(regressor[31:16]));
    half = (longint'(1) << mu) >>> 1;
    real_part = (error_i * regressor_i + error_q * regressor_q + half) >>> mu;
    imag_part = (error_q * regressor_i - error_i * regressor_q + half) >>> mu;
    coefficient_i = longint'(signed'(coefficient[23:0]));
    coefficient_q = longint'(signed'(coefficient[47:24]));
    return {saturate(coefficient_q + imag_part), saturate(coefficient_i + real_part)};
  endfunction

  function automatic void report(input string message);
    hic_tb.fail($sformatf("step check, core cycle %0d: %s", cycle, message));
  endfunction

  final begin
    $display("hic_step_check: %0d steps checked", steps_checked);
  end

  always @(posedge clk) begin
    cycle++;
    if (reset) begin
      for (int k = 0; k < MACS; k++) begin
        expected[k] = '0;
      end
      steps.delete();
      known = 1'b1;
    end else if (known) begin

      // bank and operands against the copy
      for (int k = 0; k < MACS; k++) begin
        if (bank[k] !== expected[k]) begin
          report($sformatf("tap %0d holds %012h, expected %012h", k, bank[k], expected[k]));
        end
      end
      if (product_cycle != 4'd0) begin
        for (int m = 0; m < MACS; m++) begin
          logic [17:0] wanted;
          if (product_cycle[0]) begin
            held[m] = expected[m];
          end
          wanted = select_q_coefficient ? held[m][47:30] : held[m][23:6];
          if (operand[m] !== wanted) begin
            report($sformatf("product of tap %0d reads %05h, expected %05h", m, operand[m], wanted));
          end
        end
      end

      // a step issued now reads the coefficient held now
      if (lms_issue) begin
        step_t step;
        step.tap = int'(lms_tag);
        step.issue_cycle = cycle;
        step.due_cycle = 0;
        step.regressor = lms_regressor;
        step.mu = int'(lms_mu);
        step.coefficient = expected[lms_tag];
        step.result = '0;
        step.paired = 1'b0;
        step.dropped = 1'b0;
        steps.push_back(step);
      end

      // the residual of the slot gives the step its value and its deadline
      if (residual_valid) begin
        foreach (steps[i]) begin
          if (!steps[i].paired && steps[i].issue_cycle == cycle - ISSUE_TO_RESIDUAL) begin
            steps[i].paired = 1'b1;
            steps[i].due_cycle = cycle + STEP_CYCLES;
            steps[i].result = stepped(steps[i].coefficient, residual, steps[i].regressor, steps[i].mu);
          end
        end
      end
      foreach (steps[i]) begin
        if (!steps[i].paired && cycle > steps[i].issue_cycle + ISSUE_TO_RESIDUAL) begin
          report($sformatf("step for tap %0d issued in cycle %0d has no residual", steps[i].tap, steps[i].issue_cycle));
          steps[i].paired = 1'b1;
          steps[i].dropped = 1'b1;
        end
      end

      // a host write wins over a step in flight to its tap
      if (coef_write && int'(coef_index) < MACS) begin
        foreach (steps[i]) begin
          if (steps[i].tap == int'(coef_index)) begin
            steps[i].dropped = 1'b1;
          end
        end
        if (coef_part) begin
          expected[coef_index][47:24] = coef_write_data;
        end else begin
          expected[coef_index][23:0] = coef_write_data;
        end
      end

      // steps held from their due cycle on
      while (steps.size() > 0 && steps[0].paired && (steps[0].dropped || steps[0].due_cycle == cycle + 1)) begin
        if (!steps[0].dropped) begin
          expected[steps[0].tap] = steps[0].result;
          steps_checked++;
        end
        void'(steps.pop_front());
      end
    end
  end

endmodule

bind hic_canceller hic_step_check #(
  .TAPS(TAPS)
) step_check (
  .clk                 (clk),
  .reset               (reset),
  .residual_valid      (residual_valid),
  .residual            (residual),
  .lms_issue           (lms_issue),
  .lms_regressor       (lms_regressor),
  .lms_mu              (lms_mu),
  .lms_tag             (lms_tag),
  .coef_write          (coef_write),
  .coef_index          (5'(coef_index)),
  .coef_part           (coef_part),
  .coef_write_data     (coef_write_data),
  .bank                (bank),
  .product_cycle       (slot_delay[3:0]),
  .select_q_coefficient(select_q_coefficient)
);

// the sign-off's design check keeps the main bench to the ports, so this check runs in a bench of its own
module hic_step_tb;

  hic_tb bench ();

endmodule
