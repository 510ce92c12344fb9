module hic_sequencer (
  input  logic clk,
  input  logic reset,
  input  logic clk_sel,

  input  logic rx_ready,
  input  logic rx_accept,
  input  logic room,
  output logic rx_ready_next,
  output logic slot,
  output logic [31:0] rx_number,
  output logic [31:0] rx_count,

  input  logic obs_ready,
  input  logic obs_accept,
  output logic obs_ready_next,
  output logic obs_slot,
  output logic [31:0] obs_count,

  output logic switch_hold
);

  localparam logic [4:0] SWITCH_CYCLES = 5'd16;
  localparam int LEAD_MAX = 512;

  // clock switch hold
  logic select_synced;
  logic select_seen;
  logic select_changed;
  logic [4:0] hold_count;
  logic holding;

  hic_sync #(
    .WIDTH (1),
    .STAGES(2)
  ) u_select_sync (
    .clk   (clk),
    .data  (clk_sel),
    .synced(select_synced)
  );

  assign select_changed = select_synced ^ select_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      select_seen <= select_synced;
      hold_count <= '0;
    end else if (select_changed) begin
      select_seen <= select_synced;
      hold_count <= SWITCH_CYCLES;
    end else if (hold_count != 5'd0) begin
      hold_count <= hold_count - 5'd1;
    end
  end

  assign switch_hold = select_changed | (hold_count != 5'd0);

  // a ready raised now is seen in the next cycle, after the last held cycle
  assign holding = select_changed | (hold_count[4:1] != 4'd0);

  // at most one ready in any 5 cycles on each stream
  logic [2:0] rx_ready_history;
  logic [2:0] obs_ready_history;

  always_ff @(posedge clk) begin
    if (reset) begin
      rx_ready_history <= '0;
      obs_ready_history <= '0;
    end else begin
      rx_ready_history <= {rx_ready_history[1:0], rx_ready};
      obs_ready_history <= {obs_ready_history[1:0], obs_ready};
    end
  end

  // observation lead; the registered compare lags by one cycle, which only delays a ready
  logic [31:0] lead;
  logic lead_full;

  assign lead = obs_count - rx_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      lead_full <= 1'b0;
    end else begin
      lead_full <= signed'(lead) >= LEAD_MAX;
    end
  end

  assign rx_ready_next = ~rx_ready & (rx_ready_history == 3'd0) & room & ~holding;
  assign obs_ready_next = ~obs_ready & (obs_ready_history == 3'd0) & ~lead_full & ~holding;

  // sample numbers
  // The handshake arrives late in the cycle from the port, so it only loads registers; the counts
  // advance one cycle later, on the slot pulses.
  always_ff @(posedge clk) begin
    if (reset) begin
      slot <= 1'b0;
      rx_number <= '0;
      rx_count <= '0;
    end else begin
      slot <= rx_accept;
      if (rx_accept) begin
        rx_number <= rx_count;
      end
      if (slot) begin
        rx_count <= rx_number + 32'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      obs_slot <= 1'b0;
      obs_count <= '0;
    end else begin
      obs_slot <= obs_accept;
      if (obs_slot) begin
        obs_count <= obs_count + 32'd1;
      end
    end
  end

endmodule
