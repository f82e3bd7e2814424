// Register file

module fmx_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [6:0]  reg_addr,
  input  logic        reg_read,
  input  logic        reg_read_done,
  input  logic        reg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] reg_rdata,
  output logic        ctrl_run,
  output logic        ctrl_role,
  output logic        ctrl_pix_src,
  output logic        oe_pix,
  output logic        oe_fiber,
  output logic        oe_ret,
  output logic        oe_i2s,
  output logic        oe_usb,
  output logic [2:0]  gpio_dir,
  output logic        rst_req_pix,
  output logic        rst_req_wide,
  output logic        rst_req_ret,
  output logic        rst_req_dp,
  output logic [7:0]  loop_kp,
  output logic [7:0]  loop_ki,
  output logic [11:0] loop_setpoint,
  output logic [7:0]  aud_setpoint,
  input  logic        stat_locked,
  input  logic        stat_searching,
  input  logic        cnt_corrected,
  input  logic [3:0]  cnt_corrected_nerr,
  input  logic        cnt_uncorrectable,
  input  logic        cnt_header_fault,
  input  logic        cnt_marker_miss,
  input  logic        cnt_ret_crc_fail,
  input  logic        cnt_egress_underflow,
  input  logic        cnt_egress_overflow,
  input  logic        cnt_ingress_overflow,
  input  logic        cnt_usb_drop,
  input  logic        cnt_line_underrun,
  input  logic        cnt_lock_loss,
  input  logic [11:0] stat_fill
);

  localparam logic [23:0] ID_PART = 24'h464D58;
  localparam logic [7:0] REVISION = 8'h08;

  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CTRL = 7'h01;
  localparam logic [6:0] ADDR_OE = 7'h02;
  localparam logic [6:0] ADDR_GPIO_DIR = 7'h03;
  localparam logic [6:0] ADDR_RESET = 7'h04;
  localparam logic [6:0] ADDR_STATUS = 7'h05;
  localparam logic [6:0] ADDR_LOOP = 7'h06;
  localparam logic [6:0] ADDR_AUDIO = 7'h07;
  localparam logic [6:0] ADDR_FILL = 7'h08;
  localparam logic [6:0] ADDR_CNT_CORRECTED = 7'h10;
  localparam logic [6:0] ADDR_CNT_UNCORRECTABLE = 7'h11;
  localparam logic [6:0] ADDR_CNT_HEADER_FAULT = 7'h12;
  localparam logic [6:0] ADDR_CNT_MARKER_MISS = 7'h13;
  localparam logic [6:0] ADDR_CNT_RET_CRC = 7'h14;
  localparam logic [6:0] ADDR_CNT_EGRESS = 7'h15;
  localparam logic [6:0] ADDR_CNT_INGRESS = 7'h16;
  localparam logic [6:0] ADDR_CNT_USB_DROP = 7'h17;
  localparam logic [6:0] ADDR_CNT_LINE_UNDERRUN = 7'h18;
  localparam logic [6:0] ADDR_CNT_LOCK_LOSS = 7'h19;

  localparam int COUNTERS = 11;
  localparam int CORRECTED = 0;
  localparam int UNCORRECTABLE = 1;
  localparam int HEADER_FAULT = 2;
  localparam int MARKER_MISS = 3;
  localparam int RET_CRC = 4;
  localparam int EGRESS_UNDERFLOW = 5;
  localparam int EGRESS_OVERFLOW = 6;
  localparam int INGRESS_OVERFLOW = 7;
  localparam int USB_DROP = 8;
  localparam int LINE_UNDERRUN = 9;
  localparam int LOCK_LOSS = 10;

  logic        write_ctrl;
  logic [15:0] count_q [COUNTERS];
  logic [4:0]  count_step [COUNTERS];
  logic        count_commit [COUNTERS];
  logic [15:0] count_read [COUNTERS];
  logic [15:0] count_base [COUNTERS];
  logic [16:0] count_sum [COUNTERS];
  logic [31:0] read_value;
  logic [7:0]  revision;
  logic        lock_lost;

  // Write control registers
  // Role and pixel source take only a write that leaves run at 0, so that no clock multiplexer switches under a
  // running domain or in the cycle in which the domains' resets release.
  assign write_ctrl = reg_write & (reg_addr == ADDR_CTRL);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_run <= 1'b0;
      ctrl_role <= 1'b0;
      ctrl_pix_src <= 1'b0;
    end else if (write_ctrl) begin
      ctrl_run <= reg_wdata[0];
      if (!ctrl_run && !reg_wdata[0]) begin
        ctrl_role <= reg_wdata[1];
        ctrl_pix_src <= reg_wdata[2];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oe_pix <= 1'b0;
      oe_fiber <= 1'b0;
      oe_ret <= 1'b0;
      oe_i2s <= 1'b0;
      oe_usb <= 1'b0;
    end else if (reg_write && reg_addr == ADDR_OE) begin
      oe_pix <= reg_wdata[0];
      oe_fiber <= reg_wdata[1];
      oe_ret <= reg_wdata[2];
      oe_i2s <= reg_wdata[3];
      oe_usb <= reg_wdata[4];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gpio_dir <= '0;
    end else if (reg_write && reg_addr == ADDR_GPIO_DIR) begin
      gpio_dir <= reg_wdata[2:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rst_req_pix <= 1'b0;
      rst_req_wide <= 1'b0;
      rst_req_ret <= 1'b0;
      rst_req_dp <= 1'b0;
    end else if (reg_write && reg_addr == ADDR_RESET) begin
      rst_req_pix <= reg_wdata[0];
      rst_req_wide <= reg_wdata[1];
      rst_req_ret <= reg_wdata[2];
      rst_req_dp <= reg_wdata[3];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_kp <= 8'h10;
      loop_ki <= 8'h08;
      loop_setpoint <= 12'h200;
    end else if (reg_write && reg_addr == ADDR_LOOP) begin
      loop_kp <= reg_wdata[7:0];
      loop_ki <= reg_wdata[15:8];
      loop_setpoint <= reg_wdata[27:16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aud_setpoint <= 8'h20;
    end else if (reg_write && reg_addr == ADDR_AUDIO) begin
      aud_setpoint <= reg_wdata[7:0];
    end
  end

  // Collect count steps
  assign count_step[CORRECTED] = cnt_corrected ? {1'b0, cnt_corrected_nerr} : 5'd0;
  assign count_step[UNCORRECTABLE] = {4'd0, cnt_uncorrectable};
  assign count_step[HEADER_FAULT] = {4'd0, cnt_header_fault};
  assign count_step[MARKER_MISS] = {4'd0, cnt_marker_miss};
  assign count_step[RET_CRC] = {4'd0, cnt_ret_crc_fail};
  assign count_step[EGRESS_UNDERFLOW] = {4'd0, cnt_egress_underflow};
  assign count_step[EGRESS_OVERFLOW] = {4'd0, cnt_egress_overflow};
  assign count_step[INGRESS_OVERFLOW] = {4'd0, cnt_ingress_overflow};
  assign count_step[USB_DROP] = {4'd0, cnt_usb_drop};
  assign count_step[LINE_UNDERRUN] = {4'd0, cnt_line_underrun};
  assign count_step[LOCK_LOSS] = {4'd0, cnt_lock_loss};

  // Select counter for a completed read
  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      count_commit[i] = 1'b0;
      count_read[i] = reg_rdata[15:0];
    end
    count_read[EGRESS_OVERFLOW] = reg_rdata[31:16];
    if (reg_read_done) begin
      case (reg_addr)
        ADDR_CNT_CORRECTED: count_commit[CORRECTED] = 1'b1;
        ADDR_CNT_UNCORRECTABLE: count_commit[UNCORRECTABLE] = 1'b1;
        ADDR_CNT_HEADER_FAULT: count_commit[HEADER_FAULT] = 1'b1;
        ADDR_CNT_MARKER_MISS: count_commit[MARKER_MISS] = 1'b1;
        ADDR_CNT_RET_CRC: count_commit[RET_CRC] = 1'b1;
        ADDR_CNT_EGRESS: begin
          count_commit[EGRESS_UNDERFLOW] = 1'b1;
          count_commit[EGRESS_OVERFLOW] = 1'b1;
        end
        ADDR_CNT_INGRESS: count_commit[INGRESS_OVERFLOW] = 1'b1;
        ADDR_CNT_USB_DROP: count_commit[USB_DROP] = 1'b1;
        ADDR_CNT_LINE_UNDERRUN: count_commit[LINE_UNDERRUN] = 1'b1;
        ADDR_CNT_LOCK_LOSS: count_commit[LOCK_LOSS] = 1'b1;
        default: ;
      endcase
    end
  end

  // Update counters
  // A completed read subtracts the value that was shifted out rather than clearing, so that counts arriving
  // during the frame are kept. Counters only rise between the capture and the subtraction, which therefore never wraps.
  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      count_base[i] = count_commit[i] ? count_q[i] - count_read[i] : count_q[i];
      count_sum[i] = {1'b0, count_base[i]} + {12'd0, count_step[i]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < COUNTERS; i++) begin
        count_q[i] <= '0;
      end
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        count_q[i] <= count_sum[i][16] ? 16'hFFFF : count_sum[i][15:0];
      end
    end
  end

  // Hold a loss of lock until STATUS is written with bit 2 at 1
  // A loss in the cycle of the clearing write keeps the flag set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_lost <= 1'b0;
    end else begin
      lock_lost <= cnt_lock_loss | (lock_lost & ~(reg_write & (reg_addr == ADDR_STATUS) & reg_wdata[2]));
    end
  end

  // Read the revision from its tie cells
  fmx_revision #(
    .VALUE (REVISION)
  ) u_revision (
    .revision (revision)
  );

  // Decode read address
  always_comb begin
    read_value = '0;
    case (reg_addr)
      ADDR_ID: read_value = {ID_PART, revision};
      ADDR_CTRL: read_value = {29'd0, ctrl_pix_src, ctrl_role, ctrl_run};
      ADDR_OE: read_value = {27'd0, oe_usb, oe_i2s, oe_ret, oe_fiber, oe_pix};
      ADDR_GPIO_DIR: read_value = {29'd0, gpio_dir};
      ADDR_RESET: read_value = {28'd0, rst_req_dp, rst_req_ret, rst_req_wide, rst_req_pix};
      ADDR_STATUS: read_value = {29'd0, lock_lost, stat_searching, stat_locked};
      ADDR_LOOP: read_value = {4'd0, loop_setpoint, loop_ki, loop_kp};
      ADDR_AUDIO: read_value = {24'd0, aud_setpoint};
      ADDR_FILL: read_value = {20'd0, stat_fill};
      ADDR_CNT_CORRECTED: read_value = {16'd0, count_q[CORRECTED]};
      ADDR_CNT_UNCORRECTABLE: read_value = {16'd0, count_q[UNCORRECTABLE]};
      ADDR_CNT_HEADER_FAULT: read_value = {16'd0, count_q[HEADER_FAULT]};
      ADDR_CNT_MARKER_MISS: read_value = {16'd0, count_q[MARKER_MISS]};
      ADDR_CNT_RET_CRC: read_value = {16'd0, count_q[RET_CRC]};
      ADDR_CNT_EGRESS: read_value = {count_q[EGRESS_OVERFLOW], count_q[EGRESS_UNDERFLOW]};
      ADDR_CNT_INGRESS: read_value = {16'd0, count_q[INGRESS_OVERFLOW]};
      ADDR_CNT_USB_DROP: read_value = {16'd0, count_q[USB_DROP]};
      ADDR_CNT_LINE_UNDERRUN: read_value = {16'd0, count_q[LINE_UNDERRUN]};
      ADDR_CNT_LOCK_LOSS: read_value = {16'd0, count_q[LOCK_LOSS]};
      default: read_value = '0;
    endcase
  end

  // Capture read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (reg_read) begin
      reg_rdata <= read_value;
    end
  end

endmodule
