module hic_sram_256x64 (
  input  logic clk,
  input  logic enable,
  input  logic write,
  input  logic [7:0] address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] macro_data;

  fakeram_256x64 u_ram (
    .rd_out (macro_data),
    .addr_in(address),
    .we_in  (write),
    .wd_in  (write_data),
    .clk    (clk),
    .ce_in  (enable)
  );

  // no logic ahead of this register, since the macro's clock to output leaves little of the cycle
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
