// USB packet receiver

module fmx_usb_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        line_dp,
  input  logic        line_dm,
  input  logic        line_rcv,
  output logic        busy,
  output logic        byte_valid,
  output logic [7:0]  byte_data,
  output logic [6:0]  byte_index,
  output logic        packet_end,
  output logic        packet_ok,
  output logic [3:0]  pid,
  output logic [6:0]  packet_length,
  output logic [10:0] token_field
);

  typedef enum logic [1:0] {
    HUNT,
    SYNC,
    DATA,
    EOP
  } state_t;

  localparam logic [6:0] PHASE_STEP = 7'd12;
  localparam logic [6:0] PHASE_WRAP = 7'd106;
  localparam logic [6:0] SAMPLE_LOW = 7'd47;
  localparam logic [6:0] SAMPLE_HIGH = 7'd59;

  state_t      state;
  logic        se0;
  logic        previous_se0;
  logic        previous_rcv;
  logic        edge_seen;
  logic [6:0]  phase;
  logic        strobe;
  logic        last_j;
  logic        last_was_j;
  logic [2:0]  zeros;
  logic [2:0]  ones;
  logic [2:0]  bit_count;
  logic [6:0]  shift;
  logic        have_pid;
  logic [7:0]  pid_byte;
  logic [6:0]  length;
  logic        stuff_error;
  logic        partial;
  logic [4:0]  crc5;
  logic [15:0] crc16;
  logic        bit_value;
  logic [7:0]  next_byte;
  logic        pid_valid;
  logic        length_ok;
  logic        crc_ok;

  assign se0 = !line_dp && !line_dm;
  assign edge_seen = (se0 != previous_se0) || (!se0 && (line_rcv != previous_rcv));
  assign strobe = !edge_seen && (phase >= SAMPLE_LOW) && (phase < SAMPLE_HIGH);
  assign bit_value = (line_rcv == last_j);
  assign next_byte = {bit_value, shift};
  assign busy = (state != HUNT);

  // Recover bit timing from edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_se0 <= 1'b0;
      previous_rcv <= 1'b0;
      phase <= '0;
    end else begin
      previous_se0 <= se0;
      previous_rcv <= line_rcv;
      if (edge_seen) begin
        phase <= PHASE_STEP;
      end else if (phase >= PHASE_WRAP) begin
        phase <= phase - PHASE_WRAP;
      end else begin
        phase <= phase + PHASE_STEP;
      end
    end
  end

  // Decode packets at the bit centres
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HUNT;
      last_j <= 1'b1;
      last_was_j <= 1'b0;
      zeros <= '0;
      ones <= '0;
      bit_count <= '0;
      shift <= '0;
      have_pid <= 1'b0;
      pid_byte <= '0;
      length <= '0;
      stuff_error <= 1'b0;
      partial <= 1'b0;
      crc5 <= '1;
      crc16 <= '1;
      byte_valid <= 1'b0;
      byte_data <= '0;
      byte_index <= '0;
      packet_end <= 1'b0;
      token_field <= '0;
    end else begin
      byte_valid <= 1'b0;
      packet_end <= 1'b0;
      if (!enable) begin
        state <= HUNT;
        last_was_j <= 1'b0;
      end else if (strobe) begin
        case (state)
          HUNT: begin
            last_was_j <= !se0 && line_rcv;
            if (!se0 && !line_rcv && last_was_j) begin
              state <= SYNC;
              last_j <= 1'b0;
              zeros <= 3'd1;
            end
          end

          SYNC: begin
            last_j <= line_rcv;
            if (se0) begin
              state <= HUNT;
              last_was_j <= 1'b0;
            end else if (!bit_value) begin
              if (zeros != 3'd7) begin
                zeros <= zeros + 3'd1;
              end
            end else if (zeros >= 3'd3) begin
              state <= DATA;
              ones <= 3'd1;
              bit_count <= '0;
              have_pid <= 1'b0;
              length <= '0;
              stuff_error <= 1'b0;
              crc5 <= '1;
              crc16 <= '1;
            end else begin
              state <= HUNT;
              last_was_j <= 1'b0;
            end
          end

          DATA: begin
            if (se0) begin
              state <= EOP;
              partial <= (bit_count != 3'd0);
            end else begin
              last_j <= line_rcv;

              // Drop the stuffed zero
              if (ones == 3'd6) begin
                ones <= '0;
                if (bit_value) begin
                  stuff_error <= 1'b1;
                end
              end else begin
                ones <= bit_value ? ones + 3'd1 : 3'd0;
                shift <= next_byte[7:1];
                bit_count <= bit_count + 3'd1;

                // Check everything after the PID
                if (have_pid) begin
                  crc5 <= {crc5[3:0], 1'b0} ^ ((crc5[4] ^ bit_value) ? 5'h05 : 5'h00);
                  crc16 <= {crc16[14:0], 1'b0} ^ ((crc16[15] ^ bit_value) ? 16'h8005 : 16'h0000);
                end

                // Deliver whole bytes
                if (bit_count == 3'd7) begin
                  if (!have_pid) begin
                    have_pid <= 1'b1;
                    pid_byte <= next_byte;
                  end else begin
                    byte_valid <= 1'b1;
                    byte_data <= next_byte;
                    byte_index <= length;
                    if (length == 7'd0) begin
                      token_field[7:0] <= next_byte;
                    end
                    if (length == 7'd1) begin
                      token_field[10:8] <= next_byte[2:0];
                    end
                    if (length != 7'd127) begin
                      length <= length + 7'd1;
                    end
                  end
                end
              end
            end
          end

          EOP: begin
            if (!se0) begin
              state <= HUNT;
              last_was_j <= line_rcv;
              packet_end <= line_rcv;
            end
          end

          default: begin
            state <= HUNT;
          end
        endcase
      end
    end
  end

  // Classify the finished packet
  assign pid = pid_byte[3:0];
  assign packet_length = length;
  assign pid_valid = have_pid && (pid_byte[7:4] == ~pid_byte[3:0]);

  always_comb begin
    length_ok = 1'b0;
    crc_ok = 1'b0;
    case (pid_byte[1:0])
      2'b01: begin
        length_ok = (length == 7'd2);
        crc_ok = (crc5 == 5'b01100);
      end
      2'b11: begin
        length_ok = (length >= 7'd2) && !pid_byte[2];
        crc_ok = (crc16 == 16'h800D);
      end
      2'b10: begin
        length_ok = (length == 7'd0) && (pid_byte[3:2] != 2'b01);
        crc_ok = 1'b1;
      end
      default: begin
        length_ok = 1'b0;
        crc_ok = 1'b0;
      end
    endcase
  end

  assign packet_ok = pid_valid && length_ok && crc_ok && !stuff_error && !partial;

endmodule
