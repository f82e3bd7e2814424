// USB line driver and sampler for bench models

`timescale 1ns / 1ps

module usb_line_model #(
  parameter real BIT_NS = 83.3333,
  parameter real PEER_BIT_NS = 83.3333
) (
  input  logic bus_dp,
  input  logic bus_dm,
  output logic drive_oe,
  output logic drive_dp,
  output logic drive_dm
);

  import usb_model_pkg::*;

  logic [1:0] symbol;
  realtime    edge_time[$];
  logic [1:0] edge_symbol[$];
  bit         logging;
  realtime    sent_eop_end;
  realtime    received_start;
  realtime    received_eop_end;
  real        jitter_single;
  real        jitter_paired;
  int         packets_measured;

  assign symbol = {bus_dp, bus_dm};

  initial begin
    drive_oe = 1'b0;
    drive_dp = 1'b1;
    drive_dm = 1'b0;
    logging = 1'b0;
    sent_eop_end = 0.0;
    jitter_single = 0.0;
    jitter_paired = 0.0;
    packets_measured = 0;
  end

  // Log every line change while a packet comes in
  always @(symbol) begin
    if (logging) begin
      edge_time.push_back($realtime);
      edge_symbol.push_back(symbol);
    end
  end

  task automatic put(input logic [1:0] level);
    drive_dp = level[1];
    drive_dm = level[0];
  endtask

  // Send a packet: SYNC, NRZI with stuffing, EOP, one idle bit
  task automatic send(input bytes_t packet);
    bit         bits[$];
    logic [1:0] level;
    realtime    start;
    int         ones;
    int         n;
    for (int b = 0; b < 7; b++) begin
      bits.push_back(1'b0);
    end
    bits.push_back(1'b1);
    foreach (packet[i]) begin
      for (int b = 0; b < 8; b++) begin
        bits.push_back(packet[i][b]);
      end
    end
    start = $realtime;
    level = SYMBOL_J;
    put(level);
    drive_oe = 1'b1;
    ones = 0;
    n = 0;
    foreach (bits[i]) begin
      if (!bits[i]) begin
        level = ~level;
      end
      put(level);
      n++;
      #(start + n * BIT_NS - $realtime);
      ones = bits[i] ? ones + 1 : 0;
      if (ones == 6) begin
        level = ~level;
        put(level);
        n++;
        #(start + n * BIT_NS - $realtime);
        ones = 0;
      end
    end
    put(SYMBOL_SE0);
    n += 2;
    #(start + n * BIT_NS - $realtime);
    put(SYMBOL_J);
    sent_eop_end = $realtime;
    n++;
    #(start + n * BIT_NS - $realtime);
    drive_oe = 1'b0;
  endtask

  // Hold a line state, then let go
  task automatic hold(input logic [1:0] level, input real duration_ns);
    put(level);
    drive_oe = 1'b1;
    #(duration_ns);
    drive_oe = 1'b0;
    put(SYMBOL_J);
  endtask

  task automatic wait_change(input real timeout_ns);
    fork
      begin
        @(symbol);
      end
      begin
        #(timeout_ns);
      end
    join_any
    disable fork;
  endtask

  // Receive one packet, with got low on a timeout or a framing fault
  task automatic receive(input real timeout_ns, output bit got, output bytes_t packet);
    realtime    deadline;
    realtime    start;
    logic [1:0] samples[$];
    logic [1:0] previous;
    bit         raw[$];
    bit         data[$];
    bit         se0_seen;
    int         ones;
    int         n;
    logic [7:0] value;
    real        error;
    real        interval;
    got = 1'b0;
    packet = {};
    deadline = $realtime + timeout_ns;

    // Wait for the first K of SYNC, and stop within a picosecond of the deadline because a shorter wait rounds to zero
    while (symbol != SYMBOL_K) begin
      if ($realtime >= deadline - 0.001) begin
        return;
      end
      wait_change(deadline - $realtime);
    end
    start = $realtime;
    received_start = start;
    edge_time = {start};
    edge_symbol = {SYMBOL_K};
    logging = 1'b1;

    // Sample at the bit centres until SE0 then J
    se0_seen = 1'b0;
    n = 0;
    forever begin
      #(start + (n + 0.5) * PEER_BIT_NS - $realtime);
      if (symbol == SYMBOL_SE0) begin
        se0_seen = 1'b1;
      end else if (se0_seen) begin
        break;
      end else begin
        samples.push_back(symbol);
      end
      n++;
      if (n > 1400) begin
        logging = 1'b0;
        return;
      end
    end
    logging = 1'b0;

    // NRZI, SYNC and unstuffing
    previous = SYMBOL_J;
    foreach (samples[i]) begin
      raw.push_back(samples[i] == previous);
      previous = samples[i];
    end
    if (raw.size() < 8) begin
      return;
    end
    for (int i = 0; i < 7; i++) begin
      if (raw[i]) begin
        return;
      end
    end
    if (!raw[7]) begin
      return;
    end
    ones = 1;
    for (int i = 8; i < raw.size(); i++) begin
      if (ones == 6) begin
        if (raw[i]) begin
          return;
        end
        ones = 0;
      end else begin
        data.push_back(raw[i]);
        ones = raw[i] ? ones + 1 : 0;
      end
    end
    if ((data.size() % 8) != 0) begin
      return;
    end
    for (int i = 0; i < data.size(); i += 8) begin
      for (int b = 0; b < 8; b++) begin
        value[b] = data[i + b];
      end
      packet.push_back(value);
    end
    got = 1'b1;

    // Transition spacing against whole bits
    received_eop_end = edge_time[edge_time.size() - 1];
    for (int i = 1; i < edge_time.size(); i++) begin
      interval = edge_time[i] - edge_time[i - 1];
      error = interval - $floor(interval / PEER_BIT_NS + 0.5) * PEER_BIT_NS;
      if (error < 0.0) begin
        error = -error;
      end
      if (error > jitter_single) begin
        jitter_single = error;
      end
      if (i >= 2) begin
        interval = edge_time[i] - edge_time[i - 2];
        error = interval - $floor(interval / PEER_BIT_NS + 0.5) * PEER_BIT_NS;
        if (error < 0.0) begin
          error = -error;
        end
        if (error > jitter_paired) begin
          jitter_paired = error;
        end
      end
    end
    packets_measured++;
  endtask

endmodule
