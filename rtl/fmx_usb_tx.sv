// USB packet transmitter

module fmx_usb_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [1:0]  mode,
  input  logic [3:0]  pid,
  input  logic [10:0] token_field,
  input  logic [6:0]  data_length,
  output logic [6:0]  read_index,
  input  logic [7:0]  read_byte,
  input  logic        hold_se0,
  input  logic        hold_k,
  input  logic        hold_j,
  output logic        busy,
  output logic        done,
  output logic        line_dp,
  output logic        line_dm,
  output logic        drive
);

  typedef enum logic [2:0] {
    IDLE,
    PREAMBLE,
    BITS,
    EOP_SE0,
    EOP_J,
    RELEASE
  } state_t;

  localparam logic [1:0] MODE_TOKEN = 2'd1;
  localparam logic [1:0] MODE_DATA = 2'd2;

  // Line symbols as {dp, dm}
  localparam logic [1:0] SYMBOL_J = 2'b10;
  localparam logic [1:0] SYMBOL_K = 2'b01;
  localparam logic [1:0] SYMBOL_SE0 = 2'b00;

  // A bit is 59 ticks of a sixth of a core cycle
  localparam logic [5:0] TICKS_AFTER_BIT = 6'd53;
  localparam logic [5:0] TICKS_FIRST_BIT = 6'd54;

  state_t      state;
  logic [1:0]  mode_q;
  logic [7:0]  pid_byte;
  logic [10:0] field_q;
  logic [4:0]  crc5;
  logic [7:0]  crc_byte;
  logic [5:0]  ticks;
  logic        preamble_left;
  logic        eop_second;
  logic [1:0]  current;
  logic [1:0]  next_symbol;
  logic [1:0]  first_half;
  logic [1:0]  second_half;
  logic        boundary;
  logic        boundary_late;
  logic [2:0]  ones;
  logic [3:0]  bits_left;
  logic [7:0]  shift;
  logic        pid_pending;
  logic [6:0]  bytes_left;
  logic [7:0]  payload_byte;
  logic [7:0]  load_byte;
  logic        load_more;
  logic        hold_any;
  logic [1:0]  hold_symbol;
  logic [1:0]  posedge_q;
  logic [1:0]  shadow_q;
  logic [1:0]  negedge_q;

  // Token CRC over the 11 field bits
  always_comb begin
    crc5 = 5'h1F;
    for (int i = 0; i < 11; i++) begin
      crc5 = {crc5[3:0], 1'b0} ^ ((crc5[4] ^ field_q[i]) ? 5'h05 : 5'h00);
    end
    crc5 = ~crc5;
    crc_byte = {crc5[0], crc5[1], crc5[2], crc5[3], crc5[4], field_q[10:8]};
  end

  // Pick the next byte of the packet
  always_comb begin
    if (mode_q == MODE_TOKEN) begin
      payload_byte = (bytes_left == 7'd2) ? field_q[7:0] : crc_byte;
    end else begin
      payload_byte = read_byte;
    end
    load_more = pid_pending || (bytes_left != 7'd0);
    load_byte = pid_pending ? pid_byte : payload_byte;
  end

  // Place each bit boundary on the nearer clock edge
  assign boundary = (state != IDLE) && (ticks <= 6'd5);
  assign boundary_late = (ticks >= 6'd3);

  always_comb begin
    next_symbol = current;
    case (state)
      PREAMBLE: begin
        next_symbol = preamble_left ? SYMBOL_J : ~current;
      end
      BITS: begin
        if (ones == 3'd6) begin
          next_symbol = ~current;
        end else if (bits_left != 4'd0) begin
          next_symbol = shift[0] ? current : ~current;
        end else begin
          next_symbol = SYMBOL_SE0;
        end
      end
      EOP_SE0: begin
        next_symbol = eop_second ? SYMBOL_J : SYMBOL_SE0;
      end
      default: begin
        next_symbol = current;
      end
    endcase
  end

  assign hold_any = hold_se0 || hold_k || hold_j;
  assign hold_symbol = hold_se0 ? SYMBOL_SE0 : (hold_k ? SYMBOL_K : SYMBOL_J);

  always_comb begin
    if (state == IDLE) begin
      first_half = hold_symbol;
      second_half = hold_symbol;
    end else if (boundary && !boundary_late) begin
      first_half = next_symbol;
      second_half = next_symbol;
    end else if (boundary) begin
      first_half = current;
      second_half = next_symbol;
    end else begin
      first_half = current;
      second_half = current;
    end
  end

  // Serialize
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      mode_q <= '0;
      pid_byte <= '0;
      field_q <= '0;
      ticks <= '0;
      preamble_left <= 1'b0;
      eop_second <= 1'b0;
      current <= SYMBOL_J;
      ones <= '0;
      bits_left <= '0;
      shift <= '0;
      pid_pending <= 1'b0;
      bytes_left <= '0;
      read_index <= '0;
      done <= 1'b0;
      drive <= 1'b0;
    end else begin
      done <= 1'b0;
      if (state == IDLE) begin
        drive <= hold_any;
        if (start) begin
          state <= PREAMBLE;
          mode_q <= mode;
          pid_byte <= {~pid, pid};
          field_q <= token_field;
          ticks <= TICKS_FIRST_BIT;
          preamble_left <= 1'b1;
          current <= SYMBOL_J;
          ones <= '0;
          shift <= 8'h80;
          bits_left <= 4'd8;
          pid_pending <= 1'b1;
          bytes_left <= (mode == MODE_TOKEN) ? 7'd2 : ((mode == MODE_DATA) ? data_length : 7'd0);
          read_index <= '0;
          drive <= 1'b0;
        end
      end else if (!boundary) begin
        ticks <= ticks - 6'd6;
      end else begin
        ticks <= ticks + TICKS_AFTER_BIT;
        current <= next_symbol;
        case (state)
          PREAMBLE: begin
            preamble_left <= 1'b0;
            drive <= 1'b1;
            if (!preamble_left) begin
              state <= BITS;
              shift <= {1'b0, shift[7:1]};
              bits_left <= 4'd7;
            end
          end

          BITS: begin
            if (ones == 3'd6) begin
              ones <= '0;
            end else if (bits_left != 4'd0) begin
              ones <= shift[0] ? ones + 3'd1 : 3'd0;
              shift <= {1'b0, shift[7:1]};
              bits_left <= bits_left - 4'd1;

              // Load the next byte behind the last bit
              if ((bits_left == 4'd1) && load_more) begin
                shift <= load_byte;
                bits_left <= 4'd8;
                if (pid_pending) begin
                  pid_pending <= 1'b0;
                end else begin
                  bytes_left <= bytes_left - 7'd1;
                  read_index <= read_index + 7'd1;
                end
              end
            end else begin
              state <= EOP_SE0;
              eop_second <= 1'b0;
            end
          end

          EOP_SE0: begin
            eop_second <= 1'b1;
            if (eop_second) begin
              state <= EOP_J;
            end
          end

          EOP_J: begin
            state <= RELEASE;
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end

      // Release after the idle bit that follows the EOP
      if (state == RELEASE) begin
        state <= IDLE;
        done <= 1'b1;
        drive <= hold_any;
      end
    end
  end

  // Rising-edge half of each output pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      posedge_q <= '0;
      shadow_q <= '0;
    end else begin
      posedge_q <= first_half ^ shadow_q;
      shadow_q <= second_half ^ first_half ^ shadow_q;
    end
  end

  // Only one flop of a pair changes at each edge, so the XOR cannot glitch.
  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      negedge_q <= '0;
    end else begin
      negedge_q <= shadow_q;
    end
  end

  // Join each pair, with the rising-edge half delayed to match the falling-edge half
  fmx_usb_pair u_pair_dp (
    .rise_q (posedge_q[1]),
    .fall_q (negedge_q[1]),
    .line   (line_dp)
  );

  fmx_usb_pair u_pair_dm (
    .rise_q (posedge_q[0]),
    .fall_q (negedge_q[0]),
    .line   (line_dm)
  );

  assign busy = (state != IDLE);

endmodule
