// I2S audio sink

module fmx_tb_i2s_sink (
  input  logic       sck,
  input  logic       ws,
  input  logic [3:0] sd
);

  string       name = "audio";
  bit          enable = 0;
  bit          allow_resync = 0;
  bit          strict_start = 1;

  // Report each played sample that is not in the expected list, zeros apart, also while searching
  bit          sent_only = 0;

  logic [23:0] expected [$];
  int          check_limit = -1;

  logic [23:0] shift [4];
  logic [23:0] left [4];
  bit          have_left = 0;
  bit          in_slot = 0;
  int          position = 0;
  logic        ws_last = 1'b0;

  // 0 searching, 1 tracking, 2 done
  int          state = 0;
  int          index = 0;
  int          checked = 0;
  int          checked_since_sync = 0;
  int          errors = 0;
  int          resyncs = 0;
  int          unsent = 0;
  realtime     aligned_time = 0;

  bit          known [logic [23:0]];
  int          known_size = 0;

  task automatic report_error(input string text);
    errors++;
    if (errors <= 8) begin
      $display("%t ERROR %s: %s", $realtime, name, text);
    end
  endtask

  // Look a frame's samples up among the expected ones, zeros apart
  task automatic check_sent(input logic [23:0] frame [8]);
    if (known_size != expected.size()) begin
      known.delete();
      foreach (expected[index]) begin
        known[expected[index]] = 1;
      end
      known_size = expected.size();
    end
    for (int channel = 0; channel < 8; channel++) begin
      if (frame[channel] != 24'h000000 && !known.exists(frame[channel])) begin
        unsent++;
        report_error($sformatf("channel %0d played %06h, a sample that was never sent", channel, frame[channel]));
      end
    end
  endtask

  // Compare one frame of eight samples with the expected list
  task automatic check_frame(input logic [23:0] frame [8]);
    int found;
    if (sent_only) begin
      check_sent(frame);
    end
    if (state == 2) begin
      return;
    end
    if (state == 0) begin
      found = -1;
      for (int start = 0; start + 8 <= expected.size(); start += 8) begin
        if (expected[start] == frame[0]) begin
          found = start;
          break;
        end
      end
      if (found < 0) begin
        return;
      end
      if (strict_start && resyncs == 0 && found != 0) begin
        report_error($sformatf("first frame played is frame %0d, not frame 0", found / 8));
      end
      $display("%t %s: aligned at frame %0d", $realtime, name, found / 8);
      aligned_time = $realtime;
      checked_since_sync = 0;
      index = found;
      state = 1;
    end
    for (int channel = 0; channel < 8; channel++) begin
      if (index + channel >= expected.size()) begin
        report_error("frame beyond the expected samples");
        state = 2;
        return;
      end
      if (frame[channel] != expected[index + channel]) begin
        if (allow_resync) begin
          $display("%t %s: frame %0d channel %0d got %06h, expected %06h, searching again", $realtime, name,
                   index / 8, channel, frame[channel], expected[index + channel]);
        end else begin
          report_error($sformatf("frame %0d channel %0d got %06h, expected %06h", index / 8, channel,
                                 frame[channel], expected[index + channel]));
        end
        resyncs++;
        state = 0;
        return;
      end
    end
    checked += 8;
    checked_since_sync += 8;
    index += 8;
    if (check_limit >= 0 && index >= check_limit) begin
      state = 2;
      $display("%t %s: %0d samples checked", $realtime, name, checked);
    end
  endtask

  // Sample on the rising edge; the bit that shows a new word select ends the old slot
  always @(posedge sck) begin
    logic [23:0] frame [8];
    if (enable) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (position < 24) begin
          shift[lane] = {shift[lane][22:0], sd[lane]};
        end
      end
      position++;
      if (ws != ws_last) begin
        if (in_slot && position >= 24) begin
          if (!ws_last) begin
            left = shift;
            have_left = 1;
          end else if (have_left) begin
            for (int lane = 0; lane < 4; lane++) begin
              frame[2 * lane] = left[lane];
              frame[2 * lane + 1] = shift[lane];
            end
            have_left = 0;
            check_frame(frame);
          end
        end
        in_slot = 1;
        position = 0;
        ws_last = ws;
        for (int lane = 0; lane < 4; lane++) begin
          shift[lane] = '0;
        end
      end
    end else begin
      in_slot = 0;
      have_left = 0;
      ws_last = ws;
    end
  end

endmodule
