// Full-speed host model

`timescale 1ns / 1ps

module usb_host_model #(
  parameter real BIT_NS = 83.3333,
  parameter real PEER_BIT_NS = 83.3333,
  parameter real FRAME_NS = 1.0e6
) (
  input  logic bus_dp,
  input  logic bus_dm,
  output logic drive_oe,
  output logic drive_dp,
  output logic drive_dm
);

  import usb_model_pkg::*;

  logic [1:0]  symbol;
  bit          sof_enable;
  bit          busy;
  logic [10:0] frame;
  bit          toggle[int];

  // Observations for the bench
  int          answers;
  int          late_answers;
  real         turnaround_max_bits;
  int          naks;
  int          timeouts;
  int          duplicates;

  usb_line_model #(
    .BIT_NS      (BIT_NS),
    .PEER_BIT_NS (PEER_BIT_NS)
  ) line (
    .bus_dp   (bus_dp),
    .bus_dm   (bus_dm),
    .drive_oe (drive_oe),
    .drive_dp (drive_dp),
    .drive_dm (drive_dm)
  );

  assign symbol = {bus_dp, bus_dm};

  initial begin
    sof_enable = 1'b0;
    busy = 1'b0;
    frame = '0;
    answers = 0;
    late_answers = 0;
    turnaround_max_bits = 0.0;
    naks = 0;
    timeouts = 0;
    duplicates = 0;
  end

  task automatic acquire();
    while (busy) begin
      #(100.0);
    end
    busy = 1'b1;
  endtask

  task automatic release_bus();
    #(4.0 * BIT_NS);
    busy = 1'b0;
  endtask

  // Start of frame every millisecond while enabled and connected
  always begin
    #(FRAME_NS);
    if (sof_enable) begin
      acquire();
      if (symbol == SYMBOL_J) begin
        line.send(token(PID_SOF, frame));
        frame = frame + 11'd1;
      end
      release_bus();
    end
  end

  // Wait for an answer and time it from the end of our EOP
  task automatic answer(output bit got, output bytes_t packet);
    real turnaround;
    line.receive(24.0 * PEER_BIT_NS, got, packet);
    if (!got) begin
      timeouts++;
      return;
    end
    turnaround = (line.received_start - line.sent_eop_end) / BIT_NS;
    answers++;
    if (turnaround > turnaround_max_bits) begin
      turnaround_max_bits = turnaround;
    end
    if (turnaround > 16.0) begin
      late_answers++;
    end
    if (!packet_valid(packet)) begin
      got = 1'b0;
    end
  endtask

  task automatic gap();
    #(line.received_eop_end + 3.0 * BIT_NS - $realtime);
  endtask

  task automatic wait_connect(input real timeout_ns, output bit connected);
    realtime deadline;
    deadline = $realtime + timeout_ns;
    connected = 1'b0;
    while ($realtime < deadline) begin
      if (symbol == SYMBOL_J) begin
        #(3000.0);
        if (symbol == SYMBOL_J) begin
          connected = 1'b1;
          return;
        end
      end
      #(1000.0);
    end
  endtask

  task automatic bus_reset(input real duration_ns);
    acquire();
    line.hold(SYMBOL_SE0, duration_ns);
    foreach (toggle[i]) begin
      toggle[i] = 1'b0;
    end
    release_bus();
  endtask

  // Resume with K for a given time, then a low-speed EOP
  task automatic resume(input real duration_ns);
    acquire();
    line.hold(SYMBOL_K, duration_ns);
    line.hold(SYMBOL_SE0, 1333.0);
    line.hold(SYMBOL_J, BIT_NS);
    release_bus();
  endtask

  // One IN transaction
  task automatic in_transaction(input int address, input int endpoint, output answer_t result, output bytes_t payload);
    bytes_t packet;
    bytes_t handshake;
    bit got;
    bit data_toggle;
    int key;
    key = address * 16 + endpoint;
    if (!toggle.exists(key)) begin
      toggle[key] = 1'b0;
    end
    acquire();
    payload = {};
    got = 1'b0;
    if (symbol == SYMBOL_J) begin
      line.send(token(PID_IN, {4'(endpoint), 7'(address)}));
      answer(got, packet);
    end
    if (!got) begin
      result = ANSWER_NONE;
    end else if (packet[0] == PID_NAK) begin
      result = ANSWER_NAK;
      naks++;
    end else if (packet[0] == PID_STALL) begin
      result = ANSWER_STALL;
    end else if ((packet[0] == PID_DATA0) || (packet[0] == PID_DATA1)) begin
      gap();
      handshake.push_back(PID_ACK);
      line.send(handshake);
      data_toggle = (packet[0] == PID_DATA1);
      if (data_toggle == toggle[key]) begin
        toggle[key] = !toggle[key];
        payload = payload_of(packet);
        result = ANSWER_DATA;
      end else begin
        duplicates++;
        result = ANSWER_DUPLICATE;
      end
    end else begin
      result = ANSWER_NONE;
    end
    release_bus();
  endtask

  // SETUP or OUT with its data, then the handshake
  task automatic out_transaction(input byte unsigned token_pid, input int address, input int endpoint,
                                 input byte unsigned data_pid, input bytes_t payload, output answer_t result);
    bytes_t packet;
    bit got;
    acquire();
    got = 1'b0;
    if (symbol == SYMBOL_J) begin
      line.send(token(token_pid, {4'(endpoint), 7'(address)}));
      #(2.0 * BIT_NS);
      line.send(data_packet(data_pid, payload));
      answer(got, packet);
    end
    if (!got) begin
      result = ANSWER_NONE;
    end else if (packet[0] == PID_ACK) begin
      result = ANSWER_ACK;
    end else if (packet[0] == PID_NAK) begin
      result = ANSWER_NAK;
      naks++;
    end else if (packet[0] == PID_STALL) begin
      result = ANSWER_STALL;
    end else begin
      result = ANSWER_NONE;
    end
    release_bus();
  endtask

  task automatic setup_stage(input int address, input bytes_t setup, output bit ok);
    answer_t result;
    ok = 1'b0;
    for (int attempt = 0; attempt < 3; attempt++) begin
      out_transaction(PID_SETUP, address, 0, PID_DATA0, setup, result);
      if (result == ANSWER_ACK) begin
        ok = 1'b1;
        toggle[address * 16] = 1'b1;
        return;
      end
      #(5000.0);
    end
  endtask

  // Control read: SETUP, IN data until short, OUT status
  task automatic control_read(input int address, input bytes_t setup, input int max_packet,
                              input real budget_ns, output bytes_t data, output bit ok);
    answer_t result;
    bytes_t payload;
    bytes_t nothing;
    realtime deadline;
    int length;
    int errors;
    data = {};
    length = setup[6] + 256 * setup[7];
    deadline = $realtime + budget_ns;
    setup_stage(address, setup, ok);
    if (!ok) begin
      return;
    end
    ok = 1'b0;
    errors = 0;
    while ($realtime < deadline) begin
      in_transaction(address, 0, result, payload);
      if (result == ANSWER_DATA) begin
        foreach (payload[i]) begin
          data.push_back(payload[i]);
        end
        if ((payload.size() < max_packet) || (data.size() >= length)) begin
          break;
        end
      end else if (result == ANSWER_STALL) begin
        return;
      end else if (result == ANSWER_NONE) begin
        errors++;
        if (errors == 3) begin
          return;
        end
      end
      #(10_000.0);
    end
    while ($realtime < deadline) begin
      out_transaction(PID_OUT, address, 0, PID_DATA1, nothing, result);
      if (result == ANSWER_ACK) begin
        ok = 1'b1;
        return;
      end
      #(10_000.0);
    end
  endtask

  // Control write: SETUP, OUT data, IN status
  task automatic control_write(input int address, input bytes_t setup, input bytes_t payload,
                               input real budget_ns, output bit ok);
    answer_t result;
    bytes_t status;
    realtime deadline;
    deadline = $realtime + budget_ns;
    setup_stage(address, setup, ok);
    if (!ok) begin
      return;
    end
    ok = 1'b0;
    if (payload.size() != 0) begin
      while ($realtime < deadline) begin
        out_transaction(PID_OUT, address, 0, PID_DATA1, payload, result);
        if (result == ANSWER_ACK) begin
          break;
        end
        #(10_000.0);
      end
    end
    while ($realtime < deadline) begin
      in_transaction(address, 0, result, status);
      if (result == ANSWER_DATA) begin
        ok = (status.size() == 0);
        return;
      end else if (result == ANSWER_STALL) begin
        return;
      end
      #(10_000.0);
    end
  endtask

endmodule
