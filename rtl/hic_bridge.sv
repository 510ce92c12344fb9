module hic_bridge (
  input  logic hclk,
  input  logic hreset,
  input  logic rst_n,
  input  logic access,
  input  logic [10:0] access_address,
  input  logic access_write,
  input  logic [31:0] access_data,
  output logic done,
  output logic error,
  output logic read_valid,
  output logic [31:0] read_data,

  input  logic clk,
  input  logic reset,
  input  logic switch_hold,
  output logic core_access,
  output logic [10:0] core_address,
  output logic core_write,
  output logic [31:0] core_write_data,
  input  logic core_done,
  input  logic core_error,
  input  logic [31:0] core_read_data
);

  logic core_running;
  logic acknowledge_seen;
  logic request;
  logic waiting;
  logic launch;
  logic [10:0] held_address;
  logic held_write;
  logic [31:0] held_data;

  logic request_seen;
  logic acknowledge;
  logic busy;
  logic capture;
  logic response_error;
  logic [31:0] response_data;

  // hclk side
  hic_sync u_core_running (
    .clk   (hclk),
    .data  (rst_n),
    .synced(core_running)
  );

  hic_sync u_acknowledge (
    .clk   (hclk),
    .data  (acknowledge),
    .synced(acknowledge_seen)
  );

  assign launch = access & ~waiting & ~request & ~acknowledge_seen & core_running & ~hreset;

  // a request is not withdrawn by hreset but runs to its end, so that the core side is idle
  // before the next request and never serves a stale one
  always_ff @(posedge hclk) begin
    if (!core_running) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (launch) begin
      held_address <= access_address;
      held_write <= access_write;
      held_data <= access_data;
    end
  end

  always_ff @(posedge hclk) begin
    if (hreset || done) begin
      waiting <= 1'b0;
    end else if (launch) begin
      waiting <= 1'b1;
    end
  end

  // the response registers of the core side are stable while the acknowledge is up
  assign read_valid = waiting & acknowledge_seen;
  assign done = access & ~core_running | read_valid;
  assign error = ~core_running | response_error;
  assign read_data = response_data;

  // core side
  hic_sync u_request (
    .clk   (clk),
    .data  (request),
    .synced(request_seen)
  );

  assign capture = request_seen & ~busy & ~acknowledge & ~switch_hold;

  always_ff @(posedge clk) begin
    if (capture) begin
      core_address <= held_address;
      core_write <= held_write;
      core_write_data <= held_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      core_access <= 1'b0;
      busy <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      core_access <= capture;
      if (capture) begin
        busy <= 1'b1;
      end else if (core_done) begin
        busy <= 1'b0;
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_done) begin
      response_error <= core_error;
      response_data <= core_read_data;
    end
  end

endmodule
