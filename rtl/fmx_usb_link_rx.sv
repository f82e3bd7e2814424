// USB link message receiver

module fmx_usb_link_rx #(
  parameter int WORDS = 33
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [18:0] usb_in_msg,
  input  logic        usb_in_valid,
  input  logic        store_enable,
  output logic        state_valid,
  output logic [4:0]  state_field,
  output logic        packet_end,
  output logic [17:0] packet_header,
  output logic [6:0]  packet_length,
  output logic        packet_ok,
  output logic [1:0]  write_enable,
  output logic [5:0]  write_index,
  output logic [15:0] write_data,
  output logic        drop
);

  logic [18:0] message;
  logic        message_valid;
  logic        in_packet;
  logic        stray;
  logic [17:0] header;
  logic [5:0]  word;
  logic [6:0]  length;
  logic        stored;
  logic [15:0] crc;
  logic [15:0] crc_next;
  logic [3:0]  kind;
  logic        is_data;
  logic        is_last;
  logic        is_single;
  logic        word_fits;
  logic        data_accepted;

  assign kind = message[17:14];
  assign is_data = message[18];
  assign is_last = message[17];
  assign is_single = message[16];
  assign word_fits = (word < 6'(WORDS));
  assign data_accepted = message_valid && is_data && in_packet && word_fits && (is_last || !is_single);

  // Store data words as they arrive
  assign write_enable = {2{data_accepted && store_enable}};
  assign write_index = word;
  assign write_data = message[15:0];

  // Running CRC over the packet bytes
  always_comb begin
    crc_next = crc;
    for (int i = 8; i < 16; i++) begin
      crc_next = {crc_next[14:0], 1'b0} ^ ((crc_next[15] ^ message[i]) ? 16'h8005 : 16'h0000);
    end
    if (!is_single) begin
      for (int i = 0; i < 8; i++) begin
        crc_next = {crc_next[14:0], 1'b0} ^ ((crc_next[15] ^ message[i]) ? 16'h8005 : 16'h0000);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      message <= '0;
      message_valid <= 1'b0;
      in_packet <= 1'b0;
      stray <= 1'b0;
      header <= '0;
      word <= '0;
      length <= '0;
      stored <= 1'b0;
      crc <= '1;
      state_valid <= 1'b0;
      state_field <= '0;
      packet_end <= 1'b0;
      packet_header <= '0;
      packet_length <= '0;
      packet_ok <= 1'b0;
      drop <= 1'b0;
    end else begin
      message <= usb_in_msg;
      message_valid <= usb_in_valid;
      state_valid <= 1'b0;
      packet_end <= 1'b0;
      drop <= 1'b0;

      if (message_valid && is_data) begin
        if (data_accepted) begin
          word <= word + 6'd1;
          crc <= crc_next;
          length <= length + (is_single ? 7'd1 : 7'd2);
          stored <= stored && store_enable;

          // Finish the packet on its last word
          if (is_last) begin
            in_packet <= 1'b0;
            packet_end <= 1'b1;
            packet_header <= header;
            packet_length <= length + (is_single ? 7'd1 : 7'd2);
            packet_ok <= (crc_next == 16'h800D) && stored && store_enable;
            drop <= (crc_next != 16'h800D);
          end
        end else begin
          // Count the rest of a broken packet once
          in_packet <= 1'b0;
          stray <= 1'b1;
          drop <= in_packet || !stray;
        end
      end else if (message_valid) begin
        // A header ends any packet still open
        drop <= in_packet;
        in_packet <= 1'b0;
        stray <= 1'b0;
        case (kind)
          4'd1: begin
            state_valid <= 1'b1;
            state_field <= message[4:0];
          end

          4'd2, 4'd3, 4'd4, 4'd12, 4'd13: begin
            in_packet <= 1'b1;
            header <= message[17:0];
            word <= '0;
            length <= '0;
            stored <= 1'b1;
            crc <= '1;
          end

          4'd5, 4'd8, 4'd9, 4'd10, 4'd11: begin
            packet_end <= 1'b1;
            packet_header <= message[17:0];
            packet_length <= '0;
            packet_ok <= 1'b1;
          end

          default: begin
            drop <= 1'b1;
          end
        endcase
      end
    end
  end

endmodule
