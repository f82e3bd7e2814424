// Return link transmitter

module fmx_ret_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        role,
  input  logic        oe_ret,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic [18:0] usb_out_msg,
  input  logic        usb_out_valid,
  output logic        usb_out_pop,
  input  logic [2:0]  gpio_sample,
  output logic [1:0]  ret_data,
  output logic [1:0]  ret_data_oe,
  output logic        ret_clk_oe
);

  localparam logic [15:0] SYNC = 16'hE8B4;

  logic        offer_ready;
  logic        box_valid;
  logic [22:0] box;
  logic        box_new;
  logic [4:0]  count;
  logic [2:0]  last_gpio;
  logic [23:0] frame_aux;
  logic [15:0] frame_crc;
  logic [55:0] shift;
  logic        oe_synced;
  logic        drive;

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

  // Offer the GPIO sample and the next USB message
  // A message leaves the USB queue only when the mailbox takes it, so none is lost while the return domain is in reset.
  fmx_mailbox #(
    .WIDTH (23)
  ) u_box (
    .src_clk   (clk_core),
    .src_rst_n (rst_core_n),
    .src_valid (role),
    .src_data  ({gpio_sample, usb_out_valid, usb_out_msg}),
    .src_ready (offer_ready),
    .dst_clk   (clk),
    .dst_rst_n (rst_n),
    .dst_valid (box_valid),
    .dst_data  (box),
    .dst_ready (~box_new)
  );

  assign usb_out_pop = role & offer_ready & usb_out_valid;

  // Build a frame every 28 clocks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      box_new <= 1'b0;
      count <= '0;
      last_gpio <= '0;
      frame_aux <= '0;
      frame_crc <= '0;
      shift <= '0;
    end else if (!role) begin
      box_new <= 1'b0;
      count <= '0;
      shift <= '0;
    end else begin
      count <= (count == 5'd27) ? 5'd0 : count + 5'd1;

      if (count == 5'd25) begin
        if (box_new || box_valid) begin
          frame_aux <= {1'b1, box};
          last_gpio <= box[22:20];
        end else begin
          frame_aux <= {1'b1, last_gpio, 20'd0};
        end
      end

      if (count == 5'd25) begin
        box_new <= 1'b0;
      end else if (box_valid) begin
        box_new <= 1'b1;
      end

      if (count == 5'd26) begin
        frame_crc <= crc16(frame_aux);
      end

      if (count == 5'd27) begin
        shift <= {SYNC, frame_aux, frame_crc};
      end else begin
        shift <= {shift[53:0], 2'b00};
      end
    end
  end

  assign ret_data = shift[55:54];

  // Enable the pads in the receive role
  fmx_sync u_oe_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (oe_ret),
    .q     (oe_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drive <= 1'b0;
    end else begin
      drive <= role & oe_synced;
    end
  end

  assign ret_data_oe = {2{drive}};
  assign ret_clk_oe = drive;

endmodule
