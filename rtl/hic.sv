module hic #(
  parameter int CANCEL_TAPS = 6
) (
  input  logic clk_a,
  input  logic clk_b,
  input  logic clk_sel,
  input  logic hclk,
  input  logic rst_n,
  input  logic hresetn,

  input  logic [31:0] obs_tdata,
  input  logic obs_tvalid,
  output logic obs_tready,

  input  logic [31:0] rxi_tdata,
  input  logic rxi_tvalid,
  output logic rxi_tready,

  output logic [31:0] rxo_tdata,
  output logic rxo_tvalid,
  input  logic rxo_tready,

  input  logic hsel,
  input  logic [12:0] haddr,
  input  logic [1:0] htrans,
  input  logic hwrite,
  input  logic [2:0] hsize,
  input  logic [31:0] hwdata,
  input  logic hready,
  output logic [31:0] hrdata,
  output logic hreadyout,
  output logic hresp,

  input  logic scan_clk,
  input  logic scan_en,
  input  logic scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int INDEX_WIDTH = $clog2(2 * CANCEL_TAPS);

  // clocks and resets
  logic clk_core;
  logic hclk_tree;
  logic reset;
  logic hreset;

  hic_clock_mux u_clock_mux (
    .clk_a    (clk_a),
    .clk_b    (clk_b),
    .scan_clk (scan_clk),
    .clk_sel  (clk_sel),
    .rst_n    (rst_n),
    .scan_mode(scan_mode),
    .clk_core (clk_core)
  );

  hic_test_clock_mux u_test_clock_mux (
    .hclk     (hclk),
    .scan_clk (scan_clk),
    .scan_mode(scan_mode),
    .hclk_tree(hclk_tree)
  );

  hic_reset_sync #(
    .STAGES(2),
    .HOLD  (4)
  ) u_core_reset (
    .clk      (clk_core),
    .reset_n  (rst_n),
    .scan_mode(scan_mode),
    .reset    (reset)
  );

  hic_reset_sync #(
    .STAGES(2),
    .HOLD  (0)
  ) u_ahb_reset (
    .clk      (hclk_tree),
    .reset_n  (hresetn),
    .scan_mode(scan_mode),
    .reset    (hreset)
  );

  // the flow's scan stage connects the chains
  assign scan_out = '0;

  // stream ports and sequencer
  logic obs_ready_next;
  logic obs_accept;
  logic [31:0] obs_sample;
  logic rx_ready_next;
  logic rx_accept;
  logic [31:0] rx_sample;
  logic room;
  logic slot;
  logic obs_slot;
  logic [31:0] rx_number;
  logic [31:0] rx_count;
  logic [31:0] obs_count;
  logic switch_hold;
  logic residual_valid;
  logic [31:0] residual;
  logic shadow;
  logic [31:0] output_sample;

  // the rx port register holds sample n until cycle s + 5, so it still holds it when e(n) is pushed in
  // cycle s + 3
  assign output_sample = shadow ? rx_sample : residual;

  hic_axis_in u_obs_port (
    .clk       (clk_core),
    .reset     (reset),
    .tdata     (obs_tdata),
    .tvalid    (obs_tvalid),
    .tready    (obs_tready),
    .ready_next(obs_ready_next),
    .accept    (obs_accept),
    .sample    (obs_sample)
  );

  hic_axis_in u_rx_port (
    .clk       (clk_core),
    .reset     (reset),
    .tdata     (rxi_tdata),
    .tvalid    (rxi_tvalid),
    .tready    (rxi_tready),
    .ready_next(rx_ready_next),
    .accept    (rx_accept),
    .sample    (rx_sample)
  );

  hic_axis_out u_out_port (
    .clk      (clk_core),
    .reset    (reset),
    .push     (residual_valid),
    .push_data(output_sample),
    .room     (room),
    .tdata    (rxo_tdata),
    .tvalid   (rxo_tvalid),
    .tready   (rxo_tready)
  );

  hic_sequencer u_sequencer (
    .clk           (clk_core),
    .reset         (reset),
    .clk_sel       (clk_sel),
    .rx_ready      (rxi_tready),
    .rx_accept     (rx_accept),
    .room          (room),
    .rx_ready_next (rx_ready_next),
    .slot          (slot),
    .rx_number     (rx_number),
    .rx_count      (rx_count),
    .obs_ready     (obs_tready),
    .obs_accept    (obs_accept),
    .obs_ready_next(obs_ready_next),
    .obs_slot      (obs_slot),
    .obs_count     (obs_count),
    .switch_hold   (switch_hold)
  );

  // register settings
  logic adapt_enable;
  logic cal_term;
  logic [4:0] mu_cancel;
  logic [4:0] mu_eq;
  logic [10:0] delay_d;
  logic [5:0] delay_fraction;
  logic signed [17:0] gain_i;
  logic signed [17:0] gain_q;
  logic [31:0] nco2_freq;
  logic [31:0] nco3_freq;
  logic [7:0] cal_rounds;
  logic [5:0] cal_step;
  logic [9:0] train_length;
  logic cal_start;
  logic train_start;

  // coefficient and capture access
  logic cancel_coef_write;
  logic [INDEX_WIDTH-1:0] cancel_coef_index;
  logic eq_coef_write;
  logic [2:0] eq_coef_index;
  logic coef_part;
  logic [23:0] coef_write_data;
  logic [23:0] cancel_coef_read_data;
  logic [23:0] eq_coef_read_data;
  logic capture_request;
  logic capture_write;
  logic capture_select;
  logic [8:0] capture_index;
  logic [31:0] capture_write_data;
  logic capture_done;
  logic capture_error;
  logic [31:0] capture_read_data;

  // lms engine
  logic cancel_issue;
  logic [31:0] cancel_error;
  logic [31:0] cancel_regressor;
  logic [47:0] cancel_coefficient;
  logic [4:0] cancel_mu;
  logic [4:0] cancel_tag;
  logic cancel_done;
  logic equalizer_issue;
  logic [31:0] equalizer_error;
  logic [31:0] equalizer_regressor;
  logic [47:0] equalizer_coefficient;
  logic [4:0] equalizer_mu;
  logic [2:0] equalizer_tag;
  logic equalizer_done;
  logic [47:0] lms_result;
  logic [4:0] lms_result_tag;

  hic_lms u_lms (
    .clk                  (clk_core),
    .reset                (reset),
    .cancel_issue         (cancel_issue),
    .cancel_error         (cancel_error),
    .cancel_regressor     (cancel_regressor),
    .cancel_coefficient   (cancel_coefficient),
    .cancel_mu            (cancel_mu),
    .cancel_tag           (cancel_tag),
    .equalizer_issue      (equalizer_issue),
    .equalizer_error      (equalizer_error),
    .equalizer_regressor  (equalizer_regressor),
    .equalizer_coefficient(equalizer_coefficient),
    .equalizer_mu         (equalizer_mu),
    .equalizer_tag        (equalizer_tag),
    .cancel_done          (cancel_done),
    .equalizer_done       (equalizer_done),
    .result               (lms_result),
    .result_tag           (lms_result_tag)
  );

  // observation equalizer
  logic eq_valid;
  logic [31:0] eq_sample;
  logic cal_busy;
  logic train_busy;
  logic train_done_pulse;
  logic ref_read;
  logic [8:0] ref_index;
  logic [31:0] ref_sample;

  hic_oeq u_oeq (
    .clk             (clk_core),
    .reset           (reset),
    .scan_en         (scan_en),
    .obs_slot        (obs_slot),
    .obs_sample      (obs_sample),
    .eq_valid        (eq_valid),
    .eq_sample       (eq_sample),
    .train_start     (train_start),
    .cal_busy        (cal_busy),
    .train_length    (train_length),
    .mu_eq           (mu_eq),
    .train_busy      (train_busy),
    .train_done_pulse(train_done_pulse),
    .ref_read        (ref_read),
    .ref_index       (ref_index),
    .ref_sample      (ref_sample),
    .lms_issue       (equalizer_issue),
    .lms_error       (equalizer_error),
    .lms_regressor   (equalizer_regressor),
    .lms_coefficient (equalizer_coefficient),
    .lms_mu          (equalizer_mu),
    .lms_tag         (equalizer_tag),
    .lms_done        (equalizer_done),
    .lms_result      (lms_result),
    .lms_result_tag  (lms_result_tag[2:0]),
    .coef_write      (eq_coef_write),
    .coef_index      (eq_coef_index),
    .coef_part       (coef_part),
    .coef_write_data (coef_write_data),
    .coef_read_index (eq_coef_index),
    .coef_read_part  (coef_part),
    .coef_read_data  (eq_coef_read_data)
  );

  // history and aligner
  logic [31:0] tap0;
  logic [31:0] tap1;
  logic [31:0] tap2;
  logic [31:0] tap3;
  logic [5:0] sample_fraction;
  logic signed [17:0] sample_gain_i;
  logic signed [17:0] sample_gain_q;
  logic underrun_pulse;
  logic [31:0] z;

  hic_history u_history (
    .clk            (clk_core),
    .reset          (reset),
    .scan_en        (scan_en),
    .eq_valid       (eq_valid),
    .eq_sample      (eq_sample),
    .slot           (slot),
    .rx_number      (rx_number),
    .delay_d        (delay_d),
    .delay_fraction (delay_fraction),
    .gain_i         (gain_i),
    .gain_q         (gain_q),
    .tap0           (tap0),
    .tap1           (tap1),
    .tap2           (tap2),
    .tap3           (tap3),
    .sample_fraction(sample_fraction),
    .sample_gain_i  (sample_gain_i),
    .sample_gain_q  (sample_gain_q),
    .underrun_pulse (underrun_pulse)
  );

  hic_interp u_interp (
    .clk            (clk_core),
    .reset          (reset),
    .scan_en        (scan_en),
    .slot           (slot),
    .tap0           (tap0),
    .tap1           (tap1),
    .tap2           (tap2),
    .tap3           (tap3),
    .sample_fraction(sample_fraction),
    .sample_gain_i  (sample_gain_i),
    .sample_gain_q  (sample_gain_q),
    .z              (z)
  );

  // basis and canceller
  logic [31:0] basis_square;
  logic [31:0] basis_cube;
  logic [31:0] capture_rx;
  logic [31:0] capture_square;
  logic [31:0] capture_cube;

  hic_basis u_basis (
    .clk         (clk_core),
    .reset       (reset),
    .scan_en     (scan_en),
    .slot        (slot),
    .z           (z),
    .nco2_freq   (nco2_freq),
    .nco3_freq   (nco3_freq),
    .basis_square(basis_square),
    .basis_cube  (basis_cube)
  );

  hic_canceller #(
    .TAPS(CANCEL_TAPS)
  ) u_canceller (
    .clk            (clk_core),
    .reset          (reset),
    .scan_en        (scan_en),
    .slot           (slot),
    .rx_sample      (rx_sample),
    .basis_square   (basis_square),
    .basis_cube     (basis_cube),
    .residual_valid (residual_valid),
    .residual       (residual),
    .adapt_enable   (adapt_enable),
    .mu_cancel      (mu_cancel),
    .lms_issue      (cancel_issue),
    .lms_error      (cancel_error),
    .lms_regressor  (cancel_regressor),
    .lms_coefficient(cancel_coefficient),
    .lms_mu         (cancel_mu),
    .lms_tag        (cancel_tag),
    .lms_done       (cancel_done),
    .lms_result     (lms_result),
    .lms_result_tag (lms_result_tag),
    .coef_write     (cancel_coef_write),
    .coef_index     (cancel_coef_index),
    .coef_part      (coef_part),
    .coef_write_data(coef_write_data),
    .coef_read_index(cancel_coef_index),
    .coef_read_part (coef_part),
    .coef_read_data (cancel_coef_read_data),
    .capture_rx     (capture_rx),
    .capture_square (capture_square),
    .capture_cube   (capture_cube)
  );

  // calibration
  logic cal_done_pulse;
  logic cal_update;
  logic [10:0] new_delay_d;
  logic [5:0] new_fraction;
  logic signed [17:0] new_gain_i;
  logic signed [17:0] new_gain_q;
  logic clamp_pulse;

  hic_calib u_calib (
    .clk               (clk_core),
    .reset             (reset),
    .scan_en           (scan_en),
    .slot              (slot),
    .capture_rx        (capture_rx),
    .capture_square    (capture_square),
    .capture_cube      (capture_cube),
    .cal_start         (cal_start),
    .cal_term          (cal_term),
    .cal_rounds        (cal_rounds),
    .cal_step          (cal_step),
    .delay_d           (delay_d),
    .delay_fraction    (delay_fraction),
    .gain_i            (gain_i),
    .gain_q            (gain_q),
    .train_busy        (train_busy),
    .busy              (cal_busy),
    .done_pulse        (cal_done_pulse),
    .cal_update        (cal_update),
    .new_delay_d       (new_delay_d),
    .new_fraction      (new_fraction),
    .new_gain_i        (new_gain_i),
    .new_gain_q        (new_gain_q),
    .clamp_pulse       (clamp_pulse),
    .ref_read          (ref_read),
    .ref_index         (ref_index),
    .ref_sample        (ref_sample),
    .capture_request   (capture_request),
    .capture_write     (capture_write),
    .capture_select    (capture_select),
    .capture_index     (capture_index),
    .capture_write_data(capture_write_data),
    .capture_done      (capture_done),
    .capture_error     (capture_error),
    .capture_read_data (capture_read_data)
  );

  // registers
  logic core_access;
  logic [10:0] core_address;
  logic core_write;
  logic [31:0] core_write_data;
  logic core_done;
  logic core_error;
  logic [31:0] core_read_data;

  hic_regs #(
    .TAPS(CANCEL_TAPS)
  ) u_regs (
    .clk                  (clk_core),
    .reset                (reset),
    .access               (core_access),
    .address              (core_address),
    .write                (core_write),
    .write_data           (core_write_data),
    .done                 (core_done),
    .error                (core_error),
    .read_data            (core_read_data),
    .adapt_enable         (adapt_enable),
    .cal_term             (cal_term),
    .shadow               (shadow),
    .mu_cancel            (mu_cancel),
    .mu_eq                (mu_eq),
    .delay_d              (delay_d),
    .delay_fraction       (delay_fraction),
    .gain_i               (gain_i),
    .gain_q               (gain_q),
    .nco2_freq            (nco2_freq),
    .nco3_freq            (nco3_freq),
    .cal_rounds           (cal_rounds),
    .cal_step             (cal_step),
    .train_length         (train_length),
    .cal_start            (cal_start),
    .train_start          (train_start),
    .underrun_pulse       (underrun_pulse),
    .cal_busy             (cal_busy),
    .cal_done_pulse       (cal_done_pulse),
    .clamp_pulse          (clamp_pulse),
    .train_busy           (train_busy),
    .train_done_pulse     (train_done_pulse),
    .rx_count             (rx_count),
    .obs_count            (obs_count),
    .cal_update           (cal_update),
    .new_delay_d          (new_delay_d),
    .new_fraction         (new_fraction),
    .new_gain_i           (new_gain_i),
    .new_gain_q           (new_gain_q),
    .cancel_coef_write    (cancel_coef_write),
    .cancel_coef_index    (cancel_coef_index),
    .eq_coef_write        (eq_coef_write),
    .eq_coef_index        (eq_coef_index),
    .coef_part            (coef_part),
    .coef_write_data      (coef_write_data),
    .cancel_coef_read_data(cancel_coef_read_data),
    .eq_coef_read_data    (eq_coef_read_data),
    .capture_request      (capture_request),
    .capture_write        (capture_write),
    .capture_select       (capture_select),
    .capture_index        (capture_index),
    .capture_write_data   (capture_write_data),
    .capture_done         (capture_done),
    .capture_error        (capture_error),
    .capture_read_data    (capture_read_data)
  );

  // ahb
  logic access;
  logic [10:0] access_address;
  logic access_write;
  logic access_done;
  logic access_error;
  logic access_read_valid;
  logic [31:0] access_read_data;

  hic_bridge u_bridge (
    .hclk           (hclk_tree),
    .hreset         (hreset),
    .rst_n          (rst_n),
    .access         (access),
    .access_address (access_address),
    .access_write   (access_write),
    .access_data    (hwdata),
    .done           (access_done),
    .error          (access_error),
    .read_valid     (access_read_valid),
    .read_data      (access_read_data),
    .clk            (clk_core),
    .reset          (reset),
    .switch_hold    (switch_hold),
    .core_access    (core_access),
    .core_address   (core_address),
    .core_write     (core_write),
    .core_write_data(core_write_data),
    .core_done      (core_done),
    .core_error     (core_error),
    .core_read_data (core_read_data)
  );

  // the byte lanes haddr[1:0] are not decoded, since only word accesses are served
  hic_ahb_slave u_ahb_slave (
    .hclk          (hclk_tree),
    .hreset        (hreset),
    .hreset_n      (hresetn),
    .hsel          (hsel),
    .haddr         (haddr[12:2]),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hready        (hready),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .access        (access),
    .access_address(access_address),
    .access_write  (access_write),
    .done          (access_done),
    .error         (access_error),
    .read_valid    (access_read_valid),
    .read_data     (access_read_data)
  );

endmodule
