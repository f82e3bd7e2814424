// Full-speed USB host and device model

module fmx_tb_usb_model (
  input  logic bus_dp,
  input  logic bus_dm,
  output logic drive,
  output logic dp,
  output logic dm
);

  localparam logic [7:0] PID_OUT = 8'hE1;
  localparam logic [7:0] PID_IN = 8'h69;
  localparam logic [7:0] PID_SOF = 8'hA5;
  localparam logic [7:0] PID_SETUP = 8'h2D;
  localparam logic [7:0] PID_DATA0 = 8'hC3;
  localparam logic [7:0] PID_DATA1 = 8'h4B;
  localparam logic [7:0] PID_ACK = 8'hD2;
  localparam logic [7:0] PID_NAK = 8'h5A;
  localparam logic [7:0] PID_STALL = 8'h1E;

  typedef logic [7:0] bytes_t [$];

  string   name = "usb";
  realtime bit_time = 83.333ns;
  int      errors = 0;
  realtime eop_end = 0;

  initial begin
    drive = 1'b0;
    dp = 1'b1;
    dm = 1'b0;
  end

  task automatic report_error(input string text);
    errors++;
    if (errors <= 8) begin
      $display("%t ERROR %s: %s", $realtime, name, text);
    end
  endtask

  function automatic bit is_j();
    return bus_dp === 1'b1 && bus_dm === 1'b0;
  endfunction

  function automatic bit is_k();
    return bus_dp === 1'b0 && bus_dm === 1'b1;
  endfunction

  function automatic bit is_se0();
    return bus_dp === 1'b0 && bus_dm === 1'b0;
  endfunction

  // CRC5 of a token and CRC16 of a data packet, both shifted LSB first
  function automatic logic [4:0] crc5(input logic [10:0] value);
    logic [4:0] crc;
    crc = 5'h1F;
    for (int i = 0; i < 11; i++) begin
      crc = (crc[0] ^ value[i]) ? ((crc >> 1) ^ 5'h14) : (crc >> 1);
    end
    return ~crc;
  endfunction

  function automatic logic [15:0] crc16(input logic [7:0] data [$]);
    logic [15:0] crc;
    crc = 16'hFFFF;
    foreach (data[index]) begin
      for (int i = 0; i < 8; i++) begin
        crc = (crc[0] ^ data[index][i]) ? ((crc >> 1) ^ 16'hA001) : (crc >> 1);
      end
    end
    return ~crc;
  endfunction

  function automatic string show(input logic [7:0] data [$]);
    string text;
    text = "";
    foreach (data[index]) begin
      text = {text, $sformatf("%02h ", data[index])};
    end
    return text;
  endfunction

  // Drive one packet: a J bit, SYNC, the bytes with bit stuffing, then SE0, SE0, J
  task automatic send_packet(input logic [7:0] bytes [$]);
    logic level;
    int ones;
    logic bits [$];
    for (int i = 0; i < 7; i++) begin
      bits.push_back(1'b0);
    end
    bits.push_back(1'b1);
    foreach (bytes[index]) begin
      for (int i = 0; i < 8; i++) begin
        bits.push_back(bytes[index][i]);
      end
    end
    level = 1'b1;
    ones = 0;
    drive = 1'b1;
    {dp, dm} = 2'b10;
    #(bit_time);
    foreach (bits[index]) begin
      if (!bits[index]) begin
        level = ~level;
      end
      {dp, dm} = level ? 2'b10 : 2'b01;
      #(bit_time);
      ones = bits[index] ? ones + 1 : 0;
      if (ones == 6) begin
        level = ~level;
        {dp, dm} = level ? 2'b10 : 2'b01;
        #(bit_time);
        ones = 0;
      end
    end
    {dp, dm} = 2'b00;
    #(2 * bit_time);
    {dp, dm} = 2'b10;
    eop_end = $realtime;
    #(bit_time);
    drive = 1'b0;
  endtask

  task automatic send_token(input logic [7:0] pid, input logic [6:0] address, input logic [3:0] endpoint);
    logic [7:0] bytes [$];
    logic [10:0] field;
    logic [15:0] token;
    field = {endpoint, address};
    token = {crc5(field), field};
    bytes = '{pid, token[7:0], token[15:8]};
    send_packet(bytes);
  endtask

  task automatic send_sof(input logic [10:0] frame);
    logic [7:0] bytes [$];
    logic [15:0] token;
    token = {crc5(frame), frame};
    bytes = '{PID_SOF, token[7:0], token[15:8]};
    send_packet(bytes);
  endtask

  task automatic send_data(input logic [7:0] pid, input logic [7:0] data [$]);
    logic [7:0] bytes [$];
    logic [15:0] crc;
    crc = crc16(data);
    bytes = '{pid};
    foreach (data[index]) begin
      bytes.push_back(data[index]);
    end
    bytes.push_back(crc[7:0]);
    bytes.push_back(crc[15:8]);
    send_packet(bytes);
  endtask

  // Handshakes sent with eight trailing bytes, which a receiver must reject
  int junk_handshakes = 0;

  task automatic send_handshake(input logic [7:0] pid);
    logic [7:0] bytes [$];
    bytes = '{pid};
    if (junk_handshakes > 0) begin
      junk_handshakes--;
      repeat (8) begin
        bytes.push_back(8'hA5);
      end
    end
    send_packet(bytes);
  endtask

  // Wait for a change on the bus, or until the given time. A change is read 1 ps later, once both lines have settled.
  task automatic wait_bus(input realtime limit);
    if (limit <= $realtime) begin
      return;
    end
    fork
      begin
        fork
          @(bus_dp or bus_dm);
          #(limit - $realtime);
        join_any
        disable fork;
      end
    join
    if ($realtime < limit) begin
      #(1ps);
    end
  endtask

  // Receive one packet: sample mid-bit, realign on every edge, end at SE0
  task automatic receive_packet(input realtime timeout, output logic [7:0] bytes [$], output bit got,
                                output realtime sync_time);
    realtime start;
    realtime next_sample;
    bit previous_j;
    bit last_j;
    int ones;
    logic bits [$];
    logic [7:0] value;
    start = $realtime;
    got = 0;
    bytes.delete();
    sync_time = 0;
    while (!is_k()) begin
      if ($realtime - start > timeout) begin
        return;
      end
      wait_bus(start + timeout + 1ns);
    end
    sync_time = $realtime;
    previous_j = 1'b1;
    last_j = 1'b0;
    next_sample = $realtime + bit_time / 2.0;
    ones = 0;
    forever begin
      wait_bus(next_sample);
      if (!is_se0() && is_j() != last_j) begin
        last_j = is_j();
        next_sample = $realtime + bit_time / 2.0;
      end
      if ($realtime >= next_sample) begin
        if (is_se0()) begin
          break;
        end
        if (ones == 6) begin
          if (is_j() == previous_j) begin
            report_error("bit stuffing violated");
          end
          ones = 0;
        end else begin
          bits.push_back(is_j() == previous_j);
          ones = is_j() == previous_j ? ones + 1 : 0;
        end
        previous_j = is_j();
        next_sample += bit_time;
        if (bits.size() > 1200) begin
          report_error("packet without EOP");
          return;
        end
      end
    end
    if (bits.size() < 16 || bits.size() % 8 != 0) begin
      report_error($sformatf("packet of %0d bits", bits.size()));
      return;
    end
    for (int i = 0; i < 8; i++) begin
      if (bits[i] != (i == 7)) begin
        report_error("bad SYNC");
        return;
      end
    end
    for (int index = 8; index < bits.size(); index += 8) begin
      for (int i = 0; i < 8; i++) begin
        value[i] = bits[index + i];
      end
      bytes.push_back(value);
    end
    if (bytes[0][7:4] != ~bytes[0][3:0]) begin
      report_error($sformatf("PID %02h fails its check", bytes[0]));
    end
    start = $realtime;
    while (!is_j() && $realtime - start < 4 * bit_time) begin
      wait_bus(start + 4 * bit_time);
    end
    eop_end = $realtime;
    got = 1;
  endtask

  // Bytes after the first `head` bytes and before the two CRC bytes
  function automatic bytes_t payload(input logic [7:0] bytes [$], input int head);
    bytes_t data;
    for (int index = head; index < int'(bytes.size()) - 2; index++) begin
      data.push_back(bytes[index]);
    end
    return data;
  endfunction

  function automatic bit crc_ok(input logic [7:0] bytes [$], input int head);
    logic [15:0] crc;
    if (bytes.size() < head + 2) begin
      return 0;
    end
    crc = crc16(payload(bytes, head));
    return bytes[bytes.size() - 2] == crc[7:0] && bytes[bytes.size() - 1] == crc[15:8];
  endfunction

  function automatic bit data_ok(input logic [7:0] bytes [$]);
    return crc_ok(bytes, 1);
  endfunction

  // Device role: answer the chip's packets as programmed
  bit          device_on = 0;
  int          nak_in = 0;
  logic [7:0]  in_data [$];
  bit          in_toggle = 1'b1;
  logic [7:0]  last_setup [$];
  logic [7:0]  last_out [$];
  logic [7:0]  last_token = 8'h00;
  int          sofs = 0;
  realtime     sof_times [$];
  int          setups = 0;
  int          outs = 0;
  int          ins = 0;
  int          acks_seen = 0;

  always begin
    logic [7:0] bytes [$];
    bit got;
    realtime sync_time;
    logic [7:0] data [$];
    while (!device_on) begin
      @(device_on);
    end
    while (!is_k()) begin
      @(bus_dp or bus_dm);
    end
    receive_packet(10ns, bytes, got, sync_time);
    if (got && device_on) begin
      case (bytes[0])
        PID_SOF: begin
          sofs++;
          sof_times.push_back(sync_time);
        end
        PID_SETUP, PID_OUT: begin
          last_token = bytes[0];
        end
        PID_IN: begin
          ins++;
          #(2 * bit_time);
          if (nak_in > 0) begin
            nak_in--;
            send_handshake(PID_NAK);
          end else begin
            send_data(in_toggle ? PID_DATA1 : PID_DATA0, in_data);
            receive_packet(20 * bit_time, bytes, got, sync_time);
            if (got && bytes[0] == PID_ACK) begin
              acks_seen++;
              in_toggle = ~in_toggle;
            end else begin
              report_error("IN data not acknowledged");
            end
          end
        end
        PID_DATA0, PID_DATA1: begin
          if (!data_ok(bytes)) begin
            report_error($sformatf("data packet with a bad CRC: %s", show(bytes)));
          end else begin
            data = payload(bytes, 1);
            if (last_token == PID_SETUP) begin
              last_setup = data;
              setups++;
            end else begin
              last_out = data;
              outs++;
            end
            #(2 * bit_time);
            send_handshake(PID_ACK);
          end
        end
        default: begin
        end
      endcase
    end
  end

endmodule
