module hic_mult (
  input  logic clk,
  input  logic signed [15:0] data,
  input  logic signed [17:0] coefficient,
  output logic signed [33:0] product
);

  logic signed [15:0] data_stage;
  logic signed [17:0] coefficient_stage;
  logic [16:0] data_extended;
  logic [7:0] select_one;
  logic [7:0] select_two;
  logic [7:0] negate;
  logic [18:0] multiple [8];
  logic [7:0] multiple_sign;
  logic [33:0] row [9];
  logic [33:0] sum_first [3];
  logic [33:0] carry_first [3];
  logic [33:0] sum_second [2];
  logic [33:0] carry_second [2];
  logic [33:0] sum_third;
  logic [33:0] carry_third;
  logic [33:0] sum_fourth;
  logic [33:0] carry_fourth;
  logic [32:0] sum_stage;
  logic [33:0] carry_stage;

  // operands
  always_ff @(posedge clk) begin
    data_stage <= data;
    coefficient_stage <= coefficient;
  end

  // radix-4 booth digits of the data
  assign data_extended = {data_stage, 1'b0};

  for (genvar i = 0; i < 8; i++) begin : g_digit
    assign select_one[i] = data_extended[2*i+1] ^ data_extended[2*i];
    assign select_two[i] = (data_extended[2*i+2] ^ data_extended[2*i+1]) & ~select_one[i];
    assign negate[i] = data_extended[2*i+2];
    assign multiple[i] = (({19{select_one[i]}} & {coefficient_stage[17], coefficient_stage}) | ({19{select_two[i]}} & {coefficient_stage, 1'b0})) ^ {19{negate[i]}};
    assign multiple_sign[i] = multiple[i][18];
  end

  // partial product rows
  // each multiple enters with its sign bit inverted, and the constant that this leaves is added as the
  // ones at the top of the rows. the +1 of a negated multiple sits in the next row, two columns below it.
  always_comb begin
    row[0] = {13'd0, ~multiple_sign[0], multiple_sign[0], multiple_sign[0], multiple[0][17:0]};
    for (int i = 1; i < 8; i++) begin
      row[i] = 34'({1'b1, ~multiple_sign[i], multiple[i][17:0], 1'b0, negate[i-1]}) << (2*i - 2);
    end
    row[8] = 34'(negate[7]) << 14;
  end

  // carry-save tree
  always_comb begin
    sum_first[0] = row[0] ^ row[7] ^ row[8];
    carry_first[0] = ((row[0] & row[7]) | (row[0] & row[8]) | (row[7] & row[8])) << 1;
    sum_first[1] = row[1] ^ row[2] ^ row[3];
    carry_first[1] = ((row[1] & row[2]) | (row[1] & row[3]) | (row[2] & row[3])) << 1;
    sum_first[2] = row[4] ^ row[5] ^ row[6];
    carry_first[2] = ((row[4] & row[5]) | (row[4] & row[6]) | (row[5] & row[6])) << 1;

    sum_second[0] = sum_first[0] ^ sum_first[2] ^ carry_first[2];
    carry_second[0] = ((sum_first[0] & sum_first[2]) | (sum_first[0] & carry_first[2]) | (sum_first[2] & carry_first[2])) << 1;
    sum_second[1] = carry_first[0] ^ sum_first[1] ^ carry_first[1];
    carry_second[1] = ((carry_first[0] & sum_first[1]) | (carry_first[0] & carry_first[1]) | (sum_first[1] & carry_first[1])) << 1;

    sum_third = carry_second[0] ^ sum_second[1] ^ carry_second[1];
    carry_third = ((carry_second[0] & sum_second[1]) | (carry_second[0] & carry_second[1]) | (sum_second[1] & carry_second[1])) << 1;

    sum_fourth = sum_third ^ carry_third ^ sum_second[0];
    carry_fourth = ((sum_third & carry_third) | (sum_third & sum_second[0]) | (carry_third & sum_second[0])) << 1;
  end

  // two rows
  // the top bit of the sum row is 1 for every pair of operands (the ones at the top of the rows), so it is
  // not registered and enters the final sum as a constant.
  always_ff @(posedge clk) begin
    sum_stage <= sum_fourth[32:0];
    carry_stage <= carry_fourth;
  end

  // sum
  always_ff @(posedge clk) begin
    product <= signed'({1'b1, sum_stage} + carry_stage);
  end

endmodule
