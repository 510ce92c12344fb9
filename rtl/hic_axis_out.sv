module hic_axis_out (
  input  logic clk,
  input  logic reset,

  input  logic push,
  input  logic [31:0] push_data,
  output logic room,

  output logic [31:0] tdata,
  output logic tvalid,
  input  logic tready
);

  // the head is the port register, the spare entry takes a sample that meets a full head
  logic head_valid;
  logic spare_valid;
  logic [31:0] spare_data;
  logic take;
  logic head_free;

  assign tvalid = head_valid & ~reset;
  assign take = tvalid & tready;
  assign head_free = ~head_valid | take;
  assign room = ~spare_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid <= ~head_free | spare_valid | push;
      spare_valid <= (spare_valid | push) & ~head_free | spare_valid & push;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      tdata <= spare_valid ? spare_data : push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (push & (spare_valid | ~head_free)) begin
      spare_data <= push_data;
    end
  end

endmodule
