module hic_lms (
  input  logic clk,
  input  logic reset,

  input  logic cancel_issue,
  input  logic [31:0] cancel_error,
  input  logic [31:0] cancel_regressor,
  input  logic [47:0] cancel_coefficient,
  input  logic [4:0] cancel_mu,
  input  logic [4:0] cancel_tag,

  input  logic equalizer_issue,
  input  logic [31:0] equalizer_error,
  input  logic [31:0] equalizer_regressor,
  input  logic [47:0] equalizer_coefficient,
  input  logic [4:0] equalizer_mu,
  input  logic [2:0] equalizer_tag,

  output logic cancel_done,
  output logic equalizer_done,
  output logic [47:0] result,
  output logic [4:0] result_tag
);

  // request select, canceller first
  logic issue;
  logic [31:0] error;
  logic [31:0] regressor;

  assign issue = cancel_issue | equalizer_issue;
  assign error = cancel_issue ? cancel_error : equalizer_error;
  assign regressor = cancel_issue ? cancel_regressor : equalizer_regressor;

  // step pipeline
  logic [4:0] valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[3:0], issue};
    end
  end

  // the coefficient, mu and tag wait here for the step, so issues must be 5 cycles apart
  logic [47:0] coefficient;
  logic [4:0] issue_mu;
  logic [4:0] mu;
  logic [30:0] rounding;
  logic from_equalizer;

  assign issue_mu = cancel_issue ? cancel_mu : equalizer_mu;

  always_ff @(posedge clk) begin
    if (issue) begin
      coefficient <= cancel_issue ? cancel_coefficient : equalizer_coefficient;
      mu <= issue_mu;
      rounding <= 31'((32'd1 << issue_mu) >> 1);
      result_tag <= cancel_issue ? cancel_tag : {2'b00, equalizer_tag};
      from_equalizer <= ~cancel_issue;
    end
  end

  // e * conj(u)
  logic signed [15:0] error_i;
  logic signed [15:0] error_q;
  logic signed [17:0] regressor_i;
  logic signed [17:0] regressor_q;
  logic signed [33:0] product_ii;
  logic signed [33:0] product_qq;
  logic signed [33:0] product_qi;
  logic signed [33:0] product_iq;

  assign error_i = error[15:0];
  assign error_q = error[31:16];
  assign regressor_i = 18'(signed'(regressor[15:0]));
  assign regressor_q = 18'(signed'(regressor[31:16]));

  hic_mult u_product_ii (
    .clk        (clk),
    .data       (error_i),
    .coefficient(regressor_i),
    .product    (product_ii)
  );

  hic_mult u_product_qq (
    .clk        (clk),
    .data       (error_q),
    .coefficient(regressor_q),
    .product    (product_qq)
  );

  hic_mult u_product_qi (
    .clk        (clk),
    .data       (error_q),
    .coefficient(regressor_i),
    .product    (product_qi)
  );

  hic_mult u_product_iq (
    .clk        (clk),
    .data       (error_i),
    .coefficient(regressor_q),
    .product    (product_iq)
  );

  // round
  logic signed [33:0] sum_i;
  logic signed [33:0] sum_q;

  always_ff @(posedge clk) begin
    sum_i <= product_ii + product_qq + 34'(rounding);
    sum_q <= product_qi + ~product_iq + 34'(rounding) + 34'sd1;
  end

  // shift and add; the saturation is left to the last stage, which drives the banks
  logic signed [33:0] updated_i;
  logic signed [33:0] updated_q;
  logic [23:0] result_i;
  logic [23:0] result_q;

  always_ff @(posedge clk) begin
    updated_i <= 34'(signed'(coefficient[23:0])) + (sum_i >>> mu);
    updated_q <= 34'(signed'(coefficient[47:24])) + (sum_q >>> mu);
  end

  always_comb begin
    if (updated_i[33:23] == {11{updated_i[33]}}) begin
      result_i = updated_i[23:0];
    end else begin
      result_i = {updated_i[33], {23{~updated_i[33]}}};
    end
    if (updated_q[33:23] == {11{updated_q[33]}}) begin
      result_q = updated_q[23:0];
    end else begin
      result_q = {updated_q[33], {23{~updated_q[33]}}};
    end
  end

  assign result = {result_q, result_i};
  assign cancel_done = valid[4] & ~from_equalizer;
  assign equalizer_done = valid[4] & from_equalizer;

endmodule
