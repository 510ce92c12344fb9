module hic_mult (
  input  logic clk,
  input  logic signed [15:0] data,
  input  logic signed [17:0] coefficient,
  output logic signed [33:0] product
);

  logic signed [15:0] data_stage;
  logic signed [17:0] coefficient_stage;
  logic signed [21:0] partial_low;
  logic signed [21:0] partial_middle;
  logic signed [21:0] partial_high;

  // operands
  always_ff @(posedge clk) begin
    data_stage <= data;
    coefficient_stage <= coefficient;
  end

  // the two lower thirds of the coefficient are unsigned, the top third carries the sign
  always_ff @(posedge clk) begin
    partial_low <= 22'(data_stage * $signed({1'b0, coefficient_stage[5:0]}));
    partial_middle <= 22'(data_stage * $signed({1'b0, coefficient_stage[11:6]}));
    partial_high <= 22'(data_stage * $signed(coefficient_stage[17:12]));
  end

  // sum
  always_ff @(posedge clk) begin
    product <= (34'(partial_high) <<< 12) + (34'(partial_middle) <<< 6) + 34'(partial_low);
  end

endmodule
