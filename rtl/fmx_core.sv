// Core inside the pad ring

module fmx_core (
  input  logic        core_clk_i,
  input  logic        line_ref_clk_i,
  input  logic        vcxo_clk_i,
  input  logic        rst_n_i,
  input  logic        test_mode_i,
  input  logic        scan_en_i,
  input  logic [23:0] pix_data_i,
  output logic [23:0] pix_data_o,
  output logic [23:0] pix_data_oe,
  input  logic        pix_hs_i,
  output logic        pix_hs_o,
  output logic        pix_hs_oe,
  input  logic        pix_vs_i,
  output logic        pix_vs_o,
  output logic        pix_vs_oe,
  input  logic        pix_de_i,
  output logic        pix_de_o,
  output logic        pix_de_oe,
  input  logic        pix_clk_i,
  output logic        pix_clk_o,
  output logic        pix_clk_oe,
  output logic        vcxo_ctrl_o,
  input  logic        i2s_sck_i,
  output logic        i2s_sck_o,
  output logic        i2s_sck_oe,
  input  logic        i2s_ws_i,
  output logic        i2s_ws_o,
  output logic        i2s_ws_oe,
  input  logic [3:0]  i2s_sd_i,
  output logic [3:0]  i2s_sd_o,
  output logic [3:0]  i2s_sd_oe,
  input  logic        usb_dp_i,
  output logic        usb_dp_o,
  output logic        usb_dp_oe,
  input  logic        usb_dm_i,
  output logic        usb_dm_o,
  output logic        usb_dm_oe,
  output logic        usb_oe_n_o,
  input  logic        usb_rcv_i,
  input  logic [2:0]  gpio_i,
  output logic [2:0]  gpio_o,
  output logic [2:0]  gpio_oe,
  input  logic [23:0] fiber_data_i,
  output logic [23:0] fiber_data_o,
  output logic [23:0] fiber_data_oe,
  input  logic        fiber_clk_i,
  output logic        fiber_clk_o,
  output logic        fiber_clk_oe,
  input  logic [1:0]  ret_data_i,
  output logic [1:0]  ret_data_o,
  output logic [1:0]  ret_data_oe,
  input  logic        ret_clk_i,
  output logic        ret_clk_o,
  output logic        ret_clk_oe,
  input  logic        spi_sclk_i,
  input  logic        spi_cs_n_i,
  input  logic        spi_mosi_i,
  output logic        spi_miso_o
);

  // Clocks and resets
  logic clk_core;
  logic clk_wide;
  logic clk_ret;
  logic clk_pix;
  logic rst_core_n;
  logic rst_dp_n;
  logic rst_wide_n;
  logic rst_ret_n;
  logic rst_pix_n;
  logic test_mode;
  logic function_mode;

  // Register file
  logic [6:0]  reg_addr;
  logic        reg_read;
  logic        reg_read_done;
  logic        reg_write;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        ctrl_run;
  logic        ctrl_role;
  logic        ctrl_pix_src;
  logic        oe_pix;
  logic        oe_fiber;
  logic        oe_ret;
  logic        oe_i2s;
  logic        oe_usb;
  logic [2:0]  gpio_dir;
  logic        rst_req_pix;
  logic        rst_req_wide;
  logic        rst_req_ret;
  logic        rst_req_dp;
  logic [7:0]  loop_kp;
  logic [7:0]  loop_ki;
  logic [11:0] loop_setpoint;
  logic [7:0]  aud_setpoint;

  // Status and counts
  logic        stat_locked;
  logic        stat_searching;
  logic        cnt_corrected;
  logic [3:0]  cnt_corrected_nerr;
  logic        cnt_uncorrectable;
  logic        cnt_header_fault;
  logic        cnt_marker_miss;
  logic        cnt_ret_crc_fail;
  logic        cnt_egress_underflow;
  logic        cnt_egress_overflow;
  logic        cnt_ingress_overflow;
  logic        cnt_usb_drop;
  logic        cnt_line_underrun;
  logic        cnt_lock_loss;
  logic [11:0] stat_fill;

  // Video to multiplexer
  logic        vid_plan_req;
  logic [6:0]  vid_plan_cap;
  logic        vid_plan_ack;
  logic [6:0]  vid_plan_pix_a;
  logic [6:0]  vid_plan_run;
  logic [6:0]  vid_plan_pix_b;
  logic        vid_pop;
  logic [23:0] vid_word;

  // Audio to multiplexer
  logic [2:0]  aud_frames;
  logic        aud_pop;
  logic [23:0] aud_word;

  // USB and GPIO messages
  logic [18:0] usb_out_msg;
  logic        usb_out_valid;
  logic        usb_out_pop;
  logic        mux_usb_pop;
  logic        ret_tx_usb_pop;
  logic [18:0] usb_in_msg;
  logic        usb_in_valid;
  logic [18:0] demux_usb_msg;
  logic        demux_usb_valid;
  logic [18:0] ret_rx_usb_msg;
  logic        ret_rx_usb_valid;
  logic [2:0]  gpio_sample;
  logic [2:0]  gpio_remote;
  logic        gpio_remote_valid;
  logic [2:0]  demux_gpio;
  logic        demux_gpio_valid;
  logic [2:0]  ret_rx_gpio;
  logic        ret_rx_gpio_valid;

  // Demultiplexer to streams
  logic [23:0] rx_vid_word;
  logic        rx_vid_is_run;
  logic        rx_vid_valid;
  logic [23:0] rx_aud_word;
  logic [2:0]  rx_aud_channel;
  logic        rx_aud_valid;

  // Encoder
  logic [23:0] enc_in_word;
  logic        enc_in_valid;
  logic        enc_in_first;
  logic        enc_in_sf;
  logic        enc_in_ready;
  logic [23:0] enc_out_word;
  logic        enc_out_valid;
  logic        enc_out_first;
  logic        enc_out_sf;
  logic        enc_out_ready;

  // Decoder
  logic [23:0] dec_in_word;
  logic        dec_in_valid;
  logic        dec_in_first;
  logic        dec_in_sf;
  logic [23:0] dec_out_word;
  logic        dec_out_valid;
  logic        dec_out_first;
  logic        dec_out_last;
  logic        dec_out_sf;
  logic        dec_out_fail;
  logic [3:0]  dec_out_nerr;
  logic [15:0] dec_out_tail;
  logic        dec_flush;
  logic [3:0]  fec_scan_in;
  logic [3:0]  fec_scan_out;

  // Wide port
  logic [23:0] wide_tx_word;
  logic [23:0] wide_rx_word;
  logic        wide_rx_run;
  logic        wide_rx_sf;
  logic        wide_rx_overrun;
  logic        wide_rx_reader_left;
  logic        rx_restart;
  logic [23:0] wide_data_out;
  logic [23:0] wide_data_drive;
  logic        wide_clk_drive;
  logic        lock_confirm;
  logic        lock_fail;

  // Return link
  logic [1:0]  ret_data_out;
  logic [1:0]  ret_data_drive;
  logic        ret_clk_drive;

  // Pixel, audio, USB and GPIO pins
  logic [23:0] vid_pix_data;
  logic        vid_pix_hs;
  logic        vid_pix_vs;
  logic        vid_pix_de;
  logic        vid_pix_oe;
  logic        vcxo_ctrl;
  logic        i2s_sck_out;
  logic        i2s_ws_out;
  logic [3:0]  i2s_sd_out;
  logic        i2s_oe;
  logic        usb_dp_out;
  logic        usb_dm_out;
  logic        usb_dp_drive;
  logic        usb_dm_drive;
  logic        usb_drive_n;
  logic [2:0]  gpio_out;
  logic [2:0]  gpio_drive;

  // Video ingress crossing
  logic        vid_core_up;
  logic        vid_core_down_seen;
  logic [9:0]  vid_wr_gray;
  logic [9:0]  vid_rd_gray;
  logic [87:0] vid_segments;
  logic [3:0]  vid_segment_wr_gray;
  logic [3:0]  vid_segment_rd_gray;
  logic [1:0]  vid_overflow_gray;

  // Video egress crossing
  logic        egress_core_up;
  logic        egress_core_down_seen;
  logic        egress_written_req;
  logic [10:0] egress_written_items;
  logic [16:0] egress_written_clocks;
  logic        egress_written_ack;
  logic [11:0] egress_fill_held;
  logic [10:0] egress_rd_gray;
  logic [1:0]  egress_underflow_gray;
  logic [11:0] egress_fill;
  logic        egress_running;
  logic        egress_fill_reached;

  // Memory ports
  logic        vid_ram_wr_en;
  logic [8:0]  vid_ram_wr_addr;
  logic [24:0] vid_ram_wr_data;
  logic        vid_ram_rd_en;
  logic [8:0]  vid_ram_rd_addr;
  logic [31:0] vid_ram_rd_data;
  logic        egress_ram0_wr_en;
  logic        egress_ram1_wr_en;
  logic [8:0]  egress_ram_wr_addr;
  logic [24:0] egress_ram_wr_data;
  logic        egress_ram0_rd_en;
  logic        egress_ram1_rd_en;
  logic [8:0]  egress_ram_rd_addr;
  logic [31:0] egress_ram0_rd_data;
  logic [31:0] egress_ram1_rd_data;
  logic        ilv_ram_a_en;
  logic        ilv_ram_a_we;
  logic [8:0]  ilv_ram_a_addr;
  logic [31:0] ilv_ram_a_wdata;
  logic [31:0] ilv_ram_a_bm;
  logic [31:0] ilv_ram_a_rdata;
  logic        ilv_ram_b_en;
  logic        ilv_ram_b_we;
  logic [8:0]  ilv_ram_b_addr;
  logic [31:0] ilv_ram_b_wdata;
  logic [31:0] ilv_ram_b_bm;
  logic [31:0] ilv_ram_b_rdata;
  logic        aud_ram_wr_en;
  logic [7:0]  aud_ram_wr_addr;
  logic [23:0] aud_ram_wr_data;
  logic        aud_ram_rd_en;
  logic [7:0]  aud_ram_rd_addr;
  logic [31:0] aud_ram_rd_data;

  assign test_mode = test_mode_i;
  assign function_mode = ~test_mode_i;

  // Select clocks and synchronize resets
  fmx_clk_rst u_clk_rst (
    .core_clk     (core_clk_i),
    .line_ref_clk (line_ref_clk_i),
    .fiber_clk_in (fiber_clk_i),
    .ret_clk_in   (ret_clk_i),
    .pix_clk_in   (pix_clk_i),
    .vcxo_clk     (vcxo_clk_i),
    .rst_n_pad    (rst_n_i),
    .test_mode    (test_mode),
    .ctrl_run     (ctrl_run),
    .ctrl_role    (ctrl_role),
    .ctrl_pix_src (ctrl_pix_src),
    .rst_req_dp   (rst_req_dp),
    .rst_req_wide (rst_req_wide),
    .rst_req_ret  (rst_req_ret),
    .rst_req_pix  (rst_req_pix),
    .clk_core     (clk_core),
    .clk_wide     (clk_wide),
    .clk_ret      (clk_ret),
    .clk_pix      (clk_pix),
    .rst_core_n   (rst_core_n),
    .rst_dp_n     (rst_dp_n),
    .rst_wide_n   (rst_wide_n),
    .rst_ret_n    (rst_ret_n),
    .rst_pix_n    (rst_pix_n)
  );

  // Decode SPI frames
  fmx_spi u_spi (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .spi_sclk      (spi_sclk_i),
    .spi_cs_n      (spi_cs_n_i),
    .spi_mosi      (spi_mosi_i),
    .spi_miso      (spi_miso_o),
    .reg_addr      (reg_addr),
    .reg_read      (reg_read),
    .reg_read_done (reg_read_done),
    .reg_write     (reg_write),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata)
  );

  fmx_regs u_regs (
    .clk                  (clk_core),
    .rst_n                (rst_core_n),
    .reg_addr             (reg_addr),
    .reg_read             (reg_read),
    .reg_read_done        (reg_read_done),
    .reg_write            (reg_write),
    .reg_wdata            (reg_wdata),
    .reg_rdata            (reg_rdata),
    .ctrl_run             (ctrl_run),
    .ctrl_role            (ctrl_role),
    .ctrl_pix_src         (ctrl_pix_src),
    .oe_pix               (oe_pix),
    .oe_fiber             (oe_fiber),
    .oe_ret               (oe_ret),
    .oe_i2s               (oe_i2s),
    .oe_usb               (oe_usb),
    .gpio_dir             (gpio_dir),
    .rst_req_pix          (rst_req_pix),
    .rst_req_wide         (rst_req_wide),
    .rst_req_ret          (rst_req_ret),
    .rst_req_dp           (rst_req_dp),
    .loop_kp              (loop_kp),
    .loop_ki              (loop_ki),
    .loop_setpoint        (loop_setpoint),
    .aud_setpoint         (aud_setpoint),
    .stat_locked          (stat_locked),
    .stat_searching       (stat_searching),
    .cnt_corrected        (cnt_corrected),
    .cnt_corrected_nerr   (cnt_corrected_nerr),
    .cnt_uncorrectable    (cnt_uncorrectable),
    .cnt_header_fault     (cnt_header_fault),
    .cnt_marker_miss      (cnt_marker_miss),
    .cnt_ret_crc_fail     (cnt_ret_crc_fail),
    .cnt_egress_underflow (cnt_egress_underflow),
    .cnt_egress_overflow  (cnt_egress_overflow),
    .cnt_ingress_overflow (cnt_ingress_overflow),
    .cnt_usb_drop         (cnt_usb_drop),
    .cnt_line_underrun    (cnt_line_underrun),
    .cnt_lock_loss        (cnt_lock_loss),
    .stat_fill            (stat_fill)
  );

  // Capture and pack video
  fmx_vid_in u_vid_in (
    .clk             (clk_pix),
    .rst_n           (rst_pix_n),
    .rst_core_n      (rst_dp_n),
    .core_up         (vid_core_up),
    .core_down_seen  (vid_core_down_seen),
    .role            (ctrl_role),
    .pix_data_i      (pix_data_i),
    .pix_hs_i        (pix_hs_i),
    .pix_vs_i        (pix_vs_i),
    .pix_de_i        (pix_de_i),
    .ram_wr_en       (vid_ram_wr_en),
    .ram_wr_addr     (vid_ram_wr_addr),
    .ram_wr_data     (vid_ram_wr_data),
    .wr_gray         (vid_wr_gray),
    .rd_gray         (vid_rd_gray),
    .segments        (vid_segments),
    .segment_wr_gray (vid_segment_wr_gray),
    .segment_rd_gray (vid_segment_rd_gray),
    .overflow_gray   (vid_overflow_gray)
  );

  fmx_vid_pack u_vid_pack (
    .clk                  (clk_core),
    .rst_n                (rst_dp_n),
    .pix_rst_n            (rst_pix_n),
    .core_up              (vid_core_up),
    .core_down_seen       (vid_core_down_seen),
    .ram_rd_en            (vid_ram_rd_en),
    .ram_rd_addr          (vid_ram_rd_addr),
    .ram_rd_data          (vid_ram_rd_data[23:0]),
    .wr_gray              (vid_wr_gray),
    .rd_gray              (vid_rd_gray),
    .segments             (vid_segments),
    .segment_wr_gray      (vid_segment_wr_gray),
    .segment_rd_gray      (vid_segment_rd_gray),
    .overflow_gray        (vid_overflow_gray),
    .cnt_ingress_overflow (cnt_ingress_overflow),
    .vid_plan_req         (vid_plan_req),
    .vid_plan_cap         (vid_plan_cap),
    .vid_plan_ack         (vid_plan_ack),
    .vid_plan_pix_a       (vid_plan_pix_a),
    .vid_plan_run         (vid_plan_run),
    .vid_plan_pix_b       (vid_plan_pix_b),
    .vid_pop              (vid_pop),
    .vid_word             (vid_word)
  );

  fmx_ram_512x32 u_vid_ram (
    .a_clk   (clk_pix),
    .a_rst_n (rst_pix_n),
    .a_en    (vid_ram_wr_en),
    .a_we    (1'b1),
    .a_addr  (vid_ram_wr_addr),
    .a_wdata ({7'd0, vid_ram_wr_data}),
    .a_bm    ('1),
    .a_rdata (),
    .b_clk   (clk_core),
    .b_rst_n (rst_dp_n),
    .b_en    (vid_ram_rd_en),
    .b_we    (1'b0),
    .b_addr  (vid_ram_rd_addr),
    .b_wdata ('0),
    .b_bm    ('1),
    .b_rdata (vid_ram_rd_data)
  );

  // Unpack and play out video
  fmx_vid_unpack u_vid_unpack (
    .clk                  (clk_core),
    .rst_n                (rst_dp_n),
    .pix_rst_n            (rst_pix_n),
    .core_up              (egress_core_up),
    .core_down_seen       (egress_core_down_seen),
    .rx_vid_word          (rx_vid_word),
    .rx_vid_is_run        (rx_vid_is_run),
    .rx_vid_valid         (rx_vid_valid),
    .ram0_wr_en           (egress_ram0_wr_en),
    .ram1_wr_en           (egress_ram1_wr_en),
    .ram_wr_addr          (egress_ram_wr_addr),
    .ram_wr_data          (egress_ram_wr_data),
    .written_req          (egress_written_req),
    .written_items        (egress_written_items),
    .written_clocks       (egress_written_clocks),
    .written_ack          (egress_written_ack),
    .fill_held            (egress_fill_held),
    .rd_gray              (egress_rd_gray),
    .underflow_gray       (egress_underflow_gray),
    .stat_fill            (stat_fill),
    .cnt_egress_overflow  (cnt_egress_overflow),
    .cnt_egress_underflow (cnt_egress_underflow)
  );

  fmx_vid_out u_vid_out (
    .clk            (clk_pix),
    .rst_n          (rst_pix_n),
    .rst_core_n     (rst_dp_n),
    .core_up        (egress_core_up),
    .core_down_seen (egress_core_down_seen),
    .role           (ctrl_role),
    .oe_pix         (oe_pix),
    .ram0_rd_en     (egress_ram0_rd_en),
    .ram1_rd_en     (egress_ram1_rd_en),
    .ram_rd_addr    (egress_ram_rd_addr),
    .ram0_rd_data   (egress_ram0_rd_data[24:0]),
    .ram1_rd_data   (egress_ram1_rd_data[24:0]),
    .written_req    (egress_written_req),
    .written_items  (egress_written_items),
    .written_clocks (egress_written_clocks),
    .written_ack    (egress_written_ack),
    .fill_held      (egress_fill_held),
    .rd_gray        (egress_rd_gray),
    .underflow_gray (egress_underflow_gray),
    .fill_reached   (egress_fill_reached),
    .fill           (egress_fill),
    .running        (egress_running),
    .pix_data_o     (vid_pix_data),
    .pix_hs_o       (vid_pix_hs),
    .pix_vs_o       (vid_pix_vs),
    .pix_de_o       (vid_pix_de),
    .pix_oe         (vid_pix_oe)
  );

  fmx_pixclk_loop u_pixclk_loop (
    .clk           (clk_pix),
    .rst_n         (rst_pix_n),
    .role          (ctrl_role),
    .loop_kp       (loop_kp),
    .loop_ki       (loop_ki),
    .loop_setpoint (loop_setpoint),
    .fill          (egress_fill),
    .running       (egress_running),
    .fill_reached  (egress_fill_reached),
    .vcxo_ctrl     (vcxo_ctrl)
  );

  fmx_ram_512x32 u_egress_ram0 (
    .a_clk   (clk_core),
    .a_rst_n (rst_dp_n),
    .a_en    (egress_ram0_wr_en),
    .a_we    (1'b1),
    .a_addr  (egress_ram_wr_addr),
    .a_wdata ({7'd0, egress_ram_wr_data}),
    .a_bm    ('1),
    .a_rdata (),
    .b_clk   (clk_pix),
    .b_rst_n (rst_pix_n),
    .b_en    (egress_ram0_rd_en),
    .b_we    (1'b0),
    .b_addr  (egress_ram_rd_addr),
    .b_wdata ('0),
    .b_bm    ('1),
    .b_rdata (egress_ram0_rd_data)
  );

  fmx_ram_512x32 u_egress_ram1 (
    .a_clk   (clk_core),
    .a_rst_n (rst_dp_n),
    .a_en    (egress_ram1_wr_en),
    .a_we    (1'b1),
    .a_addr  (egress_ram_wr_addr),
    .a_wdata ({7'd0, egress_ram_wr_data}),
    .a_bm    ('1),
    .a_rdata (),
    .b_clk   (clk_pix),
    .b_rst_n (rst_pix_n),
    .b_en    (egress_ram1_rd_en),
    .b_we    (1'b0),
    .b_addr  (egress_ram_rd_addr),
    .b_wdata ('0),
    .b_bm    ('1),
    .b_rdata (egress_ram1_rd_data)
  );

  // Receive or send audio
  fmx_i2s u_i2s (
    .clk            (clk_core),
    .rst_n          (rst_dp_n),
    .role           (ctrl_role),
    .oe_i2s         (oe_i2s),
    .aud_setpoint   (aud_setpoint),
    .i2s_sck_i      (i2s_sck_i),
    .i2s_ws_i       (i2s_ws_i),
    .i2s_sd_i       (i2s_sd_i),
    .i2s_sck_o      (i2s_sck_out),
    .i2s_ws_o       (i2s_ws_out),
    .i2s_sd_o       (i2s_sd_out),
    .i2s_oe         (i2s_oe),
    .aud_frames     (aud_frames),
    .aud_pop        (aud_pop),
    .aud_word       (aud_word),
    .rx_aud_word    (rx_aud_word),
    .rx_aud_channel (rx_aud_channel),
    .rx_aud_valid   (rx_aud_valid),
    .ram_wr_en      (aud_ram_wr_en),
    .ram_wr_addr    (aud_ram_wr_addr),
    .ram_wr_data    (aud_ram_wr_data),
    .ram_rd_en      (aud_ram_rd_en),
    .ram_rd_addr    (aud_ram_rd_addr),
    .ram_rd_data    (aud_ram_rd_data[23:0])
  );

  fmx_ram_256x32 u_aud_ram (
    .a_clk   (clk_core),
    .a_rst_n (rst_dp_n),
    .a_en    (aud_ram_wr_en),
    .a_we    (1'b1),
    .a_addr  (aud_ram_wr_addr),
    .a_wdata ({8'd0, aud_ram_wr_data}),
    .a_bm    ('1),
    .a_rdata (),
    .b_clk   (clk_core),
    .b_rst_n (rst_dp_n),
    .b_en    (aud_ram_rd_en),
    .b_we    (1'b0),
    .b_addr  (aud_ram_rd_addr),
    .b_wdata ('0),
    .b_bm    ('1),
    .b_rdata (aud_ram_rd_data)
  );

  // Forward USB and GPIO
  fmx_usb u_usb (
    .clk           (clk_core),
    .rst_n         (rst_dp_n),
    .role          (ctrl_role),
    .oe_usb        (oe_usb),
    .usb_dp_i      (usb_dp_i),
    .usb_dm_i      (usb_dm_i),
    .usb_rcv_i     (usb_rcv_i),
    .usb_dp_o      (usb_dp_out),
    .usb_dm_o      (usb_dm_out),
    .usb_dp_oe     (usb_dp_drive),
    .usb_dm_oe     (usb_dm_drive),
    .usb_oe_n_o    (usb_drive_n),
    .usb_out_msg   (usb_out_msg),
    .usb_out_valid (usb_out_valid),
    .usb_out_pop   (usb_out_pop),
    .usb_in_msg    (usb_in_msg),
    .usb_in_valid  (usb_in_valid),
    .cnt_usb_drop  (cnt_usb_drop)
  );

  fmx_gpio u_gpio (
    .clk               (clk_core),
    .rst_n             (rst_dp_n),
    .gpio_dir          (gpio_dir),
    .gpio_i            (gpio_i),
    .gpio_o            (gpio_out),
    .gpio_oe           (gpio_drive),
    .gpio_sample       (gpio_sample),
    .gpio_remote       (gpio_remote),
    .gpio_remote_valid (gpio_remote_valid)
  );

  // Route messages by role
  assign usb_out_pop = ctrl_role ? ret_tx_usb_pop : mux_usb_pop;
  assign usb_in_msg = ctrl_role ? demux_usb_msg : ret_rx_usb_msg;
  assign usb_in_valid = ctrl_role ? demux_usb_valid : ret_rx_usb_valid;
  assign gpio_remote = ctrl_role ? demux_gpio : ret_rx_gpio;
  assign gpio_remote_valid = ctrl_role ? demux_gpio_valid : ret_rx_gpio_valid;

  // Build codeword payloads
  fmx_mux u_mux (
    .clk            (clk_core),
    .rst_n          (rst_dp_n),
    .role           (ctrl_role),
    .vid_plan_req   (vid_plan_req),
    .vid_plan_cap   (vid_plan_cap),
    .vid_plan_ack   (vid_plan_ack),
    .vid_plan_pix_a (vid_plan_pix_a),
    .vid_plan_run   (vid_plan_run),
    .vid_plan_pix_b (vid_plan_pix_b),
    .vid_pop        (vid_pop),
    .vid_word       (vid_word),
    .aud_frames     (aud_frames),
    .aud_pop        (aud_pop),
    .aud_word       (aud_word),
    .usb_out_msg    (usb_out_msg),
    .usb_out_valid  (usb_out_valid),
    .usb_out_pop    (mux_usb_pop),
    .gpio_sample    (gpio_sample),
    .enc_in_word    (enc_in_word),
    .enc_in_valid   (enc_in_valid),
    .enc_in_first   (enc_in_first),
    .enc_in_sf      (enc_in_sf),
    .enc_in_ready   (enc_in_ready)
  );

  // Encode and decode
  // The codec block's scan inputs are held at 0 outside test mode, so that no pixel
  // pin reaches its core-clock chain flops in the function modes.
  assign fec_scan_in = {4{test_mode}} & pix_data_i[15:12];

  fmx_fec u_fec (
    .clk           (clk_core),
    .rst_n         (rst_dp_n),
    .scan_en       (scan_en_i),
    .enc_enable    (~ctrl_role),
    .dec_enable    (ctrl_role),
    .scan_in       (fec_scan_in),
    .scan_out      (fec_scan_out),
    .enc_in_word   (enc_in_word),
    .enc_in_valid  (enc_in_valid),
    .enc_in_first  (enc_in_first),
    .enc_in_sf     (enc_in_sf),
    .enc_in_ready  (enc_in_ready),
    .enc_out_word  (enc_out_word),
    .enc_out_valid (enc_out_valid),
    .enc_out_first (enc_out_first),
    .enc_out_sf    (enc_out_sf),
    .enc_out_ready (enc_out_ready),
    .dec_in_word   (dec_in_word),
    .dec_in_valid  (dec_in_valid),
    .dec_in_first  (dec_in_first),
    .dec_in_sf     (dec_in_sf),
    .dec_out_word  (dec_out_word),
    .dec_out_valid (dec_out_valid),
    .dec_out_first (dec_out_first),
    .dec_out_last  (dec_out_last),
    .dec_out_sf    (dec_out_sf),
    .dec_out_fail  (dec_out_fail),
    .dec_out_nerr  (dec_out_nerr),
    .dec_out_tail  (dec_out_tail),
    .dec_flush     (dec_flush)
  );

  // Interleave through the SRAM
  fmx_ilv u_ilv (
    .clk_core            (clk_core),
    .rst_core_n          (rst_dp_n),
    .rst_count_n         (rst_core_n),
    .clk_wide            (clk_wide),
    .rst_wide_n          (rst_wide_n),
    .role                (ctrl_role),
    .enc_out_word        (enc_out_word),
    .enc_out_valid       (enc_out_valid),
    .enc_out_first       (enc_out_first),
    .enc_out_sf          (enc_out_sf),
    .enc_out_ready       (enc_out_ready),
    .dec_in_word         (dec_in_word),
    .dec_in_valid        (dec_in_valid),
    .dec_in_first        (dec_in_first),
    .dec_in_sf           (dec_in_sf),
    .rx_restart          (rx_restart),
    .cnt_line_underrun   (cnt_line_underrun),
    .wide_tx_word        (wide_tx_word),
    .wide_rx_word        (wide_rx_word),
    .wide_rx_run         (wide_rx_run),
    .wide_rx_sf          (wide_rx_sf),
    .wide_rx_overrun     (wide_rx_overrun),
    .wide_rx_reader_left (wide_rx_reader_left),
    .ram_a_en            (ilv_ram_a_en),
    .ram_a_we            (ilv_ram_a_we),
    .ram_a_addr          (ilv_ram_a_addr),
    .ram_a_wdata         (ilv_ram_a_wdata),
    .ram_a_bm            (ilv_ram_a_bm),
    .ram_a_rdata         (ilv_ram_a_rdata),
    .ram_b_en            (ilv_ram_b_en),
    .ram_b_we            (ilv_ram_b_we),
    .ram_b_addr          (ilv_ram_b_addr),
    .ram_b_wdata         (ilv_ram_b_wdata),
    .ram_b_bm            (ilv_ram_b_bm),
    .ram_b_rdata         (ilv_ram_b_rdata)
  );

  fmx_ram_512x32 u_ilv_ram (
    .a_clk   (clk_core),
    .a_rst_n (rst_dp_n),
    .a_en    (ilv_ram_a_en),
    .a_we    (ilv_ram_a_we),
    .a_addr  (ilv_ram_a_addr),
    .a_wdata (ilv_ram_a_wdata),
    .a_bm    (ilv_ram_a_bm),
    .a_rdata (ilv_ram_a_rdata),
    .b_clk   (clk_wide),
    .b_rst_n (rst_wide_n),
    .b_en    (ilv_ram_b_en),
    .b_we    (ilv_ram_b_we),
    .b_addr  (ilv_ram_b_addr),
    .b_wdata (ilv_ram_b_wdata),
    .b_bm    (ilv_ram_b_bm),
    .b_rdata (ilv_ram_b_rdata)
  );

  // Drive and search the wide port
  fmx_wide_tx u_wide_tx (
    .clk           (clk_wide),
    .rst_n         (rst_wide_n),
    .role          (ctrl_role),
    .oe_fiber      (oe_fiber),
    .line_word     (wide_tx_word),
    .fiber_data    (wide_data_out),
    .fiber_data_oe (wide_data_drive),
    .fiber_clk_oe  (wide_clk_drive)
  );

  fmx_wide_rx u_wide_rx (
    .clk              (clk_wide),
    .rst_n            (rst_wide_n),
    .role             (ctrl_role),
    .clk_core         (clk_core),
    .rst_core_n       (rst_dp_n),
    .rst_count_n      (rst_core_n),
    .fiber_data       (fiber_data_i),
    .line_word        (wide_rx_word),
    .line_run         (wide_rx_run),
    .line_sf          (wide_rx_sf),
    .line_overrun     (wide_rx_overrun),
    .line_reader_left (wide_rx_reader_left),
    .lock_confirm     (lock_confirm),
    .lock_fail        (lock_fail),
    .stat_locked      (stat_locked),
    .stat_searching   (stat_searching),
    .cnt_marker_miss  (cnt_marker_miss),
    .cnt_lock_loss    (cnt_lock_loss)
  );

  // Parse codeword payloads
  fmx_demux u_demux (
    .clk                (clk_core),
    .rst_n              (rst_dp_n),
    .role               (ctrl_role),
    .dec_out_word       (dec_out_word),
    .dec_out_valid      (dec_out_valid),
    .dec_out_first      (dec_out_first),
    .dec_out_last       (dec_out_last),
    .dec_out_sf         (dec_out_sf),
    .dec_out_fail       (dec_out_fail),
    .dec_out_nerr       (dec_out_nerr),
    .dec_out_tail       (dec_out_tail),
    .dec_flush          (dec_flush),
    .rx_restart         (rx_restart),
    .lock_confirm       (lock_confirm),
    .lock_fail          (lock_fail),
    .rx_vid_word        (rx_vid_word),
    .rx_vid_is_run      (rx_vid_is_run),
    .rx_vid_valid       (rx_vid_valid),
    .rx_aud_word        (rx_aud_word),
    .rx_aud_channel     (rx_aud_channel),
    .rx_aud_valid       (rx_aud_valid),
    .usb_in_msg         (demux_usb_msg),
    .usb_in_valid       (demux_usb_valid),
    .gpio_remote        (demux_gpio),
    .gpio_remote_valid  (demux_gpio_valid),
    .cnt_corrected      (cnt_corrected),
    .cnt_corrected_nerr (cnt_corrected_nerr),
    .cnt_uncorrectable  (cnt_uncorrectable),
    .cnt_header_fault   (cnt_header_fault)
  );

  // Send and receive return frames
  fmx_ret_tx u_ret_tx (
    .clk           (clk_ret),
    .rst_n         (rst_ret_n),
    .role          (ctrl_role),
    .oe_ret        (oe_ret),
    .clk_core      (clk_core),
    .rst_core_n    (rst_dp_n),
    .usb_out_msg   (usb_out_msg),
    .usb_out_valid (usb_out_valid),
    .usb_out_pop   (ret_tx_usb_pop),
    .gpio_sample   (gpio_sample),
    .ret_data      (ret_data_out),
    .ret_data_oe   (ret_data_drive),
    .ret_clk_oe    (ret_clk_drive)
  );

  fmx_ret_rx u_ret_rx (
    .clk               (clk_ret),
    .rst_n             (rst_ret_n),
    .role              (ctrl_role),
    .clk_core          (clk_core),
    .rst_core_n        (rst_dp_n),
    .rst_count_n       (rst_core_n),
    .ret_data          (ret_data_i),
    .usb_in_msg        (ret_rx_usb_msg),
    .usb_in_valid      (ret_rx_usb_valid),
    .gpio_remote       (ret_rx_gpio),
    .gpio_remote_valid (ret_rx_gpio_valid),
    .cnt_ret_crc_fail  (cnt_ret_crc_fail)
  );

  // Drive pixel pins
  assign pix_data_o = vid_pix_data;
  assign pix_hs_o = vid_pix_hs;
  assign pix_vs_o = vid_pix_vs;
  assign pix_de_o = vid_pix_de;
  assign pix_clk_o = clk_pix;
  assign pix_data_oe = {24{function_mode & vid_pix_oe}};
  assign pix_hs_oe = function_mode & vid_pix_oe;
  assign pix_vs_oe = function_mode & vid_pix_oe;
  assign pix_de_oe = function_mode & vid_pix_oe;
  // Forward the pixel clock only when it comes from the VCXO, or the pad would feed its own multiplexer
  assign pix_clk_oe = function_mode & vid_pix_oe & ctrl_pix_src;
  assign vcxo_ctrl_o = vcxo_ctrl;

  // Drive audio pins
  assign i2s_sck_o = i2s_sck_out;
  assign i2s_ws_o = i2s_ws_out;
  assign i2s_sd_o = i2s_sd_out;
  assign i2s_sck_oe = function_mode & i2s_oe;
  assign i2s_ws_oe = function_mode & i2s_oe;
  assign i2s_sd_oe = {4{function_mode & i2s_oe}};

  // Drive USB and GPIO pins
  // The transceiver's own enable is forced off in test mode together with the pads.
  assign usb_dp_o = usb_dp_out;
  assign usb_dm_o = usb_dm_out;
  assign usb_dp_oe = function_mode & usb_dp_drive;
  assign usb_dm_oe = function_mode & usb_dm_drive;
  assign usb_oe_n_o = test_mode | usb_drive_n;
  assign gpio_o = gpio_out;
  assign gpio_oe = {3{function_mode}} & gpio_drive;

  // Drive fiber pins
  // In test mode fiber_data[15:0] carry the scan chain outputs. Chains 0 to 11 are stitched by the flow in place of
  // the constant here.
  assign fiber_data_o[23:16] = wide_data_out[23:16];
  assign fiber_data_o[15:12] = test_mode ? fec_scan_out : wide_data_out[15:12];
  assign fiber_data_o[11:0] = function_mode ? wide_data_out[11:0] : 12'd0;
  assign fiber_data_oe[23:16] = {8{function_mode}} & wide_data_drive[23:16];
  assign fiber_data_oe[15:0] = {16{test_mode}} | wide_data_drive[15:0];
  assign fiber_clk_o = clk_wide;
  assign fiber_clk_oe = function_mode & wide_clk_drive;

  // Drive return link pins
  assign ret_data_o = ret_data_out;
  assign ret_clk_o = clk_ret;
  assign ret_data_oe = {2{function_mode}} & ret_data_drive;
  assign ret_clk_oe = function_mode & ret_clk_drive;

endmodule
