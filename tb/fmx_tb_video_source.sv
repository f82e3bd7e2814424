// HDMI receiver video source

module fmx_tb_video_source (
  output logic        clk,
  output logic [23:0] rgb,
  output logic        hs,
  output logic        vs,
  output logic        de
);

  realtime period = 13.468ns;
  realtime launch = 2.5ns;

  // Line timing in pixel clocks and lines
  int h_active = 1280;
  int h_front = 110;
  int h_sync = 40;
  int h_back = 220;
  int v_front = 1;
  int v_sync = 1;
  int v_back = 1;
  int v_active = 2;

  bit     active = 0;
  int     x = 0;
  int     y = 0;
  int     line_key = 0;
  longint entries = 0;
  logic [26:0] last_entry = '0;
  event   sent;

  initial begin
    clk = 1'b0;
    rgb = '0;
    hs = 1'b0;
    vs = 1'b0;
    de = 1'b0;
  end

  // Select one of the two formats
  task automatic format_1080p(input int active_lines, input int blank_lines);
    h_active = 1920;
    h_front = 88;
    h_sync = 44;
    h_back = 148;
    v_active = active_lines;
    v_front = blank_lines > 2 ? blank_lines - 2 : 1;
    v_sync = 1;
    v_back = 1;
  endtask

  task automatic format_720p(input int active_lines, input int blank_lines);
    h_active = 1280;
    h_front = 110;
    h_sync = 40;
    h_back = 220;
    v_active = active_lines;
    v_front = blank_lines > 2 ? blank_lines - 2 : 1;
    v_sync = 1;
    v_back = 1;
  endtask

  function automatic logic [23:0] pattern(input int key, input int column);
    logic [31:0] hash;
    if (column == 0) begin
      return {8'hC3, key[15:0]};
    end
    case (key % 4)
      0: return 24'hFFFFFF;
      1: return {16'h0000, column[7:0]};
      2: return 24'hD29C35;
      default: begin
        hash = (key * 32'h9E3779B1) ^ (column * 32'h85EBCA77);
        hash = hash ^ (hash >> 13);
        return hash[23:0];
      end
    endcase
  endfunction

  // Produce one entry a pixel clock, frame after frame
  always begin
    int line_length;
    int frame_lines;
    bit in_active_line;
    logic [26:0] entry;
    while (!active) begin
      @(active);
    end
    #(period / 2.0);
    clk = 1'b1;
    #(launch);
    if (active) begin
      line_length = h_active + h_front + h_sync + h_back;
      frame_lines = v_front + v_sync + v_back + v_active;
      in_active_line = y >= v_front + v_sync + v_back;
      de = in_active_line && x < h_active;
      hs = x >= h_active + h_front && x < h_active + h_front + h_sync;
      vs = y >= v_front && y < v_front + v_sync;
      rgb = de ? pattern(line_key, x) : 24'h000000;
      entry = {de, vs, hs, rgb};
      last_entry = entry;
      entries++;
      -> sent;
      x++;
      if (x == line_length) begin
        x = 0;
        if (in_active_line) begin
          line_key++;
        end
        y++;
        if (y == frame_lines) begin
          y = 0;
        end
      end
    end
    #(period / 2.0 - launch);
    clk = 1'b0;
  end

endmodule
