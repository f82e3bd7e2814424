// Return-link far end

module fmx_tb_ret_far_end (
  output logic       clk_out,
  output logic [1:0] data_out,
  input  logic       clk_in,
  input  logic [1:0] data_in
);

  localparam logic [15:0] SYNC = 16'hE8B4;

  string   name = "return";
  realtime period = 10ns;
  realtime launch = 2.5ns;

  function automatic logic [15:0] crc16(input logic [23:0] value);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 23; i >= 0; i--) begin
      if (crc[15] ^ value[i]) begin
        crc = {crc[14:0], 1'b0} ^ 16'h1021;
      end else begin
        crc = {crc[14:0], 1'b0};
      end
    end
    return crc;
  endfunction

  // Frame sender for the transmit role
  bit          clock_on = 0;
  bit          sending = 0;
  logic [2:0]  gpio = 3'b000;
  logic [18:0] usb_queue [$];
  int          corrupt_frames = 0;
  int          slip_bits = 0;
  bit          bits [$];
  int          corrupted_sent = 0;
  event        frame_started;

  initial begin
    clk_out = 1'b0;
    data_out = 2'b00;
  end

  task automatic queue_frame();
    logic [23:0] aux;
    logic [15:0] crc;
    logic [55:0] value;
    aux = {1'b1, gpio, 20'h00000};
    if (usb_queue.size() > 0) begin
      aux[19] = 1'b1;
      aux[18:0] = usb_queue.pop_front();
    end
    crc = crc16(aux);
    if (corrupt_frames > 0) begin
      crc[0] = ~crc[0];
      corrupt_frames--;
      corrupted_sent++;
    end
    value = {SYNC, aux, crc};
    for (int i = 55; i >= 0; i--) begin
      bits.push_back(value[i]);
    end
    while (slip_bits > 0) begin
      bits.push_back(1'b0);
      slip_bits--;
    end
    -> frame_started;
  endtask

  always begin
    if (!clock_on) begin
      bits.delete();
      while (!clock_on) begin
        @(clock_on);
      end
    end
    #(period / 2.0);
    clk_out = clock_on;
    #(launch);
    if (sending) begin
      if (bits.size() < 2) begin
        queue_frame();
      end
      data_out[1] = bits.pop_front();
      data_out[0] = bits.pop_front();
    end else begin
      bits.delete();
      data_out = 2'b00;
    end
    #(period / 2.0 - launch);
    clk_out = 1'b0;
  end

  // Frame receiver for the receive role
  bit          capture = 0;
  bit          allow_loss = 0;
  logic [55:0] window = '0;
  int          window_bits = 0;
  bit          aligned = 0;
  int          good_in_row = 0;
  int          since_frame = 0;
  int          frames_good = 0;
  int          frames_bad = 0;
  int          errors = 0;
  logic [23:0] received [$];
  event        frame_received;

  task automatic report_error(input string text);
    errors++;
    if (errors <= 8) begin
      $display("%t ERROR %s: %s", $realtime, name, text);
    end
  endtask

  function automatic bit frame_ok(input logic [55:0] value);
    return value[55:40] == SYNC && crc16(value[39:16]) == value[15:0];
  endfunction

  task automatic take_bit(input logic value);
    window = {window[54:0], value};
    if (window_bits < 56) begin
      window_bits++;
      if (window_bits < 56) begin
        return;
      end
    end
    since_frame++;
    if (!aligned) begin
      if (frame_ok(window)) begin
        if (good_in_row > 0 && since_frame != 56) begin
          good_in_row = 0;
        end
        good_in_row++;
        since_frame = 0;
        if (good_in_row == 2) begin
          aligned = 1;
          $display("%t %s: frame alignment taken", $realtime, name);
          frames_good++;
          received.push_back(window[39:16]);
            -> frame_received;
        end
      end
      return;
    end
    if (since_frame == 56) begin
      since_frame = 0;
      if (frame_ok(window)) begin
        frames_good++;
        received.push_back(window[39:16]);
        -> frame_received;
      end else begin
        frames_bad++;
        if (allow_loss) begin
          $display("%t %s: frame %014h fails, hunting again", $realtime, name, window);
        end else begin
          report_error($sformatf("frame %014h fails its sync or CRC", window));
        end
        aligned = 0;
        good_in_row = 0;
      end
    end
  endtask

  always @(negedge clk_in) begin
    if (capture) begin
      take_bit(data_in[1]);
      take_bit(data_in[0]);
    end else begin
      aligned = 0;
      good_in_row = 0;
      window_bits = 0;
      since_frame = 0;
    end
  end

endmodule
