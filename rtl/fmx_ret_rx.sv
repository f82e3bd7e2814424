// Return link receiver

module fmx_ret_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        role,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_count_n,
  input  logic [1:0]  ret_data,
  output logic [18:0] usb_in_msg,
  output logic        usb_in_valid,
  output logic [2:0]  gpio_remote,
  output logic        gpio_remote_valid,
  output logic        cnt_ret_crc_fail
);

  localparam logic [15:0] SYNC = 16'hE8B4;

  logic [1:0]  captured;
  logic [56:0] history;
  logic [55:0] frame_late;
  logic [55:0] frame_early;
  logic        good_late;
  logic        good_early;
  logic        aligned;
  logic        candidate;
  logic        offset;
  logic [4:0]  timer;
  logic [1:0]  fails;
  logic        frame_due;
  logic        frame_good;
  logic [23:0] frame_aux;
  logic        deliver;
  logic        dropped;
  logic        box_valid;
  logic [23:0] box;
  logic        active;

  // Compute the CRC-16 of an aux word, MSB first
  function automatic logic [15:0] crc16(input logic [23:0] data);
    logic [15:0] crc;
    logic        feedback;
    crc = 16'hFFFF;
    for (int i = 23; i >= 0; i--) begin
      feedback = crc[15] ^ data[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 16'h1021;
      end
    end
    crc16 = crc;
  endfunction

  // Shift in two bits a clock, the earlier one from ret_data[1]
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured <= '0;
      history <= '0;
    end else begin
      captured <= ret_data;
      history <= {history[54:0], captured[1], captured[0]};
    end
  end

  // Check a frame ending on either bit of the last pair
  assign frame_late = history[55:0];
  assign frame_early = history[56:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      good_late <= 1'b0;
      good_early <= 1'b0;
    end else begin
      good_late <= (frame_late[55:40] == SYNC) && (crc16(frame_late[39:16]) == frame_late[15:0]);
      good_early <= (frame_early[55:40] == SYNC) && (crc16(frame_early[39:16]) == frame_early[15:0]);
    end
  end

  // Align on two good frames in a row and hunt again after four failed ones
  assign active = ~role;
  assign frame_due = (timer == 5'd27);
  assign frame_good = offset ? good_early : good_late;
  // The history has shifted one pair since the checks, so the checked aux word now sits two bits higher
  assign frame_aux = offset ? history[42:19] : history[41:18];
  assign deliver = active && frame_due && frame_good && (aligned || candidate);
  assign dropped = active && aligned && frame_due && !frame_good;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      candidate <= 1'b0;
      offset <= 1'b0;
      timer <= '0;
      fails <= '0;
    end else if (!active) begin
      aligned <= 1'b0;
      candidate <= 1'b0;
      timer <= '0;
      fails <= '0;
    end else begin
      timer <= frame_due ? 5'd0 : timer + 5'd1;

      if (aligned) begin
        if (frame_due && frame_good) begin
          fails <= '0;
        end else if (dropped) begin
          fails <= fails + 2'd1;
          if (fails == 2'd3) begin
            aligned <= 1'b0;
            candidate <= 1'b0;
          end
        end
      end else if (deliver) begin
        aligned <= 1'b1;
        candidate <= 1'b0;
        fails <= '0;
      end else if (good_late || good_early) begin
        candidate <= 1'b1;
        offset <= ~good_late;
        timer <= '0;
      end else if (frame_due) begin
        candidate <= 1'b0;
      end
    end
  end

  // Hand good frames to the core domain
  fmx_mailbox #(
    .WIDTH (24)
  ) u_box (
    .src_clk   (clk),
    .src_rst_n (rst_n),
    .src_valid (deliver),
    .src_data  (frame_aux),
    .src_ready (),
    .dst_clk   (clk_core),
    .dst_rst_n (rst_core_n),
    .dst_valid (box_valid),
    .dst_data  (box),
    .dst_ready (1'b1)
  );

  assign gpio_remote = box[22:20];
  assign gpio_remote_valid = box_valid & box[23];
  assign usb_in_msg = box[18:0];
  assign usb_in_valid = box_valid & box[19];

  fmx_event_cross u_fail_cross (
    .src_clk   (clk),
    .src_rst_n (rst_n),
    .src_event (dropped),
    .dst_clk   (clk_core),
    .dst_rst_n (rst_count_n),
    .dst_pulse (cnt_ret_crc_fail)
  );

endmodule
