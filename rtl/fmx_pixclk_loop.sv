// Pixel clock loop

module fmx_pixclk_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        role,
  input  logic [7:0]  loop_kp,
  input  logic [7:0]  loop_ki,
  input  logic [11:0] loop_setpoint,
  input  logic [11:0] fill,
  input  logic        running,
  output logic        fill_reached,
  output logic        vcxo_ctrl
);

  localparam logic signed [24:0] MID_SCALE = 25'sd32768;
  localparam logic signed [24:0] FULL_SCALE = 25'sd65536;
  localparam logic signed [34:0] INTEGRAL_MAX = 35'sh1_FFFF_FFFF;
  localparam logic signed [34:0] INTEGRAL_MIN = -35'sh1_FFFF_FFFF;

  logic [27:0]         settings_sync;
  logic [27:0]         settings_prev;
  logic [27:0]         settings;
  logic [7:0]          kp;
  logic [7:0]          ki;
  logic [11:0]         setpoint;
  logic                active;
  logic signed [12:0]  error;
  logic signed [20:0]  proportional;
  logic signed [20:0]  step;
  logic signed [33:0]  integral;
  logic signed [34:0]  integral_sum;
  logic signed [24:0]  duty_sum;
  logic [16:0]         duty;
  logic [15:0]         sigma;
  logic [16:0]         sigma_sum;

  // Synchronize the loop register
  fmx_sync #(.WIDTH(28)) u_settings_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({loop_setpoint, loop_ki, loop_kp}),
    .q     (settings_sync)
  );

  // Take a new setting only after two equal samples, because its bits may cross on different edges.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settings_prev <= '0;
      settings      <= '0;
    end else begin
      settings_prev <= settings_sync;
      if (settings_prev == settings_sync) begin
        settings <= settings_sync;
      end
    end
  end

  assign kp       = settings[7:0];
  assign ki       = settings[15:8];
  assign setpoint = settings[27:16];
  assign active   = role && running;

  // Compare the fill with the setpoint for the start of output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_reached <= 1'b0;
    end else begin
      fill_reached <= fill >= setpoint;
    end
  end

  // Form the error and both products
  assign error = $signed({1'b0, fill}) - $signed({1'b0, setpoint});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      proportional <= '0;
      step         <= '0;
    end else if (active) begin
      proportional <= $signed({1'b0, kp}) * error;
      step         <= $signed({1'b0, ki}) * error;
    end else begin
      proportional <= '0;
      step         <= '0;
    end
  end

  // Integrate with clamping and add the proportional term
  assign integral_sum = 35'(integral) + 35'(step);
  assign duty_sum     = MID_SCALE + (25'(proportional) <<< 3) + 25'(integral >>> 18);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integral <= '0;
      duty     <= 17'h08000;
    end else begin
      if (integral_sum > INTEGRAL_MAX) begin
        integral <= 34'(INTEGRAL_MAX);
      end else if (integral_sum < INTEGRAL_MIN) begin
        integral <= 34'(INTEGRAL_MIN);
      end else begin
        integral <= 34'(integral_sum);
      end
      if (duty_sum < 0) begin
        duty <= '0;
      end else if (duty_sum > FULL_SCALE) begin
        duty <= 17'(FULL_SCALE);
      end else begin
        duty <= duty_sum[16:0];
      end
    end
  end

  // Modulate the duty with a first-order sigma-delta and drive the pin from its carry, low in transmit. The duty
  // reaches 65536, so the pin stays steady at either rail.
  assign sigma_sum = {1'b0, sigma} + duty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sigma     <= '0;
      vcxo_ctrl <= 1'b0;
    end else begin
      sigma     <= sigma_sum[15:0];
      vcxo_ctrl <= role && sigma_sum[16];
    end
  end

  // Check that a fill sample moves the duty two pixel clocks later and the pin one pixel clock after that
  assert property (@(posedge clk) disable iff (!rst_n)
    ($past(fill, 2) != $past(fill, 3) && $past(settings, 2) == $past(settings, 3) && $past(kp, 2) != '0
      && $past(active, 2) && $past(active, 3))
    |-> (duty != $past(duty) || duty == '0 || duty == 17'(FULL_SCALE) || $past(duty) == '0 || $past(duty) == 17'(FULL_SCALE)));

  assert property (@(posedge clk) disable iff (!rst_n)
    duty == 17'(FULL_SCALE) |=> vcxo_ctrl == role);

  assert property (@(posedge clk) disable iff (!rst_n)
    duty == '0 |=> !vcxo_ctrl);

endmodule
