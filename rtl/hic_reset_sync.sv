module hic_reset_sync #(
  parameter int STAGES = 2,
  parameter int HOLD = 0
) (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset
);

  localparam int LENGTH = STAGES + HOLD;

  logic [LENGTH-1:0] release_chain;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      release_chain <= '0;
    end else begin
      release_chain <= {release_chain[LENGTH-2:0], 1'b1};
    end
  end

  assign reset = ~release_chain[LENGTH-1] & ~scan_mode;

endmodule
