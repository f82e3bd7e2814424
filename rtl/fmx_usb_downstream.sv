// USB downstream port (device side)

module fmx_usb_downstream #(
  parameter int PACKET_BYTES = 66,
  parameter int STATE_US = 128,
  parameter int FRAME_US = 1000,
  parameter int GUARD_US = 80,
  parameter int RETRY_GAP_US = 10,
  parameter int ATTACH_MS = 4,
  parameter int SILENCE_MS = 16,
  parameter int RESET_MS = 10,
  parameter int RESUME_MS = 20,
  parameter int SE0_CYCLES = 295,
  parameter int RESPONSE_CYCLES = 180,
  parameter int EOP_CYCLES = 157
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
  output logic        rx_store,

  // Bus transmitter
  output logic        tx_start,
  output logic [1:0]  tx_mode,
  output logic [3:0]  tx_pid,
  output logic [10:0] tx_field,
  output logic [6:0]  tx_length,
  output logic        tx_hold_se0,
  output logic        tx_hold_k,
  output logic        tx_hold_j,
  input  logic        tx_done,
  input  logic        tx_drive,

  // Link sender
  output logic        link_state_request,
  output logic [13:0] link_state_field,
  input  logic        link_state_taken,
  output logic        link_packet_request,
  output logic [17:0] link_packet_header,
  output logic [6:0]  link_packet_length,
  input  logic        link_packet_taken,
  input  logic        link_busy,

  // Link receiver
  input  logic        link_state_valid,
  input  logic [4:0]  link_state_in,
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
  localparam logic [3:0] PID_SOF = 4'b0101;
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
  localparam logic [3:0] KIND_ACK = 4'd8;
  localparam logic [3:0] KIND_NAK = 4'd9;
  localparam logic [3:0] KIND_STALL = 4'd10;
  localparam logic [3:0] KIND_SILENT = 4'd11;
  localparam logic [3:0] KIND_DATA0 = 4'd12;
  localparam logic [3:0] KIND_DATA1 = 4'd13;

  // Host states received
  localparam logic [2:0] HOST_DOWN = 3'd0;
  localparam logic [2:0] HOST_RESET = 3'd2;
  localparam logic [2:0] HOST_SUSPEND = 3'd3;
  localparam logic [2:0] HOST_RESUME = 3'd4;

  // Device states sent to the host side
  localparam logic [2:0] DEVICE_DETACHED = 3'd0;
  localparam logic [2:0] DEVICE_ATTACHED = 3'd1;
  localparam logic [2:0] DEVICE_WAKEUP = 3'd2;

  localparam logic [1:0] MODE_HANDSHAKE = 2'd0;
  localparam logic [1:0] MODE_TOKEN = 2'd1;
  localparam logic [1:0] MODE_DATA = 2'd2;

  typedef enum logic [2:0] {
    OFF,
    BUS_RESET,
    RUN,
    SUSPENDED,
    RESUMING,
    RESUME_END
  } mode_t;

  typedef enum logic [2:0] {
    IDLE,
    SOF_SENT,
    TOKEN_SENT,
    DATA_SENT,
    RESPONSE_WAIT,
    ACK_SENT
  } exchange_t;

  typedef enum logic [1:0] {
    NONE,
    READY,
    ACTIVE,
    RESULT
  } command_t;

  // Device presence
  logic        attached;
  logic [6:0]  attach_ms;
  logic        observe;
  logic [1:0]  line_code;
  logic [1:0]  line_code_q;
  logic [8:0]  line_same;
  logic        line_steady;

  // Host side as reported over the link
  logic [2:0]  host_code;
  logic [4:0]  silence_ms;
  logic        host_down;

  // Bus mode and frames
  mode_t       mode;
  logic [4:0]  mode_ms;
  logic [7:0]  end_cycles;
  logic        wake;
  logic        wake_pending;
  logic [9:0]  frame_us;
  logic [10:0] frame_number;
  logic        sof_due;
  logic        guard_ok;
  logic        gap_done;
  logic [3:0]  gap_us;
  logic [2:0]  device_code;
  logic [2:0]  sent_code;
  logic [7:0]  state_us;

  // Command and transaction
  command_t    command;
  logic [3:0]  command_kind;
  logic [6:0]  command_addr;
  logic [3:0]  command_endpoint;
  logic [6:0]  command_length;
  logic        command_sequence;
  logic [1:0]  command_session;
  logic        history;
  logic [3:0]  result_kind;
  logic [6:0]  result_length;
  logic        result_send;
  exchange_t   exchange;
  logic [1:0]  errors;
  logic [12:0] wait_cycles;
  logic        command_in;
  logic        command_new;
  logic        command_valid;
  logic        link_command;
  logic        response_ok;
  logic        response_data;
  logic        session_changed;
  logic        response_timeout;
  logic        finish;
  logic [3:0]  finish_kind;
  logic        retry;
  logic        failure;

  // Watch the bus while it is not driven
  assign observe = enable && !tx_drive;
  assign line_code = {line_se0, line_k};
  assign line_steady = observe && (line_code == line_code_q) && (line_same >= 9'(SE0_CYCLES));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_code_q <= '0;
      line_same <= '0;
    end else begin
      line_code_q <= line_code;
      if (!observe || (line_code != line_code_q)) begin
        line_same <= '0;
      end else if (line_same != 9'h1FF) begin
        line_same <= line_same + 9'd1;
      end
    end
  end

  // Debounce attach, see detach at once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      attached <= 1'b0;
      attach_ms <= '0;
    end else if (!attached) begin
      if (observe && !line_j) begin
        attach_ms <= '0;
      end else if (observe && ms_tick && (attach_ms != 7'(ATTACH_MS + 1))) begin
        attach_ms <= attach_ms + 7'd1;
      end
      if (attach_ms == 7'(ATTACH_MS + 1)) begin
        attached <= 1'b1;
      end
    end else if (line_steady && line_se0) begin
      attached <= 1'b0;
      attach_ms <= '0;
    end
  end

  // Host side state
  assign host_down = (silence_ms == 5'(SILENCE_MS)) || (host_code == HOST_DOWN);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_code <= HOST_DOWN;
      silence_ms <= 5'(SILENCE_MS);
    end else if (enable && link_state_valid) begin
      host_code <= link_state_in[2:0];
      silence_ms <= '0;
    end else if (ms_tick && (silence_ms != 5'(SILENCE_MS))) begin
      silence_ms <= silence_ms + 5'd1;
    end
  end

  // Follow the host's bus, between transactions only
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= OFF;
      mode_ms <= '0;
      end_cycles <= '0;
      wake <= 1'b0;
      wake_pending <= 1'b0;
    end else begin
      if (ms_tick && (mode_ms != 5'h1F)) begin
        mode_ms <= mode_ms + 5'd1;
      end
      if (wake_pending && ((host_code != HOST_SUSPEND) || (mode_ms >= 5'(RESUME_MS)))) begin
        wake_pending <= 1'b0;
      end
      if (exchange == IDLE) begin
        if (!attached || host_down) begin
          mode <= OFF;
          wake_pending <= 1'b0;
        end else begin
          case (mode)
            OFF: begin
              mode_ms <= '0;
              if (host_code == HOST_RESET) begin
                mode <= BUS_RESET;
              end else if (host_code == HOST_SUSPEND) begin
                mode <= SUSPENDED;
              end else begin
                mode <= RUN;
              end
            end
            RUN: begin
              if (host_code == HOST_RESET) begin
                mode <= BUS_RESET;
                mode_ms <= '0;
              end else if ((host_code == HOST_SUSPEND) && !wake_pending) begin
                mode <= SUSPENDED;
              end
            end
            BUS_RESET: begin
              if ((mode_ms > 5'(RESET_MS)) && (host_code != HOST_RESET)) begin
                mode <= (host_code == HOST_SUSPEND) ? SUSPENDED : RUN;
                mode_ms <= '0;
              end
            end
            SUSPENDED: begin
              mode_ms <= '0;
              wake <= 1'b0;
              if (host_code == HOST_RESET) begin
                mode <= BUS_RESET;
              end else if (host_code != HOST_SUSPEND) begin
                mode <= RESUMING;
              end else if (line_steady && line_k) begin
                mode <= RESUMING;
                wake <= 1'b1;
              end
            end
            RESUMING: begin
              if (host_code == HOST_RESET) begin
                mode <= BUS_RESET;
                mode_ms <= '0;
              end else if ((mode_ms > 5'(RESUME_MS)) && (wake || (host_code != HOST_RESUME))) begin
                mode <= RESUME_END;
                end_cycles <= '0;
              end
            end
            RESUME_END: begin
              end_cycles <= end_cycles + 8'd1;
              if (end_cycles == 8'(EOP_CYCLES + 10)) begin
                mode <= RUN;
                mode_ms <= '0;
                wake_pending <= wake;
              end
            end
            default: begin
              mode <= OFF;
            end
          endcase
        end
      end
    end
  end

  // Reset is SE0, resume is K ended by a low-speed EOP
  assign tx_hold_se0 = enable && ((mode == BUS_RESET) || ((mode == RESUME_END) && (end_cycles < 8'(EOP_CYCLES))));
  assign tx_hold_k = enable && (mode == RESUMING);
  assign tx_hold_j = enable && (mode == RESUME_END) && (end_cycles >= 8'(EOP_CYCLES));

  // Frame timer, first frame on the first tick in RUN
  assign guard_ok = (frame_us < 10'(FRAME_US - GUARD_US));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_us <= 10'(FRAME_US - 1);
    end else if (mode != RUN) begin
      frame_us <= 10'(FRAME_US - 1);
    end else if (us_tick) begin
      frame_us <= (frame_us == 10'(FRAME_US - 1)) ? 10'd0 : frame_us + 10'd1;
    end
  end

  // Wait a little before each retry
  assign gap_done = (gap_us == 4'(RETRY_GAP_US));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_us <= 4'(RETRY_GAP_US);
    end else if (retry) begin
      gap_us <= '0;
    end else if (us_tick && !gap_done) begin
      gap_us <= gap_us + 4'd1;
    end
  end

  // Report the device state
  assign device_code = !attached ? DEVICE_DETACHED : ((mode == RESUMING) && wake) ? DEVICE_WAKEUP : DEVICE_ATTACHED;
  assign link_state_field = {11'd0, device_code};
  assign link_state_request = enable && ((device_code != sent_code) || (state_us == 8'(STATE_US)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_code <= DEVICE_DETACHED;
      state_us <= '0;
    end else if (link_state_taken) begin
      sent_code <= device_code;
      state_us <= '0;
    end else if (us_tick && (state_us != 8'(STATE_US))) begin
      state_us <= state_us + 8'd1;
    end
  end

  // Commands from the host side
  assign link_command = enable && link_packet_end && !link_header_in[17];
  assign session_changed = enable && link_state_valid && (link_state_in[4:3] != command_session);
  assign command_new = !history || (link_header_in[13:12] != command_session)
                       || (link_header_in[11] != command_sequence);

  always_comb begin
    case (link_header_in[17:14])
      KIND_SETUP: command_valid = link_packet_ok && (link_length_in == 7'd10);
      KIND_OUT0, KIND_OUT1: begin
        command_valid = link_packet_ok && (link_length_in >= 7'd2) && (link_length_in <= 7'(PACKET_BYTES));
      end
      KIND_IN: command_valid = 1'b1;
      default: command_valid = 1'b0;
    endcase
  end

  // Outcome of a bus transaction
  assign command_in = (command_kind == KIND_IN);
  assign response_ok = rx_packet_end && rx_packet_ok;
  assign response_data = response_ok && ((rx_pid == PID_DATA0) || (rx_pid == PID_DATA1))
                         && (rx_length <= 7'(PACKET_BYTES));
  assign response_timeout = (!rx_busy && (wait_cycles >= 13'(RESPONSE_CYCLES))) || (wait_cycles == 13'h1FFF);

  always_comb begin
    finish = 1'b0;
    finish_kind = KIND_SILENT;
    retry = 1'b0;
    failure = 1'b0;
    if ((exchange == RESPONSE_WAIT) && rx_packet_end) begin
      if (command_in) begin
        if (response_data) begin
          finish = 1'b0;
        end else if (response_ok && (rx_pid == PID_NAK)) begin
          finish = 1'b1;
          finish_kind = KIND_NAK;
        end else if (response_ok && (rx_pid == PID_STALL)) begin
          finish = 1'b1;
          finish_kind = KIND_STALL;
        end else begin
          failure = 1'b1;
        end
      end else begin
        if (response_ok && (rx_pid == PID_ACK)) begin
          finish = 1'b1;
          finish_kind = KIND_ACK;
        end else if (response_ok && (rx_pid == PID_STALL) && (command_kind != KIND_SETUP)) begin
          finish = 1'b1;
          finish_kind = KIND_STALL;
        end else if (response_ok && (rx_pid == PID_NAK) && (command_kind != KIND_SETUP)) begin
          retry = 1'b1;
        end else begin
          failure = 1'b1;
        end
      end
    end else if ((exchange == RESPONSE_WAIT) && response_timeout) begin
      failure = 1'b1;
    end else if ((exchange == ACK_SENT) && tx_done) begin
      finish = 1'b1;
      finish_kind = result_kind;
    end

    // Give up after three failed attempts
    if (failure) begin
      if (errors == 2'd2) begin
        finish = 1'b1;
        finish_kind = KIND_SILENT;
      end else begin
        retry = 1'b1;
      end
    end
  end

  // Run commands on the device's bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command <= NONE;
      command_kind <= '0;
      command_addr <= '0;
      command_endpoint <= '0;
      command_length <= '0;
      command_sequence <= 1'b0;
      command_session <= '0;
      history <= 1'b0;
      result_kind <= '0;
      result_length <= '0;
      result_send <= 1'b0;
      exchange <= IDLE;
      errors <= '0;
      wait_cycles <= '0;
      frame_number <= '0;
      sof_due <= 1'b0;
      tx_start <= 1'b0;
      tx_mode <= MODE_HANDSHAKE;
      tx_pid <= PID_ACK;
      tx_field <= '0;
      tx_length <= '0;
      drop <= 1'b0;
    end else begin
      tx_start <= 1'b0;
      drop <= 1'b0;

      // Frame start
      if (mode != RUN) begin
        sof_due <= 1'b0;
      end else if (us_tick && (frame_us == 10'(FRAME_US - 1))) begin
        sof_due <= 1'b1;
      end

      // Take a new command or resend a result
      if (link_command && command_new && command_valid && ((command == NONE) || (command == RESULT))) begin
        command <= READY;
        command_kind <= link_header_in[17:14];
        command_session <= link_header_in[13:12];
        command_sequence <= link_header_in[11];
        command_addr <= link_header_in[10:4];
        command_endpoint <= link_header_in[3:0];
        command_length <= link_length_in;
        history <= 1'b1;
        errors <= '0;
        result_send <= 1'b0;
      end else if (link_command && !command_new && (command == RESULT)) begin
        result_send <= 1'b1;
      end else if (link_packet_taken) begin
        result_send <= 1'b0;
      end

      // Forget commands of an old session or of a port that went away
      if (exchange == IDLE) begin
        if (host_code == HOST_DOWN) begin
          if (command != ACTIVE) begin
            command <= NONE;
          end
          history <= 1'b0;
        end else if (host_down) begin
          if (command == READY) begin
            command <= NONE;
            history <= 1'b0;
          end
        end else if ((command != ACTIVE) && ((mode == BUS_RESET) || session_changed)) begin
          command <= NONE;
          history <= 1'b0;
        end else if ((command == READY) && !attached) begin
          command <= RESULT;
          result_kind <= KIND_SILENT;
          result_length <= '0;
          result_send <= 1'b1;
        end
      end

      case (exchange)
        IDLE: begin
          if (mode == RUN) begin
            if (sof_due) begin
              sof_due <= 1'b0;
              tx_start <= 1'b1;
              tx_mode <= MODE_TOKEN;
              tx_pid <= PID_SOF;
              tx_field <= frame_number;
              frame_number <= frame_number + 11'd1;
              exchange <= SOF_SENT;
            end else if ((command == READY) && !link_busy && !result_send && guard_ok && gap_done) begin
              command <= ACTIVE;
              tx_start <= 1'b1;
              tx_mode <= MODE_TOKEN;
              tx_pid <= (command_kind == KIND_SETUP) ? PID_SETUP : (command_in ? PID_IN : PID_OUT);
              tx_field <= {command_endpoint, command_addr};
              exchange <= TOKEN_SENT;
            end
          end
        end

        SOF_SENT: begin
          if (tx_done) begin
            exchange <= IDLE;
          end
        end

        TOKEN_SENT: begin
          if (tx_done) begin
            wait_cycles <= '0;
            if (command_in) begin
              exchange <= RESPONSE_WAIT;
            end else begin
              tx_start <= 1'b1;
              tx_mode <= MODE_DATA;
              tx_pid <= (command_kind == KIND_OUT1) ? PID_DATA1 : PID_DATA0;
              tx_length <= command_length;
              exchange <= DATA_SENT;
            end
          end
        end

        DATA_SENT: begin
          if (tx_done) begin
            wait_cycles <= '0;
            exchange <= RESPONSE_WAIT;
          end
        end

        RESPONSE_WAIT: begin
          if (wait_cycles != 13'h1FFF) begin
            wait_cycles <= wait_cycles + 13'd1;
          end
          if (command_in && response_data) begin
            tx_start <= 1'b1;
            tx_mode <= MODE_HANDSHAKE;
            tx_pid <= PID_ACK;
            result_kind <= (rx_pid == PID_DATA1) ? KIND_DATA1 : KIND_DATA0;
            result_length <= rx_length;
            exchange <= ACK_SENT;
          end
        end

        default: begin
          // The handshake after IN data ends below, as the result is taken
        end
      endcase

      // Close the attempt
      if (finish) begin
        command <= RESULT;
        result_kind <= finish_kind;
        if ((finish_kind != KIND_DATA0) && (finish_kind != KIND_DATA1)) begin
          result_length <= '0;
        end
        result_send <= 1'b1;
        exchange <= IDLE;
        drop <= (finish_kind == KIND_SILENT);
      end else if (retry) begin
        command <= READY;
        exchange <= IDLE;
        if (failure) begin
          errors <= errors + 2'd1;
        end
      end
    end
  end

  // Device data goes to the uplink buffer, link data to the command buffer
  assign rx_store = (exchange == RESPONSE_WAIT) && command_in;
  assign link_store = (command == NONE) || (command == RESULT);

  // Result to the link
  assign link_packet_request = enable && result_send && (command == RESULT);
  assign link_packet_header = {result_kind, command_session, command_sequence, command_addr, command_endpoint};
  assign link_packet_length = ((result_kind == KIND_DATA0) || (result_kind == KIND_DATA1)) ? result_length : 7'd0;

endmodule
