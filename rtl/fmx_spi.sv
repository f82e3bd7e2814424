// SPI register slave

module fmx_spi (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic [6:0]  reg_addr,
  output logic        reg_read,
  output logic        reg_read_done,
  output logic        reg_write,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  localparam logic [5:0] FRAME_BITS = 6'd40;
  localparam logic [5:0] HEADER_BITS = 6'd8;

  logic        select_s;
  logic        select_q;
  logic        sclk_s;
  logic        mosi_s;
  logic        sclk_prev_q;
  logic        sclk_rise;
  logic        sclk_fall;
  logic [5:0]  bit_count_q;
  logic        frame_open;
  logic        header_done;
  logic        frame_done;
  logic        read_q;
  logic [31:0] shift_q;
  logic [4:0]  data_index;
  logic        data_phase;

  // Synchronize pins
  // The synchronizer and the select stage after it have no reset, so that they still sample spi_cs_n while the
  // slave is in reset. The slave leaves reset two core edges after rst_n rises, and select_q then still shows the
  // pin as it was on the edge on which rst_n rose.
  fmx_sync #(
    .WIDTH (3)
  ) u_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     ({~spi_cs_n, spi_sclk, spi_mosi}),
    .q     ({select_s, sclk_s, mosi_s})
  );

  always_ff @(posedge clk) begin
    select_q <= select_s;
  end

  // Detect clock edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sclk_prev_q <= 1'b0;
    end else begin
      sclk_prev_q <= sclk_s;
    end
  end

  assign sclk_rise = select_s & sclk_s & ~sclk_prev_q;
  assign sclk_fall = select_s & ~sclk_s & sclk_prev_q;

  // Count bits of the frame
  // The count leaves reset closed and opens only on an idle select, so that a frame that rst_n cut short is ignored
  // until spi_cs_n rises.
  assign frame_open = bit_count_q != FRAME_BITS;
  assign header_done = sclk_rise & (bit_count_q == HEADER_BITS - 6'd1);
  assign frame_done = sclk_rise & (bit_count_q == FRAME_BITS - 6'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_count_q <= FRAME_BITS;
    end else if (!select_q) begin
      bit_count_q <= '0;
    end else if (sclk_rise && frame_open) begin
      bit_count_q <= bit_count_q + 6'd1;
    end
  end

  // Shift in MOSI
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_q <= '0;
    end else if (sclk_rise && frame_open) begin
      shift_q <= {shift_q[30:0], mosi_s};
    end
  end

  assign reg_wdata = shift_q;

  // Latch command byte
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      reg_addr <= '0;
    end else if (header_done) begin
      read_q <= shift_q[6];
      reg_addr <= {shift_q[5:0], mosi_s};
    end
  end

  // Issue register strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_read <= 1'b0;
      reg_read_done <= 1'b0;
      reg_write <= 1'b0;
    end else begin
      reg_read <= header_done & shift_q[6];
      reg_read_done <= frame_done & read_q;
      reg_write <= frame_done & ~read_q;
    end
  end

  // Drive MISO on falling edges
  // Bit 31 goes out on the falling edge after the eighth rising edge, bit 0 after the 39th.
  assign data_index = 5'd7 - bit_count_q[4:0];
  assign data_phase = read_q & (bit_count_q >= HEADER_BITS) & frame_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_miso <= 1'b0;
    end else if (!select_s) begin
      spi_miso <= 1'b0;
    end else if (sclk_fall) begin
      spi_miso <= data_phase & reg_rdata[data_index];
    end
  end

endmodule
