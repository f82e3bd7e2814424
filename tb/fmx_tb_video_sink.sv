// Video sink and entry checker

module fmx_tb_video_sink (
  input  logic        clk,
  input  logic [23:0] rgb,
  input  logic        hs,
  input  logic        vs,
  input  logic        de
);

  localparam int DEPTH = 65536;
  localparam int HISTORY = 8192;

  string       name = "video";
  bit          sample_pins = 0;
  bit          allow_resync = 0;
  bit          strict_start = 1;

  // Expected entries {de, vs, hs, rgb}, hs and vs of active entries taken from blanking
  logic [26:0] expected [DEPTH];
  int          expected_count = 0;
  int          check_limit = -1;
  int          line_start [int];
  logic [1:0]  expected_sync = '0;

  logic [26:0] history [HISTORY];
  int          history_count = 0;
  logic [26:0] previous = '0;

  // 0 searching, 1 tracking, 2 done
  int          state = 0;
  int          index = 0;
  int          checked = 0;
  int          checked_since_sync = 0;
  int          errors = 0;
  int          resyncs = 0;
  int          seen = 0;
  realtime     aligned_time = 0;
  int          aligned_index = 0;
  realtime     done_time = 0;

  function automatic logic [26:0] normalize(input logic [26:0] entry, inout logic [1:0] sync);
    if (entry[26]) begin
      return {1'b1, sync, entry[23:0]};
    end
    sync = entry[25:24];
    return {1'b0, entry[25:24], 24'h000000};
  endfunction

  function automatic string show(input logic [26:0] entry);
    return $sformatf("de=%0d vs=%0d hs=%0d rgb=%06h", entry[26], entry[25], entry[24], entry[23:0]);
  endfunction

  // Add one entry to the expected list
  task automatic expect_entry(input logic [26:0] entry);
    logic [26:0] value;
    if (expected_count >= DEPTH) begin
      return;
    end
    value = normalize(entry, expected_sync);
    if (value[26] && (expected_count == 0 || !expected[expected_count - 1][26])) begin
      line_start[int'(value[23:0])] = expected_count;
    end
    expected[expected_count] = value;
    expected_count++;
  endtask

  task automatic clear();
    expected_count = 0;
    check_limit = -1;
    line_start.delete();
    expected_sync = '0;
    history_count = 0;
    previous = '0;
    state = 0;
    index = 0;
    checked = 0;
    checked_since_sync = 0;
    errors = 0;
    resyncs = 0;
    seen = 0;
  endtask

  task automatic report_error(input string text);
    errors++;
    if (errors <= 8) begin
      $display("%t ERROR %s: %s", $realtime, name, text);
    end
  endtask

  // Align at a line start and check the entries that came before it
  task automatic try_align(input logic [26:0] entry);
    int start;
    int depth;
    if (!(entry[26] && !previous[26]) || !line_start.exists(int'(entry[23:0]))) begin
      return;
    end
    start = line_start[int'(entry[23:0])];
    depth = 0;
    while (depth < history_count - 1 && depth < HISTORY - 1 && start - 1 - depth >= 0) begin
      if (history[(history_count - 2 - depth) % HISTORY] != expected[start - 1 - depth]) begin
        break;
      end
      depth++;
    end
    if (state == 0 && resyncs == 0 && strict_start && start - depth != 0) begin
      report_error($sformatf("stream starts at entry %0d, not at entry 0", start - depth));
    end
    if (resyncs == 0) begin
      aligned_time = $realtime;
      aligned_index = start;
    end
    if (depth < history_count - 1 && depth < HISTORY - 1 && start - 1 - depth >= 0) begin
      $display("%t %s: aligned at entry %0d, %0d earlier entries match, entry %0d shows %s", $realtime, name, start,
               depth, start - 1 - depth, show(history[(history_count - 2 - depth) % HISTORY]));
    end else begin
      $display("%t %s: aligned at entry %0d, %0d earlier entries match", $realtime, name, start, depth);
    end
    checked += depth + 1;
    checked_since_sync = depth + 1;
    index = start + 1;
    state = 1;
  endtask

  // Check one entry of the stream under test
  task automatic push(input logic [26:0] raw);
    logic [26:0] entry;
    entry = raw[26] ? raw : {1'b0, raw[25:24], 24'h000000};
    seen++;
    if (state == 2) begin
      return;
    end
    history[history_count % HISTORY] = entry;
    history_count++;
    if (state == 1) begin
      if (index >= expected_count) begin
        report_error($sformatf("entry %0d got %s beyond the %0d sent", index, show(entry), expected_count));
        state = 2;
      end else if (entry == expected[index]) begin
        index++;
        checked++;
        checked_since_sync++;
        if (check_limit >= 0 && index >= check_limit) begin
          state = 2;
          done_time = $realtime;
          $display("%t %s: %0d entries checked", $realtime, name, checked);
        end
      end else begin
        if (!allow_resync) begin
          report_error($sformatf("entry %0d got %s, expected %s", index, show(entry), show(expected[index])));
        end else begin
          $display("%t %s: entry %0d got %s, expected %s, searching again", $realtime, name, index,
                   show(entry), show(expected[index]));
        end
        resyncs++;
        state = 0;
        history[0] = entry;
        history_count = 1;
      end
    end
    if (state == 0) begin
      try_align(entry);
    end
    previous = entry;
  endtask

  always @(negedge clk) begin
    if (sample_pins) begin
      push({de, vs, hs, rgb});
    end
  end

endmodule
