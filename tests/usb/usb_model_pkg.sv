// USB bench routines

package usb_model_pkg;

  typedef byte unsigned bytes_t[$];

  typedef enum int {
    ANSWER_NONE,
    ANSWER_NAK,
    ANSWER_STALL,
    ANSWER_ACK,
    ANSWER_DATA,
    ANSWER_DUPLICATE
  } answer_t;

  localparam logic [1:0] SYMBOL_J = 2'b10;
  localparam logic [1:0] SYMBOL_K = 2'b01;
  localparam logic [1:0] SYMBOL_SE0 = 2'b00;

  localparam byte unsigned PID_OUT = 8'hE1;
  localparam byte unsigned PID_IN = 8'h69;
  localparam byte unsigned PID_SOF = 8'hA5;
  localparam byte unsigned PID_SETUP = 8'h2D;
  localparam byte unsigned PID_DATA0 = 8'hC3;
  localparam byte unsigned PID_DATA1 = 8'h4B;
  localparam byte unsigned PID_ACK = 8'hD2;
  localparam byte unsigned PID_NAK = 8'h5A;
  localparam byte unsigned PID_STALL = 8'h1E;

  // Token with its CRC5
  function automatic bytes_t token(input byte unsigned pid, input logic [10:0] field);
    logic [4:0] crc;
    bytes_t packet;
    crc = 5'h1F;
    for (int i = 0; i < 11; i++) begin
      crc = {crc[3:0], 1'b0} ^ ((crc[4] ^ field[i]) ? 5'h05 : 5'h00);
    end
    crc = ~crc;
    packet.push_back(pid);
    packet.push_back(field[7:0]);
    packet.push_back({crc[0], crc[1], crc[2], crc[3], crc[4], field[10:8]});
    return packet;
  endfunction

  // Data packet with its CRC16
  function automatic bytes_t data_packet(input byte unsigned pid, input bytes_t payload);
    logic [15:0] crc;
    logic [15:0] field;
    bytes_t packet;
    crc = 16'hFFFF;
    packet.push_back(pid);
    foreach (payload[i]) begin
      packet.push_back(payload[i]);
      for (int b = 0; b < 8; b++) begin
        crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ payload[i][b]) ? 16'h8005 : 16'h0000);
      end
    end
    crc = ~crc;
    for (int b = 0; b < 16; b++) begin
      field[b] = crc[15 - b];
    end
    packet.push_back(field[7:0]);
    packet.push_back(field[15:8]);
    return packet;
  endfunction

  // Check a received packet: PID, length and CRC
  function automatic bit packet_valid(input bytes_t packet);
    logic [4:0] crc5;
    logic [15:0] crc16;
    if (packet.size() == 0) return 1'b0;
    if (packet[0][7:4] != ~packet[0][3:0]) return 1'b0;
    case (packet[0][1:0])
      2'b10: return packet.size() == 1;
      2'b01: begin
        if (packet.size() != 3) return 1'b0;
        crc5 = 5'h1F;
        for (int i = 1; i < 3; i++) begin
          for (int b = 0; b < 8; b++) begin
            crc5 = {crc5[3:0], 1'b0} ^ ((crc5[4] ^ packet[i][b]) ? 5'h05 : 5'h00);
          end
        end
        return crc5 == 5'b01100;
      end
      2'b11: begin
        if (packet.size() < 3) return 1'b0;
        crc16 = 16'hFFFF;
        for (int i = 1; i < packet.size(); i++) begin
          for (int b = 0; b < 8; b++) begin
            crc16 = {crc16[14:0], 1'b0} ^ ((crc16[15] ^ packet[i][b]) ? 16'h8005 : 16'h0000);
          end
        end
        return crc16 == 16'h800D;
      end
      default: return 1'b0;
    endcase
  endfunction

  // Payload of a data packet
  function automatic bytes_t payload_of(input bytes_t packet);
    bytes_t payload;
    for (int i = 1; i + 2 < packet.size(); i++) begin
      payload.push_back(packet[i]);
    end
    return payload;
  endfunction

  function automatic string hex_string(input bytes_t data);
    string text;
    text = "";
    foreach (data[i]) begin
      text = {text, $sformatf("%02x", data[i])};
    end
    return text;
  endfunction

endpackage
