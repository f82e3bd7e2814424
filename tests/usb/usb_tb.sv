// Two USB ends back to back over a link model

`timescale 1ns / 1ps

module usb_tb;

  import usb_model_pkg::*;

  parameter int EP0_SIZE = 64;
  parameter int MAX_PACKET = 64;
  parameter bit FAST_TIMERS = 1'b1;

  // Shortened timers, or the chip's values
  localparam int ATTACH_MS = FAST_TIMERS ? 1 : 4;
  localparam int DOWN_MS = FAST_TIMERS ? 1 : 2;
  localparam int RESET_MS = FAST_TIMERS ? 1 : 10;
  localparam int RESUME_MS = FAST_TIMERS ? 2 : 20;
  localparam int WAKEUP_MS = FAST_TIMERS ? 1 : 2;

  localparam real CLOCK_UP_NS = 8.474;
  localparam real CLOCK_DOWN_NS = 8.476;
  localparam real LINK_DELAY_NS = 6000.0;
  localparam int  FORWARD_SPACING = 100;
  localparam int  RETURN_SPACING = 33;
  localparam int  REPORTS = 12;

  // Resume K on the device's bus, timed from the end of the host's K. The Running state that ends it comes the link
  // delay later at the earliest, and one state period more if the message is lost, plus the host's EOP and a few
  // forward slots.
  localparam real STATE_PERIOD_NS = 128_000.0;
  localparam real RESUME_LAG_MIN_NS = LINK_DELAY_NS;
  localparam real RESUME_LAG_MAX_NS = LINK_DELAY_NS + STATE_PERIOD_NS + 10_000.0;

  logic        clk_up;
  logic        clk_down;
  logic        rst_n;
  logic        rst_up_n;
  logic        rst_down_n;

  // Host's bus and the upstream end
  logic        host_dp;
  logic        host_dm;
  logic        host_rcv;
  logic        host_oe;
  logic        host_drive_dp;
  logic        host_drive_dm;
  logic        up_dp_o;
  logic        up_dm_o;
  logic        up_dp_oe;
  logic        up_dm_oe;
  logic        up_oe_n;
  logic [18:0] up_out_msg;
  logic        up_out_valid;
  logic        up_out_pop;
  logic [18:0] up_in_msg;
  logic        up_in_valid;
  logic        up_drop;

  // Device's bus and the downstream end
  logic        device_dp;
  logic        device_dm;
  logic        device_rcv;
  logic        device_oe;
  logic        device_drive_dp;
  logic        device_drive_dm;
  logic        device_attached;
  logic        down_dp_o;
  logic        down_dm_o;
  logic        down_dp_oe;
  logic        down_dm_oe;
  logic        down_oe_n;
  logic [18:0] down_out_msg;
  logic        down_out_valid;
  logic        down_out_pop;
  logic [18:0] down_in_msg;
  logic        down_in_valid;
  logic        down_drop;

  int          passed;
  int          failed;
  int          loss_per_mille;
  bit          targeted;
  bit          forward_dropped[16];
  bit          return_dropped[16];
  int          forward_packets;
  int          return_packets;
  int          forward_word;
  int          return_word;
  int          targeted_drops;
  int          collisions;
  int          overlaps;
  int          oe_mismatches;
  int          messages_forward;
  int          messages_return;
  int          messages_lost;
  int          drops_up;
  int          drops_down;
  int          host_k_seen;
  int          host_se0_seen;
  realtime     host_k_start;
  realtime     host_se0_start;
  realtime     host_resume_from;
  realtime     host_resume_start;
  realtime     host_resume_end;
  realtime     device_k_from;
  realtime     device_k_start;
  realtime     device_k_end;

  // Directed link cases
  localparam int SLOW_SPACING = 4720;
  localparam real OUTAGE_NS = 17.0e6;
  localparam int ALIGN_OFF = 0;
  localparam int ALIGN_HOLD = 1;
  localparam int ALIGN_INJECT = 2;
  localparam int ALIGN_POP = 3;
  localparam int ALIGN_CHECK = 4;

  bit          directed;
  logic [18:0] forward_log[$];
  realtime     forward_log_time[$];
  int          result_filter;
  logic [10:0] filter_target;
  logic [18:0] held_result;
  bit          held_valid;
  int          messages_hidden;
  bit          hiding_data;
  realtime     outage_until;
  logic [18:0] slow_header;
  int          slow_sendings;
  bit          slow_packet;
  bit          inject_request;
  realtime     inject_time;
  bit          align_armed;
  int          align_step;
  int          align_wait;
  realtime     align_from;
  realtime     align_until;
  realtime     align_release;
  logic [18:0] align_header;
  bit          aligned;
  bit          align_done;

  // Far port answered by the bench
  localparam logic [18:0] FAR_ATTACHED = {1'b0, 4'd1, 14'd1};
  localparam logic [3:0] KIND_SETUP = 4'd2;
  localparam logic [3:0] KIND_OUT0 = 4'd3;
  localparam logic [3:0] KIND_OUT1 = 4'd4;
  localparam logic [3:0] KIND_IN = 4'd5;
  localparam logic [3:0] KIND_ACK = 4'd8;
  localparam logic [3:0] KIND_NAK = 4'd9;
  localparam logic [3:0] KIND_STALL = 4'd10;
  localparam logic [3:0] KIND_SILENT = 4'd11;
  localparam logic [3:0] KIND_DATA0 = 4'd12;
  localparam logic [3:0] KIND_DATA1 = 4'd13;

  string       test_name;
  bit          far;
  logic [18:0] far_header;
  bit          far_in_packet;
  logic [1:0]  far_session;
  logic [17:0] far_last;
  bit          far_last_valid;
  logic [18:0] far_kept[$];
  bit          far_kept_valid;
  int          far_repeats;
  bit          far_halted[logic [10:0]];
  logic [10:0] far_held;
  bit          far_hold_valid;
  bit          far_hold_any;
  logic [10:0] far_in_target;
  bytes_t      far_in_data;
  bit          far_in_valid;
  logic [18:0] return_log[$];
  realtime     return_log_time[$];

  // Clocks of two separate chips
  initial begin
    clk_up = 1'b0;
    forever #(CLOCK_UP_NS / 2.0) clk_up = !clk_up;
  end

  initial begin
    clk_down = 1'b0;
    forever #(CLOCK_DOWN_NS / 2.0) clk_down = !clk_down;
  end

  // Host's bus with the extender's pull-up on D+
  assign host_dp = up_dp_oe ? up_dp_o : (host_oe ? host_drive_dp : 1'b1);
  assign host_dm = up_dm_oe ? up_dm_o : (host_oe ? host_drive_dm : 1'b0);

  // Device's bus with the extender's pull-downs and the device's pull-up
  assign device_dp = down_dp_oe ? down_dp_o : (device_oe ? device_drive_dp : device_attached);
  assign device_dm = down_dm_oe ? down_dm_o : (device_oe ? device_drive_dm : 1'b0);

  // Differential receivers hold their last value through SE0
  initial begin
    host_rcv = 1'b1;
    device_rcv = 1'b0;
  end

  always @(host_dp or host_dm) begin
    if (host_dp != host_dm) begin
      host_rcv = host_dp;
    end
  end

  always @(device_dp or device_dm) begin
    if (device_dp != device_dm) begin
      device_rcv = device_dp;
    end
  end

  fmx_usb #(
    .MAX_PACKET (MAX_PACKET),
    .ATTACH_MS  (ATTACH_MS),
    .DOWN_MS    (DOWN_MS),
    .RESET_MS   (RESET_MS),
    .RESUME_MS  (RESUME_MS),
    .WAKEUP_MS  (WAKEUP_MS)
  ) u_up (
    .clk           (clk_up),
    .rst_n         (rst_n && rst_up_n),
    .role          (1'b0),
    .oe_usb        (1'b1),
    .usb_dp_i      (host_dp),
    .usb_dm_i      (host_dm),
    .usb_rcv_i     (host_rcv),
    .usb_dp_o      (up_dp_o),
    .usb_dm_o      (up_dm_o),
    .usb_dp_oe     (up_dp_oe),
    .usb_dm_oe     (up_dm_oe),
    .usb_oe_n_o    (up_oe_n),
    .usb_out_msg   (up_out_msg),
    .usb_out_valid (up_out_valid),
    .usb_out_pop   (up_out_pop),
    .usb_in_msg    (up_in_msg),
    .usb_in_valid  (up_in_valid),
    .cnt_usb_drop  (up_drop)
  );

  fmx_usb #(
    .MAX_PACKET (MAX_PACKET),
    .ATTACH_MS  (ATTACH_MS),
    .DOWN_MS    (DOWN_MS),
    .RESET_MS   (RESET_MS),
    .RESUME_MS  (RESUME_MS),
    .WAKEUP_MS  (WAKEUP_MS)
  ) u_down (
    .clk           (clk_down),
    .rst_n         (rst_n && rst_down_n),
    .role          (1'b1),
    .oe_usb        (1'b1),
    .usb_dp_i      (device_dp),
    .usb_dm_i      (device_dm),
    .usb_rcv_i     (device_rcv),
    .usb_dp_o      (down_dp_o),
    .usb_dm_o      (down_dm_o),
    .usb_dp_oe     (down_dp_oe),
    .usb_dm_oe     (down_dm_oe),
    .usb_oe_n_o    (down_oe_n),
    .usb_out_msg   (down_out_msg),
    .usb_out_valid (down_out_valid),
    .usb_out_pop   (down_out_pop),
    .usb_in_msg    (down_in_msg),
    .usb_in_valid  (down_in_valid),
    .cnt_usb_drop  (down_drop)
  );

  usb_host_model #(
    .BIT_NS      (1000.0 / 12.0),
    .PEER_BIT_NS (CLOCK_UP_NS * 59.0 / 6.0)
  ) u_host (
    .bus_dp   (host_dp),
    .bus_dm   (host_dm),
    .drive_oe (host_oe),
    .drive_dp (host_drive_dp),
    .drive_dm (host_drive_dm)
  );

  usb_device_model #(
    .BIT_NS      (1000.0 / 12.0 * 1.001),
    .PEER_BIT_NS (CLOCK_DOWN_NS * 59.0 / 6.0),
    .EP0_SIZE    (EP0_SIZE)
  ) u_device (
    .bus_dp   (device_dp),
    .bus_dm   (device_dm),
    .drive_oe (device_oe),
    .drive_dp (device_drive_dp),
    .drive_dm (device_drive_dm),
    .attached (device_attached)
  );

  // Drop the first message of each kind once, and the second data word of one packet each way
  function automatic bit drop_forward(input logic [18:0] message);
    if (!targeted) begin
      return 1'b0;
    end
    if (message[18]) begin
      forward_word++;
      return (forward_packets == 3) && (forward_word == 2);
    end
    forward_word = 0;
    if (message[17:14] != 4'd1) begin
      forward_packets++;
    end
    if (!forward_dropped[message[17:14]]) begin
      forward_dropped[message[17:14]] = 1'b1;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit drop_return(input logic [18:0] message);
    if (!targeted) begin
      return 1'b0;
    end
    if (message[18]) begin
      return_word++;
      return (return_packets == 4) && (return_word == 2);
    end
    return_word = 0;
    if (message[17:14] != 4'd1) begin
      return_packets++;
    end
    if (!return_dropped[message[17:14]]) begin
      return_dropped[message[17:14]] = 1'b1;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Hide ACK results for one address and endpoint, or keep the first of them for later. In mode 3 hide the first
  // data result with its data messages and cut the forward link.
  function automatic bit hide_result(input logic [18:0] message);
    if (hiding_data && message[18]) begin
      hiding_data = !message[17];
      return 1'b1;
    end
    hiding_data = 1'b0;
    if ((result_filter == 3) && !message[18] && ((message[17:14] == 4'd12) || (message[17:14] == 4'd13))
        && (message[10:0] == filter_target)) begin
      result_filter = 0;
      hiding_data = 1'b1;
      outage_until = $realtime + OUTAGE_NS;
      return 1'b1;
    end
    if ((result_filter == 0) || (result_filter == 3) || message[18] || (message[17:14] != 4'd8)
        || (message[10:0] != filter_target)) begin
      return 1'b0;
    end
    if ((result_filter == 2) && !held_valid) begin
      held_result = message;
      held_valid = 1'b1;
    end
    return 1'b1;
  endfunction

  // Link model with 6 us each way, a forward word each 100 cycles and a return frame each 33
  logic [18:0] forward_msg[$];
  realtime     forward_due[$];
  logic [18:0] return_msg[$];
  realtime     return_due[$];
  int          forward_wait;
  int          return_wait;

  task automatic take_forward(input logic [18:0] message);
    up_out_pop <= 1'b1;
    messages_forward++;
    if (directed || far) begin
      forward_log.push_back(message);
      forward_log_time.push_back($realtime);
    end
    if (far) begin
      far_take(message);
    end else if (drop_forward(message)) begin
      messages_lost++;
      targeted_drops++;
    end else if (($urandom_range(999) < loss_per_mille) || ($realtime < outage_until)) begin
      messages_lost++;
    end else begin
      forward_msg.push_back(message);
      forward_due.push_back($realtime + LINK_DELAY_NS);
    end

    // Stretch the second sending of a watched packet
    if (!message[18] && (message == slow_header)) begin
      slow_sendings++;
      slow_packet = (slow_sendings == 2);
    end else if (message[18] && message[17]) begin
      slow_packet = 1'b0;
    end
    forward_wait = slow_packet ? SLOW_SPACING : FORWARD_SPACING;
  endtask

  // Forward pops. A held message is released one cycle after a result is injected, so that the upstream port
  // takes the result in the same cycle as its link sender takes the next packet.
  always @(posedge clk_up) begin
    up_out_pop <= 1'b0;
    inject_request <= 1'b0;
    case (align_step)
      ALIGN_HOLD: begin
        if ($realtime >= align_release) begin
          inject_request <= 1'b1;
          align_step = ALIGN_INJECT;
        end
      end
      ALIGN_INJECT: begin
        align_step = ALIGN_POP;
      end
      ALIGN_POP: begin
        take_forward(up_out_msg);
        align_wait = 0;
        align_step = ALIGN_CHECK;
      end
      ALIGN_CHECK: begin
        align_wait++;
        if (align_wait == 3) begin
          aligned = up_out_valid && (up_out_msg == align_header);
          align_done = 1'b1;
          align_step = ALIGN_OFF;
        end
      end
      default: begin
        if (forward_wait > 0) begin
          forward_wait--;
        end else if (up_out_valid && !up_out_pop) begin
          if (align_armed && ($realtime >= align_from) && ($realtime < align_until)) begin
            align_step = ALIGN_HOLD;
          end else begin
            take_forward(up_out_msg);
          end
        end
      end
    endcase
  end

  always @(posedge clk_down) begin
    down_in_valid <= 1'b0;
    if ((forward_due.size() != 0) && (forward_due[0] <= $realtime)) begin
      down_in_valid <= 1'b1;
      down_in_msg <= forward_msg.pop_front();
      void'(forward_due.pop_front());
    end
  end

  always @(posedge clk_down) begin
    down_out_pop <= 1'b0;
    if (return_wait > 0) begin
      return_wait--;
    end else if (down_out_valid && !down_out_pop) begin
      down_out_pop <= 1'b1;
      return_wait = RETURN_SPACING;
      messages_return++;
      if (hide_result(down_out_msg)) begin
        messages_hidden++;
      end else if (drop_return(down_out_msg)) begin
        messages_lost++;
        targeted_drops++;
      end else if ($urandom_range(999) < loss_per_mille) begin
        messages_lost++;
      end else begin
        return_msg.push_back(down_out_msg);
        return_due.push_back($realtime + LINK_DELAY_NS);
      end
    end
  end

  always @(posedge clk_up) begin
    up_in_valid <= 1'b0;
    if (inject_request) begin
      up_in_valid <= 1'b1;
      up_in_msg <= held_result;
      held_valid = 1'b0;
      result_filter = 0;
      inject_time = $realtime;
    end else if ((return_due.size() != 0) && (return_due[0] <= $realtime)) begin
      up_in_valid <= 1'b1;
      up_in_msg <= return_msg[0];
      if (far) begin
        return_log.push_back(return_msg[0]);
        return_log_time.push_back($realtime);
      end
      void'(return_msg.pop_front());
      void'(return_due.pop_front());
    end
  end

  // Far port: a downstream port with an attached device, answered by the bench. A result goes into the return
  // queue by its due time, and the messages of one packet share that time so that nothing comes between them.
  function automatic void far_send(input logic [18:0] message, input realtime due);
    int index;
    index = return_due.size();
    while ((index > 0) && (return_due[index - 1] > due)) begin
      index--;
    end
    return_msg.insert(index, message);
    return_due.insert(index, due);
  endfunction

  // Send a result for a command and keep it for the repeats
  function automatic void far_answer(input logic [17:0] command, input logic [3:0] kind, input bytes_t payload,
                                     input realtime due);
    bytes_t packet;
    far_kept = {};
    far_kept.push_back({1'b0, kind, command[13:0]});
    if (kind >= 4'd12) begin
      packet = data_packet(PID_DATA0, payload);
      void'(packet.pop_front());
      for (int i = 0; i < packet.size(); i += 2) begin
        if (i + 1 == packet.size()) begin
          far_kept.push_back({1'b1, 1'b1, 1'b1, packet[i], 8'h00});
        end else begin
          far_kept.push_back({1'b1, (i + 2 == packet.size()), 1'b0, packet[i], packet[i + 1]});
        end
      end
    end
    far_kept_valid = 1'b1;
    foreach (far_kept[i]) begin
      far_send(far_kept[i], due);
    end
  endfunction

  // Clear every halt of a device. A SETUP to a halted device is SET_CONFIGURATION in these cases, which clears
  // them all (USB 2.0, 9.4.5), or CLEAR_FEATURE for its only halted endpoint.
  function automatic void far_clear_halts(input logic [6:0] address);
    logic [10:0] targets[$];
    foreach (far_halted[target]) begin
      if (target[10:4] == address) begin
        targets.push_back(target);
      end
    end
    foreach (targets[i]) begin
      far_halted.delete(targets[i]);
    end
  endfunction

  // Run a new command, or answer a repeat with the kept result
  function automatic void far_command(input logic [17:0] command);
    bytes_t nothing;
    realtime due;
    due = $realtime + 2.0 * LINK_DELAY_NS;
    if (far_last_valid && (command[13:11] == far_last[13:11])) begin
      far_repeats++;
      if (far_kept_valid) begin
        foreach (far_kept[i]) begin
          far_send(far_kept[i], due);
        end
      end
      return;
    end
    far_last = command;
    far_last_valid = 1'b1;
    far_kept = {};
    far_kept_valid = 1'b0;
    if (command[17:14] == KIND_SETUP) begin
      far_clear_halts(command[10:4]);
    end
    if (far_hold_any && (command[10:0] == far_held)) begin
      return;
    end
    if (far_halted.exists(command[10:0])) begin
      far_answer(command, KIND_STALL, nothing, due);
    end else if (command[17:14] != KIND_IN) begin
      far_answer(command, KIND_ACK, nothing, due);
    end else if (far_hold_valid && (command[10:0] == far_held)) begin
      return;
    end else if (far_in_valid && (command[10:0] == far_in_target)) begin
      far_answer(command, KIND_DATA1, far_in_data, due);
    end else begin
      far_answer(command, KIND_NAK, nothing, due);
    end
  endfunction

  // Take a forward message. A new session, a bus reset or a port that is down clears the history.
  function automatic void far_take(input logic [18:0] message);
    if (message[18]) begin
      if (far_in_packet && message[17]) begin
        far_in_packet = 1'b0;
        far_command(far_header[17:0]);
      end
      return;
    end
    far_in_packet = 1'b0;
    case (message[17:14])
      4'd1: begin
        if ((message[4:3] != far_session) || (message[2:0] == 3'd0) || (message[2:0] == 3'd2)) begin
          far_last_valid = 1'b0;
        end
        far_session = message[4:3];
      end
      KIND_SETUP, KIND_OUT0, KIND_OUT1: begin
        far_header = message;
        far_in_packet = 1'b1;
      end
      KIND_IN: begin
        far_command(message[17:0]);
      end
      default: begin
      end
    endcase
  endfunction

  // Report an attached device every 128 us
  initial begin
    forever begin
      #(128_000.0);
      if (far) begin
        far_send(FAR_ATTACHED, $realtime);
      end
    end
  end

  // Two drivers may share a level only in resume signalling
  always @(posedge clk_up) begin
    if (up_dp_oe && host_oe) begin
      overlaps++;
      if ((up_dp_o != host_drive_dp) || (up_dm_o != host_drive_dm) || up_dp_o || !up_dm_o) begin
        collisions++;
      end
    end
    if (up_oe_n != !up_dp_oe) begin
      oe_mismatches++;
    end
    if (up_drop) begin
      drops_up++;
    end
  end

  always @(posedge clk_down) begin
    if (down_dp_oe && device_oe) begin
      overlaps++;
      if ((down_dp_o != device_drive_dp) || (down_dm_o != device_drive_dm) || down_dp_o || !down_dm_o) begin
        collisions++;
      end
    end
    if (down_oe_n != !down_dp_oe) begin
      oe_mismatches++;
    end
    if (down_drop) begin
      drops_down++;
    end
  end

  // K from a wakeup and SE0 from a detach, as the host sees them
  always @(host_dp or host_dm) begin
    if (!host_oe && !host_dp && host_dm) begin
      host_k_start = $realtime;
    end else if ((host_k_start > 0.0) && ($realtime - host_k_start > 2500.0)) begin
      host_k_seen++;
      host_k_start = 0.0;
    end else begin
      host_k_start = 0.0;
    end
    if (!host_oe && !host_dp && !host_dm) begin
      host_se0_start = $realtime;
    end else begin
      host_se0_start = 0.0;
    end
  end

  // Long K driven by the host, and long K on the device's bus
  always @(host_oe or host_drive_dp or host_drive_dm) begin
    if (host_oe && !host_drive_dp && host_drive_dm) begin
      if (host_resume_from == 0.0) begin
        host_resume_from = $realtime;
      end
    end else if (host_resume_from > 0.0) begin
      if ($realtime - host_resume_from > 2500.0) begin
        host_resume_start = host_resume_from;
        host_resume_end = $realtime;
      end
      host_resume_from = 0.0;
    end
  end

  always @(device_dp or device_dm) begin
    if (!device_dp && device_dm) begin
      if (device_k_from == 0.0) begin
        device_k_from = $realtime;
      end
    end else if (device_k_from > 0.0) begin
      if ($realtime - device_k_from > 2500.0) begin
        device_k_start = device_k_from;
        device_k_end = $realtime;
      end
      device_k_from = 0.0;
    end
  end

  task automatic check(input string name, input bit condition, input string detail);
    if (condition) begin
      passed++;
    end else begin
      failed++;
    end
    $display("%s  %-44s %s", condition ? "PASS" : "FAIL", name, detail);
  endtask

  task automatic note(input string text);
    $display("[%9.1f us] %s", $realtime / 1000.0, text);
  endtask

  function automatic bytes_t request(input byte unsigned request_type, input byte unsigned code,
                                     input int value, input int index, input int length);
    bytes_t setup;
    setup = '{request_type, code, 8'(value), 8'(value >> 8), 8'(index), 8'(index >> 8), 8'(length), 8'(length >> 8)};
    return setup;
  endfunction

  // Time the device's K of the last host resume against the host's own K
  task automatic check_resume_length(input string label);
    bit seen;
    real length_ms;
    real lag_us;
    realtime latest;
    string figures;
    seen = device_k_start > host_resume_start;
    length_ms = (device_k_end - device_k_start) / 1.0e6;
    lag_us = (device_k_end - host_resume_end) / 1000.0;
    latest = device_k_start + (RESUME_MS + 1) * 1.0e6;
    if (latest < host_resume_end) begin
      latest = host_resume_end;
    end
    latest += RESUME_LAG_MAX_NS;
    figures = $sformatf("host K %0.3f ms, device K %0.3f ms from %0.1f us",
                        (host_resume_end - host_resume_start) / 1.0e6, length_ms, device_k_start / 1000.0);
    check($sformatf("%s: device K at least %0d ms", label, RESUME_MS), seen && (length_ms >= RESUME_MS), figures);
    check({label, ": device K outlasts the host's"}, seen && (device_k_end >= host_resume_end + RESUME_LAG_MIN_NS),
          $sformatf("ends %0.1f us after the host's, at least %0.1f us", lag_us, RESUME_LAG_MIN_NS / 1000.0));
    check({label, ": device K ends in time"}, seen && (device_k_end <= latest),
          $sformatf("ends %0.1f us after the host's, at most %0.1f us", lag_us, (latest - host_resume_end) / 1000.0));
  endtask

  // Reset one end alone between two host transactions
  task automatic reset_end(input bit downstream);
    u_host.acquire();
    if (downstream) begin
      rst_down_n = 1'b0;
    end else begin
      rst_up_n = 1'b0;
    end
    #(1000.0);
    rst_down_n = 1'b1;
    rst_up_n = 1'b1;
    u_host.busy = 1'b0;
  endtask

  // Wait for the disconnect and the new attach, then enumerate as a host does
  task automatic enumerate_again(output bit disconnected, output bit ok);
    realtime deadline;
    bit connected;
    bytes_t nothing;
    disconnected = 1'b0;
    ok = 1'b0;
    deadline = $realtime + 20.0e6;
    while (!disconnected && ($realtime < deadline)) begin
      #(1000.0);
      disconnected = (host_se0_start > 0.0) && ($realtime - host_se0_start > 2500.0);
    end
    u_host.sof_enable = 1'b0;
    u_host.wait_connect(40.0e6, connected);
    if (!connected) begin
      return;
    end
    u_host.bus_reset(1.2e6);
    u_host.sof_enable = 1'b1;
    #((RESET_MS + 1) * 1.0e6);
    u_host.control_write(0, request(8'h00, 8'h05, 5, 0, 0), nothing, 20.0e6, ok);
    if (ok) begin
      u_host.control_write(5, request(8'h00, 8'h09, 1, 0, 0), nothing, 20.0e6, ok);
    end
  endtask

  // Poll the report endpoint until the expected reports are in
  task automatic collect_reports(input int count, input real budget_ns, output logic [63:0] received[$]);
    answer_t result;
    bytes_t payload;
    logic [63:0] report;
    realtime deadline;
    deadline = $realtime + budget_ns;
    while ((received.size() < count) && ($realtime < deadline)) begin
      u_host.in_transaction(5, 1, result, payload);
      if ((result == ANSWER_DATA) && (payload.size() == 8)) begin
        for (int i = 0; i < 8; i++) begin
          report[8 * i +: 8] = payload[i];
        end
        received.push_back(report);
      end
      #(250_000.0);
    end
  endtask

  // Forward log of the directed cases
  function automatic int find_header(input logic [3:0] kind, input realtime after);
    foreach (forward_log[i]) begin
      if (!forward_log[i][18] && (forward_log[i][17:14] == kind) && (forward_log_time[i] >= after)) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int find_message(input logic [18:0] message, input realtime after);
    foreach (forward_log[i]) begin
      if ((forward_log[i] == message) && (forward_log_time[i] >= after)) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic string packet_data(input int index);
    string text;
    text = "";
    for (int i = index + 1; (i < forward_log.size()) && forward_log[i][18]; i++) begin
      text = {text, $sformatf(" %05x", forward_log[i])};
      if (forward_log[i][17]) begin
        break;
      end
    end
    return text;
  endfunction

  // Start a case from a reset bus and an empty log
  task automatic fresh_bus();
    u_host.bus_reset(1.2e6);
    #((RESET_MS + 1) * 1.0e6);
    forward_log = {};
    forward_log_time = {};
  endtask

  // Four bus resets while a command waits for its result, then a command with the same header
  task automatic case_session_wrap();
    bytes_t setup;
    bytes_t data;
    bytes_t expected;
    bit ok;
    int first;
    int next;
    realtime deadline;
    note("four bus resets with a command outstanding");
    fresh_bus();
    result_filter = 1;
    filter_target = '0;
    setup = request(8'h80, 8'h06, 16'h0100, 0, 18);
    u_host.setup_stage(0, setup, ok);
    deadline = $realtime + 2.0e6;
    while ((u_device.last_setup != setup) && ($realtime < deadline)) begin
      #(1000.0);
    end
    first = find_header(4'd2, 0.0);
    check("command outstanding at the device", ok && (u_device.last_setup == setup) && (first >= 0),
          $sformatf("%0d kept back", messages_hidden));

    // Four session changes with nothing sent between them
    for (int i = 0; i < 4; i++) begin
      u_host.bus_reset(100_000.0);
      #(200_000.0);
    end
    #((RESET_MS + 1) * 1.0e6);
    result_filter = 0;

    setup = request(8'h80, 8'h06, 16'h0200, 0, 9);
    u_host.control_read(0, setup, EP0_SIZE, 20.0e6, data, ok);
    next = (first >= 0) ? find_header(4'd2, forward_log_time[first] + 1.0e6) : -1;
    check("new command repeats the old header", (first >= 0) && (next >= 0)
          && (forward_log[next][17:0] == forward_log[first][17:0]),
          (next >= 0) ? $sformatf("header %05x", forward_log[next]) : "no command");
    expected = u_device.configuration_descriptor();
    while (expected.size() > 9) begin
      void'(expected.pop_back());
    end
    check("new command runs, stale result not taken", ok && (data == expected) && (u_device.last_setup == setup),
          hex_string(data));
  endtask

  // A result that arrives while the repeat of its command is on the link
  task automatic case_repeat_data();
    bytes_t payload;
    bit ok;
    int first;
    int repeats;
    int differing;
    note("result during the repeat of a command with data");
    fresh_bus();
    result_filter = 2;
    filter_target = '0;
    held_valid = 1'b0;
    slow_sendings = 0;
    payload = '{8'hA0, 8'hA1, 8'hA2, 8'hA3, 8'hA4, 8'hA5, 8'hA6, 8'hA7};
    fork
      begin
        u_host.control_write(0, request(8'h21, 8'h09, 16'h0200, 0, 8), payload, 20.0e6, ok);
      end
      begin
        while (find_header(4'd2, 0.0) < 0) begin
          #(1000.0);
        end
        slow_header = forward_log[find_header(4'd2, 0.0)];
        slow_sendings = 1;
        while ((slow_sendings < 2) && ($realtime < forward_log_time[0] + 5.0e6)) begin
          #(100.0);
        end

        // Let the result through once the repeat has started
        result_filter = 0;
        if (held_valid) begin
          return_msg.push_back(held_result);
          return_due.push_back($realtime);
          held_valid = 1'b0;
        end
      end
    join

    // Compare every repeat with the first sending
    first = find_message(slow_header, 0.0);
    repeats = 0;
    differing = -1;
    for (int i = first + 1; (first >= 0) && (i < forward_log.size()); i++) begin
      if (forward_log[i] == slow_header) begin
        repeats++;
        if (packet_data(i) != packet_data(first)) begin
          differing = i;
        end
      end
    end
    slow_header = '1;
    check("command repeated while its result arrives", repeats > 0, $sformatf("%0d repeats", repeats));
    check("repeat carries the data of the command", (repeats > 0) && (differing < 0),
          (differing >= 0) ? {"repeat", packet_data(differing)} : "");
    check("control write after it", ok && (u_device.report_out == payload), hex_string(u_device.report_out));
  endtask

  // A result taken in the same cycle as the link sender takes the repeat of its command
  task automatic case_repeat_timing();
    bytes_t nothing;
    bit ok;
    int index;
    int next;
    int poll;
    realtime start;
    note("result in the cycle that a repeat leaves");
    fresh_bus();
    result_filter = 2;
    filter_target = '0;
    held_valid = 1'b0;
    align_done = 1'b0;
    aligned = 1'b0;
    fork
      begin
        u_host.control_write(0, request(8'h00, 8'h09, 1, 0, 0), nothing, 30.0e6, ok);
      end
      begin
        while (find_header(4'd2, 0.0) < 0) begin
          #(1000.0);
        end
        index = find_header(4'd2, 0.0);
        align_header = forward_log[index];
        start = forward_log_time[index];

        // Hold a state message from just before the repeat is due, at most four tries. A hold stays under the
        // 128 us state period, so that no new state message is due when it ends and the repeat leaves next.
        for (int attempt = 0; (attempt < 4) && !align_done; attempt++) begin
          align_from = start + 1_881_000.0;
          align_until = start + 1_999_000.0;
          align_release = start + 2_002_000.0;
          align_armed = 1'b1;
          next = -1;
          while (!align_done && (next < 0)) begin
            #(1000.0);
            next = find_message(align_header, start + 1_990_000.0);
          end
          align_armed = 1'b0;
          if (!align_done) begin
            start = forward_log_time[next];
          end
        end
        if (!align_done) begin
          result_filter = 0;
          return_msg.push_back(held_result);
          return_due.push_back($realtime);
          held_valid = 1'b0;
        end
      end
    join
    poll = align_done ? find_header(4'd5, inject_time) : -1;
    check("result meets the repeat in one cycle", align_done && aligned, "");
    check("next command leaves at once", (poll >= 0) && (forward_log_time[poll] - inject_time < 200_000.0),
          (poll >= 0) ? $sformatf("after %0.1f us", (forward_log_time[poll] - inject_time) / 1000.0) : "none");
    check("control write after it", ok && (u_device.configuration == 8'd1), "");
  endtask

  // A result lost just before the forward link goes silent for longer than 16 ms
  task automatic case_silence();
    bytes_t nothing;
    bytes_t payload;
    answer_t result;
    logic [63:0] sent[$];
    logic [63:0] received[$];
    logic [63:0] report;
    realtime deadline;
    bit ok;
    int reports_before;
    note("result lost, then the forward link silent for 17 ms");
    fresh_bus();
    u_host.control_write(0, request(8'h00, 8'h09, 1, 0, 0), nothing, 20.0e6, ok);
    reports_before = u_device.reports_sent;
    sent = '{64'h0000_0000_0000_5D01, 64'h0000_0000_0000_5D02};
    u_device.reports = sent;
    result_filter = 3;
    filter_target = 11'h001;

    // Poll the report endpoint at address 0
    deadline = $realtime + 40.0e6;
    while ((received.size() < sent.size()) && ($realtime < deadline)) begin
      u_host.in_transaction(0, 1, result, payload);
      if ((result == ANSWER_DATA) && (payload.size() == 8)) begin
        for (int i = 0; i < 8; i++) begin
          report[8 * i +: 8] = payload[i];
        end
        received.push_back(report);
      end
      #(250_000.0);
    end
    result_filter = 0;
    check("forward link cut after a lost result", ok && (outage_until > 0.0), "");
    check("reports after the silence once and in order", received == sent,
          $sformatf("%0d of %0d, device sent %0d", received.size(), sent.size(),
                    u_device.reports_sent - reports_before));
  endtask

  // Host side tasks of the far port cases
  function automatic string answer_name(input answer_t result);
    case (result)
      ANSWER_NAK: return "NAK";
      ANSWER_STALL: return "STALL";
      ANSWER_ACK: return "ACK";
      ANSWER_DATA: return "data";
      ANSWER_DUPLICATE: return "repeated data";
      default: return "no answer";
    endcase
  endfunction

  task automatic wait_until(input realtime moment);
    if (moment > $realtime) begin
      #(moment - $realtime);
    end
  endtask

  // Repeat an OUT or SETUP while it is NAKed, as a host does
  task automatic host_out(input byte unsigned token_pid, input int address, input int endpoint,
                          input byte unsigned data_pid, input bytes_t payload, output answer_t result,
                          output string answers);
    answers = "";
    for (int attempt = 0; attempt < 4; attempt++) begin
      u_host.out_transaction(token_pid, address, endpoint, data_pid, payload, result);
      answers = {answers, (attempt > 0) ? ", " : "", answer_name(result)};
      if (result != ANSWER_NAK) begin
        return;
      end
      #(10_000.0);
    end
  endtask

  // Reset the bus briefly, which opens a new session
  task automatic host_bus_reset();
    u_host.bus_reset(100_000.0);
    #(50_000.0);
  endtask

  // Commands and results seen by the far port
  function automatic int find_command(input logic [3:0] kind, input logic [10:0] target, input realtime after);
    foreach (forward_log[i]) begin
      if (!forward_log[i][18] && (forward_log[i][17:14] == kind) && (forward_log[i][10:0] == target)
          && (forward_log_time[i] >= after)) begin
        return i;
      end
    end
    return -1;
  endfunction

  task automatic wait_command(input logic [3:0] kind, input logic [10:0] target, input realtime after,
                              input real timeout_ns, output int index);
    realtime deadline;
    deadline = $realtime + timeout_ns;
    index = find_command(kind, target, after);
    while ((index < 0) && ($realtime < deadline)) begin
      #(1000.0);
      index = find_command(kind, target, after);
    end
  endtask

  function automatic bytes_t command_bytes(input int index);
    bytes_t data;
    for (int i = index + 1; (i < forward_log.size()) && forward_log[i][18]; i++) begin
      data.push_back(forward_log[i][15:8]);
      if (!forward_log[i][16]) begin
        data.push_back(forward_log[i][7:0]);
      end
      if (forward_log[i][17]) begin
        break;
      end
    end
    return data;
  endfunction

  // Link bytes of a data packet, CRC included
  function automatic bytes_t packet_bytes(input bytes_t payload);
    bytes_t packet;
    packet = data_packet(PID_DATA0, payload);
    void'(packet.pop_front());
    return packet;
  endfunction

  task automatic wait_result(input logic [18:0] header, input realtime after, input real timeout_ns,
                             output realtime arrival);
    realtime deadline;
    deadline = $realtime + timeout_ns;
    arrival = 0.0;
    while ((arrival == 0.0) && ($realtime < deadline)) begin
      #(1000.0);
      foreach (return_log[i]) begin
        if ((return_log[i] == header) && (return_log_time[i] >= after)) begin
          arrival = return_log_time[i];
          break;
        end
      end
    end
  endtask

  // An OUT that the device STALLs, then the next transactions on that endpoint and on another one
  task automatic case_out_stall();
    logic [10:0] halted;
    logic [10:0] other;
    bytes_t payload;
    bytes_t data;
    answer_t result;
    string answers;
    realtime start;
    realtime stalled;
    int command;
    int extra;
    halted = {7'd4, 4'd1};
    other = {7'd4, 4'd2};
    far_halted[halted] = 1'b1;
    host_bus_reset();
    start = $realtime;

    // Send the first OUT and STALL its command
    note("OUT to address 4, endpoint 1, which the device STALLs");
    payload = '{8'h41, 8'h42};
    host_out(PID_OUT, 4, 1, PID_DATA0, payload, result, answers);
    check("OUT acknowledged", result == ANSWER_ACK, answers);
    wait_command(KIND_OUT0, halted, start, 200_000.0, command);
    check("OUT command sent with its data", (command >= 0) && (command_bytes(command) == packet_bytes(payload)),
          (command >= 0) ? $sformatf("header %05x, data %s", forward_log[command],
                                     hex_string(command_bytes(command))) : "none");
    if (command < 0) begin
      return;
    end
    wait_result({1'b0, KIND_STALL, forward_log[command][13:0]}, forward_log_time[command], 100_000.0, stalled);
    check("STALL result reaches the port", stalled > 0.0,
          $sformatf("at %0.1f us", stalled / 1000.0));
    if (stalled == 0.0) begin
      return;
    end

    // Poll another endpoint during the halt
    note("IN to endpoint 2 during the halt");
    wait_until(stalled + 5_000.0);
    u_host.in_transaction(4, 2, result, data);
    check("IN to another endpoint NAKed", result == ANSWER_NAK, answer_name(result));

    // Try the halted endpoint, then the IN endpoint of the same number
    // The direction is part of the endpoint (USB 2.0, 5.3.1), so IN 1 is not halted and is NAKed as usual.
    note("next OUT to endpoint 1, then an IN to endpoint 1");
    wait_until(stalled + 30_000.0);
    host_out(PID_OUT, 4, 1, PID_DATA1, '{8'h43, 8'h44}, result, answers);
    check("next OUT to the halted endpoint STALLed", result == ANSWER_STALL, answers);
    #(10_000.0);
    u_host.in_transaction(4, 1, result, data);
    check("IN to endpoint 1, another endpoint, NAKed", result == ANSWER_NAK, answer_name(result));
    #(100_000.0);

    // Look for a command that the STALL should have stopped
    extra = 0;
    foreach (forward_log[i]) begin
      if (!forward_log[i][18] && ((forward_log[i][17:14] == KIND_OUT0) || (forward_log[i][17:14] == KIND_OUT1))
          && (forward_log[i][10:0] == halted) && (forward_log_time[i] > stalled)) begin
        extra++;
      end
    end
    check("no OUT command after the STALL", extra == 0, $sformatf("%0d sent", extra));

    // Write to another endpoint
    note("OUT to endpoint 2");
    start = $realtime;
    payload = '{8'h51, 8'h52};
    host_out(PID_OUT, 4, 2, PID_DATA0, payload, result, answers);
    wait_command(KIND_OUT0, other, start, 200_000.0, command);
    check("OUT to another endpoint acknowledged and sent", (result == ANSWER_ACK) && (command >= 0)
          && (command_bytes(command) == packet_bytes(payload)), {answers, (command >= 0) ? ", sent" : ", not sent"});
    #(50_000.0);
  endtask

  // OUT commands to one address and endpoint since a given time
  function automatic int out_commands(input logic [10:0] target, input realtime after);
    int count;
    count = 0;
    foreach (forward_log[i]) begin
      if (!forward_log[i][18] && ((forward_log[i][17:14] == KIND_OUT0) || (forward_log[i][17:14] == KIND_OUT1))
          && (forward_log[i][10:0] == target) && (forward_log_time[i] > after)) begin
        count++;
      end
    end
    return count;
  endfunction

  // Name of an endpoint in check labels, with its address unless it is 4
  function automatic string endpoint_name(input int address, input int endpoint);
    if (address == 4) begin
      return $sformatf("endpoint %0d", endpoint);
    end
    return $sformatf("address %0d endpoint %0d", address, endpoint);
  endfunction

  // Send an OUT that the device STALLs, and wait for the result
  task automatic halt_device_out(input int address, input int endpoint, input bytes_t payload,
                                 output realtime stalled);
    logic [10:0] target;
    answer_t result;
    string answers;
    string label;
    realtime start;
    int command;
    target = {7'(address), 4'(endpoint)};
    label = endpoint_name(address, endpoint);
    far_halted[target] = 1'b1;
    stalled = 0.0;
    start = $realtime;
    note($sformatf("OUT to address %0d, endpoint %0d, which the device STALLs", address, endpoint));
    host_out(PID_OUT, address, endpoint, PID_DATA0, payload, result, answers);
    wait_command(KIND_OUT0, target, start, 200_000.0, command);
    if (command >= 0) begin
      wait_result({1'b0, KIND_STALL, forward_log[command][13:0]}, forward_log_time[command], 100_000.0, stalled);
    end
    check({label, ": OUT acknowledged and sent"}, (result == ANSWER_ACK) && (command >= 0)
          && (command_bytes(command) == packet_bytes(payload)),
          (command >= 0) ? $sformatf("%s, header %05x", answers, forward_log[command]) : {answers, ", not sent"});
    if (command < 0) begin
      return;
    end
    check({label, ": STALL result reaches the port"}, stalled > 0.0, $sformatf("at %0.1f us", stalled / 1000.0));
  endtask

  task automatic halt_out(input int endpoint, input bytes_t payload, output realtime stalled);
    halt_device_out(4, endpoint, payload, stalled);
  endtask

  // Try a halted endpoint of address 4 again
  task automatic out_to_halted(input int endpoint, input bytes_t payload);
    answer_t result;
    string answers;
    note($sformatf("next OUT to endpoint %0d", endpoint));
    host_out(PID_OUT, 4, endpoint, PID_DATA1, payload, result, answers);
    check($sformatf("endpoint %0d: next OUT STALLed", endpoint), result == ANSWER_STALL, answers);
  endtask

  task automatic check_no_command(input int endpoint, input realtime stalled);
    check_device_quiet(4, endpoint, stalled);
  endtask

  task automatic check_device_quiet(input int address, input int endpoint, input realtime stalled);
    int extra;
    extra = out_commands({7'(address), 4'(endpoint)}, stalled);
    check({endpoint_name(address, endpoint), ": no OUT command after the STALL"}, extra == 0,
          $sformatf("%0d sent", extra));
  endtask

  // Wait for the ACK result of a command, by which time all of its data has been logged
  task automatic wait_ack(input int command, output realtime arrival);
    arrival = 0.0;
    if (command >= 0) begin
      wait_result({1'b0, KIND_ACK, forward_log[command][13:0]}, forward_log_time[command], 100_000.0, arrival);
    end
  endtask

  // A zero-length OUT queued behind an IN in flight during the halt
  task automatic case_out_stall_queue();
    logic [10:0] polled;
    logic [10:0] queued;
    logic [17:0] in_header;
    bytes_t data;
    bytes_t nothing;
    answer_t result;
    string answers;
    realtime start;
    realtime stalled;
    realtime arrival;
    realtime done;
    int in_command;
    int command;
    bit sent_early;
    polled = {7'd4, 4'd2};
    queued = {7'd4, 4'd3};
    host_bus_reset();
    halt_out(1, '{8'h41, 8'h42}, stalled);
    if (stalled == 0.0) begin
      return;
    end

    // Poll endpoint 2 and hold back the result of its IN command
    note("IN to endpoint 2, then a zero-length OUT to endpoint 3 behind it");
    wait_until(stalled + 30_000.0);
    far_held = polled;
    far_hold_valid = 1'b1;
    start = $realtime;
    u_host.in_transaction(4, 2, result, data);
    wait_command(KIND_IN, polled, start, 200_000.0, in_command);
    check("IN to endpoint 2 NAKed and sent", (result == ANSWER_NAK) && (in_command >= 0), answer_name(result));
    if (in_command < 0) begin
      return;
    end
    in_header = forward_log[in_command][17:0];

    host_out(PID_OUT, 4, 3, PID_DATA0, nothing, result, answers);
    sent_early = find_command(KIND_OUT0, queued, start) >= 0;
    check("OUT to endpoint 3 acknowledged and queued", (result == ANSWER_ACK) && !sent_early,
          sent_early ? {answers, ", sent before the IN result"} : answers);

    // Answer the IN, which lets the queued OUT go
    far_hold_valid = 1'b0;
    far_answer(in_header, KIND_DATA0, '{8'h61}, $realtime + LINK_DELAY_NS);
    wait_result({1'b0, KIND_DATA0, in_header[13:0]}, start, 100_000.0, arrival);
    wait_command(KIND_OUT0, queued, start, 200_000.0, command);
    check("queued OUT sent after the IN result", (arrival > 0.0) && (command >= 0)
          && (forward_log_time[command] >= arrival),
          (command >= 0) ? $sformatf("%0.1f us after the result", (forward_log_time[command] - arrival) / 1000.0)
                         : "not sent");
    if (command < 0) begin
      return;
    end
    wait_ack(command, done);
    check("ACK result of the queued OUT reaches the port", done > 0.0, $sformatf("at %0.1f us", done / 1000.0));
    if (done == 0.0) begin
      return;
    end

    wait_until(done + 30_000.0);
    out_to_halted(1, '{8'h43, 8'h44});
    #(100_000.0);
    check_no_command(1, stalled);
  endtask

  // A SETUP to another device during the halt
  task automatic case_out_stall_other_setup();
    logic [10:0] other;
    bytes_t setup;
    answer_t result;
    string answers;
    realtime start;
    realtime stalled;
    realtime done;
    int command;
    other = {7'd5, 4'd0};
    setup = request(8'h80, 8'h06, 16'h0100, 0, 18);
    host_bus_reset();
    halt_out(1, '{8'h41, 8'h42}, stalled);
    if (stalled == 0.0) begin
      return;
    end

    // Ask address 5 for its device descriptor
    note("SETUP to address 5, endpoint 0");
    wait_until(stalled + 30_000.0);
    start = $realtime;
    host_out(PID_SETUP, 5, 0, PID_DATA0, setup, result, answers);
    wait_command(KIND_SETUP, other, start, 200_000.0, command);
    wait_ack(command, done);
    check("SETUP to address 5 acknowledged and sent", (result == ANSWER_ACK) && (command >= 0)
          && (command_bytes(command) == packet_bytes(setup)),
          (command >= 0) ? {answers, ", data ", hex_string(command_bytes(command))} : {answers, ", not sent"});
    if (command < 0) begin
      return;
    end
    check("ACK result of the SETUP reaches the port", done > 0.0, $sformatf("at %0.1f us", done / 1000.0));
    if (done == 0.0) begin
      return;
    end

    wait_until(done + 30_000.0);
    out_to_halted(1, '{8'h43, 8'h44});
    #(100_000.0);
    check_no_command(1, stalled);
  endtask

  // Two halted endpoints of one device, both cleared by a SETUP to that device
  task automatic case_out_stall_two();
    logic [10:0] control;
    bytes_t configure;
    bytes_t payload;
    answer_t result;
    string answers;
    realtime start;
    realtime first;
    realtime second;
    realtime done;
    int command;
    control = {7'd4, 4'd0};
    configure = request(8'h00, 8'h09, 1, 0, 0);
    host_bus_reset();
    halt_out(1, '{8'h41, 8'h42}, first);
    if (first == 0.0) begin
      return;
    end
    wait_until(first + 30_000.0);
    halt_out(2, '{8'h51, 8'h52}, second);
    if (second == 0.0) begin
      return;
    end

    // Try both halted endpoints
    wait_until(second + 30_000.0);
    out_to_halted(1, '{8'h43, 8'h44});
    #(10_000.0);
    out_to_halted(2, '{8'h53, 8'h54});
    #(100_000.0);
    check_no_command(1, first);
    check_no_command(2, second);

    // Configure the device, which clears both halts
    note("SET_CONFIGURATION to address 4");
    start = $realtime;
    host_out(PID_SETUP, 4, 0, PID_DATA0, configure, result, answers);
    wait_command(KIND_SETUP, control, start, 200_000.0, command);
    wait_ack(command, done);
    check("SETUP to address 4 acknowledged and sent", (result == ANSWER_ACK) && (command >= 0)
          && (command_bytes(command) == packet_bytes(configure)),
          (command >= 0) ? {answers, ", data ", hex_string(command_bytes(command))} : {answers, ", not sent"});
    if (command < 0) begin
      return;
    end
    check("ACK result of the SETUP reaches the port", done > 0.0, $sformatf("at %0.1f us", done / 1000.0));
    if (done == 0.0) begin
      return;
    end

    // Write to both endpoints again
    for (int endpoint = 1; endpoint <= 2; endpoint++) begin
      note($sformatf("OUT to endpoint %0d after the SETUP", endpoint));
      wait_until(done + 30_000.0);
      start = $realtime;
      payload = '{8'(8'h05 + 16 * endpoint), 8'(8'h06 + 16 * endpoint)};
      host_out(PID_OUT, 4, endpoint, PID_DATA0, payload, result, answers);
      wait_command(KIND_OUT0, {7'd4, 4'(endpoint)}, start, 200_000.0, command);
      wait_ack(command, done);
      check($sformatf("endpoint %0d: OUT after the SETUP sent", endpoint), (result == ANSWER_ACK) && (command >= 0)
            && (command_bytes(command) == packet_bytes(payload)), {answers, (command >= 0) ? ", sent" : ", not sent"});
      if (command < 0) begin
        return;
      end
    end
  endtask

  // Send an OUT to address 4 that must be acknowledged and sent with its data, and wait for the device's answer.
  // With at_once set, the first attempt must get the ACK.
  task automatic out_sent(input int endpoint, input byte unsigned data_pid, input bytes_t payload, input string label,
                          output realtime done, input bit at_once = 1'b0);
    logic [3:0] answer;
    answer_t result;
    string answers;
    realtime start;
    int command;
    start = $realtime;
    done = 0.0;
    host_out(PID_OUT, 4, endpoint, data_pid, payload, result, answers);
    wait_command((data_pid == PID_DATA1) ? KIND_OUT1 : KIND_OUT0, {7'd4, 4'(endpoint)}, start, 200_000.0, command);
    check({label, " acknowledged and sent"}, (result == ANSWER_ACK) && (command >= 0)
          && (command_bytes(command) == packet_bytes(payload)) && (!at_once || (answers == "ACK")),
          (command >= 0) ? $sformatf("%s, header %05x", answers, forward_log[command]) : {answers, ", not sent"});
    if (command < 0) begin
      return;
    end
    answer = far_halted.exists({7'd4, 4'(endpoint)}) ? KIND_STALL : KIND_ACK;
    wait_result({1'b0, answer, forward_log[command][13:0]}, forward_log_time[command], 100_000.0, done);
    check({label, ": ", (answer == KIND_STALL) ? "STALL" : "ACK", " result reaches the port"}, done > 0.0,
          $sformatf("at %0.1f us", done / 1000.0));
  endtask

  // A SETUP to the halted device queued behind the OUT that gets the STALL. The OUT is zero-length, because an
  // OUT with data holds the uplink buffer until its result and the port cannot take a SETUP before then.
  task automatic case_out_stall_own_setup();
    logic [10:0] halted;
    logic [10:0] control;
    logic [17:0] out_header;
    bytes_t clear;
    bytes_t nothing;
    answer_t result;
    string answers;
    realtime start;
    realtime stalled;
    realtime done;
    int command;
    int setup_command;
    bit sent_early;
    halted = {7'd4, 4'd1};
    control = {7'd4, 4'd0};
    clear = request(8'h02, 8'h01, 0, 1, 0);
    host_bus_reset();

    // Send the OUT and hold back its result
    note("zero-length OUT to address 4, endpoint 1, its STALL result held back");
    far_halted[halted] = 1'b1;
    far_held = halted;
    far_hold_any = 1'b1;
    start = $realtime;
    host_out(PID_OUT, 4, 1, PID_DATA0, nothing, result, answers);
    wait_command(KIND_OUT0, halted, start, 200_000.0, command);
    check("OUT acknowledged and sent", (result == ANSWER_ACK) && (command >= 0),
          (command >= 0) ? $sformatf("%s, header %05x", answers, forward_log[command]) : {answers, ", not sent"});
    if (command < 0) begin
      return;
    end
    out_header = forward_log[command][17:0];

    // Queue CLEAR_FEATURE for the endpoint behind it
    note("CLEAR_FEATURE to address 4 while the OUT is on its way");
    host_out(PID_SETUP, 4, 0, PID_DATA0, clear, result, answers);
    sent_early = find_command(KIND_SETUP, control, start) >= 0;
    check("SETUP acknowledged and queued", (result == ANSWER_ACK) && !sent_early,
          sent_early ? {answers, ", sent before the OUT result"} : answers);

    // Let the STALL go, which lets the SETUP go
    far_hold_any = 1'b0;
    far_answer(out_header, KIND_STALL, nothing, $realtime + LINK_DELAY_NS);
    wait_result({1'b0, KIND_STALL, out_header[13:0]}, start, 100_000.0, stalled);
    wait_command(KIND_SETUP, control, start, 200_000.0, setup_command);
    wait_ack(setup_command, done);
    check("SETUP sent after the STALL result", (stalled > 0.0) && (setup_command >= 0)
          && (forward_log_time[setup_command] >= stalled) && (command_bytes(setup_command) == packet_bytes(clear)),
          (setup_command >= 0) ? $sformatf("%0.1f us after the result, data %s",
                                           (forward_log_time[setup_command] - stalled) / 1000.0,
                                           hex_string(command_bytes(setup_command))) : "not sent");
    if (setup_command < 0) begin
      return;
    end
    check("ACK result of the SETUP reaches the port", done > 0.0, $sformatf("at %0.1f us", done / 1000.0));
    if (done == 0.0) begin
      return;
    end

    // Write to the endpoint again, from DATA0 after the cleared halt
    note("next OUT to endpoint 1");
    wait_until(done + 30_000.0);
    out_sent(1, PID_DATA0, '{8'h43, 8'h44}, "next OUT to endpoint 1", done);
  endtask

  // Repeat an OUT every 30 us while it is NAKed, for at most 2 ms
  task automatic host_retry(input int address, input int endpoint, input byte unsigned data_pid, input bytes_t payload,
                            output answer_t result, output int naks);
    naks = 0;
    for (int attempt = 0; attempt < 64; attempt++) begin
      u_host.out_transaction(PID_OUT, address, endpoint, data_pid, payload, result);
      if (result != ANSWER_NAK) begin
        return;
      end
      naks++;
      #(30_000.0);
    end
  endtask

  // Send an OUT that the port must hold: NAK and one command with the data. The host's retry then gets the device's
  // answer and sends no second command.
  task automatic held_out(input int address, input int endpoint, input byte unsigned data_pid, input bytes_t payload,
                          input string label, output realtime answered);
    logic [10:0] target;
    logic [3:0] kind;
    answer_t result;
    answer_t expected;
    realtime start;
    int command;
    int count;
    target = {7'(address), 4'(endpoint)};
    kind = far_halted.exists(target) ? KIND_STALL : KIND_ACK;
    expected = (kind == KIND_STALL) ? ANSWER_STALL : ANSWER_ACK;
    answered = 0.0;
    start = $realtime;
    note($sformatf("OUT to address %0d, endpoint %0d, to be held", address, endpoint));
    u_host.out_transaction(PID_OUT, address, endpoint, data_pid, payload, result);
    wait_command((data_pid == PID_DATA1) ? KIND_OUT1 : KIND_OUT0, target, start, 200_000.0, command);
    check({label, ": OUT NAKed and sent"}, (result == ANSWER_NAK) && (command >= 0)
          && (command_bytes(command) == packet_bytes(payload)),
          (command >= 0) ? $sformatf("%s, header %05x", answer_name(result), forward_log[command])
                         : {answer_name(result), ", not sent"});
    if (command < 0) begin
      return;
    end
    wait_result({1'b0, kind, forward_log[command][13:0]}, forward_log_time[command], 100_000.0, answered);
    check({label, ": ", answer_name(expected), " result reaches the port"}, answered > 0.0,
          $sformatf("at %0.1f us", answered / 1000.0));
    if (answered == 0.0) begin
      return;
    end

    // Retry with the same data PID
    wait_until(answered + 10_000.0);
    u_host.out_transaction(PID_OUT, address, endpoint, data_pid, payload, result);
    #(100_000.0);
    count = out_commands(target, start);
    check({label, ": retry answered ", answer_name(expected), " with no command"},
          (result == expected) && (count == 1), $sformatf("%s, %0d commands", answer_name(result), count));
  endtask

  // SET_CONFIGURATION to address 4, which clears every halt of the device
  task automatic configure_device(output realtime done);
    bytes_t configure;
    answer_t result;
    string answers;
    realtime start;
    int command;
    configure = request(8'h00, 8'h09, 1, 0, 0);
    done = 0.0;
    note("SET_CONFIGURATION to address 4");
    start = $realtime;
    host_out(PID_SETUP, 4, 0, PID_DATA0, configure, result, answers);
    wait_command(KIND_SETUP, {7'd4, 4'd0}, start, 200_000.0, command);
    wait_ack(command, done);
    check("SETUP to address 4 acknowledged and sent", (result == ANSWER_ACK) && (command >= 0)
          && (command_bytes(command) == packet_bytes(configure)),
          (command >= 0) ? {answers, ", data ", hex_string(command_bytes(command))} : {answers, ", not sent"});
    if (command < 0) begin
      return;
    end
    check("ACK result of the SETUP reaches the port", done > 0.0, $sformatf("at %0.1f us", done / 1000.0));
  endtask

  // Five halted endpoints of one device against four notes
  task automatic case_out_stall_fifth();
    bytes_t payload;
    answer_t result;
    realtime stalled[6];
    realtime answered;
    realtime done;
    int naks;
    int acked;
    int stalls;
    string answers;
    host_bus_reset();

    // Halt endpoints 1 to 5 in turn
    for (int endpoint = 1; endpoint <= 5; endpoint++) begin
      halt_out(endpoint, '{8'(8'h01 + 16 * endpoint), 8'(8'h02 + 16 * endpoint)}, stalled[endpoint]);
      if (stalled[endpoint] == 0.0) begin
        return;
      end
      wait_until(stalled[endpoint] + 30_000.0);
    end

    // Hold the next OUT to endpoint 5, whose halt found no note
    held_out(4, 5, PID_DATA1, '{8'h53, 8'h54}, "endpoint 5", answered);
    if (answered == 0.0) begin
      return;
    end

    // Try the four noted endpoints
    wait_until(answered + 130_000.0);
    for (int endpoint = 1; endpoint <= 4; endpoint++) begin
      out_to_halted(endpoint, '{8'(8'h03 + 16 * endpoint), 8'(8'h04 + 16 * endpoint)});
      #(10_000.0);
    end
    #(100_000.0);
    for (int endpoint = 1; endpoint <= 4; endpoint++) begin
      check_no_command(endpoint, stalled[endpoint]);
    end

    // Repeat OUTs to all five as a host does
    note("three rounds of OUTs to endpoints 1 to 5");
    acked = 0;
    stalls = 0;
    answers = "";
    for (int round = 0; round < 3; round++) begin
      for (int endpoint = 1; endpoint <= 5; endpoint++) begin
        host_retry(4, endpoint, PID_DATA1, '{8'(8'h07 + 16 * endpoint), 8'(8'h08 + 16 * endpoint)}, result, naks);
        acked += (result == ANSWER_ACK);
        stalls += (result == ANSWER_STALL);
        answers = {answers, (answers == "") ? "" : " ", $sformatf("%0d:%s", endpoint, answer_name(result))};
        #(30_000.0);
      end
    end
    check("no OUT acknowledged in three rounds", acked == 0, $sformatf("%0d acknowledged", acked));
    check("every OUT of three rounds STALLed", stalls == 15, answers);

    // Configure the device, which ends every halt and the holding
    configure_device(done);
    if (done == 0.0) begin
      return;
    end

    // Write to all five endpoints again
    for (int endpoint = 1; endpoint <= 5; endpoint++) begin
      note($sformatf("OUT to endpoint %0d after the SETUP", endpoint));
      wait_until(done + 30_000.0);
      payload = '{8'(8'h05 + 16 * endpoint), 8'(8'h06 + 16 * endpoint)};
      out_sent(endpoint, PID_DATA0, payload, $sformatf("endpoint %0d: OUT after the SETUP", endpoint), done, 1'b1);
      if (done == 0.0) begin
        return;
      end
    end
  endtask

  // Five halts of two devices, the last without a note, then three rounds of OUTs to all five
  task automatic case_out_stall_two_devices();
    int addresses[5];
    int endpoints[5];
    realtime stalled[5];
    answer_t result;
    string label;
    int naks;
    int acked;
    int commands;
    addresses = '{4, 4, 4, 5, 5};
    endpoints = '{1, 2, 3, 1, 2};
    host_bus_reset();

    // Halt the five endpoints in turn
    for (int i = 0; i < 5; i++) begin
      halt_device_out(addresses[i], endpoints[i], '{8'(8'h01 + 16 * i), 8'(8'h02 + 16 * i)}, stalled[i]);
      if (stalled[i] == 0.0) begin
        return;
      end
      wait_until(stalled[i] + 30_000.0);
    end

    // Write to each endpoint in three rounds, retrying every NAK
    acked = 0;
    for (int round = 1; round <= 3; round++) begin
      note($sformatf("round %0d of OUTs to the five halted endpoints", round));
      for (int i = 0; i < 5; i++) begin
        label = endpoint_name(addresses[i], endpoints[i]);
        host_retry(addresses[i], endpoints[i], PID_DATA1, '{8'(8'h03 + 16 * i), 8'(8'h04 + 16 * i)}, result, naks);
        acked += (result == ANSWER_ACK);
        check($sformatf("round %0d, %s: OUT STALLed", round, label), result == ANSWER_STALL,
              $sformatf("%s after %0d NAKs", answer_name(result), naks));
        #(30_000.0);
      end
    end
    #(100_000.0);
    check("no OUT acknowledged after the halts", acked == 0, $sformatf("%0d acknowledged", acked));

    // The first four halts have notes
    for (int i = 0; i < 4; i++) begin
      check_device_quiet(addresses[i], endpoints[i], stalled[i]);
    end
    commands = out_commands({7'd5, 4'd2}, stalled[4]);
    note($sformatf("%0d OUT commands to address 5, endpoint 2 after its halt", commands));
  endtask

  // The port's holding of OUTs once a halt has found no note
  task automatic case_out_held();
    logic [10:0] first;
    logic [10:0] second;
    logic [10:0] probe;
    logic [10:0] silent;
    logic [17:0] header;
    bytes_t nothing;
    bytes_t payload;
    answer_t result;
    answer_t other_pid;
    answer_t waiting;
    answer_t early;
    answer_t unexpected;
    realtime stalled;
    realtime start;
    realtime answered;
    realtime arrival;
    realtime gave_way;
    realtime done;
    int command;
    int count;
    int drops;
    first = {7'd4, 4'd6};
    second = {7'd4, 4'd7};
    probe = {7'd4, 4'd8};
    silent = {7'd4, 4'd9};
    host_bus_reset();

    // Fill the four notes and lose the fifth halt
    for (int endpoint = 1; endpoint <= 5; endpoint++) begin
      halt_out(endpoint, '{8'(8'h01 + 16 * endpoint), 8'(8'h02 + 16 * endpoint)}, stalled);
      if (stalled == 0.0) begin
        return;
      end
      wait_until(stalled + 30_000.0);
    end
    drops = drops_up;

    // Hold an OUT to endpoint 6 and keep its ACK result back
    note("OUT to endpoint 6, its ACK result kept back");
    payload = '{8'h61, 8'h62};
    far_held = first;
    far_hold_any = 1'b1;
    start = $realtime;
    u_host.out_transaction(PID_OUT, 4, 6, PID_DATA0, payload, result);
    wait_command(KIND_OUT0, first, start, 200_000.0, command);
    check("endpoint 6: OUT NAKed and sent", (result == ANSWER_NAK) && (command >= 0)
          && (command_bytes(command) == packet_bytes(payload)),
          (command >= 0) ? $sformatf("%s, header %05x", answer_name(result), forward_log[command])
                         : {answer_name(result), ", not sent"});
    if (command < 0) begin
      return;
    end
    header = forward_log[command][17:0];

    // Try endpoint 7 and endpoint 6 again while the result is on its way. The OUT to endpoint 7 is zero-length,
    // because one with data would be NAKed for want of the uplink buffer alone.
    note("zero-length OUT to endpoint 7 and a retry to endpoint 6 while the result is on its way");
    #(20_000.0);
    u_host.out_transaction(PID_OUT, 4, 7, PID_DATA0, nothing, waiting);
    #(10_000.0);
    u_host.out_transaction(PID_OUT, 4, 6, PID_DATA0, payload, early);
    #(100_000.0);
    count = out_commands(first, start);
    check("endpoint 6: early retry NAKed and not sent again", (early == ANSWER_NAK) && (count == 1),
          $sformatf("%s, %0d commands", answer_name(early), count));

    // Let the ACK go, then try the other data PID and the true retry
    far_hold_any = 1'b0;
    far_answer(header, KIND_ACK, nothing, $realtime + LINK_DELAY_NS);
    wait_result({1'b0, KIND_ACK, header[13:0]}, start, 100_000.0, answered);
    check("endpoint 6: ACK result reaches the port", answered > 0.0, $sformatf("at %0.1f us", answered / 1000.0));
    if (answered == 0.0) begin
      return;
    end
    wait_until(answered + 10_000.0);
    note("OUT to endpoint 6 with DATA1, then the retry with DATA0");
    u_host.out_transaction(PID_OUT, 4, 6, PID_DATA1, '{8'h63, 8'h64}, other_pid);
    #(10_000.0);
    u_host.out_transaction(PID_OUT, 4, 6, PID_DATA0, payload, result);
    #(100_000.0);
    count = out_commands(first, start);
    check("endpoint 6: OUT with DATA1 is no retry, NAKed and not sent", (other_pid == ANSWER_NAK) && (count == 1),
          $sformatf("%s, %0d commands", answer_name(other_pid), count));
    check("endpoint 6: retry answered ACK with no second command", (result == ANSWER_ACK) && (count == 1),
          $sformatf("%s, %0d commands", answer_name(result), count));
    check("endpoint 6: data reached the device once", (count == 1) && (command_bytes(command) == packet_bytes(payload)),
          $sformatf("%0d commands, data %s", count, hex_string(command_bytes(command))));

    // A command taken for endpoint 7 would have left behind the result by now
    count = out_commands(second, start);
    check("endpoint 7: OUT while the result was on its way NAKed, never sent",
          (waiting == ANSWER_NAK) && (count == 0), $sformatf("%s, %0d commands", answer_name(waiting), count));

    // Leave the answer for endpoint 7 unfetched and probe with OUTs to endpoint 8 until one is held
    note("OUT to endpoint 7, whose ACK is left unfetched");
    start = $realtime;
    u_host.out_transaction(PID_OUT, 4, 7, PID_DATA0, '{8'h71, 8'h72}, result);
    wait_command(KIND_OUT0, second, start, 200_000.0, command);
    check("endpoint 7: OUT NAKed and sent", (result == ANSWER_NAK) && (command >= 0),
          (command >= 0) ? answer_name(result) : {answer_name(result), ", not sent"});
    if (command < 0) begin
      return;
    end
    wait_result({1'b0, KIND_ACK, forward_log[command][13:0]}, start, 100_000.0, arrival);
    check("endpoint 7: ACK result reaches the port", arrival > 0.0, $sformatf("at %0.1f us", arrival / 1000.0));
    if (arrival == 0.0) begin
      return;
    end
    note("OUTs to endpoint 8 every 200 us from 1 ms after the result");
    wait_until(arrival + 1.0e6);
    gave_way = 0.0;
    unexpected = ANSWER_NAK;
    while ((gave_way == 0.0) && ($realtime < arrival + 5.0e6)) begin
      start = $realtime;
      u_host.out_transaction(PID_OUT, 4, 8, PID_DATA0, '{8'h81, 8'h82}, result);
      if (result != ANSWER_NAK) begin
        unexpected = result;
      end
      #(20_000.0);
      if (find_command(KIND_OUT0, probe, start) >= 0) begin
        gave_way = start - arrival;
      end else begin
        #(180_000.0);
      end
    end
    check("endpoint 8: every probe NAKed", unexpected == ANSWER_NAK, answer_name(unexpected));
    check("endpoint 7: unfetched answer gives way 2 to 4 ms after it came", (gave_way >= 2.0e6) && (gave_way <= 4.0e6),
          (gave_way > 0.0) ? $sformatf("after %0.2f ms", gave_way / 1.0e6) : "not within 5 ms");
    if (gave_way == 0.0) begin
      return;
    end

    // Fetch endpoint 8, then retry endpoint 7, which must be sent again
    command = find_command(KIND_OUT0, probe, start);
    wait_result({1'b0, KIND_ACK, forward_log[command][13:0]}, start, 100_000.0, answered);
    wait_until(answered + 10_000.0);
    u_host.out_transaction(PID_OUT, 4, 8, PID_DATA0, '{8'h81, 8'h82}, result);
    #(30_000.0);
    count = out_commands(probe, arrival);
    check("endpoint 8: retry answered ACK with no second command", (answered > 0.0) && (result == ANSWER_ACK)
          && (count == 1), $sformatf("%s, %0d commands", answer_name(result), count));
    held_out(4, 7, PID_DATA0, '{8'h71, 8'h72}, "endpoint 7 after giving way", answered);
    if (answered == 0.0) begin
      return;
    end

    // Hold an OUT to endpoint 9 that the device does not answer
    note("OUT to endpoint 9, which the device does not answer");
    wait_until(answered + 130_000.0);
    far_held = silent;
    far_hold_any = 1'b1;
    start = $realtime;
    u_host.out_transaction(PID_OUT, 4, 9, PID_DATA0, '{8'h91, 8'h92}, result);
    wait_command(KIND_OUT0, silent, start, 200_000.0, command);
    check("endpoint 9: OUT NAKed and sent", (result == ANSWER_NAK) && (command >= 0),
          (command >= 0) ? answer_name(result) : {answer_name(result), ", not sent"});
    if (command < 0) begin
      return;
    end
    header = forward_log[command][17:0];
    far_hold_any = 1'b0;
    far_answer(header, KIND_SILENT, nothing, $realtime + LINK_DELAY_NS);
    wait_result({1'b0, KIND_SILENT, header[13:0]}, start, 100_000.0, arrival);
    check("endpoint 9: no-answer result reaches the port", arrival > 0.0, $sformatf("at %0.1f us", arrival / 1000.0));
    if (arrival == 0.0) begin
      return;
    end
    wait_until(arrival + 10_000.0);
    held_out(4, 9, PID_DATA0, '{8'h91, 8'h92}, "endpoint 9 after no answer", answered);
    check("endpoint 9: OUT without answer not counted as dropped", drops_up == drops,
          $sformatf("%0d drops", drops_up - drops));
    if (answered == 0.0) begin
      return;
    end

    // Lose a halt of address 5 as well
    wait_until(answered + 130_000.0);
    far_halted[{7'd5, 4'd1}] = 1'b1;
    held_out(5, 1, PID_DATA0, '{8'hA1, 8'hA2}, "address 5 endpoint 1", answered);
    if (answered == 0.0) begin
      return;
    end

    // A SETUP to address 4 leaves the holding, because address 5 has a lost halt too
    wait_until(answered + 30_000.0);
    configure_device(done);
    if (done == 0.0) begin
      return;
    end
    wait_until(done + 30_000.0);
    held_out(4, 1, PID_DATA1, '{8'h13, 8'h14}, "endpoint 1 after the SETUP", answered);
    if (answered == 0.0) begin
      return;
    end

    // A bus reset ends it
    note("bus reset");
    wait_until(answered + 30_000.0);
    host_bus_reset();
    out_sent(2, PID_DATA0, '{8'h25, 8'h26}, "endpoint 2: OUT after the bus reset", done, 1'b1);
  endtask

  // A SETUP taken while the result of an IN to the same endpoint is on its way, the result arriving a given time
  // after the SETUP token
  task automatic trial_setup_meets_in(input real delay_us, input int trial);
    logic [10:0] target;
    logic [17:0] in_header;
    bytes_t setup;
    bytes_t dropped;
    bytes_t fresh;
    bytes_t data;
    answer_t result;
    string label;
    string answers;
    realtime start;
    realtime token;
    realtime data_end;
    realtime arrival;
    int in_command;
    int next;
    int repeats;
    bit got_fresh;
    bit got_dropped;
    target = {7'd6, 4'd0};
    setup = request(8'h80, 8'h06, 16'h0100, 0, 18);
    dropped = '{8'hD0, 8'hD1, 8'hD2, 8'hD3, 8'hD4, 8'hD5, 8'hD6, 8'(trial)};
    fresh = '{8'h12, 8'h01, 8'h00, 8'h02, 8'h00, 8'h00, 8'h00, 8'h40};
    label = $sformatf("%0.1f us", delay_us);
    note({"IN result ", label, " after the SETUP token"});
    far_held = target;
    far_hold_valid = 1'b1;
    far_in_valid = 1'b0;
    host_bus_reset();
    start = $realtime;

    // Poll endpoint 0 and hold back the result of its IN command
    u_host.in_transaction(6, 0, result, data);
    wait_command(KIND_IN, target, start, 200_000.0, in_command);
    check({label, ": IN NAKed and forwarded"}, (result == ANSWER_NAK) && (in_command >= 0), answer_name(result));
    if (in_command < 0) begin
      return;
    end
    in_header = forward_log[in_command][17:0];
    #(20_000.0);

    // Take the bus so that the SETUP token starts now, and time the result from it. The SETUP retries of
    // a host are left out, since the result has to be due before the first answer ends.
    u_host.acquire();
    token = $realtime;
    far_answer(in_header, KIND_DATA1, dropped, token + delay_us * 1000.0);
    u_host.busy = 1'b0;
    u_host.out_transaction(PID_SETUP, 6, 0, PID_DATA0, setup, result);
    data_end = u_host.line.sent_eop_end;
    u_host.toggle[6 * 16] = 1'b1;
    check({label, ": SETUP acknowledged"}, result == ANSWER_ACK, answer_name(result));
    wait_result({1'b0, KIND_DATA1, in_header[13:0]}, token, delay_us * 1000.0 + 50_000.0, arrival);
    check({label, ": result after the SETUP data"}, (arrival > data_end),
          $sformatf("%0.1f us after the token, %0.1f us after the data", (arrival - token) / 1000.0,
                    (arrival - data_end) / 1000.0));
    if (arrival == 0.0) begin
      return;
    end

    // Collect the commands of 2.2 ms after the result, which covers a repeat
    wait_until(arrival + 2_200_000.0);
    next = -1;
    repeats = 0;
    for (int i = in_command + 1; i < forward_log.size(); i++) begin
      if (forward_log[i][18] || (forward_log[i][17:14] == 4'd1)) begin
        continue;
      end
      if (forward_log[i][17:0] == in_header) begin
        repeats += (forward_log_time[i] > arrival);
      end else begin
        next = i;
        break;
      end
    end
    check({label, ": IN command ended by its result"}, repeats == 0, $sformatf("%0d repeats", repeats));
    check({label, ": SETUP sent as the next command"}, (next >= 0) && (forward_log[next][17:14] == KIND_SETUP)
          && (forward_log[next][10:0] == target) && (forward_log_time[next] > arrival)
          && (command_bytes(next) == packet_bytes(setup)),
          (next >= 0) ? $sformatf("header %05x at %0.1f us after the result", forward_log[next],
                                  (forward_log_time[next] - arrival) / 1000.0) : "none");

    // Run the data stage of the new transfer
    far_hold_valid = 1'b0;
    far_in_target = target;
    far_in_data = fresh;
    far_in_valid = 1'b1;
    got_fresh = 1'b0;
    got_dropped = 1'b0;
    answers = "";
    for (int poll = 0; (poll < 8) && !got_fresh && !got_dropped; poll++) begin
      u_host.in_transaction(6, 0, result, data);
      answers = {answers, (poll > 0) ? ", " : "", answer_name(result)};
      got_fresh = (result == ANSWER_DATA) && (data == fresh);
      got_dropped = (result == ANSWER_DATA) && (data == dropped);
      #(20_000.0);
    end
    check({label, ": host gets new data, not the dropped"}, got_fresh && !got_dropped,
          got_dropped ? {answers, " of the dropped result"} : answers);
  endtask

  // Sweep the result from just after the SETUP's ACK to 500 us
  task automatic case_setup_meets_in();
    real delays[$];
    delays = '{13.0, 37.3, 101.7, 263.9, 500.0};
    foreach (delays[i]) begin
      trial_setup_meets_in(delays[i], i);
    end
  endtask

  initial begin
    bytes_t data;
    bytes_t expected;
    bytes_t nothing;
    logic [63:0] sent[$];
    logic [63:0] received[$];
    bit ok;
    bit connected;
    bit in_order;
    int sofs_before;
    int reports_before;

    passed = 0;
    failed = 0;
    collisions = 0;
    overlaps = 0;
    oe_mismatches = 0;
    messages_forward = 0;
    messages_return = 0;
    messages_lost = 0;
    drops_up = 0;
    drops_down = 0;
    host_k_seen = 0;
    host_k_start = 0.0;
    host_se0_start = 0.0;
    host_resume_from = 0.0;
    host_resume_start = 0.0;
    host_resume_end = 0.0;
    device_k_from = 0.0;
    device_k_start = 0.0;
    device_k_end = 0.0;
    forward_wait = 0;
    return_wait = 0;
    device_attached = 1'b0;
    if (!$value$plusargs("loss=%d", loss_per_mille)) begin
      loss_per_mille = 0;
    end
    targeted = $test$plusargs("targeted");
    directed = $test$plusargs("directed");
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    far = (test_name != "");
    far_in_packet = 1'b0;
    far_session = '0;
    far_last_valid = 1'b0;
    far_kept_valid = 1'b0;
    far_repeats = 0;
    far_halted.delete();
    far_hold_valid = 1'b0;
    far_hold_any = 1'b0;
    far_in_valid = 1'b0;
    result_filter = 0;
    held_valid = 1'b0;
    messages_hidden = 0;
    hiding_data = 1'b0;
    outage_until = 0.0;
    slow_header = '1;
    slow_sendings = 0;
    slow_packet = 1'b0;
    align_armed = 1'b0;
    align_step = ALIGN_OFF;
    align_done = 1'b0;
    forward_packets = 0;
    return_packets = 0;
    forward_word = 0;
    return_word = 0;
    targeted_drops = 0;
    $display("USB forwarding test: EP0 max packet %0d, buffers %0d bytes, %s timers, link loss %0d per mille%s",
             EP0_SIZE, MAX_PACKET, FAST_TIMERS ? "short" : "chip", loss_per_mille,
             targeted ? ", first message of each kind dropped" : "");
    if (far) begin
      $display("Far port answered by the bench, test %s", test_name);
    end

    // Reset both ends
    rst_up_n = 1'b1;
    rst_down_n = !far;
    rst_n = 1'b0;
    #(200.0);
    rst_n = 1'b1;
    #(20_000.0);
    note("ends out of reset");
    check("host end holds SE0 without a device", (host_dp == 1'b0) && (host_dm == 1'b0) && up_dp_oe, "");

    // Attach
    device_attached = !far;
    note(far ? "far port reports a device" : "device attached");
    u_host.wait_connect(20.0e6, connected);
    note("host sees the device");
    check("attach reaches the host", connected, $sformatf("at %0.1f us", $realtime / 1000.0));

    // Upstream port alone against the bench
    if (far) begin
      u_host.sof_enable = 1'b1;
      if (test_name == "out_stall") begin
        case_out_stall();
      end else if (test_name == "setup_meets_in") begin
        case_setup_meets_in();
      end else if (test_name == "out_stall_queue") begin
        case_out_stall_queue();
      end else if (test_name == "out_stall_other_setup") begin
        case_out_stall_other_setup();
      end else if (test_name == "out_stall_two") begin
        case_out_stall_two();
      end else if (test_name == "out_stall_own_setup") begin
        case_out_stall_own_setup();
      end else if (test_name == "out_stall_fifth") begin
        case_out_stall_fifth();
      end else if (test_name == "out_stall_two_devices") begin
        case_out_stall_two_devices();
      end else if (test_name == "out_held") begin
        case_out_held();
      end else begin
        check("known test", 1'b0, test_name);
      end
      $display("link: %0d forward, %0d return, %0d repeats answered from the kept result", messages_forward,
               return_log.size(), far_repeats);
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end

    // Directed link cases instead of the full run
    if (directed) begin
      u_host.sof_enable = 1'b1;
      case_session_wrap();
      case_repeat_data();
      case_repeat_timing();
      case_silence();
      $display("link: %0d forward, %0d return, %0d kept back; drops counted %0d upstream, %0d downstream",
               messages_forward, messages_return, messages_hidden, drops_up, drops_down);
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end

    // Bus reset
    u_host.bus_reset(1.2e6);
    u_host.sof_enable = 1'b1;
    #((RESET_MS + 1) * 1.0e6);
    check("bus reset reaches the device", (u_device.resets == 1) && (u_device.reset_shortest_us >= RESET_MS * 1000.0),
          $sformatf("%0d resets, %0.1f us", u_device.resets, u_device.reset_shortest_us));
    #(1.0e6);

    // Enumeration
    note("get device descriptor");
    u_host.control_read(0, request(8'h80, 8'h06, 16'h0100, 0, 64), EP0_SIZE, 20.0e6, data, ok);
    expected = u_device.device_descriptor();
    check("device descriptor at address 0", ok && (data == expected), hex_string(data));

    note("set address 5");
    u_host.control_write(0, request(8'h00, 8'h05, 5, 0, 0), nothing, 20.0e6, ok);
    #(100_000.0);
    check("set address", ok && (u_device.address == 7'd5), $sformatf("device address %0d", u_device.address));

    note("get configuration descriptor");
    u_host.control_read(5, request(8'h80, 8'h06, 16'h0200, 0, 34), EP0_SIZE, 20.0e6, data, ok);
    expected = u_device.configuration_descriptor();
    check("configuration descriptor at address 5", ok && (data == expected), $sformatf("%0d bytes", data.size()));

    note("set configuration");
    u_host.control_write(5, request(8'h00, 8'h09, 1, 0, 0), nothing, 20.0e6, ok);
    check("set configuration", ok && (u_device.configuration == 8'd1), "");

    note("set report");
    u_host.control_write(5, request(8'h21, 8'h09, 16'h0200, 0, 1), '{8'h05}, 20.0e6, ok);
    #(100_000.0);
    check("control write data reaches the device", ok && (u_device.report_out.size() == 1)
          && (u_device.report_out[0] == 8'h05), "");

    // Interrupt reports behind NAKs
    note("interrupt reports");
    fork
      begin
        for (int i = 0; i < REPORTS; i++) begin
          sent.push_back({8'(i), 8'h00, 8'(i * 3), 8'(8'h04 + i), 32'h0000_0000 + i});
          u_device.reports.push_back(sent[i]);
          #(700_000.0);
        end
      end
      begin
        collect_reports(REPORTS, 60.0e6, received);
      end
    join
    in_order = (received.size() == REPORTS);
    foreach (received[i]) begin
      if ((i < REPORTS) && (received[i] != sent[i])) begin
        in_order = 1'b0;
      end
    end
    check("every report once and in order", in_order,
          $sformatf("%0d of %0d, device NAKs %0d", received.size(), REPORTS, u_device.naks_sent));

    // Suspend and resume from the host
    note("suspend");
    u_host.sof_enable = 1'b0;
    #(6.0e6);
    check("suspend reaches the device", u_device.suspends >= 1, $sformatf("%0d suspends", u_device.suspends));
    note("resume");
    sofs_before = u_device.sofs;
    u_host.resume(3.0e6);
    u_host.sof_enable = 1'b1;
    #((RESUME_MS + 2) * 1.0e6);
    check("resume reaches the device", (u_device.k_seen >= 1) && (u_device.sofs > sofs_before),
          $sformatf("K %0d, SOF %0d after", u_device.k_seen, u_device.sofs - sofs_before));
    check_resume_length("resume");

    // Resume for longer than the port's own K, which must then follow the Resuming state
    note("suspend again");
    u_host.sof_enable = 1'b0;
    #(6.0e6);
    note("long resume");
    sofs_before = u_device.sofs;
    u_host.resume((RESUME_MS + 3) * 1.0e6);
    u_host.sof_enable = 1'b1;
    #(2.0e6);
    check("long resume reaches the device", u_device.sofs > sofs_before,
          $sformatf("SOF %0d after", u_device.sofs - sofs_before));
    check_resume_length("long resume");

    // Remote wakeup from the device
    note("remote wakeup");
    u_host.sof_enable = 1'b0;
    #(6.0e6);
    u_device.line.hold(SYMBOL_K, 2.0e6);
    #((WAKEUP_MS + 1) * 1.0e6);
    check("remote wakeup reaches the host", host_k_seen >= 1, $sformatf("%0d K periods", host_k_seen));
    u_host.resume(3.0e6);
    u_host.sof_enable = 1'b1;
    #((RESUME_MS + 1) * 1.0e6);
    reports_before = u_device.reports_sent;
    received = {};
    sent = {};
    sent.push_back(64'h0000_0000_0000_2A01);
    u_device.reports.push_back(sent[0]);
    collect_reports(1, 20.0e6, received);
    check("reports flow after resume", (received.size() == 1) && (received[0] == sent[0]), "");

    // Timing and bus checks
    check("every IN answered within 16 bit times", (u_host.late_answers == 0) && (u_host.answers > 0),
          $sformatf("%0d answers, longest %0.2f bit times", u_host.answers, u_host.turnaround_max_bits));
    check("upstream transmit jitter", (u_host.line.jitter_single <= 3.5) && (u_host.line.jitter_paired <= 4.0),
          $sformatf("%0.2f ns next, %0.2f ns paired", u_host.line.jitter_single, u_host.line.jitter_paired));
    check("downstream transmit jitter",
          (u_device.line.jitter_single <= 3.5) && (u_device.line.jitter_paired <= 4.0),
          $sformatf("%0.2f ns next, %0.2f ns paired", u_device.line.jitter_single, u_device.line.jitter_paired));
    check("SOF every millisecond", (u_device.sof_gap_min_us > 999.5),
          $sformatf("%0d SOF, gaps %0.2f to %0.2f us", u_device.sofs, u_device.sof_gap_min_us,
                    u_device.sof_gap_max_us));
    check("no bus collision", (collisions == 0) && (oe_mismatches == 0),
          $sformatf("%0d cycles with both ends driving K", overlaps));
    check("no unexpected packet at the device", u_device.unexpected == 0, $sformatf("%0d", u_device.unexpected));

    // Each end reset alone while reports are polled
    for (int side = 1; side >= 0; side--) begin
      note(side ? "downstream end reset alone" : "upstream end reset alone");
      sent = {};
      received = {};
      sent.push_back(64'h0000_0000_0000_3B00 + side);
      u_device.reports.push_back(sent[0]);
      fork
        begin
          collect_reports(1, 2.0e6, received);
        end
        begin
          #(500_000.0);
          reset_end(side);
        end
      join
      enumerate_again(connected, ok);
      check(side ? "downstream reset alone: host sees a detach" : "upstream reset alone: host sees a detach",
            connected, "");
      check(side ? "downstream reset alone: enumeration again" : "upstream reset alone: enumeration again",
            ok && (u_device.address == 7'd5) && (u_device.configuration == 8'd1), "");
      u_device.reports = {};
      sent = {64'h0000_0000_0000_4C00 + side};
      u_device.reports.push_back(sent[0]);
      received = {};
      collect_reports(1, 20.0e6, received);
      check(side ? "downstream reset alone: reports flow" : "upstream reset alone: reports flow",
            (received.size() == 1) && (received[0] == sent[0]), $sformatf("%0d received", received.size()));
    end

    // Detach
    note("device detached");
    device_attached = 1'b0;
    #(1.0e6);
    check("detach reaches the host", (host_se0_start > 0.0) && ($realtime - host_se0_start > 2500.0), "");

    $display("link: %0d forward, %0d return, %0d lost; drops counted %0d upstream, %0d downstream",
             messages_forward, messages_return, messages_lost, drops_up, drops_down);
    if (loss_per_mille > 0) begin
      check("messages were lost and recovered", messages_lost > 0, $sformatf("%0d lost", messages_lost));
    end
    if (targeted) begin
      check("every planned drop happened",
            forward_dropped[1] && forward_dropped[2] && forward_dropped[4] && forward_dropped[5]
            && return_dropped[1] && return_dropped[8] && return_dropped[9] && (return_dropped[12] || return_dropped[13])
            && (targeted_drops >= 10), $sformatf("%0d dropped", targeted_drops));
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Watchdog
  initial begin
    #(400.0e6);
    $display("FAIL  watchdog at %0.1f us", $realtime / 1000.0);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
