`timescale 1ns / 1ps

module tb_frame_parser;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #0.5 clk = ~clk;

  // word source standing in for the FIFO
  logic [13:0] source [$];
  logic        fifo_valid;
  logic [13:0] fifo_word;
  logic        fifo_pop;
  logic        sparse = 1'b0;
  int          gap = 0;

  // the head changes a little after the edge that took it
  logic fifo_pop_taken;

  initial begin
    fifo_valid = 1'b0;
    fifo_word = '0;
    forever begin
      @(posedge clk);
      #0.1;
      if (fifo_pop_taken && source.size() > 0) begin
        void'(source.pop_front());
        gap = sparse ? 15 : 0;
      end else if (gap > 0) begin
        gap = gap - 1;
      end
      fifo_valid = (source.size() > 0) && (gap == 0);
      fifo_word = (source.size() > 0) ? source[0] : 14'd0;
    end
  end

  always @(posedge clk) begin
    fifo_pop_taken <= fifo_pop;
  end

  logic        pixel_reset_event = 1'b0;
  logic        config_valid;
  logic [9:0]  config_word;
  logic        config_cut;
  logic        frame_start_event;
  logic [9:0]  current_x0;
  logic [8:0]  current_y0;
  logic [9:0]  current_width;
  logic [8:0]  current_height;
  logic [1:0]  current_tag;
  logic        window_valid;
  logic [9:0]  window_pixel;
  logic [8:0]  window_x;
  logic [8:0]  window_y;
  logic        frame_begin;
  logic [1:0]  frame_tag;
  logic [9:0]  frame_width;
  logic [8:0]  frame_height;
  logic        frame_cut;
  logic        frame_cut_aborted;

  frame_parser dut (
    .clk              (clk),
    .reset            (reset),
    .fifo_valid       (fifo_valid),
    .fifo_word        (fifo_word),
    .fifo_pop         (fifo_pop),
    .pixel_reset_event(pixel_reset_event),
    .config_valid     (config_valid),
    .config_word      (config_word),
    .config_cut       (config_cut),
    .frame_start_event(frame_start_event),
    .current_x0       (current_x0),
    .current_y0       (current_y0),
    .current_width    (current_width),
    .current_height   (current_height),
    .current_tag      (current_tag),
    .window_valid     (window_valid),
    .window_pixel     (window_pixel),
    .window_x         (window_x),
    .window_y         (window_y),
    .frame_begin      (frame_begin),
    .frame_tag        (frame_tag),
    .frame_width      (frame_width),
    .frame_height     (frame_height),
    .frame_cut        (frame_cut),
    .frame_cut_aborted(frame_cut_aborted)
  );

  // settings with the real context slots
  logic         settings_write = 1'b0;
  logic [6:0]   settings_index = '0;
  logic [7:0]   settings_byte = '0;
  logic         settings_close_good = 1'b0;
  logic         weights_valid = 1'b0;
  logic [1:0]   fit_tag = '0;
  logic [9:0]   fit_width;
  logic [8:0]   fit_height;
  logic [17:0]  fit_blink_threshold;
  logic [15:0]  fit_min_points;
  logic [15:0]  fit_min_rows;
  logic [31:0]  fit_pivot_floor;
  logic [383:0] fit_coefficients;
  logic [15:0]  fit_frame_number;
  logic         fit_weights_invalid;
  logic         fit_settings_stale;

  settings_regs u_settings (
    .clk                (clk),
    .reset              (reset),
    .test_enable        (1'b0),
    .settings_write     (settings_write),
    .settings_index     (settings_index),
    .settings_byte      (settings_byte),
    .settings_close_good(settings_close_good),
    .weights_valid      (weights_valid),
    .frame_start_event  (frame_start_event),
    .current_x0         (current_x0),
    .current_y0         (current_y0),
    .current_width      (current_width),
    .current_height     (current_height),
    .current_tag        (current_tag),
    .fit_tag            (fit_tag),
    .fit_width          (fit_width),
    .fit_height         (fit_height),
    .fit_blink_threshold(fit_blink_threshold),
    .fit_min_points     (fit_min_points),
    .fit_min_rows       (fit_min_rows),
    .fit_pivot_floor    (fit_pivot_floor),
    .fit_coefficients   (fit_coefficients),
    .fit_frame_number   (fit_frame_number),
    .fit_weights_invalid(fit_weights_invalid),
    .fit_settings_stale (fit_settings_stale)
  );

  // expected output events, compared in order
  typedef enum logic [1:0] {
    EVENT_BEGIN,
    EVENT_PIXEL,
    EVENT_CUT,
    EVENT_CONFIG
  } event_kind_t;

  // {kind, a, b, c}
  typedef logic [49:0] expected_t;

  expected_t expected [$];
  int        errors = 0;
  int        start_events = 0;
  int        config_cuts = 0;
  int        last_begin_cycle = -10;
  int        cycle = 0;
  logic      ignore_pixels = 1'b0;

  task automatic fail(input string message);
    $display("FAIL at %0t: %s", $time, message);
    errors++;
  endtask

  task automatic expect_event(input event_kind_t kind, input int a, input int b, input int c);
    expected.push_back({kind, 16'(a), 16'(b), 16'(c)});
  endtask

  task automatic observe(input event_kind_t kind, input int a, input int b, input int c);
    expected_t item;
    if (expected.size() == 0) begin
      fail($sformatf("unexpected event %0d (%0d, %0d, %0d)", kind, a, b, c));
      return;
    end
    item = expected.pop_front();
    if (item != {kind, 16'(a), 16'(b), 16'(c)}) begin
      fail($sformatf("event %0d (%0d, %0d, %0d), expected %0d (%0d, %0d, %0d)",
                     kind, a, b, c, item[49:48], item[47:32], item[31:16], item[15:0]));
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!reset) begin
      if (frame_begin) begin
        observe(EVENT_BEGIN, int'(frame_tag), int'(frame_width), int'(frame_height));
        last_begin_cycle <= cycle;
      end
      if (window_valid && !ignore_pixels) begin
        if (cycle == last_begin_cycle) begin
          fail("window pixel in the cycle of frame_begin");
        end
        observe(EVENT_PIXEL, int'(window_x), int'(window_y), int'(window_pixel));
      end
      if (frame_cut) begin
        observe(EVENT_CUT, int'(frame_cut_aborted), 0, 0);
      end
      if (config_valid) begin
        observe(EVENT_CONFIG, int'(config_word), 0, 0);
      end
      if (frame_start_event) begin
        start_events++;
      end
      if (config_cut) begin
        config_cuts++;
      end
      if (fifo_pop && !fifo_valid) begin
        fail("pop without a word");
      end
    end
  end

  // window the bench believes in, and its crop model
  int window_x0 = 64;
  int window_y0 = 0;
  int window_w = 512;
  int window_h = 400;
  int next_tag = 0;
  bit model_in_frame = 0;
  bit model_complete = 0;
  bit model_cut = 0;
  int model_line = 0;
  int model_pixel = 0;
  int model_data = 0;

  function automatic bit model_line_short();
    return model_line >= window_y0 && model_line < window_y0 + window_h
           && model_pixel < window_x0 + window_w;
  endfunction

  task automatic model_end_frame();
    if (model_in_frame && !model_cut && !model_complete) begin
      expect_event(EVENT_CUT, 0, 0, 0);
    end
    model_in_frame = 0;
  endtask

  task automatic model_pixel_word(input bit line_start, input int data);
    if (line_start) begin
      if (!model_cut && !model_complete && model_line_short()) begin
        expect_event(EVENT_CUT, 0, 0, 0);
        model_cut = 1;
      end
      model_line++;
      model_pixel = 0;
    end
    if (!model_cut) begin
      if (model_pixel >= window_x0 && model_pixel < window_x0 + window_w
          && model_line >= window_y0 && model_line < window_y0 + window_h) begin
        expect_event(EVENT_PIXEL, model_pixel - window_x0, model_line - window_y0, data);
        if (model_pixel == window_x0 + window_w - 1 && model_line == window_y0 + window_h - 1) begin
          model_complete = 1;
        end
      end
    end
    model_pixel++;
  endtask

  // stream words: {frame_start, frame_end, line_start, line_end, data}
  function automatic logic [13:0] make_word(input bit fs, input bit fe, input bit ls, input bit le, input int data);
    return {fs, fe, ls, le, 10'(data)};
  endfunction

  int lines [$];

  // one frame; lines lists each line, end_frame sends the frame-end marker
  task automatic send_frame(input bit end_frame);
    model_end_frame();
    expect_event(EVENT_BEGIN, next_tag, window_w, window_h);
    next_tag = (next_tag + 1) % 3;
    model_in_frame = 1;
    model_complete = 0;
    model_cut = 0;
    model_line = -1;
    model_pixel = 0;
    for (int line = 0; line < lines.size(); line++) begin
      for (int x = 0; x < lines[line]; x++) begin
        bit fs;
        bit fe;
        bit ls;
        bit le;
        fs = (line == 0) && (x == 0);
        ls = (x == 0);
        le = (x == lines[line] - 1);
        fe = end_frame && le && (line == lines.size() - 1);
        model_data = (model_data * 7 + 13) % 1024;
        model_pixel_word(ls, model_data);
        source.push_back(make_word(fs, fe, ls, le, model_data));
      end
    end
    if (end_frame) begin
      model_end_frame();
    end
  endtask

  task automatic send_config(input logic [9:0] word);
    source.push_back(make_word(0, 0, 0, 0, word));
    expect_event(EVENT_CONFIG, int'(word), 0, 0);
  endtask

  task automatic frame_lines(input int count, input int length);
    lines.delete();
    for (int i = 0; i < count; i++) begin
      lines.push_back(length);
    end
  endtask

  task automatic wait_idle();
    while (source.size() > 0) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
  endtask

  task automatic write_setting(input int index, input int value);
    @(negedge clk);
    settings_write = 1'b1;
    settings_index = 7'(index);
    settings_byte = 8'(value);
    @(negedge clk);
    settings_write = 1'b0;
  endtask

  task automatic set_window(input int x0, input int y0, input int w, input int h, input bit close);
    write_setting(0, x0 & 255);
    write_setting(1, x0 >> 8);
    write_setting(2, y0 & 255);
    write_setting(3, y0 >> 8);
    write_setting(4, w & 255);
    write_setting(5, w >> 8);
    write_setting(6, h & 255);
    write_setting(7, h >> 8);
    repeat (3) @(negedge clk);
    if (close) begin
      settings_close_good = 1'b1;
      @(negedge clk);
      settings_close_good = 1'b0;
      window_x0 = x0;
      window_y0 = y0;
      window_w = w;
      window_h = h;
    end
  endtask

  task automatic finish_case(input string name);
    wait_idle();
    if (expected.size() != 0) begin
      fail($sformatf("%s: %0d expected events missing, next %h", name, expected.size(),
                     expected[0]));
      expected.delete();
    end
    $display("%s: done, %0d errors so far", name, errors);
  endtask

  initial begin
    repeat (5) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;
    @(negedge clk);
    if ((^{fifo_pop, window_valid, frame_begin, frame_cut, config_valid, config_cut,
           frame_start_event, current_tag, current_width, fit_settings_stale}) === 1'bx)
    begin
      fail("control output unknown after reset");
    end

    // after reset everything up to the first marker is ignored
    source.push_back(make_word(0, 0, 0, 0, 5));
    source.push_back(make_word(0, 0, 1, 0, 6));
    source.push_back(make_word(0, 1, 0, 1, 7));
    send_config(10'h2a5);
    send_config(10'h011);
    source.push_back(make_word(0, 0, 1, 1, 9));
    finish_case("after reset");
    if (current_width != 10'd512 || current_height != 9'd400 || current_x0 != 10'd64) begin
      fail("reset window");
    end

    // small window inside a 24 x 12 frame
    set_window(3, 2, 16, 8, 1);
    frame_lines(12, 24);
    send_frame(1);
    finish_case("crop, dense");

    sparse = 1'b1;
    send_frame(1);
    finish_case("crop, sparse");
    sparse = 1'b0;

    // window against the top-left corner and the right edge of the line
    set_window(0, 0, 16, 8, 1);
    frame_lines(8, 16);
    send_frame(1);
    finish_case("corner window");

    // frame end before the window is complete
    set_window(3, 2, 16, 8, 1);
    frame_lines(8, 24);
    send_frame(1);
    finish_case("early frame end");

    // short window line
    frame_lines(12, 24);
    lines[5] = 18;
    send_frame(1);
    finish_case("short line");

    // short line outside the window does not cut
    lines[5] = 24;
    lines[11] = 4;
    lines[0] = 2;
    send_frame(1);
    finish_case("short line outside");

    // frame start without frame end, before and after the window is complete
    frame_lines(6, 24);
    send_frame(0);
    frame_lines(11, 24);
    send_frame(0);
    frame_lines(12, 24);
    send_frame(1);
    finish_case("missing frame end");

    // zero blanking and configuration between frames
    send_frame(1);
    send_config(10'h2f0);
    source.push_back(make_word(0, 0, 1, 0, 1));
    send_config(10'h0ff);
    send_frame(1);
    send_frame(1);
    finish_case("blanking");

    // pixel reset in mid-frame: the frame is aborted and words wait for a marker
    ignore_pixels = 1'b1;
    expect_event(EVENT_BEGIN, next_tag, window_w, window_h);
    next_tag = (next_tag + 1) % 3;
    model_in_frame = 0;
    for (int y = 0; y < 12; y++) begin
      for (int x = 0; x < 24; x++) begin
        source.push_back(make_word(x == 0 && y == 0, x == 23 && y == 11, x == 0, x == 23, x));
      end
    end
    while (source.size() > 24 * 8) begin
      @(posedge clk);
    end
    @(negedge clk);
    pixel_reset_event = 1'b1;
    source.delete();
    expect_event(EVENT_CUT, 1, 0, 0);
    @(negedge clk);
    pixel_reset_event = 1'b0;
    source.push_back(make_word(0, 0, 0, 0, 1));
    source.push_back(make_word(0, 0, 1, 0, 2));
    source.push_back(make_word(0, 1, 0, 1, 3));
    send_config(10'h155);
    finish_case("pixel reset");
    ignore_pixels = 1'b0;

    // settings written but not closed: the next frame copies the last context, stale
    set_window(5, 1, 32, 16, 0);
    frame_lines(12, 24);
    send_frame(1);
    finish_case("stale settings");
    fit_tag = 2'((next_tag + 2) % 3);
    #0.1;
    if (!fit_settings_stale || fit_width != 10'd16 || fit_height != 9'd8) begin
      fail("stale context");
    end
    if (!fit_weights_invalid) begin
      fail("weights-invalid not recorded");
    end

    // an illegal window closes but does not set settings-valid
    set_window(1000, 0, 32, 8, 0);
    settings_close_good = 1'b1;
    @(negedge clk);
    settings_close_good = 1'b0;
    weights_valid = 1'b1;
    send_frame(1);
    finish_case("illegal window");
    fit_tag = 2'((next_tag + 2) % 3);
    #0.1;
    if (!fit_settings_stale || fit_width != 10'd16 || fit_weights_invalid) begin
      fail("illegal window context");
    end

    // a good close makes the new window active at the next frame start
    set_window(8, 4, 16, 8, 1);
    send_frame(1);
    finish_case("new window");
    fit_tag = 2'((next_tag + 2) % 3);
    #0.1;
    if (fit_settings_stale || fit_width != 10'd16 || fit_frame_number != 16'(start_events - 1)) begin
      fail("fresh context");
    end

    $display("frame starts %0d, configuration cuts %0d", start_events, config_cuts);
    if (errors == 0) begin
      $display("PASS tb_frame_parser");
    end else begin
      $display("FAIL tb_frame_parser: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL tb_frame_parser: timeout");
    $finish;
  end

endmodule
