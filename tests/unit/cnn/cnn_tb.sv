module cnn_tb;

  import et_pkg::*;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #1 clk = ~clk;

  // stimulus settings
  string case_dir;
  string next_case_dir;
  int    pixel_period;
  int    burst_period;
  int    burst_lines;
  int    burst_start;
  int    line_length;
  int    frames;
  int    consume_delay;
  int    cut_line;
  int    cut_pixels;
  int    next_frames;
  int    next_line_length;
  bit    expect_overrun;
  bit    check_data;
  int    width;
  int    height;
  int    next_width;
  int    next_height;

  // dut
  logic         window_valid = 1'b0;
  logic [9:0]   window_pixel = '0;
  logic [8:0]   window_x = '0;
  logic [8:0]   window_y = '0;
  logic         frame_begin = 1'b0;
  logic [1:0]   frame_tag = '0;
  logic [9:0]   frame_width = '0;
  logic [8:0]   frame_height = '0;
  logic         frame_cut = 1'b0;
  logic         frame_cut_aborted = 1'b0;
  logic         weight_write_request = 1'b0;
  logic [7:0]   weight_write_address = '0;
  logic [511:0] weight_write_data = '0;
  logic         weight_write_ack;
  logic         logit_row_valid;
  logic [7:0]   logit_row_index;
  logic         logit_row_last;
  logic [9:0]   logit_row_width;
  logic [8:0]   logit_row_height;
  logic [1:0]   logit_row_tag;
  logic         logit_row_weights_changed;
  logic         logit_row_consumed = 1'b0;
  logic         logit_cut_valid;
  logic [1:0]   logit_cut_tag;
  logic         logit_cut_aborted;
  logic         logit_cut_weights_changed;
  logic         logit_read_request = 1'b0;
  logic [4:0]   logit_read_address = '0;
  logic         logit_read_grant;
  logic         logit_read_data_valid;
  logic [511:0] logit_read_data;
  logic         overrun_event;

  cnn_engine u_cnn (
    .clk                      (clk),
    .reset                    (reset),
    .test_enable              (1'b0),
    .window_valid             (window_valid),
    .window_pixel             (window_pixel),
    .window_x                 (window_x),
    .window_y                 (window_y),
    .frame_begin              (frame_begin),
    .frame_tag                (frame_tag),
    .frame_width              (frame_width),
    .frame_height             (frame_height),
    .frame_cut                (frame_cut),
    .frame_cut_aborted        (frame_cut_aborted),
    .weight_write_request     (weight_write_request),
    .weight_write_address     (weight_write_address),
    .weight_write_data        (weight_write_data),
    .weight_write_ack         (weight_write_ack),
    .logit_row_valid          (logit_row_valid),
    .logit_row_index          (logit_row_index),
    .logit_row_last           (logit_row_last),
    .logit_row_width          (logit_row_width),
    .logit_row_height         (logit_row_height),
    .logit_row_tag            (logit_row_tag),
    .logit_row_weights_changed(logit_row_weights_changed),
    .logit_row_consumed       (logit_row_consumed),
    .logit_cut_valid          (logit_cut_valid),
    .logit_cut_tag            (logit_cut_tag),
    .logit_cut_aborted        (logit_cut_aborted),
    .logit_cut_weights_changed(logit_cut_weights_changed),
    .logit_read_request       (logit_read_request),
    .logit_read_address       (logit_read_address),
    .logit_read_grant         (logit_read_grant),
    .logit_read_data_valid    (logit_read_data_valid),
    .logit_read_data          (logit_read_data),
    .overrun_event            (overrun_event)
  );

  // reference data
  logic [511:0] weights [143];
  logic [9:0]   pixels [512*400];
  logic [255:0] expected [8*65536];
  logic [9:0]   next_pixels [512*400];
  logic [255:0] next_expected [8*65536];
  string        layer_name [8] = '{"stem", "enc2", "enc3", "mid_dw", "mid_pw", "dec2", "dec1", "head"};
  int           layer_cout [8] = '{8, 16, 32, 32, 32, 16, 8, 4};
  int           errors = 0;
  int           checked [8];
  int           overruns = 0;

  task automatic read_size(string folder, output int case_width, output int case_height);
    int fd;
    int n;
    fd = $fopen({folder, "/size.txt"}, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s/size.txt", folder);
    end
    n = $fscanf(fd, "%d %d", case_width, case_height);
    $fclose(fd);
  endtask

  // the frames of the next case follow with the weights of the first
  task automatic load_case();
    read_size(case_dir, width, height);
    $readmemh({case_dir, "/weights.hex"}, weights);
    $readmemh({case_dir, "/window.hex"}, pixels);
    for (int k = 0; k < 8; k++) begin
      $readmemh({case_dir, "/", layer_name[k], ".hex"}, expected, k * 65536);
    end
    if (next_frames > 0) begin
      read_size(next_case_dir, next_width, next_height);
      $readmemh({next_case_dir, "/window.hex"}, next_pixels);
      for (int k = 0; k < 8; k++) begin
        $readmemh({next_case_dir, "/", layer_name[k], ".hex"}, next_expected, k * 65536);
      end
    end
  endtask

  // written words checked against the layer dumps
  int position_count [8];

  // layer width or height from the window's
  function automatic int level_size(int layer, int window_size);
    case (layer)
      1, 5: return window_size / 4;
      2, 3, 4: return window_size / 8;
      default: return window_size / 2;
    endcase
  endfunction

  int frame_positions [8];

  // the writer registers its word, so the layer and width of a write are
  // taken one cycle before the word leaves
  logic [2:0] write_layer;
  logic [1:0] write_shift;

  always @(posedge clk) begin
    write_layer <= u_cnn.u_writer.job.layer;
    write_shift <= u_cnn.u_writer.shift;
  end

  always @(posedge clk) begin
    if (!reset && check_data && u_cnn.row_write_valid) begin
      automatic int layer = int'(write_layer);
      automatic int bytes = 8 << write_shift;
      automatic int cout = layer_cout[layer];
      for (int i = 0; i < bytes / cout; i++) begin
        automatic int flat = position_count[layer];
        automatic int row_length = level_size(layer, width);
        automatic int limit = row_length * level_size(layer, height);
        automatic int next_length = level_size(layer, next_width);
        automatic int next_limit = next_length * level_size(layer, next_height);
        automatic logic [255:0] got = '0;
        automatic logic [255:0] want = '0;
        automatic int index = -1;
        for (int c = 0; c < cout; c++) begin
          got[8*c +: 8] = u_cnn.row_write_data[8*(i*cout + c) +: 8];
        end
        if (flat < limit * frames) begin
          index = flat % limit;
          want = expected[layer * 65536 + index];
        end else if (flat - limit * frames < next_limit * next_frames) begin
          index = (flat - limit * frames) % next_limit;
          row_length = next_length;
          want = next_expected[layer * 65536 + index];
        end
        if (index >= 0) begin
          if (got != (want & ((256'd1 << (8*cout)) - 1))) begin
            if (errors < 20) begin
              $display("mismatch %s row %0d position %0d: got %h expected %h", layer_name[layer],
                       index / row_length, index % row_length, got, want);
            end
            errors++;
          end
          checked[layer]++;
        end
        position_count[layer]++;
      end
    end
  end

  // argmax stand-in: read every logit word of a row, then release the older row
  int rows_read = 0;
  int last_rows = 0;
  int cuts = 0;

  int         queue_rows [$];
  int         queue_tags [$];
  int         row_tag;
  int         row_width;
  int         row_height;
  bit         row_next;
  int         whole_frames = 0;
  bit         row_held [4];
  int         row_index;
  int         word_count;
  int         delay;
  logic       reading = 1'b0;
  logic       awaiting = 1'b0;
  logic [3:0] release_count = '0;

  always_ff @(posedge clk) begin
    logit_row_consumed <= 1'b0;
    if (logit_row_valid) begin
      queue_rows.push_back(int'(logit_row_index));
      queue_tags.push_back(int'(logit_row_tag));
      if (logit_row_last) begin
        last_rows <= last_rows + 1;
      end
    end
    if (logit_cut_valid) begin
      cuts <= cuts + 1;
      queue_rows.push_back(-1);
      queue_tags.push_back(int'(logit_cut_tag));
    end
    if (release_count != 4'd0) begin
      logit_row_consumed <= 1'b1;
      release_count <= release_count - 4'd1;
    end

    // one word at a time; the data comes one cycle after the grant
    if (awaiting && !logit_read_data_valid) begin
      $display("logit data not valid one cycle after the grant");
      errors <= errors + 1;
      awaiting <= 1'b0;
    end
    if (logit_read_data_valid) begin
      for (int p = 16 * word_count; p < 16 * word_count + 16 && p < row_width / 2; p++) begin
        automatic int position = (row_index * (row_width / 2) + p) % ((row_width / 2) * (row_height / 2));
        automatic logic [31:0] got = logit_read_data[32*(p%16) +: 32];
        automatic logic [31:0] want = row_next ? next_expected[7 * 65536 + position][31:0] : expected[7 * 65536 + position][31:0];
        if ((got !== want) && (check_data || ((cut_line > 0) && (row_tag != 2)))) begin
          if (errors < 20) begin
            $display("logit mismatch row %0d position %0d: got %h expected %h", row_index, p, got, want);
          end
          errors <= errors + 1;
        end
      end
      awaiting <= 1'b0;
      if (16 * (word_count + 1) >= row_width / 2) begin
        reading <= 1'b0;
        if ((cut_line == 0) || (row_tag != 2)) begin
          rows_read <= rows_read + 1;
        end
        release_count <= release_count + ((row_index > 0) ? 4'd1 : 4'd0) + ((row_index == row_height / 2 - 1) ? 4'd1 : 4'd0);
        if (row_index == row_height / 2 - 1) begin
          row_held[row_tag] <= 1'b0;
        end
      end else begin
        word_count <= word_count + 1;
      end
    end

    if (logit_read_request && logit_read_grant) begin
      logit_read_request <= 1'b0;
      awaiting <= 1'b1;
    end else if (reading && !awaiting && !logit_read_request && !logit_read_data_valid) begin
      if (delay > 0) begin
        delay <= delay - 1;
      end else begin
        logit_read_request <= 1'b1;
        logit_read_address <= 5'(16 * (row_index % 2) + word_count);
      end
    end else if (!reading && (queue_rows.size() > 0)) begin
      automatic int index = queue_rows.pop_front();
      automatic int tag = queue_tags.pop_front();
      if (index >= 0) begin
        automatic bit cut_row = (cut_line > 0) && (tag == 2);
        automatic bit next_row = !cut_row && (whole_frames + ((index == 0) ? 1 : 0) > frames);
        if (!cut_row && (index == 0)) begin
          whole_frames <= whole_frames + 1;
        end
        row_index <= index;
        row_tag <= tag;
        row_width <= next_row ? next_width : width;
        row_height <= next_row ? next_height : height;
        row_next <= next_row;
        word_count <= 0;
        delay <= consume_delay;
        reading <= 1'b1;
        row_held[tag] <= 1'b1;
      end else if (row_held[tag]) begin
        // a cut frame gives back the row it still holds
        release_count <= release_count + 4'd1;
        row_held[tag] <= 1'b0;
      end
    end
  end

  bit trace;
  int row_start;

  always @(posedge clk) begin
    if (trace && !reset && (u_cnn.u_sequencer.state == 3'd4) && u_cnn.u_sequencer.drained) begin
      $display("%0d: group %0d step %0d layer %0d done, %0d cycles, stem rows %0d", cycles,
               u_cnn.u_sequencer.current.group, u_cnn.u_sequencer.step, u_cnn.u_sequencer.deep_layer,
               cycles - row_start, u_cnn.u_sequencer.stem_done);
      row_start = cycles;
    end
  end

  always @(posedge clk) begin
    if (overrun_event) begin
      overruns++;
    end
  end

  // stimulus
  task automatic write_weights();
    for (int k = 0; k < 143; k++) begin
      weight_write_request <= 1'b1;
      weight_write_address <= 8'(k);
      weight_write_data <= weights[k];
      @(posedge clk);
      while (!weight_write_ack) begin
        @(posedge clk);
      end
      weight_write_request <= 1'b0;
      @(posedge clk);
    end
  endtask

  // whole lines, then the first pixels of the next line
  task automatic send_frame(int tag, int lines, int tail_pixels = 0, bit next = 1'b0);
    automatic int frame_w = next ? next_width : width;
    automatic int frame_h = next ? next_height : height;
    automatic int length = next ? next_line_length : line_length;
    frame_begin <= 1'b1;
    frame_tag <= 2'(tag);
    frame_width <= 10'(frame_w);
    frame_height <= 9'(frame_h);
    @(posedge clk);
    frame_begin <= 1'b0;
    for (int y = 0; y <= lines && (y < lines || tail_pixels > 0); y++) begin
      automatic int period = ((y >= burst_start) && (y < burst_start + burst_lines)) ? burst_period : pixel_period;
      automatic int count = (y < lines) ? frame_w : tail_pixels;
      for (int x = 0; x < count; x++) begin
        window_valid <= 1'b1;
        window_pixel <= next ? next_pixels[y * frame_w + x] : pixels[y * frame_w + x];
        window_x <= 9'(x);
        window_y <= 9'(y);
        @(posedge clk);
        window_valid <= 1'b0;
        repeat (period - 1) @(posedge clk);
      end
      if (y < lines) begin
        repeat ((length - frame_w) * period) @(posedge clk);
      end
    end
  endtask

  int cycles = 0;
  int expected_rows;

  always @(posedge clk) begin
    cycles++;
  end

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "build/cnn/labels";
    end
    if (!$value$plusargs("period=%d", pixel_period)) begin
      pixel_period = 16;
    end
    if (!$value$plusargs("burst=%d", burst_period)) begin
      burst_period = pixel_period;
    end
    if (!$value$plusargs("burst_lines=%d", burst_lines)) begin
      burst_lines = 0;
    end
    if (!$value$plusargs("burst_start=%d", burst_start)) begin
      burst_start = 0;
    end
    if (!$value$plusargs("frames=%d", frames)) begin
      frames = 2;
    end
    if (!$value$plusargs("consume_delay=%d", consume_delay)) begin
      consume_delay = 0;
    end
    if (!$value$plusargs("cut_line=%d", cut_line)) begin
      cut_line = 0;
    end
    if (!$value$plusargs("cut_pixels=%d", cut_pixels)) begin
      cut_pixels = 0;
    end
    if (!$value$plusargs("next_case=%s", next_case_dir) || !$value$plusargs("next_frames=%d", next_frames)) begin
      next_frames = 0;
    end
    trace = $test$plusargs("trace");
    expect_overrun = $test$plusargs("expect_overrun");
    load_case();
    if (!$value$plusargs("line_length=%d", line_length)) begin
      line_length = width;
    end
    if (!$value$plusargs("next_line_length=%d", next_line_length)) begin
      next_line_length = next_width;
    end
    check_data = (cut_line == 0) && !expect_overrun;
    repeat (6) @(posedge clk);
    reset <= 1'b0;
    repeat (2) @(posedge clk);
    write_weights();

    // a cut frame ahead of the whole ones
    if (cut_line > 0) begin
      send_frame(2, cut_line, cut_pixels);
      frame_cut <= 1'b1;
      @(posedge clk);
      frame_cut <= 1'b0;
      repeat (40) @(posedge clk);
    end

    for (int f = 0; f < frames + next_frames; f++) begin
      if (f < frames) begin
        send_frame(f % 3, height);
      end else begin
        send_frame(f % 3, next_height, 0, 1'b1);
      end
      repeat (8 * pixel_period) @(posedge clk);
    end
    expected_rows = frames * height / 2 + next_frames * next_height / 2;
    fork
      wait (rows_read == expected_rows);
      repeat (400000) @(posedge clk);
    join_any
    repeat (100) @(posedge clk);
    if (rows_read != expected_rows) begin
      $display("only %0d of %0d logit rows arrived", rows_read, expected_rows);
      errors++;
    end
    if (last_rows != frames + next_frames) begin
      $display("%0d last-row flags for %0d frames", last_rows, frames + next_frames);
      errors++;
    end
    if ((cut_line > 0) && (cuts != 1)) begin
      $display("%0d cut reports for one cut frame", cuts);
      errors++;
    end
    for (int k = 0; k < 8; k++) begin
      $display("%-7s %0d positions compared", layer_name[k], checked[k]);
      if ((checked[k] == 0) && check_data) begin
        errors++;
      end
    end
    $display("cycles %0d, overruns %0d", cycles, overruns);
    if (expect_overrun != (overruns > 0)) begin
      $display("overrun events do not match the input rate");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
