// I2S audio source

module fmx_tb_i2s_source (
  output logic       sck,
  output logic       ws,
  output logic [3:0] sd
);

  realtime period = 325.52ns;

  // Bit clocks a slot, 24 for slots as long as the word
  int      slot_bits = 32;

  bit      active = 0;
  int      frame = 0;
  int      bit_count = 0;
  logic [23:0] current [8];
  logic [23:0] sent [$];
  event    frame_sent;

  initial begin
    sck = 1'b0;
    ws = 1'b0;
    sd = '0;
  end

  function automatic logic [23:0] sample(input int frame_index, input int channel);
    logic [31:0] hash;
    hash = (frame_index * 32'h2545F491) ^ (channel * 32'h9E3779B9);
    hash = hash ^ (hash >> 15);
    return {channel[2:0], 1'b1, frame_index[11:0], hash[7:0]};
  endfunction

  // Shift on the falling edge, word select one bit ahead of the MSB
  always begin
    int slot_bit;
    while (!active) begin
      @(active);
    end
    #(period / 2.0);
    sck = 1'b1;
    #(period / 2.0);
    sck = 1'b0;
    if (active) begin
      if (bit_count == 0) begin
        for (int channel = 0; channel < 8; channel++) begin
          current[channel] = sample(frame, channel);
        end
      end
      slot_bit = bit_count % slot_bits;
      for (int lane = 0; lane < 4; lane++) begin
        sd[lane] = slot_bit < 24 ? current[2 * lane + (bit_count / slot_bits)][23 - slot_bit] : 1'b0;
      end
      ws = bit_count >= slot_bits - 1 && bit_count < 2 * slot_bits - 1;
      bit_count++;
      if (bit_count == 2 * slot_bits) begin
        bit_count = 0;
        for (int channel = 0; channel < 8; channel++) begin
          sent.push_back(current[channel]);
        end
        frame++;
        -> frame_sent;
      end
    end
  end

endmodule
