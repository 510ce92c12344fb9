module hic_round #(
  parameter int WIDTH = 21
) (
  input  logic signed [WIDTH-1:0] value,
  output logic signed [15:0] rounded
);

  // value is the sum already shifted right by one less than the rounding shift,
  // so adding one and halving rounds half up
  logic [15:0] halved;
  logic above;
  logic below;

  assign halved = 16'((value[16:0] + 17'd1) >> 1);

  // the limits are found from value itself, in parallel with the increment:
  // above when value >= 65535, below when value <= -65538
  assign above = ~value[WIDTH-1] & ((|value[WIDTH-2:16]) | (&value[15:0]));
  assign below = value[WIDTH-1] & (~(&value[WIDTH-2:17]) | (~value[16] & ~(&value[15:0])));

  always_comb begin
    if (above) begin
      rounded = 16'sh7fff;
    end else if (below) begin
      rounded = 16'sh8000;
    end else begin
      rounded = halved;
    end
  end

endmodule
