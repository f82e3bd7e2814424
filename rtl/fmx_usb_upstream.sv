// USB upstream port (host side)

module fmx_usb_upstream #(
  parameter int PACKET_BYTES = 66,
  parameter int STATE_US = 128,
  parameter int RETRY_US = 2000,
  parameter int SUSPEND_US = 3000,
  parameter int DOWN_MS = 2,
  parameter int SILENCE_MS = 16,
  parameter int WAKEUP_MS = 2,
  parameter int CACHE_AGE_MS = 512,
  parameter int SE0_CYCLES = 295,
  parameter int RESPONSE_CYCLES = 180,
  parameter int HALT_NOTES = 4,
  parameter int HELD_AGE_MS = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        us_tick,
  input  logic        ms_tick,

  // Line levels
  input  logic        line_se0,
  input  logic        line_j,
  input  logic        line_k,

  // Bus receiver
  input  logic        rx_busy,
  input  logic        rx_packet_end,
  input  logic        rx_packet_ok,
  input  logic [3:0]  rx_pid,
  input  logic [6:0]  rx_length,
  input  logic [10:0] rx_token_field,
  output logic        rx_store,

  // Bus transmitter
  output logic        tx_start,
  output logic [1:0]  tx_mode,
  output logic [3:0]  tx_pid,
  output logic [6:0]  tx_length,
  output logic        tx_hold_se0,
  output logic        tx_hold_k,
  input  logic        tx_busy,
  input  logic        tx_done,
  input  logic        tx_drive,

  // Link sender
  output logic        link_state_request,
  output logic [13:0] link_state_field,
  input  logic        link_state_taken,
  output logic        link_packet_request,
  output logic [17:0] link_packet_header,
  output logic [6:0]  link_packet_length,
  output logic        link_packet_zero,
  input  logic        link_packet_taken,
  input  logic        link_busy,

  // Link receiver
  input  logic        link_state_valid,
  input  logic [2:0]  link_state_in,
  input  logic        link_packet_end,
  input  logic [17:0] link_header_in,
  input  logic [6:0]  link_length_in,
  input  logic        link_packet_ok,
  output logic        link_store,

  output logic        drop
);

  // USB PIDs
  localparam logic [3:0] PID_OUT = 4'b0001;
  localparam logic [3:0] PID_IN = 4'b1001;
  localparam logic [3:0] PID_SETUP = 4'b1101;
  localparam logic [3:0] PID_DATA0 = 4'b0011;
  localparam logic [3:0] PID_DATA1 = 4'b1011;
  localparam logic [3:0] PID_ACK = 4'b0010;
  localparam logic [3:0] PID_NAK = 4'b1010;
  localparam logic [3:0] PID_STALL = 4'b1110;

  // Link message kinds
  localparam logic [3:0] KIND_SETUP = 4'd2;
  localparam logic [3:0] KIND_OUT0 = 4'd3;
  localparam logic [3:0] KIND_OUT1 = 4'd4;
  localparam logic [3:0] KIND_IN = 4'd5;
  localparam logic [3:0] KIND_STALL = 4'd10;
  localparam logic [3:0] KIND_SILENT = 4'd11;
  localparam logic [3:0] KIND_DATA0 = 4'd12;
  localparam logic [3:0] KIND_DATA1 = 4'd13;

  // Port states sent to the device side
  localparam logic [2:0] HOST_DOWN = 3'd0;
  localparam logic [2:0] HOST_RUN = 3'd1;
  localparam logic [2:0] HOST_RESET = 3'd2;
  localparam logic [2:0] HOST_SUSPEND = 3'd3;
  localparam logic [2:0] HOST_RESUME = 3'd4;

  // Device states received
  localparam logic [2:0] DEVICE_ATTACHED = 3'd1;
  localparam logic [2:0] DEVICE_WAKEUP = 3'd2;

  localparam logic [1:0] MODE_HANDSHAKE = 2'd0;
  localparam logic [1:0] MODE_DATA = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    DATA_WAIT,
    HANDSHAKE_SENT,
    DATA_SENT,
    ACK_WAIT
  } exchange_t;

  typedef enum logic [1:0] {
    EMPTY,
    REQUESTED,
    FULL
  } cache_t;

  // An OUT sent before the host is answered, and the device's result
  typedef enum logic [1:0] {
    HELD_FREE,
    HELD_WAIT,
    HELD_ACK,
    HELD_STALL
  } held_t;

  // Port and device state
  logic        down;
  logic        down_q;
  logic [6:0]  down_ms;
  logic [2:0]  device_code;
  logic [4:0]  silence_ms;
  logic        device_present;
  logic [2:0]  bus_state;
  logic [8:0]  line_same;
  logic [1:0]  line_code;
  logic [1:0]  line_code_q;
  logic        observe;
  logic        line_steady;
  logic        se0_long;
  logic        k_long;
  logic [11:0] idle_us;
  logic        waking;
  logic        wake_done;
  logic [3:0]  wake_ms;
  logic        flush;
  logic [2:0]  port_code;
  logic [2:0]  sent_code;
  logic [1:0]  sent_session;
  logic [7:0]  state_us;

  // Transactions, commands and the IN cache
  exchange_t   exchange;
  logic        token_setup;
  logic [6:0]  token_addr;
  logic [3:0]  token_endpoint;
  logic        accept_queue;
  logic        accept_store;
  logic [7:0]  wait_cycles;
  logic        inflight_valid;
  logic [3:0]  inflight_kind;
  logic [6:0]  inflight_addr;
  logic [3:0]  inflight_endpoint;
  logic [6:0]  inflight_length;
  logic        inflight_zero;
  logic        inflight_buffer;
  logic        inflight_sent;
  logic        inflight_held;
  logic [10:0] retry_us;
  logic        pending_valid;
  logic [3:0]  pending_kind;
  logic [6:0]  pending_addr;
  logic [3:0]  pending_endpoint;
  logic [6:0]  pending_length;
  logic        pending_zero;
  logic        pending_buffer;
  logic        pending_held;
  logic        sequence_bit;
  logic [1:0]  session;
  cache_t      cache_state;
  logic [3:0]  cache_kind;
  logic [6:0]  cache_addr;
  logic [3:0]  cache_endpoint;
  logic [6:0]  cache_length;
  logic        cache_void;
  logic [9:0]  cache_age_ms;
  logic        want_valid;
  logic [6:0]  want_addr;
  logic [3:0]  want_endpoint;
  held_t       held_state;
  logic [6:0]  held_addr;
  logic [3:0]  held_endpoint;
  logic        held_data1;
  logic [$clog2(HELD_AGE_MS+1)-1:0] held_age_ms;

  // Next-state values of the transaction group
  exchange_t   exchange_next;
  logic        token_setup_next;
  logic [6:0]  token_addr_next;
  logic [3:0]  token_endpoint_next;
  logic        accept_queue_next;
  logic        accept_store_next;
  logic [7:0]  wait_cycles_next;
  logic        inflight_valid_next;
  logic [3:0]  inflight_kind_next;
  logic [6:0]  inflight_addr_next;
  logic [3:0]  inflight_endpoint_next;
  logic [6:0]  inflight_length_next;
  logic        inflight_zero_next;
  logic        inflight_buffer_next;
  logic        inflight_sent_next;
  logic        inflight_held_next;
  logic [10:0] retry_us_next;
  logic        pending_valid_next;
  logic [3:0]  pending_kind_next;
  logic [6:0]  pending_addr_next;
  logic [3:0]  pending_endpoint_next;
  logic [6:0]  pending_length_next;
  logic        pending_zero_next;
  logic        pending_buffer_next;
  logic        pending_held_next;
  logic        sequence_bit_next;
  logic [1:0]  session_next;
  cache_t      cache_state_next;
  logic [3:0]  cache_kind_next;
  logic [6:0]  cache_addr_next;
  logic [3:0]  cache_endpoint_next;
  logic [6:0]  cache_length_next;
  logic        cache_void_next;
  logic [9:0]  cache_age_ms_next;
  logic        want_valid_next;
  logic [6:0]  want_addr_next;
  logic [3:0]  want_endpoint_next;
  held_t       held_state_next;
  logic [6:0]  held_addr_next;
  logic [3:0]  held_endpoint_next;
  logic        held_data1_next;

  logic        new_command;
  logic [3:0]  new_kind;
  logic [6:0]  new_length;
  logic        new_zero;
  logic        new_buffer;
  logic        new_held;
  logic        held_hit;
  logic        held_stale;
  logic        result_match;
  logic        result_done;
  logic        result_done_q;
  logic [6:0]  token_addr_in;
  logic [3:0]  token_endpoint_in;
  logic        token_ok;
  logic        data_ok;
  logic        cache_hit;
  logic        setup_hit;
  logic        halt_hit;
  logic        halt_note;
  logic        halt_clear;

  // Halted OUT endpoints
  logic [HALT_NOTES-1:0]      halt_valid;
  logic [HALT_NOTES-1:0][6:0] halt_addr;
  logic [HALT_NOTES-1:0][3:0] halt_endpoint;
  logic [HALT_NOTES-1:0]      halt_match;
  logic [HALT_NOTES-1:0]      halt_kept;
  logic                       halt_seen;
  logic [$clog2(HALT_NOTES)-1:0] halt_place;
  logic                       halt_lost;
  logic [6:0]                 lost_addr;
  logic                       lost_several;
  logic                       lost_set;
  logic                       lost_cleared;

  // Device side as reported over the link
  assign device_present = enable && (silence_ms != 5'(SILENCE_MS))
                          && ((device_code == DEVICE_ATTACHED) || (device_code == DEVICE_WAKEUP));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      device_code <= '0;
      silence_ms <= 5'(SILENCE_MS);
    end else if (enable && link_state_valid) begin
      device_code <= link_state_in[2:0];
      silence_ms <= '0;
    end else if (ms_tick && (silence_ms != 5'(SILENCE_MS))) begin
      silence_ms <= silence_ms + 5'd1;
    end
  end

  // Hold SE0 while no device is present
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      down <= 1'b1;
      down_q <= 1'b0;
      down_ms <= '0;
    end else begin
      down_q <= down;
      if (down) begin
        if (ms_tick && (down_ms != 7'(DOWN_MS + 1))) begin
          down_ms <= down_ms + 7'd1;
        end
        if (device_present && (down_ms == 7'(DOWN_MS + 1))) begin
          down <= 1'b0;
        end
      end else if (!device_present) begin
        down <= 1'b1;
        down_ms <= '0;
      end
    end
  end

  // Watch the bus while it is not driven
  assign observe = !down && !tx_drive;
  assign line_code = {line_se0, line_k};
  assign line_steady = observe && (line_code == line_code_q) && (line_same >= 9'(SE0_CYCLES));
  assign se0_long = line_steady && line_se0;
  assign k_long = line_steady && line_k;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_code_q <= '0;
      line_same <= '0;
      idle_us <= '0;
    end else begin
      line_code_q <= line_code;
      if (!observe || (line_code != line_code_q)) begin
        line_same <= '0;
      end else if (line_same != 9'h1FF) begin
        line_same <= line_same + 9'd1;
      end
      if (!observe || !line_j || rx_busy) begin
        idle_us <= '0;
      end else if (us_tick && (idle_us != 12'(SUSPEND_US))) begin
        idle_us <= idle_us + 12'd1;
      end
    end
  end

  // Follow reset, suspend and resume of the host's bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_state <= HOST_RUN;
    end else if (down) begin
      bus_state <= HOST_RUN;
    end else begin
      case (bus_state)
        HOST_RUN: begin
          if (se0_long) begin
            bus_state <= HOST_RESET;
          end else if (idle_us == 12'(SUSPEND_US)) begin
            bus_state <= HOST_SUSPEND;
          end
        end
        HOST_RESET: begin
          if (observe && !line_se0) begin
            bus_state <= HOST_RUN;
          end
        end
        HOST_SUSPEND: begin
          if (se0_long) begin
            bus_state <= HOST_RESET;
          end else if (k_long) begin
            bus_state <= HOST_RESUME;
          end else if (rx_packet_end) begin
            bus_state <= HOST_RUN;
          end
        end
        HOST_RESUME: begin
          if (se0_long) begin
            bus_state <= HOST_RESET;
          end else if (observe && line_j) begin
            bus_state <= HOST_RUN;
          end
        end
        default: begin
          bus_state <= HOST_RUN;
        end
      endcase
    end
  end

  // Start over on a bus reset or when the port goes down
  assign flush = (down && !down_q) || (!down && se0_long && (bus_state != HOST_RESET));

  // Pass a remote wakeup to the host once a suspend
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waking <= 1'b0;
      wake_done <= 1'b0;
      wake_ms <= '0;
    end else if (down || (bus_state != HOST_SUSPEND)) begin
      waking <= 1'b0;
      wake_done <= 1'b0;
      wake_ms <= '0;
    end else if (waking) begin
      if (ms_tick) begin
        wake_ms <= wake_ms + 4'd1;
      end
      if (wake_ms == 4'(WAKEUP_MS + 1)) begin
        waking <= 1'b0;
      end
    end else if (!wake_done && (device_code == DEVICE_WAKEUP) && !tx_busy) begin
      waking <= 1'b1;
      wake_done <= 1'b1;
    end
  end

  assign tx_hold_se0 = down && enable;
  assign tx_hold_k = waking;

  // Report the port state
  assign port_code = down ? HOST_DOWN : bus_state;
  assign link_state_field = {9'd0, session, port_code};
  assign link_state_request = enable && ((port_code != sent_code) || (session != sent_session)
                                         || (state_us == 8'(STATE_US)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_code <= HOST_DOWN;
      sent_session <= '0;
      state_us <= '0;
    end else if (link_state_taken) begin
      sent_code <= port_code;
      sent_session <= session;
      state_us <= '0;
    end else if (us_tick && (state_us != 8'(STATE_US))) begin
      state_us <= state_us + 8'd1;
    end
  end

  // Bus packet fields
  assign token_addr_in = rx_token_field[6:0];
  assign token_endpoint_in = rx_token_field[10:7];
  assign token_ok = enable && rx_packet_end && rx_packet_ok && !down;
  assign data_ok = token_ok && ((rx_pid == PID_DATA0) || (rx_pid == PID_DATA1));
  assign cache_hit = (cache_addr == token_addr_in) && (cache_endpoint == token_endpoint_in);
  assign setup_hit = (cache_addr == token_addr) && (cache_endpoint == token_endpoint);

  // OUT endpoints that the device has halted
  always_comb begin
    for (int note = 0; note < HALT_NOTES; note++) begin
      halt_match[note] = halt_valid[note] && (halt_addr[note] == token_addr)
                         && (halt_endpoint[note] == token_endpoint);
    end
  end

  assign halt_hit = |halt_match;

  // The OUT held for the host's retry: same address, endpoint and toggle
  assign held_hit = (held_addr == token_addr) && (held_endpoint == token_endpoint)
                    && (held_data1 == (rx_pid == PID_DATA1));

  // An answer that the host has not fetched gives way to the next OUT to hold. A retry after that is sent again,
  // and the device discards a copy whose data PID it has already taken.
  assign held_stale = (held_age_ms == $bits(held_age_ms)'(HELD_AGE_MS));

  // Result from the device side for the command in flight
  assign result_match = enable && link_packet_end && link_header_in[17] && inflight_valid && inflight_sent
                        && (link_header_in[13:12] == session) && (link_header_in[11] == sequence_bit)
                        && (link_header_in[10:4] == inflight_addr) && (link_header_in[3:0] == inflight_endpoint);

  always_comb begin
    exchange_next = exchange;
    token_setup_next = token_setup;
    token_addr_next = token_addr;
    token_endpoint_next = token_endpoint;
    accept_queue_next = accept_queue;
    accept_store_next = accept_store;
    wait_cycles_next = wait_cycles;
    inflight_valid_next = inflight_valid;
    inflight_kind_next = inflight_kind;
    inflight_addr_next = inflight_addr;
    inflight_endpoint_next = inflight_endpoint;
    inflight_length_next = inflight_length;
    inflight_zero_next = inflight_zero;
    inflight_buffer_next = inflight_buffer;
    inflight_sent_next = inflight_sent;
    inflight_held_next = inflight_held;
    retry_us_next = retry_us;
    pending_valid_next = pending_valid;
    pending_kind_next = pending_kind;
    pending_addr_next = pending_addr;
    pending_endpoint_next = pending_endpoint;
    pending_length_next = pending_length;
    pending_zero_next = pending_zero;
    pending_buffer_next = pending_buffer;
    pending_held_next = pending_held;
    sequence_bit_next = sequence_bit;
    session_next = session;
    cache_state_next = cache_state;
    cache_kind_next = cache_kind;
    cache_addr_next = cache_addr;
    cache_endpoint_next = cache_endpoint;
    cache_length_next = cache_length;
    cache_void_next = cache_void;
    cache_age_ms_next = cache_age_ms;
    want_valid_next = want_valid;
    want_addr_next = want_addr;
    want_endpoint_next = want_endpoint;
    held_state_next = held_state;
    held_addr_next = held_addr;
    held_endpoint_next = held_endpoint;
    held_data1_next = held_data1;
    tx_start = 1'b0;
    tx_mode = MODE_HANDSHAKE;
    tx_pid = PID_NAK;
    tx_length = cache_length;
    new_command = 1'b0;
    new_kind = KIND_SETUP;
    new_length = rx_length;
    new_zero = 1'b0;
    new_buffer = 1'b1;
    new_held = 1'b0;
    result_done = 1'b0;
    drop = 1'b0;
    halt_note = 1'b0;
    halt_clear = 1'b0;

    if (flush) begin
      // Drop everything and open a new session
      exchange_next = IDLE;
      inflight_valid_next = 1'b0;
      pending_valid_next = 1'b0;
      cache_state_next = EMPTY;
      want_valid_next = 1'b0;
      held_state_next = HELD_FREE;
      sequence_bit_next = 1'b0;
      session_next = session + 2'd1;
    end else begin
      // Take the result of the command in flight
      if (result_match) begin
        result_done = 1'b1;
        if (inflight_kind == KIND_IN) begin
          case (link_header_in[17:14])
            KIND_DATA0, KIND_DATA1: begin
              // Data after a SETUP are not stored and so never reported good, but they still end the IN.
              if (cache_void) begin
                cache_state_next = EMPTY;
              end else if (!link_packet_ok) begin
                result_done = 1'b0;
              end else begin
                cache_state_next = FULL;
                cache_kind_next = link_header_in[17:14];
                cache_length_next = link_length_in;
              end
            end
            KIND_STALL, KIND_SILENT: begin
              cache_state_next = cache_void ? EMPTY : FULL;
              cache_kind_next = link_header_in[17:14];
            end
            default: begin
              cache_state_next = EMPTY;
            end
          endcase
        end else if (link_header_in[17:14] == KIND_SILENT) begin
          // A held OUT was never acknowledged, so the host's retry is sent again and nothing is lost
          if (inflight_held) begin
            held_state_next = HELD_FREE;
          end else begin
            drop = 1'b1;
          end
        end else if (link_header_in[17:14] == KIND_STALL) begin
          // Skip the note when a SETUP to the same device waits behind the OUT, since that SETUP can be the
          // request that clears the halt
          halt_note = !(pending_valid && (pending_kind == KIND_SETUP) && (pending_addr == inflight_addr));
          if (inflight_held) begin
            held_state_next = halt_note ? HELD_STALL : HELD_FREE;
          end
        end else if (inflight_held) begin
          held_state_next = HELD_ACK;
        end
      end

      // Move the queue on
      if (result_done) begin
        sequence_bit_next = !sequence_bit;
        inflight_valid_next = pending_valid;
        inflight_kind_next = pending_kind;
        inflight_addr_next = pending_addr;
        inflight_endpoint_next = pending_endpoint;
        inflight_length_next = pending_length;
        inflight_zero_next = pending_zero;
        inflight_buffer_next = pending_buffer;
        inflight_held_next = pending_held;
        inflight_sent_next = 1'b0;
        pending_valid_next = 1'b0;
      end

      // Answer the host
      case (exchange)
        IDLE: begin
          if (token_ok && ((rx_pid == PID_SETUP) || (rx_pid == PID_OUT))) begin
            exchange_next = DATA_WAIT;
            token_setup_next = (rx_pid == PID_SETUP);
            token_addr_next = token_addr_in;
            token_endpoint_next = token_endpoint_in;
            accept_queue_next = !pending_valid_next;
            accept_store_next = !((inflight_valid_next && inflight_buffer_next)
                                  || (pending_valid_next && pending_buffer_next))
                                && !link_busy && !link_packet_request;
            wait_cycles_next = '0;
          end else if (token_ok && (rx_pid == PID_IN)) begin
            if ((cache_state == FULL) && cache_hit) begin
              if ((cache_kind == KIND_DATA0) || (cache_kind == KIND_DATA1)) begin
                tx_start = 1'b1;
                tx_mode = MODE_DATA;
                tx_pid = (cache_kind == KIND_DATA1) ? PID_DATA1 : PID_DATA0;
                exchange_next = DATA_SENT;
              end else if (cache_kind == KIND_STALL) begin
                tx_start = 1'b1;
                tx_pid = PID_STALL;
                cache_state_next = EMPTY;
                exchange_next = HANDSHAKE_SENT;
              end else begin
                cache_state_next = EMPTY;
              end
            end else begin
              tx_start = 1'b1;
              tx_pid = PID_NAK;
              exchange_next = HANDSHAKE_SENT;
              if (!want_valid && !((cache_state != EMPTY) && cache_hit)) begin
                want_valid_next = 1'b1;
                want_addr_next = token_addr_in;
                want_endpoint_next = token_endpoint_in;
              end
            end
          end
        end

        DATA_WAIT: begin
          wait_cycles_next = wait_cycles + 8'd1;
          if (rx_packet_end) begin
            exchange_next = IDLE;
            if (data_ok && token_setup) begin
              // A device never refuses SETUP, so stay silent and let the host retry.
              if ((rx_pid == PID_DATA0) && (rx_length == 7'd10) && accept_queue && accept_store) begin
                tx_start = 1'b1;
                tx_pid = PID_ACK;
                exchange_next = HANDSHAKE_SENT;
                new_command = 1'b1;
                new_kind = KIND_SETUP;
                if ((cache_state_next == FULL) && setup_hit) begin
                  cache_state_next = EMPTY;
                end
                if ((cache_state_next == REQUESTED) && setup_hit) begin
                  cache_void_next = 1'b1;
                end
                if ((want_addr == token_addr) && (want_endpoint == token_endpoint)) begin
                  want_valid_next = 1'b0;
                end

                halt_clear = 1'b1;
                if ((held_state_next == HELD_STALL) && (held_addr == token_addr)) begin
                  held_state_next = HELD_FREE;
                end
              end
            end else if (data_ok && (rx_length <= 7'(PACKET_BYTES))) begin
              tx_start = 1'b1;
              exchange_next = HANDSHAKE_SENT;
              new_kind = (rx_pid == PID_DATA1) ? KIND_OUT1 : KIND_OUT0;
              if (halt_hit) begin
                tx_pid = PID_STALL;
              end else if (held_hit && (held_state == HELD_ACK)) begin
                // The device took the data of the held OUT
                tx_pid = PID_ACK;
                held_state_next = HELD_FREE;
              end else if (held_hit && (held_state == HELD_STALL)) begin
                tx_pid = PID_STALL;
                held_state_next = HELD_FREE;
              end else if (halt_lost || (held_state == HELD_WAIT)) begin
                // A halt may stand that no note holds: NAK, and send the OUT to learn the device's answer
                tx_pid = PID_NAK;
                if (((held_state == HELD_FREE) || held_stale) && accept_queue
                    && ((rx_length == 7'd2) || accept_store)) begin
                  new_command = 1'b1;
                  new_zero = (rx_length == 7'd2);
                  new_buffer = (rx_length != 7'd2);
                  new_held = 1'b1;
                  held_state_next = HELD_WAIT;
                  held_addr_next = token_addr;
                  held_endpoint_next = token_endpoint;
                  held_data1_next = (rx_pid == PID_DATA1);
                end
              end else if ((rx_length == 7'd2) && accept_queue) begin
                tx_pid = PID_ACK;
                new_command = 1'b1;
                new_zero = 1'b1;
                new_buffer = 1'b0;
              end else if (accept_queue && accept_store) begin
                tx_pid = PID_ACK;
                new_command = 1'b1;
              end else begin
                tx_pid = PID_NAK;
              end
            end
          end else if (!rx_busy && (wait_cycles >= 8'(RESPONSE_CYCLES))) begin
            exchange_next = IDLE;
          end
        end

        DATA_SENT: begin
          if (tx_done) begin
            exchange_next = ACK_WAIT;
            wait_cycles_next = '0;
          end
        end

        ACK_WAIT: begin
          wait_cycles_next = wait_cycles + 8'd1;
          if (rx_packet_end) begin
            exchange_next = IDLE;
            if (token_ok && (rx_pid == PID_ACK) && (cache_state_next == FULL)) begin
              // Ask again at once for interrupt endpoints, so data waits for the next poll.
              cache_state_next = EMPTY;
              if ((cache_endpoint != 4'd0) && !want_valid_next) begin
                want_valid_next = 1'b1;
                want_addr_next = cache_addr;
                want_endpoint_next = cache_endpoint;
              end
            end
          end else if (!rx_busy && (wait_cycles >= 8'(RESPONSE_CYCLES))) begin
            exchange_next = IDLE;
          end
        end

        HANDSHAKE_SENT: begin
          if (tx_done) begin
            exchange_next = IDLE;
          end
        end

        default: begin
          exchange_next = IDLE;
        end
      endcase

      // Queue a command from the host
      if (new_command) begin
        if (!inflight_valid_next) begin
          inflight_valid_next = 1'b1;
          inflight_kind_next = new_kind;
          inflight_addr_next = token_addr;
          inflight_endpoint_next = token_endpoint;
          inflight_length_next = new_length;
          inflight_zero_next = new_zero;
          inflight_buffer_next = new_buffer;
          inflight_held_next = new_held;
          inflight_sent_next = 1'b0;
        end else begin
          pending_valid_next = 1'b1;
          pending_kind_next = new_kind;
          pending_addr_next = token_addr;
          pending_endpoint_next = token_endpoint;
          pending_length_next = new_length;
          pending_zero_next = new_zero;
          pending_buffer_next = new_buffer;
          pending_held_next = new_held;
        end
      end

      // Ask the device side for IN data
      if (!inflight_valid_next && !pending_valid_next && (cache_state_next == EMPTY) && want_valid_next
          && (bus_state == HOST_RUN) && !down) begin
        inflight_valid_next = 1'b1;
        inflight_kind_next = KIND_IN;
        inflight_addr_next = want_addr_next;
        inflight_endpoint_next = want_endpoint_next;
        inflight_length_next = '0;
        inflight_zero_next = 1'b0;
        inflight_buffer_next = 1'b0;
        inflight_held_next = 1'b0;
        inflight_sent_next = 1'b0;
        cache_state_next = REQUESTED;
        cache_addr_next = want_addr_next;
        cache_endpoint_next = want_endpoint_next;
        cache_void_next = 1'b0;
        want_valid_next = 1'b0;
      end

      // Let data that nobody polls give way
      if ((cache_state == FULL) && (cache_state_next == FULL) && want_valid
          && (cache_age_ms == 10'(CACHE_AGE_MS))) begin
        cache_state_next = EMPTY;
        drop = 1'b1;
      end

      // Resend when the result is late
      if (link_packet_taken && inflight_valid && !result_done && !result_done_q) begin
        inflight_sent_next = 1'b1;
        retry_us_next = '0;
      end else if (us_tick && (retry_us != 11'(RETRY_US))) begin
        retry_us_next = retry_us + 11'd1;
      end
    end

    // Age of cached data
    if (cache_state_next != FULL) begin
      cache_age_ms_next = '0;
    end else if (ms_tick && (cache_age_ms != 10'(CACHE_AGE_MS))) begin
      cache_age_ms_next = cache_age_ms + 10'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_done_q <= 1'b0;
    end else begin
      result_done_q <= result_done;
    end
  end

  // Age of a held answer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_age_ms <= '0;
    end else if ((held_state_next != held_state) || (held_state_next == HELD_FREE)
                 || (held_state_next == HELD_WAIT)) begin
      held_age_ms <= '0;
    end else if (ms_tick && !held_stale) begin
      held_age_ms <= held_age_ms + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exchange <= IDLE;
      token_setup <= 1'b0;
      token_addr <= '0;
      token_endpoint <= '0;
      accept_queue <= 1'b0;
      accept_store <= 1'b0;
      wait_cycles <= '0;
      inflight_valid <= 1'b0;
      inflight_kind <= '0;
      inflight_addr <= '0;
      inflight_endpoint <= '0;
      inflight_length <= '0;
      inflight_zero <= 1'b0;
      inflight_buffer <= 1'b0;
      inflight_sent <= 1'b0;
      inflight_held <= 1'b0;
      retry_us <= '0;
      pending_valid <= 1'b0;
      pending_kind <= '0;
      pending_addr <= '0;
      pending_endpoint <= '0;
      pending_length <= '0;
      pending_zero <= 1'b0;
      pending_buffer <= 1'b0;
      pending_held <= 1'b0;
      sequence_bit <= 1'b0;
      session <= '0;
      cache_state <= EMPTY;
      cache_kind <= '0;
      cache_addr <= '0;
      cache_endpoint <= '0;
      cache_length <= '0;
      cache_void <= 1'b0;
      cache_age_ms <= '0;
      want_valid <= 1'b0;
      want_addr <= '0;
      want_endpoint <= '0;
      held_state <= HELD_FREE;
      held_addr <= '0;
      held_endpoint <= '0;
      held_data1 <= 1'b0;
    end else begin
      exchange <= exchange_next;
      token_setup <= token_setup_next;
      token_addr <= token_addr_next;
      token_endpoint <= token_endpoint_next;
      accept_queue <= accept_queue_next;
      accept_store <= accept_store_next;
      wait_cycles <= wait_cycles_next;
      inflight_valid <= inflight_valid_next;
      inflight_kind <= inflight_kind_next;
      inflight_addr <= inflight_addr_next;
      inflight_endpoint <= inflight_endpoint_next;
      inflight_length <= inflight_length_next;
      inflight_zero <= inflight_zero_next;
      inflight_buffer <= inflight_buffer_next;
      inflight_sent <= inflight_sent_next;
      inflight_held <= inflight_held_next;
      retry_us <= retry_us_next;
      pending_valid <= pending_valid_next;
      pending_kind <= pending_kind_next;
      pending_addr <= pending_addr_next;
      pending_endpoint <= pending_endpoint_next;
      pending_length <= pending_length_next;
      pending_zero <= pending_zero_next;
      pending_buffer <= pending_buffer_next;
      pending_held <= pending_held_next;
      sequence_bit <= sequence_bit_next;
      session <= session_next;
      cache_state <= cache_state_next;
      cache_kind <= cache_kind_next;
      cache_addr <= cache_addr_next;
      cache_endpoint <= cache_endpoint_next;
      cache_length <= cache_length_next;
      cache_void <= cache_void_next;
      cache_age_ms <= cache_age_ms_next;
      want_valid <= want_valid_next;
      want_addr <= want_addr_next;
      want_endpoint <= want_endpoint_next;
      held_state <= held_state_next;
      held_addr <= held_addr_next;
      held_endpoint <= held_endpoint_next;
      held_data1 <= held_data1_next;
    end
  end

  // Keep the halt notes. A SETUP ends the notes of its device, and it wins over the result of an OUT that
  // arrives with it, because the port took it after that OUT. A note goes to a free place. With none free the
  // halt is lost: every OUT without a note is then held until the device has answered it (above), until a SETUP
  // to the device of the lost halts, if they are all of one device, or a bus reset or Down state.
  always_comb begin
    halt_kept = halt_valid;
    halt_seen = 1'b0;
    for (int note = 0; note < HALT_NOTES; note++) begin
      if (halt_clear && (halt_addr[note] == token_addr)) begin
        halt_kept[note] = 1'b0;
      end
      if (halt_valid[note] && (halt_addr[note] == inflight_addr) && (halt_endpoint[note] == inflight_endpoint)) begin
        halt_seen = 1'b1;
      end
    end

    halt_place = '0;
    for (int note = HALT_NOTES - 1; note >= 0; note--) begin
      if (!halt_kept[note]) begin
        halt_place = $clog2(HALT_NOTES)'(note);
      end
    end
  end

  assign lost_set = halt_note && !halt_seen && !(halt_clear && (token_addr == inflight_addr)) && (&halt_kept);
  assign lost_cleared = halt_clear && halt_lost && !lost_several && (token_addr == lost_addr);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      halt_valid <= '0;
      halt_addr <= '0;
      halt_endpoint <= '0;
      halt_lost <= 1'b0;
      lost_addr <= '0;
      lost_several <= 1'b0;
    end else if (flush) begin
      halt_valid <= '0;
      halt_lost <= 1'b0;
      lost_several <= 1'b0;
    end else begin
      halt_valid <= halt_kept;
      if (halt_note && !halt_seen && !(halt_clear && (token_addr == inflight_addr)) && !(&halt_kept)) begin
        halt_valid[halt_place] <= 1'b1;
        halt_addr[halt_place] <= inflight_addr;
        halt_endpoint[halt_place] <= inflight_endpoint;
      end
      if (lost_set) begin
        if (!halt_lost || lost_cleared) begin
          halt_lost <= 1'b1;
          lost_addr <= inflight_addr;
          lost_several <= 1'b0;
        end else if (lost_addr != inflight_addr) begin
          lost_several <= 1'b1;
        end
      end else if (lost_cleared) begin
        halt_lost <= 1'b0;
      end
    end
  end

  // Bus data goes to the uplink buffer, link data to the cache
  assign rx_store = (exchange == DATA_WAIT) && accept_queue && accept_store;
  assign link_store = (cache_state == REQUESTED) && !cache_void;

  // Command in flight to the link
  assign link_packet_request = enable && inflight_valid && (!inflight_sent || (retry_us == 11'(RETRY_US)));
  assign link_packet_header = {inflight_kind, session, sequence_bit, inflight_addr, inflight_endpoint};
  assign link_packet_length = (inflight_kind == KIND_IN) ? 7'd0 : inflight_length;
  assign link_packet_zero = inflight_zero;

endmodule
