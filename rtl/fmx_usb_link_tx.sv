// USB link message sender

module fmx_usb_link_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        state_request,
  input  logic [13:0] state_field,
  output logic        state_taken,
  input  logic        packet_request,
  input  logic [17:0] packet_header,
  input  logic [6:0]  packet_length,
  input  logic        packet_zero,
  output logic        packet_taken,
  output logic        busy,
  output logic [5:0]  read_index,
  input  logic [15:0] read_data,
  output logic [18:0] usb_out_msg,
  output logic        usb_out_valid,
  input  logic        usb_out_pop
);

  typedef enum logic [1:0] {
    IDLE,
    HEADER,
    DATA
  } phase_t;

  localparam logic [3:0] KIND_STATE = 4'd1;

  phase_t      phase;
  logic [5:0]  last_word;
  logic        odd;
  logic        zero;
  logic        last;
  logic [6:0]  packet_length_q;
  logic [15:0] word_data;

  assign busy = (phase != IDLE);
  assign last = (read_index == last_word);
  assign word_data = zero ? 16'h0000 : {read_data[15:8], (last && odd) ? 8'h00 : read_data[7:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      last_word <= '0;
      odd <= 1'b0;
      zero <= 1'b0;
      packet_length_q <= '0;
      read_index <= '0;
      usb_out_msg <= '0;
      usb_out_valid <= 1'b0;
      state_taken <= 1'b0;
      packet_taken <= 1'b0;
    end else begin
      state_taken <= 1'b0;
      packet_taken <= 1'b0;

      if (usb_out_valid) begin
        // Advance when the link takes a message
        if (usb_out_pop) begin
          usb_out_valid <= 1'b0;
          if (phase == HEADER) begin
            phase <= (packet_length_q == 7'd0) ? IDLE : DATA;
          end else if (phase == DATA) begin
            if (last) begin
              phase <= IDLE;
            end else begin
              read_index <= read_index + 6'd1;
            end
          end
        end
      end else if (phase == DATA) begin
        usb_out_msg <= {1'b1, last, last && odd, word_data};
        usb_out_valid <= 1'b1;
      end else if (phase == IDLE) begin
        // Start a state message or a packet
        if (state_request) begin
          usb_out_msg <= {1'b0, KIND_STATE, state_field};
          usb_out_valid <= 1'b1;
          state_taken <= 1'b1;
        end else if (packet_request) begin
          usb_out_msg <= {1'b0, packet_header};
          usb_out_valid <= 1'b1;
          packet_taken <= 1'b1;
          phase <= HEADER;
          packet_length_q <= packet_length;
          last_word <= 6'((packet_length + 7'd1) >> 1) - 6'd1;
          odd <= packet_length[0];
          zero <= packet_zero;
          read_index <= '0;
        end
      end
    end
  end

endmodule
