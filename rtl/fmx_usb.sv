// USB transaction forwarding

module fmx_usb #(
  parameter int MAX_PACKET = 64,
  parameter int US_CYCLES = 118,
  parameter int STATE_US = 128,
  parameter int FRAME_US = 1000,
  parameter int GUARD_US = 80,
  parameter int RETRY_US = 2000,
  parameter int RETRY_GAP_US = 10,
  parameter int SUSPEND_US = 3000,
  parameter int ATTACH_MS = 4,
  parameter int DOWN_MS = 2,
  parameter int SILENCE_MS = 16,
  parameter int RESET_MS = 10,
  parameter int RESUME_MS = 20,
  parameter int WAKEUP_MS = 2,
  parameter int CACHE_AGE_MS = 512
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        role,
  input  logic        oe_usb,

  // Transceiver pins
  input  logic        usb_dp_i,
  input  logic        usb_dm_i,
  input  logic        usb_rcv_i,
  output logic        usb_dp_o,
  output logic        usb_dm_o,
  output logic        usb_dp_oe,
  output logic        usb_dm_oe,
  output logic        usb_oe_n_o,

  // Link messages
  output logic [18:0] usb_out_msg,
  output logic        usb_out_valid,
  input  logic        usb_out_pop,
  input  logic [18:0] usb_in_msg,
  input  logic        usb_in_valid,

  output logic        cnt_usb_drop
);

  // A buffer holds the data and the two CRC bytes of one packet
  localparam int PACKET_BYTES = MAX_PACKET + 2;
  localparam int PACKET_WORDS = PACKET_BYTES / 2;

  // 2.5 us of SE0 is a reset or a detach
  localparam int SE0_CYCLES = (US_CYCLES * 5) / 2;
  localparam int RESPONSE_CYCLES = 180;
  localparam int EOP_CYCLES = (US_CYCLES * 4) / 3;

  logic        line_dp;
  logic        line_dm;
  logic        line_rcv;
  logic        line_se0;
  logic        line_j;
  logic        line_k;
  logic [6:0]  us_count;
  logic [9:0]  ms_count;
  logic        us_tick;
  logic        ms_tick;

  logic        rx_busy;
  logic        rx_byte_valid;
  logic [7:0]  rx_byte;
  logic [6:0]  rx_byte_index;
  logic        rx_packet_end;
  logic        rx_packet_ok;
  logic [3:0]  rx_pid;
  logic [6:0]  rx_length;
  logic [10:0] rx_token_field;
  logic        rx_store;

  logic        tx_start;
  logic [1:0]  tx_mode;
  logic [3:0]  tx_pid;
  logic [10:0] tx_field;
  logic [6:0]  tx_length;
  logic [6:0]  tx_read_index;
  logic [7:0]  tx_read_byte;
  logic        tx_hold_se0;
  logic        tx_hold_k;
  logic        tx_hold_j;
  logic        tx_busy;
  logic        tx_done;
  logic        tx_drive;

  logic [1:0]  uplink_write_enable;
  logic [5:0]  uplink_read_index;
  logic [15:0] uplink_read_data;
  logic [1:0]  downlink_write_enable;
  logic [5:0]  downlink_write_index;
  logic [15:0] downlink_write_data;
  logic [15:0] downlink_read_data;

  logic        link_state_request;
  logic [13:0] link_state_field;
  logic        link_state_taken;
  logic        link_packet_request;
  logic [17:0] link_packet_header;
  logic [6:0]  link_packet_length;
  logic        link_packet_zero;
  logic        link_packet_taken;
  logic        link_busy;
  logic        link_state_valid;
  logic [4:0]  link_state_in;
  logic        link_packet_end;
  logic [17:0] link_header_in;
  logic [6:0]  link_length_in;
  logic        link_packet_ok;
  logic        link_store;
  logic        link_drop;

  // Upstream port signals
  logic        up_rx_store;
  logic        up_tx_start;
  logic [1:0]  up_tx_mode;
  logic [3:0]  up_tx_pid;
  logic [6:0]  up_tx_length;
  logic        up_tx_hold_se0;
  logic        up_tx_hold_k;
  logic        up_state_request;
  logic [13:0] up_state_field;
  logic        up_packet_request;
  logic [17:0] up_packet_header;
  logic [6:0]  up_packet_length;
  logic        up_packet_zero;
  logic        up_link_store;
  logic        up_drop;

  // Downstream port signals
  logic        down_rx_store;
  logic        down_tx_start;
  logic [1:0]  down_tx_mode;
  logic [3:0]  down_tx_pid;
  logic [10:0] down_tx_field;
  logic [6:0]  down_tx_length;
  logic        down_tx_hold_se0;
  logic        down_tx_hold_k;
  logic        down_tx_hold_j;
  logic        down_state_request;
  logic [13:0] down_state_field;
  logic        down_packet_request;
  logic [17:0] down_packet_header;
  logic [6:0]  down_packet_length;
  logic        down_link_store;
  logic        down_drop;

  // Synchronize the transceiver outputs
  fmx_sync #(
    .WIDTH (3)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({usb_dp_i, usb_dm_i, usb_rcv_i}),
    .q     ({line_dp, line_dm, line_rcv})
  );

  assign line_se0 = !line_dp && !line_dm;
  assign line_j = line_dp && !line_dm;
  assign line_k = !line_dp && line_dm;

  // Microsecond and millisecond ticks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      us_count <= '0;
      ms_count <= '0;
      us_tick <= 1'b0;
      ms_tick <= 1'b0;
    end else begin
      us_tick <= (us_count == 7'(US_CYCLES - 1));
      ms_tick <= us_tick && (ms_count == 10'd999);
      us_count <= (us_count == 7'(US_CYCLES - 1)) ? 7'd0 : us_count + 7'd1;
      if (us_tick) begin
        ms_count <= (ms_count == 10'd999) ? 10'd0 : ms_count + 10'd1;
      end
    end
  end

  // Bus receiver, deaf while the unit drives
  fmx_usb_rx u_rx (
    .clk           (clk),
    .rst_n         (rst_n),
    .enable        (!tx_drive),
    .line_dp       (line_dp),
    .line_dm       (line_dm),
    .line_rcv      (line_rcv),
    .busy          (rx_busy),
    .byte_valid    (rx_byte_valid),
    .byte_data     (rx_byte),
    .byte_index    (rx_byte_index),
    .packet_end    (rx_packet_end),
    .packet_ok     (rx_packet_ok),
    .pid           (rx_pid),
    .packet_length (rx_length),
    .token_field   (rx_token_field)
  );

  // Bus transmitter
  fmx_usb_tx u_tx (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (tx_start),
    .mode        (tx_mode),
    .pid         (tx_pid),
    .token_field (tx_field),
    .data_length (tx_length),
    .read_index  (tx_read_index),
    .read_byte   (tx_read_byte),
    .hold_se0    (tx_hold_se0),
    .hold_k      (tx_hold_k),
    .hold_j      (tx_hold_j),
    .busy        (tx_busy),
    .done        (tx_done),
    .line_dp     (usb_dp_o),
    .line_dm     (usb_dm_o),
    .drive       (tx_drive)
  );

  assign usb_dp_oe = tx_drive && oe_usb;
  assign usb_dm_oe = tx_drive && oe_usb;
  assign usb_oe_n_o = !(tx_drive && oe_usb);

  // Packets from the bus wait here for the link
  assign uplink_write_enable = {2{rx_byte_valid && rx_store && (rx_byte_index < 7'(PACKET_BYTES))}}
                               & {!rx_byte_index[0], rx_byte_index[0]};

  fmx_usb_buffer #(
    .WORDS (PACKET_WORDS)
  ) u_uplink (
    .clk          (clk),
    .rst_n        (rst_n),
    .write_enable (uplink_write_enable),
    .write_index  (rx_byte_index[6:1]),
    .write_data   ({rx_byte, rx_byte}),
    .read_index   (uplink_read_index),
    .read_data    (uplink_read_data)
  );

  // Packets from the link wait here for the bus
  fmx_usb_buffer #(
    .WORDS (PACKET_WORDS)
  ) u_downlink (
    .clk          (clk),
    .rst_n        (rst_n),
    .write_enable (downlink_write_enable),
    .write_index  (downlink_write_index),
    .write_data   (downlink_write_data),
    .read_index   (tx_read_index[6:1]),
    .read_data    (downlink_read_data)
  );

  assign tx_read_byte = tx_read_index[0] ? downlink_read_data[7:0] : downlink_read_data[15:8];

  // Link messages out
  fmx_usb_link_tx u_link_tx (
    .clk            (clk),
    .rst_n          (rst_n),
    .state_request  (link_state_request),
    .state_field    (link_state_field),
    .state_taken    (link_state_taken),
    .packet_request (link_packet_request),
    .packet_header  (link_packet_header),
    .packet_length  (link_packet_length),
    .packet_zero    (link_packet_zero),
    .packet_taken   (link_packet_taken),
    .busy           (link_busy),
    .read_index     (uplink_read_index),
    .read_data      (uplink_read_data),
    .usb_out_msg    (usb_out_msg),
    .usb_out_valid  (usb_out_valid),
    .usb_out_pop    (usb_out_pop)
  );

  // Link messages in
  fmx_usb_link_rx #(
    .WORDS (PACKET_WORDS)
  ) u_link_rx (
    .clk           (clk),
    .rst_n         (rst_n),
    .usb_in_msg    (usb_in_msg),
    .usb_in_valid  (usb_in_valid),
    .store_enable  (link_store),
    .state_valid   (link_state_valid),
    .state_field   (link_state_in),
    .packet_end    (link_packet_end),
    .packet_header (link_header_in),
    .packet_length (link_length_in),
    .packet_ok     (link_packet_ok),
    .write_enable  (downlink_write_enable),
    .write_index   (downlink_write_index),
    .write_data    (downlink_write_data),
    .drop          (link_drop)
  );

  // Host side end
  fmx_usb_upstream #(
    .PACKET_BYTES    (PACKET_BYTES),
    .STATE_US        (STATE_US),
    .RETRY_US        (RETRY_US),
    .SUSPEND_US      (SUSPEND_US),
    .DOWN_MS         (DOWN_MS),
    .SILENCE_MS      (SILENCE_MS),
    .WAKEUP_MS       (WAKEUP_MS),
    .CACHE_AGE_MS    (CACHE_AGE_MS),
    .SE0_CYCLES      (SE0_CYCLES),
    .RESPONSE_CYCLES (RESPONSE_CYCLES)
  ) u_upstream (
    .clk                 (clk),
    .rst_n               (rst_n),
    .enable              (!role),
    .us_tick             (us_tick),
    .ms_tick             (ms_tick),
    .line_se0            (line_se0),
    .line_j              (line_j),
    .line_k              (line_k),
    .rx_busy             (rx_busy),
    .rx_packet_end       (rx_packet_end),
    .rx_packet_ok        (rx_packet_ok),
    .rx_pid              (rx_pid),
    .rx_length           (rx_length),
    .rx_token_field      (rx_token_field),
    .rx_store            (up_rx_store),
    .tx_start            (up_tx_start),
    .tx_mode             (up_tx_mode),
    .tx_pid              (up_tx_pid),
    .tx_length           (up_tx_length),
    .tx_hold_se0         (up_tx_hold_se0),
    .tx_hold_k           (up_tx_hold_k),
    .tx_busy             (tx_busy),
    .tx_done             (tx_done),
    .tx_drive            (tx_drive),
    .link_state_request  (up_state_request),
    .link_state_field    (up_state_field),
    .link_state_taken    (link_state_taken),
    .link_packet_request (up_packet_request),
    .link_packet_header  (up_packet_header),
    .link_packet_length  (up_packet_length),
    .link_packet_zero    (up_packet_zero),
    .link_packet_taken   (link_packet_taken),
    .link_busy           (link_busy),
    .link_state_valid    (link_state_valid),
    .link_state_in       (link_state_in[2:0]),
    .link_packet_end     (link_packet_end),
    .link_header_in      (link_header_in),
    .link_length_in      (link_length_in),
    .link_packet_ok      (link_packet_ok),
    .link_store          (up_link_store),
    .drop                (up_drop)
  );

  // Device side end
  fmx_usb_downstream #(
    .PACKET_BYTES    (PACKET_BYTES),
    .STATE_US        (STATE_US),
    .FRAME_US        (FRAME_US),
    .GUARD_US        (GUARD_US),
    .RETRY_GAP_US    (RETRY_GAP_US),
    .ATTACH_MS       (ATTACH_MS),
    .SILENCE_MS      (SILENCE_MS),
    .RESET_MS        (RESET_MS),
    .RESUME_MS       (RESUME_MS),
    .SE0_CYCLES      (SE0_CYCLES),
    .RESPONSE_CYCLES (RESPONSE_CYCLES),
    .EOP_CYCLES      (EOP_CYCLES)
  ) u_downstream (
    .clk                 (clk),
    .rst_n               (rst_n),
    .enable              (role),
    .us_tick             (us_tick),
    .ms_tick             (ms_tick),
    .line_se0            (line_se0),
    .line_j              (line_j),
    .line_k              (line_k),
    .rx_busy             (rx_busy),
    .rx_packet_end       (rx_packet_end),
    .rx_packet_ok        (rx_packet_ok),
    .rx_pid              (rx_pid),
    .rx_length           (rx_length),
    .rx_store            (down_rx_store),
    .tx_start            (down_tx_start),
    .tx_mode             (down_tx_mode),
    .tx_pid              (down_tx_pid),
    .tx_field            (down_tx_field),
    .tx_length           (down_tx_length),
    .tx_hold_se0         (down_tx_hold_se0),
    .tx_hold_k           (down_tx_hold_k),
    .tx_hold_j           (down_tx_hold_j),
    .tx_done             (tx_done),
    .tx_drive            (tx_drive),
    .link_state_request  (down_state_request),
    .link_state_field    (down_state_field),
    .link_state_taken    (link_state_taken),
    .link_packet_request (down_packet_request),
    .link_packet_header  (down_packet_header),
    .link_packet_length  (down_packet_length),
    .link_packet_taken   (link_packet_taken),
    .link_busy           (link_busy),
    .link_state_valid    (link_state_valid),
    .link_state_in       (link_state_in),
    .link_packet_end     (link_packet_end),
    .link_header_in      (link_header_in),
    .link_length_in      (link_length_in),
    .link_packet_ok      (link_packet_ok),
    .link_store          (down_link_store),
    .drop                (down_drop)
  );

  // Select the end by role
  assign rx_store = role ? down_rx_store : up_rx_store;
  assign tx_start = role ? down_tx_start : up_tx_start;
  assign tx_mode = role ? down_tx_mode : up_tx_mode;
  assign tx_pid = role ? down_tx_pid : up_tx_pid;
  assign tx_field = role ? down_tx_field : 11'd0;
  assign tx_length = role ? down_tx_length : up_tx_length;
  assign tx_hold_se0 = role ? down_tx_hold_se0 : up_tx_hold_se0;
  assign tx_hold_k = role ? down_tx_hold_k : up_tx_hold_k;
  assign tx_hold_j = role && down_tx_hold_j;
  assign link_state_request = role ? down_state_request : up_state_request;
  assign link_state_field = role ? down_state_field : up_state_field;
  assign link_packet_request = role ? down_packet_request : up_packet_request;
  assign link_packet_header = role ? down_packet_header : up_packet_header;
  assign link_packet_length = role ? down_packet_length : up_packet_length;
  assign link_packet_zero = !role && up_packet_zero;
  assign link_store = role ? down_link_store : up_link_store;

  // Count packets lost for good
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_usb_drop <= 1'b0;
    end else begin
      cnt_usb_drop <= link_drop || (role ? down_drop : up_drop);
    end
  end

endmodule
