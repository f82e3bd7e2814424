// USB packet buffer

module fmx_usb_buffer #(
  parameter int WORDS = 33
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  write_enable,
  input  logic [5:0]  write_index,
  input  logic [15:0] write_data,
  input  logic [5:0]  read_index,
  output logic [15:0] read_data
);

  logic [15:0] words [WORDS];

  // Write either byte of a word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < WORDS; i++) begin
        words[i] <= '0;
      end
    end else begin
      for (int i = 0; i < WORDS; i++) begin
        if (write_enable[1] && (write_index == 6'(i))) begin
          words[i][15:8] <= write_data[15:8];
        end
        if (write_enable[0] && (write_index == 6'(i))) begin
          words[i][7:0] <= write_data[7:0];
        end
      end
    end
  end

  assign read_data = (read_index < 6'(WORDS)) ? words[read_index] : 16'h0000;

endmodule
