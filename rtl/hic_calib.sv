module hic_calib (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic slot,
  input  logic [31:0] capture_rx,
  input  logic [31:0] capture_square,
  input  logic [31:0] capture_cube,
  input  logic cal_start,
  input  logic cal_term,
  input  logic [7:0] cal_rounds,
  input  logic [5:0] cal_step,
  input  logic [10:0] delay_d,
  input  logic [5:0] delay_fraction,
  input  logic signed [17:0] gain_i,
  input  logic signed [17:0] gain_q,
  input  logic train_busy,
  output logic busy,
  output logic done_pulse,
  output logic cal_update,
  output logic [10:0] new_delay_d,
  output logic [5:0] new_fraction,
  output logic signed [17:0] new_gain_i,
  output logic signed [17:0] new_gain_q,
  output logic clamp_pulse,
  input  logic ref_read,
  input  logic [8:0] ref_index,
  output logic [31:0] ref_sample,
  input  logic capture_request,
  input  logic capture_write,
  input  logic capture_select,
  input  logic [8:0] capture_index,
  input  logic [31:0] capture_write_data,
  output logic capture_done,
  output logic capture_error,
  output logic [31:0] capture_read_data
);

  // round timing
  logic term;
  logic [7:0] rounds_left;
  logic slot_delayed;
  logic capture_strobe;
  logic [9:0] position;
  logic last_round;
  logic capture_even;
  logic capture_pair;
  logic correlator_start;
  logic update;

  assign last_round = rounds_left[7:1] == 7'd0;
  assign capture_even = capture_strobe & ~position[9] & ~position[0];
  assign capture_pair = capture_strobe & ~position[9] & position[0];
  assign correlator_start = capture_strobe & (position == 10'd511);
  assign update = capture_strobe & (position == 10'd1015);

  // a slot is acted on two cycles after its pulse, when the canceller presents its sample. the
  // update at position 1015 reaches the delay and gain registers before the slot at position 1016
  // reads the history for sample n0 + 1024(k + 1).
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      term <= 1'b0;
      rounds_left <= '0;
      slot_delayed <= 1'b0;
      capture_strobe <= 1'b0;
      position <= '0;
      cal_update <= 1'b0;
      done_pulse <= 1'b0;
    end else begin
      slot_delayed <= slot & busy;
      capture_strobe <= slot_delayed;
      cal_update <= update;
      done_pulse <= update & last_round;
      if (cal_start & ~busy & ~train_busy) begin
        busy <= 1'b1;
        term <= cal_term;
        rounds_left <= cal_rounds;
        position <= '0;
      end else if (capture_strobe) begin
        position <= position + 10'd1;
        if (update) begin
          rounds_left <= rounds_left - 8'd1;
        end
      end
      // busy falls with the last round's update of the delay and gain registers, at the edge at which
      // CAL_DONE is set, so that every STATUS read shows one of them
      if (done_pulse) begin
        busy <= 1'b0;
      end
    end
  end

  // capture
  logic hold_clock;
  logic [31:0] term_sample;
  logic [31:0] held_rx;
  logic [31:0] held_term;

  assign term_sample = term ? capture_cube : capture_square;

  hic_clock_gate u_hold_gate (
    .clk      (clk),
    .enable   (capture_even),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    held_rx <= capture_rx;
    held_term <= term_sample;
  end

  // correlator sequence
  logic correlating;
  logic [8:0] iteration;
  logic [2:0] phase;
  logic correlator_end;
  logic correlator_read;
  logic window_load;
  logic issue_valid;

  assign correlator_end = correlating & (iteration == 9'd257) & (phase == 3'd6);
  assign correlator_read = correlating & ~iteration[8] & (phase == 3'd3);
  assign window_load = correlating & ~iteration[8] & (phase == 3'd6);
  assign issue_valid = correlating & (iteration[8:1] != 8'd0) & ~(iteration[8] & iteration[0]);

  // iteration m reads word m and multiplies samples 2m - 3 and 2m - 2, so iterations 2 to 256
  // cover i = 1 to 510 and iteration 257 drains the pipeline
  always_ff @(posedge clk) begin
    if (reset) begin
      correlating <= 1'b0;
      iteration <= '0;
      phase <= '0;
    end else if (correlator_start) begin
      correlating <= 1'b1;
      iteration <= '0;
      phase <= '0;
    end else if (correlating) begin
      if (phase == 3'd6) begin
        phase <= '0;
        iteration <= iteration + 9'd1;
      end else begin
        phase <= phase + 3'd1;
      end
      if (correlator_end) begin
        correlating <= 1'b0;
      end
    end
  end

  // capture memories
  logic memory_enable0;
  logic memory_enable1;
  logic memory_write;
  logic [7:0] memory_address;
  logic [63:0] memory_data0;
  logic [63:0] memory_data1;
  logic [63:0] capture0_data;
  logic [63:0] capture1_data;

  hic_sram_256x64 u_capture0 (
    .clk       (clk),
    .enable    (memory_enable0),
    .write     (memory_write),
    .address   (memory_address),
    .write_data(memory_data0),
    .read_data (capture0_data)
  );

  hic_sram_256x64 u_capture1 (
    .clk       (clk),
    .enable    (memory_enable1),
    .write     (memory_write),
    .address   (memory_address),
    .write_data(memory_data1),
    .read_data (capture1_data)
  );

  // correlation window
  logic window_clock;
  logic [31:0] rx_first;
  logic [31:0] rx_second;
  logic [31:0] rx_next;
  logic [31:0] term_before;
  logic [31:0] term_first;
  logic [31:0] term_second;
  logic [31:0] term_after;

  hic_clock_gate u_window_gate (
    .clk      (clk),
    .enable   (window_load),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(window_clock)
  );

  always_ff @(posedge window_clock) begin
    rx_first <= rx_next;
    rx_second <= capture0_data[31:0];
    rx_next <= capture0_data[63:32];
    term_before <= term_second;
    term_first <= term_after;
    term_second <= capture1_data[31:0];
    term_after <= capture1_data[63:32];
  end

  // operand select
  logic [31:0] rx_operand;
  logic [31:0] term_operand;
  logic [1:0] issue_lag;
  logic energy_phase;
  logic signed [15:0] data0;
  logic signed [15:0] data1;
  logic signed [15:0] data2;
  logic signed [15:0] data3;
  logic signed [17:0] coefficient0;
  logic signed [17:0] coefficient1;
  logic signed [17:0] coefficient2;
  logic signed [17:0] coefficient3;

  assign energy_phase = phase == 3'd6;

  always_comb begin
    case (phase)
      3'd0: term_operand = term_before;
      3'd1, 3'd3: term_operand = term_first;
      3'd2, 3'd4: term_operand = term_second;
      default: term_operand = term_after;
    endcase
    case (phase)
      3'd0, 3'd3: issue_lag = 2'd0;
      3'd1, 3'd4: issue_lag = 2'd1;
      3'd2, 3'd5: issue_lag = 2'd2;
      default: issue_lag = 2'd3;
    endcase
  end

  assign rx_operand = (phase < 3'd3) ? rx_first : rx_second;

  // the q part of conj(b) is negated at the coefficient port, where 32768 still fits. the energy
  // phase squares both parts of two samples instead.
  always_comb begin
    if (energy_phase) begin
      data0 = $signed(term_first[15:0]);
      data1 = $signed(term_first[31:16]);
      data2 = $signed(term_second[15:0]);
      data3 = $signed(term_second[31:16]);
      coefficient0 = 18'($signed(term_first[15:0]));
      coefficient1 = 18'($signed(term_first[31:16]));
      coefficient2 = 18'($signed(term_second[15:0]));
      coefficient3 = 18'($signed(term_second[31:16]));
    end else begin
      data0 = $signed(rx_operand[15:0]);
      data1 = $signed(rx_operand[31:16]);
      data2 = $signed(rx_operand[31:16]);
      data3 = $signed(rx_operand[15:0]);
      coefficient0 = 18'($signed(term_operand[15:0]));
      coefficient1 = 18'($signed(term_operand[31:16]));
      coefficient2 = 18'($signed(term_operand[15:0]));
      coefficient3 = -18'($signed(term_operand[31:16]));
    end
  end

  // complex multiplier
  logic signed [33:0] product0;
  logic signed [33:0] product1;
  logic signed [33:0] product2;
  logic signed [33:0] product3;

  hic_mult u_multiply0 (
    .clk        (clk),
    .data       (data0),
    .coefficient(coefficient0),
    .product    (product0)
  );

  hic_mult u_multiply1 (
    .clk        (clk),
    .data       (data1),
    .coefficient(coefficient1),
    .product    (product1)
  );

  hic_mult u_multiply2 (
    .clk        (clk),
    .data       (data2),
    .coefficient(coefficient2),
    .product    (product2)
  );

  hic_mult u_multiply3 (
    .clk        (clk),
    .data       (data3),
    .coefficient(coefficient3),
    .product    (product3)
  );

  // product tags
  logic [3:0] stage_valid;
  logic [7:0] stage_lag;
  logic energy_pending;
  logic [1:0] sum_lag;
  logic minus_enable;
  logic zero_enable;
  logic plus_enable;

  assign sum_lag = stage_lag[7:6];
  assign minus_enable = stage_valid[3] & (sum_lag == 2'd0);
  assign zero_enable = stage_valid[3] & (sum_lag == 2'd1);
  assign plus_enable = stage_valid[3] & (sum_lag == 2'd2);

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
      stage_lag <= '0;
      energy_pending <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[2:0], issue_valid};
      stage_lag <= {stage_lag[5:0], issue_lag};
      energy_pending <= stage_valid[3] & (sum_lag == 2'd3);
    end
  end

  // product sums
  logic signed [34:0] sum_real;
  logic signed [34:0] sum_imag;
  logic signed [35:0] energy_pair;

  always_ff @(posedge clk) begin
    sum_real <= 35'(product0) + 35'(product1);
    sum_imag <= 35'(product2) + 35'(product3);
    energy_pair <= 36'(sum_real) + 36'(sum_imag);
  end

  // magnitude sequence
  logic measuring;
  logic [2:0] measure_step;
  logic measure_shift;

  assign measure_shift = measuring & (measure_step >= 3'd3);

  always_ff @(posedge clk) begin
    if (reset) begin
      measuring <= 1'b0;
      measure_step <= '0;
    end else if (correlator_end) begin
      measuring <= 1'b1;
      measure_step <= '0;
    end else if (measuring) begin
      measure_step <= measure_step + 3'd1;
      if (measure_step == 3'd5) begin
        measuring <= 1'b0;
      end
    end
  end

  // accumulators
  logic minus_clock;
  logic zero_clock;
  logic plus_clock;
  logic energy_clock;
  logic signed [41:0] minus_real;
  logic signed [41:0] minus_imag;
  logic signed [41:0] zero_real;
  logic signed [41:0] zero_imag;
  logic signed [41:0] plus_real;
  logic signed [41:0] plus_imag;
  logic signed [41:0] energy;
  logic [1:0] operand_lag;
  logic signed [41:0] operand_real;
  logic signed [41:0] operand_imag;
  logic signed [41:0] accumulated_real;
  logic signed [41:0] accumulated_imag;

  hic_clock_gate u_minus_gate (
    .clk      (clk),
    .enable   (minus_enable | correlator_start),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(minus_clock)
  );

  hic_clock_gate u_zero_gate (
    .clk      (clk),
    .enable   (zero_enable | correlator_start),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(zero_clock)
  );

  hic_clock_gate u_plus_gate (
    .clk      (clk),
    .enable   (plus_enable | correlator_start),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(plus_clock)
  );

  hic_clock_gate u_energy_gate (
    .clk      (clk),
    .enable   (energy_pending | correlator_start),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(energy_clock)
  );

  // the three correlations share one adder, whose operand is fetched a cycle ahead. this is safe
  // because no accumulator is written twice within three cycles. the measure sequence reads the
  // results through the same register.
  assign operand_lag = measuring ? measure_step[1:0] : stage_lag[5:4];

  always_ff @(posedge clk) begin
    case (operand_lag)
      2'd0: begin
        operand_real <= minus_real;
        operand_imag <= minus_imag;
      end
      2'd1: begin
        operand_real <= zero_real;
        operand_imag <= zero_imag;
      end
      default: begin
        operand_real <= plus_real;
        operand_imag <= plus_imag;
      end
    endcase
  end

  assign accumulated_real = correlator_start ? '0 : operand_real + 42'(sum_real);
  assign accumulated_imag = correlator_start ? '0 : operand_imag + 42'(sum_imag);

  always_ff @(posedge minus_clock) begin
    minus_real <= accumulated_real;
    minus_imag <= accumulated_imag;
  end

  always_ff @(posedge zero_clock) begin
    zero_real <= accumulated_real;
    zero_imag <= accumulated_imag;
  end

  always_ff @(posedge plus_clock) begin
    plus_real <= accumulated_real;
    plus_imag <= accumulated_imag;
  end

  always_ff @(posedge energy_clock) begin
    energy <= correlator_start ? '0 : energy + 42'(energy_pair);
  end

  // magnitude M(C) of C(-1), C(0), C(+1) in turn
  logic [41:0] magnitude_real;
  logic [41:0] magnitude_imag;
  logic [41:0] larger;
  logic [41:0] smaller;

  always_ff @(posedge clk) begin
    magnitude_real <= operand_real[41] ? 42'(-operand_real) : 42'(operand_real);
    magnitude_imag <= operand_imag[41] ? 42'(-operand_imag) : 42'(operand_imag);
    if (magnitude_real > magnitude_imag) begin
      larger <= magnitude_real;
      smaller <= magnitude_imag;
    end else begin
      larger <= magnitude_imag;
      smaller <= magnitude_real;
    end
  end

  // M stays below 1.5 * 2**41, so 42 bits hold it
  logic measure_clock;
  logic [41:0] measure_minus;
  logic [41:0] measure_zero;
  logic [41:0] measure_plus;

  hic_clock_gate u_measure_gate (
    .clk      (clk),
    .enable   (measure_shift),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(measure_clock)
  );

  always_ff @(posedge measure_clock) begin
    measure_plus <= larger + (smaller >> 1);
    measure_zero <= measure_plus;
    measure_minus <= measure_zero;
  end

  // decision
  logic [38:0] bias;
  logic [39:0] quarter;
  logic signed [42:0] lag_difference;
  logic signed [42:0] energy_difference;
  logic delay_up;
  logic delay_down;
  logic gain_up;
  logic gain_down;

  assign bias = 39'(measure_zero >> 3);
  assign quarter = 40'(energy >> 2);

  // the delay tests compare M(C(-1)) - M(C(+1)) with the bias and its negative, and the gain
  // tests compare M(C(0)) - E with E >> 2 in the same way. these registers run freely and are
  // read only at the update, long after the measure sequence has settled them.
  always_ff @(posedge clk) begin
    lag_difference <= $signed({1'b0, measure_minus}) - $signed({1'b0, measure_plus});
    energy_difference <= $signed({1'b0, measure_zero}) - 43'(energy);
    delay_up <= lag_difference > $signed({4'b0, bias});
    delay_down <= 44'(lag_difference) + $signed({5'b0, bias}) < 44'sd0;
    gain_up <= energy_difference > $signed({3'b0, quarter});
    gain_down <= 44'(energy_difference) + $signed({4'b0, quarter}) < 44'sd0;
  end

  // delay and gain step
  logic signed [18:0] tau;
  logic signed [18:0] tau_change;
  logic signed [17:0] gain_step_i;
  logic signed [17:0] gain_step_q;
  logic signed [18:0] gain_change_i;
  logic signed [18:0] gain_change_q;
  logic signed [18:0] tau_next;
  logic signed [18:0] gain_next_i;
  logic signed [18:0] gain_next_q;

  assign tau = $signed({2'b0, delay_d, delay_fraction});
  assign gain_step_i = gain_i >>> 5;
  assign gain_step_q = gain_q >>> 5;

  always_comb begin
    if (delay_up) begin
      tau_change = 19'(cal_step);
    end else if (delay_down) begin
      tau_change = -19'(cal_step);
    end else begin
      tau_change = '0;
    end
    if (gain_up) begin
      gain_change_i = 19'(gain_step_i);
      gain_change_q = 19'(gain_step_q);
    end else if (gain_down) begin
      gain_change_i = -19'(gain_step_i);
      gain_change_q = -19'(gain_step_q);
    end else begin
      gain_change_i = '0;
      gain_change_q = '0;
    end
  end

  always_ff @(posedge clk) begin
    tau_next <= tau + tau_change;
    gain_next_i <= 19'(gain_i) + gain_change_i;
    gain_next_q <= 19'(gain_q) + gain_change_q;
  end

  // clamp and saturate
  logic tau_low;
  logic tau_high;
  logic [16:0] tau_clamped;

  assign tau_low = tau_next < 19'sd1024;
  assign tau_high = tau_next > 19'sd96063;
  assign tau_clamped = tau_low ? 17'd1024 : tau_high ? 17'd96063 : tau_next[16:0];
  assign new_delay_d = tau_clamped[16:6];
  assign new_fraction = tau_clamped[5:0];
  assign clamp_pulse = cal_update & (tau_low | tau_high);

  always_comb begin
    if (gain_next_i > 19'sd131071) begin
      new_gain_i = 18'sd131071;
    end else if (gain_next_i < -19'sd131072) begin
      new_gain_i = -18'sd131072;
    end else begin
      new_gain_i = gain_next_i[17:0];
    end
    if (gain_next_q > 19'sd131071) begin
      new_gain_q = 18'sd131071;
    end else if (gain_next_q < -19'sd131072) begin
      new_gain_q = -18'sd131072;
    end else begin
      new_gain_q = gain_next_q[17:0];
    end
  end

  // capture access and reference reads
  logic access_blocked;
  logic access_start;
  logic access_first;
  logic access_second;
  logic write_back;
  logic access_memory0;
  logic access_memory1;
  logic [2:0] reference_half;
  logic [63:0] selected_word;
  logic [63:0] merged_word;

  assign access_blocked = busy | train_busy;
  assign access_start = capture_request & ~access_blocked;
  assign access_memory0 = (access_start | write_back) & ~capture_select;
  assign access_memory1 = (access_start | write_back) & capture_select;
  assign selected_word = capture_select ? capture1_data : capture0_data;
  assign merged_word = capture_index[0] ? {capture_write_data, selected_word[31:0]}
                                        : {selected_word[63:32], capture_write_data};
  assign capture_read_data = capture_index[0] ? selected_word[63:32] : selected_word[31:0];
  assign ref_sample = reference_half[2] ? capture1_data[63:32] : capture1_data[31:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      access_first <= 1'b0;
      access_second <= 1'b0;
      write_back <= 1'b0;
      capture_done <= 1'b0;
      capture_error <= 1'b0;
    end else begin
      access_first <= access_start;
      access_second <= access_first;
      write_back <= access_second & capture_write;
      capture_done <= (capture_request & access_blocked) | (access_second & ~capture_write) | write_back;
      capture_error <= capture_request & access_blocked;
    end
  end

  always_ff @(posedge clk) begin
    reference_half <= {reference_half[1:0], ref_index[0]};
  end

  // memory port
  always_ff @(posedge clk) begin
    if (reset) begin
      memory_enable0 <= 1'b0;
      memory_enable1 <= 1'b0;
      memory_write <= 1'b0;
    end else begin
      memory_enable0 <= capture_pair | correlator_read | access_memory0;
      memory_enable1 <= capture_pair | correlator_read | ref_read | access_memory1;
      memory_write <= capture_pair | write_back;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_pair) begin
      memory_address <= position[8:1];
    end else if (correlator_read) begin
      memory_address <= iteration[7:0];
    end else if (ref_read) begin
      memory_address <= ref_index[8:1];
    end else begin
      memory_address <= capture_index[8:1];
    end
    memory_data0 <= capture_pair ? {capture_rx, held_rx} : merged_word;
    memory_data1 <= capture_pair ? {term_sample, held_term} : merged_word;
  end

endmodule
