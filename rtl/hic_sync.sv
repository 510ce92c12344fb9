module hic_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] synced
);

  logic [STAGES-1:0][WIDTH-1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], data};
  end

  assign synced = stage[STAGES-1];

endmodule
