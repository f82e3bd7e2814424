// Full-speed HID device model

`timescale 1ns / 1ps

module usb_device_model #(
  parameter real BIT_NS = 83.3333,
  parameter real PEER_BIT_NS = 83.3333,
  parameter int  EP0_SIZE = 64,
  parameter int  EP0_NAKS = 1,
  parameter int  REPORT_NAKS = 2
) (
  input  logic bus_dp,
  input  logic bus_dm,
  output logic drive_oe,
  output logic drive_dp,
  output logic drive_dm,
  input  logic attached
);

  import usb_model_pkg::*;

  typedef enum int {
    STAGE_IDLE,
    STAGE_DATA_IN,
    STAGE_DATA_OUT,
    STAGE_STATUS_IN,
    STAGE_STATUS_OUT,
    STAGE_STALL
  } stage_t;

  logic [1:0]  symbol;
  logic [6:0]  address;
  logic [6:0]  new_address;
  bit          address_pending;
  bit          in_toggle[16];
  bit          out_toggle[16];
  stage_t      stage;
  bytes_t      control_in;
  int          control_offset;
  int          control_naks;
  int          out_expected;
  bytes_t      out_data;
  bytes_t      last_setup;
  logic [63:0] reports[$];
  int          report_naks;
  byte unsigned configuration;

  // Observations for the bench
  int          resets;
  real         reset_shortest_us;
  int          sofs;
  realtime     last_sof;
  real         sof_gap_min_us;
  real         sof_gap_max_us;
  int          unexpected;
  int          reports_sent;
  int          naks_sent;
  bytes_t      report_out;
  realtime     last_activity;
  int          suspends;
  int          resumes;
  int          k_seen;
  realtime     se0_start;
  realtime     k_start;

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

  function automatic bytes_t device_descriptor();
    bytes_t d;
    d = '{8'h12, 8'h01, 8'h00, 8'h02, 8'h00, 8'h00, 8'h00, 8'(EP0_SIZE), 8'h34, 8'h12,
          8'h78, 8'h56, 8'h00, 8'h01, 8'h01, 8'h02, 8'h00, 8'h01};
    return d;
  endfunction

  function automatic bytes_t configuration_descriptor();
    bytes_t d;
    d = '{8'h09, 8'h02, 8'h22, 8'h00, 8'h01, 8'h01, 8'h00, 8'hA0, 8'h32,
          8'h09, 8'h04, 8'h00, 8'h00, 8'h01, 8'h03, 8'h01, 8'h01, 8'h00,
          8'h09, 8'h21, 8'h11, 8'h01, 8'h00, 8'h01, 8'h22, 8'h3F, 8'h00,
          8'h07, 8'h05, 8'h81, 8'h03, 8'h08, 8'h00, 8'h0A};
    return d;
  endfunction

  task automatic clear_state();
    address = 7'd0;
    address_pending = 1'b0;
    configuration = 8'd0;
    stage = STAGE_IDLE;
    for (int i = 0; i < 16; i++) begin
      in_toggle[i] = 1'b0;
      out_toggle[i] = 1'b0;
    end
  endtask

  initial begin
    resets = 0;
    reset_shortest_us = 1.0e9;
    sofs = 0;
    last_sof = 0.0;
    sof_gap_min_us = 1.0e9;
    sof_gap_max_us = 0.0;
    unexpected = 0;
    reports_sent = 0;
    naks_sent = 0;
    suspends = 0;
    resumes = 0;
    k_seen = 0;
    report_naks = REPORT_NAKS;
    last_activity = 0.0;
    clear_state();
  end

  // Bus reset, suspend and resume as the device sees them
  always @(symbol) begin
    last_activity = $realtime;
    if (symbol == SYMBOL_SE0) begin
      se0_start = $realtime;
    end else if ((se0_start > 0.0) && ($realtime - se0_start > 2500.0)) begin
      resets++;
      if (($realtime - se0_start) / 1000.0 < reset_shortest_us) begin
        reset_shortest_us = ($realtime - se0_start) / 1000.0;
      end
      clear_state();
      se0_start = 0.0;
    end else begin
      se0_start = 0.0;
    end
    if (symbol == SYMBOL_K) begin
      k_start = $realtime;
    end else if ((k_start > 0.0) && ($realtime - k_start > 2500.0)) begin
      k_seen++;
      k_start = 0.0;
    end else begin
      k_start = 0.0;
    end
  end

  always begin
    #(100_000.0);
    if (attached && (symbol == SYMBOL_J) && ($realtime - last_activity > 3.0e6) && (suspends == resumes)) begin
      suspends++;
    end
    if ((suspends > resumes) && ($realtime - last_activity < 100_000.0)) begin
      resumes++;
    end
  end

  // Answer about three bit times after the host's EOP
  task automatic respond(input bytes_t packet);
    #(line.received_eop_end + 3.0 * BIT_NS - $realtime);
    line.send(packet);
  endtask

  task automatic handshake(input byte unsigned pid);
    bytes_t packet;
    packet.push_back(pid);
    respond(packet);
  endtask

  task automatic start_control(input bytes_t setup);
    int length;
    length = setup[6] + 256 * setup[7];
    last_setup = setup;
    in_toggle[0] = 1'b1;
    out_toggle[0] = 1'b1;
    control_naks = EP0_NAKS;
    control_in = {};
    control_offset = 0;
    out_data = {};
    case ({setup[0], setup[1]})
      16'h8006: begin
        control_in = (setup[3] == 8'h01) ? device_descriptor() : configuration_descriptor();
        while (control_in.size() > length) begin
          void'(control_in.pop_back());
        end
        stage = STAGE_DATA_IN;
      end
      16'h0005: begin
        new_address = setup[2][6:0];
        address_pending = 1'b1;
        stage = STAGE_STATUS_IN;
      end
      16'h0009: begin
        configuration = setup[2];
        in_toggle[1] = 1'b0;
        stage = STAGE_STATUS_IN;
      end
      16'h2109: begin
        out_expected = length;
        stage = STAGE_DATA_OUT;
      end
      default: begin
        stage = STAGE_STALL;
      end
    endcase
  endtask

  task automatic control_in_token();
    bytes_t chunk;
    bytes_t packet;
    bit got;
    if ((stage == STAGE_DATA_IN) || (stage == STAGE_STATUS_IN)) begin
      if (control_naks > 0) begin
        control_naks--;
        naks_sent++;
        handshake(PID_NAK);
        return;
      end
      if (stage == STAGE_DATA_IN) begin
        for (int i = control_offset; (i < control_in.size()) && (i < control_offset + EP0_SIZE); i++) begin
          chunk.push_back(control_in[i]);
        end
      end
      respond(data_packet(in_toggle[0] ? PID_DATA1 : PID_DATA0, chunk));
      line.receive(30.0 * PEER_BIT_NS, got, packet);
      if (got && packet_valid(packet) && (packet[0] == PID_ACK)) begin
        in_toggle[0] = !in_toggle[0];
        control_naks = EP0_NAKS;
        if (stage == STAGE_STATUS_IN) begin
          if (address_pending) begin
            address = new_address;
            address_pending = 1'b0;
          end
          stage = STAGE_IDLE;
        end else begin
          control_offset += chunk.size();
          if ((chunk.size() < EP0_SIZE) || (control_offset >= control_in.size())) begin
            stage = STAGE_STATUS_OUT;
          end
        end
      end
    end else begin
      handshake(PID_STALL);
    end
  endtask

  task automatic report_in_token();
    bytes_t payload;
    bytes_t packet;
    bit got;
    if ((reports.size() == 0) || (report_naks > 0)) begin
      if (reports.size() != 0) begin
        report_naks--;
      end
      naks_sent++;
      handshake(PID_NAK);
      return;
    end
    for (int i = 0; i < 8; i++) begin
      payload.push_back(reports[0][8 * i +: 8]);
    end
    respond(data_packet(in_toggle[1] ? PID_DATA1 : PID_DATA0, payload));
    line.receive(30.0 * PEER_BIT_NS, got, packet);
    if (got && packet_valid(packet) && (packet[0] == PID_ACK)) begin
      in_toggle[1] = !in_toggle[1];
      void'(reports.pop_front());
      reports_sent++;
      report_naks = REPORT_NAKS;
    end
  endtask

  task automatic out_token(input int endpoint);
    bytes_t packet;
    bytes_t payload;
    bit got;
    bit toggle;
    line.receive(30.0 * PEER_BIT_NS, got, packet);
    if (!got || !packet_valid(packet) || ((packet[0] != PID_DATA0) && (packet[0] != PID_DATA1))) begin
      unexpected++;
      return;
    end
    toggle = (packet[0] == PID_DATA1);
    payload = payload_of(packet);
    if ((endpoint == 0) && (stage == STAGE_DATA_OUT)) begin
      handshake(PID_ACK);
      if (toggle == out_toggle[0]) begin
        out_toggle[0] = !out_toggle[0];
        foreach (payload[i]) begin
          out_data.push_back(payload[i]);
        end
        if (out_data.size() >= out_expected) begin
          report_out = out_data;
          control_naks = EP0_NAKS;
          stage = STAGE_STATUS_IN;
        end
      end
    end else if ((endpoint == 0) && (stage == STAGE_STATUS_OUT) && (payload.size() == 0)) begin
      handshake(PID_ACK);
      stage = STAGE_IDLE;
    end else begin
      handshake(PID_STALL);
    end
  endtask

  // Serve tokens from the downstream port
  initial begin
    bytes_t packet;
    bytes_t payload;
    bit got;
    logic [6:0] token_address;
    int endpoint;
    forever begin
      line.receive(1.0e6, got, packet);
      if (!got) begin
        continue;
      end
      if (!packet_valid(packet)) begin
        unexpected++;
        continue;
      end
      if (packet[0] == PID_SOF) begin
        if (sofs > 0) begin
          if ((line.received_start - last_sof) / 1000.0 < sof_gap_min_us) begin
            sof_gap_min_us = (line.received_start - last_sof) / 1000.0;
          end
          if ((line.received_start - last_sof) / 1000.0 > sof_gap_max_us) begin
            sof_gap_max_us = (line.received_start - last_sof) / 1000.0;
          end
        end
        sofs++;
        last_sof = line.received_start;
        continue;
      end
      if ((packet[0] != PID_SETUP) && (packet[0] != PID_IN) && (packet[0] != PID_OUT)) begin
        unexpected++;
        continue;
      end
      token_address = packet[1][6:0];
      endpoint = {packet[2][2:0], packet[1][7]};
      if (token_address != address) begin
        continue;
      end
      case (packet[0])
        PID_SETUP: begin
          line.receive(30.0 * PEER_BIT_NS, got, packet);
          if (got && packet_valid(packet) && (packet[0] == PID_DATA0) && (packet.size() == 11)) begin
            handshake(PID_ACK);
            start_control(payload_of(packet));
          end else begin
            unexpected++;
          end
        end
        PID_IN: begin
          if (endpoint == 0) begin
            control_in_token();
          end else if ((endpoint == 1) && (configuration != 0)) begin
            report_in_token();
          end else begin
            handshake(PID_STALL);
          end
        end
        default: begin
          out_token(endpoint);
        end
      endcase
    end
  end

endmodule
