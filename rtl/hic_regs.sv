module hic_regs #(
  parameter int TAPS = 8,
  localparam int INDEX_WIDTH = $clog2(2 * TAPS)
) (
  input  logic clk,
  input  logic reset,

  input  logic access,
  input  logic [10:0] address,
  input  logic write,
  input  logic [31:0] write_data,
  output logic done,
  output logic error,
  output logic [31:0] read_data,

  output logic adapt_enable,
  output logic cal_term,
  output logic shadow,
  output logic [4:0] mu_cancel,
  output logic [4:0] mu_eq,
  output logic [10:0] delay_d,
  output logic [5:0] delay_fraction,
  output logic signed [17:0] gain_i,
  output logic signed [17:0] gain_q,
  output logic [31:0] nco2_freq,
  output logic [31:0] nco3_freq,
  output logic [7:0] cal_rounds,
  output logic [5:0] cal_step,
  output logic [9:0] train_length,
  output logic cal_start,
  output logic train_start,

  input  logic underrun_pulse,
  input  logic cal_busy,
  input  logic cal_done_pulse,
  input  logic clamp_pulse,
  input  logic train_busy,
  input  logic train_done_pulse,
  input  logic [31:0] rx_count,
  input  logic [31:0] obs_count,

  input  logic cal_update,
  input  logic [10:0] new_delay_d,
  input  logic [5:0] new_fraction,
  input  logic signed [17:0] new_gain_i,
  input  logic signed [17:0] new_gain_q,

  output logic cancel_coef_write,
  output logic [INDEX_WIDTH-1:0] cancel_coef_index,
  output logic eq_coef_write,
  output logic [2:0] eq_coef_index,
  output logic coef_part,
  output logic [23:0] coef_write_data,
  input  logic [23:0] cancel_coef_read_data,
  input  logic [23:0] eq_coef_read_data,

  output logic capture_request,
  output logic capture_write,
  output logic capture_select,
  output logic [8:0] capture_index,
  output logic [31:0] capture_write_data,
  input  logic capture_done,
  input  logic capture_error,
  input  logic [31:0] capture_read_data
);

  localparam logic [10:0] DELAY_MIN = 11'd16;
  localparam logic [10:0] DELAY_MAX = 11'd1500;

  // address decode
  logic register_space;
  logic cancel_space;
  logic eq_space;
  logic capture_space;
  logic register_write;
  logic [5:0] cancel_number;

  assign register_space = address[10:4] == 7'd0;
  assign cancel_number = {1'b0, address[5:1]};
  assign cancel_space = address[10:6] == 5'd1 && cancel_number < 6'(2 * TAPS);
  assign eq_space = address[10:4] == 7'd8;
  assign capture_space = address[10] ^ address[9];
  assign register_write = access & write & register_space;

  assign cancel_coef_index = address[INDEX_WIDTH:1];
  assign eq_coef_index = address[3:1];
  assign coef_part = address[0];
  assign coef_write_data = write_data[23:0];
  assign cancel_coef_write = access & write & cancel_space;
  assign eq_coef_write = access & write & eq_space;

  assign capture_request = access & capture_space;
  assign capture_write = write;
  assign capture_select = address[10];
  assign capture_index = address[8:0];
  assign capture_write_data = write_data;

  // response
  // a register or coefficient access ends one cycle after it starts, so that the read path starts at
  // registers: the coefficient files decode the held address into a register, and the register word is
  // taken one cycle after the address is set.
  logic access_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_done <= 1'b0;
    end else begin
      access_done <= access & ~capture_space;
    end
  end

  assign done = access_done | capture_done;
  assign error = capture_error;

  // control registers
  logic adapt;
  logic [10:0] written_delay;
  logic delay_low;
  logic delay_high;
  logic [9:0] written_length;

  assign adapt_enable = adapt & ~train_busy;
  assign written_delay = write_data[10:0];
  assign delay_low = written_delay < DELAY_MIN;
  assign delay_high = written_delay > DELAY_MAX;

  always_ff @(posedge clk) begin
    if (reset) begin
      adapt <= 1'b0;
      cal_term <= 1'b0;
      shadow <= 1'b0;
      mu_cancel <= 5'd14;
      mu_eq <= 5'd14;
      nco2_freq <= '0;
      nco3_freq <= '0;
      cal_rounds <= 8'd1;
      cal_step <= 6'd8;
      written_length <= 10'd512;
    end else if (register_write) begin
      case (address[3:0])
        4'h1: begin
          adapt <= write_data[0];
          cal_term <= write_data[1];
          shadow <= write_data[2];
        end
        4'h3: begin
          mu_cancel <= write_data[4:0];
          mu_eq <= write_data[12:8];
        end
        4'h7: nco2_freq <= write_data;
        4'h8: nco3_freq <= write_data;
        4'h9: begin
          cal_rounds <= write_data[7:0];
          cal_step <= write_data[13:8];
        end
        4'ha: written_length <= write_data[9:0];
        default: ;
      endcase
    end
  end

  // the training unit takes the length limited to 1 .. 512, while the register reads back as written
  always_comb begin
    if (written_length == 10'd0) begin
      train_length = 10'd1;
    end else if (written_length > 10'd512) begin
      train_length = 10'd512;
    end else begin
      train_length = written_length;
    end
  end

  // a write with both start bits starts the calibration only
  always_ff @(posedge clk) begin
    if (reset) begin
      cal_start <= 1'b0;
      train_start <= 1'b0;
    end else begin
      cal_start <= register_write & (address[3:0] == 4'h1) & write_data[8];
      train_start <= register_write & (address[3:0] == 4'h1) & write_data[9] & ~write_data[8];
    end
  end

  // a calibration update wins over a write in the same cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      delay_d <= DELAY_MIN;
      delay_fraction <= '0;
      gain_i <= 18'sd65536;
      gain_q <= '0;
    end else if (cal_update) begin
      delay_d <= new_delay_d;
      delay_fraction <= new_fraction;
      gain_i <= new_gain_i;
      gain_q <= new_gain_q;
    end else if (register_write) begin
      case (address[3:0])
        4'h4: begin
          if (delay_low) begin
            delay_d <= DELAY_MIN;
          end else if (delay_high) begin
            delay_d <= DELAY_MAX;
          end else begin
            delay_d <= written_delay;
          end
          delay_fraction <= write_data[21:16];
        end
        4'h5: gain_i <= write_data[17:0];
        4'h6: gain_q <= write_data[17:0];
        default: ;
      endcase
    end
  end

  // an event in the cycle of a clearing write sets its flag
  logic underrun;
  logic clamp;
  logic cal_done;
  logic train_done;
  logic status_write;
  logic delay_clamped;

  assign status_write = register_write & (address[3:0] == 4'h2);
  assign delay_clamped = register_write & (address[3:0] == 4'h4) & (delay_low | delay_high);

  always_ff @(posedge clk) begin
    if (reset) begin
      underrun <= 1'b0;
      clamp <= 1'b0;
      cal_done <= 1'b0;
      train_done <= 1'b0;
    end else begin
      underrun <= underrun & ~(status_write & write_data[0]) | underrun_pulse;
      clamp <= clamp & ~(status_write & write_data[1]) | clamp_pulse | delay_clamped;
      cal_done <= cal_done & ~(status_write & write_data[2]) | cal_done_pulse;
      train_done <= train_done & ~(status_write & write_data[3]) | train_done_pulse;
    end
  end

  // read data
  logic [31:0] register_word;
  logic [31:0] register_data;
  logic [23:0] coefficient;

  always_ff @(posedge clk) begin
    register_data <= register_word;
  end

  always_comb begin
    case (address[3:0])
      4'h0: register_word = 32'h48494301;
      4'h1: register_word = {29'd0, shadow, cal_term, adapt};
      4'h2: register_word = {22'd0, train_busy, cal_busy, 4'd0, train_done, cal_done, clamp, underrun};
      4'h3: register_word = {19'd0, mu_eq, 3'd0, mu_cancel};
      4'h4: register_word = {10'd0, delay_fraction, 5'd0, delay_d};
      4'h5: register_word = {14'd0, gain_i};
      4'h6: register_word = {14'd0, gain_q};
      4'h7: register_word = nco2_freq;
      4'h8: register_word = nco3_freq;
      4'h9: register_word = {18'd0, cal_step, cal_rounds};
      4'ha: register_word = {22'd0, written_length};
      4'hb: register_word = 32'(TAPS);
      4'hc: register_word = rx_count;
      4'hd: register_word = obs_count;
      default: register_word = '0;
    endcase
  end

  assign coefficient = cancel_space ? cancel_coef_read_data : eq_coef_read_data;

  always_comb begin
    if (capture_space) begin
      read_data = capture_read_data;
    end else if (cancel_space | eq_space) begin
      read_data = {{8{coefficient[23]}}, coefficient};
    end else if (register_space) begin
      read_data = register_data;
    end else begin
      read_data = '0;
    end
  end

endmodule
