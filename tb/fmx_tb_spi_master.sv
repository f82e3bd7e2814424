// SPI master model

module fmx_tb_spi_master (
  output logic sclk,
  output logic cs_n,
  output logic mosi,
  input  logic miso
);

  realtime half_period = 50ns;
  int      frames = 0;
  bit      busy = 0;

  // Frame shape options: a later first SCLK edge, and bits sent after the 40th
  realtime     select_lead = 0;
  int          extra_bits = 0;
  logic [31:0] extra_data = '0;

  initial begin
    sclk = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
  end

  // Run one frame, optionally cut short after a number of bits
  task automatic transfer(input bit read, input logic [6:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, input int bits = 40);
    logic [39:0] shift_out;
    while (busy) begin
      #(half_period);
    end
    busy = 1;
    shift_out = {read, address, wdata};
    rdata = '0;
    cs_n = 1'b0;
    if (select_lead > 0) begin
      #(select_lead);
    end
    #(half_period);
    for (int i = 39; i >= 40 - bits; i--) begin
      mosi = shift_out[i];
      #(half_period);
      sclk = 1'b1;
      if (i < 32) begin
        rdata[i] = miso;
      end
      #(half_period);
      sclk = 1'b0;
    end
    for (int i = extra_bits - 1; i >= 0; i--) begin
      mosi = extra_data[i];
      #(half_period);
      sclk = 1'b1;
      #(half_period);
      sclk = 1'b0;
    end
    #(half_period);
    cs_n = 1'b1;
    mosi = 1'b0;
    #(2 * half_period);
    frames++;
    busy = 0;
  endtask

  task automatic write(input logic [6:0] address, input logic [31:0] data);
    logic [31:0] unused;
    transfer(1'b0, address, data, unused);
  endtask

  task automatic read(input logic [6:0] address, output logic [31:0] data);
    transfer(1'b1, address, '0, data);
  endtask

  // Start a write frame and raise cs_n after a few bits
  task automatic write_cut(input logic [6:0] address, input logic [31:0] data, input int bits);
    logic [31:0] unused;
    transfer(1'b0, address, data, unused, bits);
  endtask

  // Time of the last rising SCLK edge of the latest frame
  realtime last_edge = 0;
  always @(posedge sclk) begin
    last_edge = $realtime;
  end

endmodule
