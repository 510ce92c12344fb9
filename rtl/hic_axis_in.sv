module hic_axis_in (
  input  logic clk,
  input  logic reset,

  input  logic [31:0] tdata,
  input  logic tvalid,
  output logic tready,

  input  logic ready_next,
  output logic accept,
  output logic [31:0] sample
);

  logic ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
    end else begin
      ready <= ready_next;
    end
  end

  // the reset synchronizer asserts at once, so no transfer is taken while the clock may be stopping
  assign tready = ready & ~reset;
  assign accept = tvalid & tready;

  always_ff @(posedge clk) begin
    if (accept) begin
      sample <= tdata;
    end
  end

endmodule
