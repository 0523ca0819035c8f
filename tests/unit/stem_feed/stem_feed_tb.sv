module stem_feed_tb;

  import et_pkg::*;

  localparam int MOST_POSITIONS = LANES / 8;
  localparam int ROOM = 28;
  localparam logic [23:0] PAD_COLUMN = 24'h808080;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #5 clk = ~clk;

  // dut
  logic         window_valid = 1'b0;
  logic [9:0]   window_pixel = '0;
  logic [8:0]   window_x = '0;
  logic [8:0]   window_y = '0;
  logic         truncate = 1'b0;
  logic         truncate_newest = 1'b0;
  logic [5:0]   keep_columns = '0;
  logic         consume = 1'b0;
  logic         consume_first = 1'b0;
  logic [2:0]   consume_positions = '0;
  logic [5:0]   column_count;
  logic [511:0] stem_window;
  logic         overrun_event;
  logic         raw_enable;
  logic         raw_write;
  logic [7:0]   raw_address;
  logic [63:0]  raw_write_data;
  logic [63:0]  raw_read_data;

  stem_feed u_feed (
    .clk              (clk),
    .reset            (reset),
    .window_valid     (window_valid),
    .window_pixel     (window_pixel),
    .window_x         (window_x),
    .window_y         (window_y),
    .truncate         (truncate),
    .truncate_newest  (truncate_newest),
    .keep_columns     (keep_columns),
    .consume          (consume),
    .consume_first    (consume_first),
    .consume_positions(consume_positions),
    .column_count     (column_count),
    .stem_window      (stem_window),
    .overrun_event    (overrun_event),
    .raw_enable       (raw_enable),
    .raw_write        (raw_write),
    .raw_address      (raw_address),
    .raw_write_data   (raw_write_data),
    .raw_read_data    (raw_read_data)
  );

  sram_256x64 u_raw (
    .clk       (clk),
    .enable    (raw_enable),
    .write     (raw_write),
    .address   (raw_address),
    .write_data(raw_write_data),
    .read_data (raw_read_data)
  );

  // pixels, distinct in bits 9:2 along a line
  int frame = 0;

  function automatic logic [9:0] pixel(int frame_number, int x, int y);
    return {8'(x * 29 + y * 71 + frame_number * 113 + 5), 2'(x + y)};
  endfunction

  // stem input (pixel >> 2) - 128
  function automatic logic [7:0] stem_value(logic [9:0] value);
    return 8'(int'(value >> 2) - 128);
  endfunction

  // column of an odd line: {line y, line y - 1, line y - 2}, padded above the first
  function automatic logic [23:0] column_of(int frame_number, int x, int y);
    logic [7:0] above;
    above = (y < 2) ? 8'h80 : stem_value(pixel(frame_number, x, y - 2));
    return {stem_value(pixel(frame_number, x, y)), stem_value(pixel(frame_number, x, y - 1)), above};
  endfunction

  // expected feed
  logic [23:0] expected [$];
  logic [23:0] expected_left = PAD_COLUMN;

  // columns queued before the newest frame's first group, less those taken since
  int          older = 0;
  bit          newest_started = 1'b0;

  // odd-line groups from their last pixel to the push, by raw store step
  bit          flight_valid [1:3];
  bit          flight_first [1:3];
  logic [23:0] flight_columns [1:3][4];

  string case_name = "reset";
  int    cases = 0;
  int    failed_cases = 0;
  int    errors = 0;
  int    cycle = 0;
  string first_error = "";

  // cycles of a pass that meet a cut or a group push
  int    pass_cuts = 0;
  int    pass_pushes = 0;

  // first mismatch of each kind in a case is printed
  typedef enum int {COUNT_WRONG, WINDOW_WRONG, OVERRUN, BENCH_WRONG} error_kind_t;

  bit reported [4];
  bit case_failed = 1'b0;

  function automatic void report(error_kind_t kind, string text);
    string line;
    line = $sformatf("mismatch in '%s' at cycle %0d: %s", case_name, cycle, text);
    if (errors == 0) begin
      first_error = line;
    end
    if (!reported[kind]) begin
      $display("%s", line);
      reported[kind] = 1'b1;
    end
    if (!case_failed) begin
      failed_cases++;
      case_failed = 1'b1;
    end
    errors++;
  endfunction

  function automatic logic [23:0] window_column(int slot, int kx);
    return {stem_window[128*slot + 8*(6+kx) +: 8], stem_window[128*slot + 8*(3+kx) +: 8],
            stem_window[128*slot + 8*kx +: 8]};
  endfunction

  // outputs against the expected feed
  function automatic void check_outputs();
    if (int'(column_count) != expected.size()) begin
      report(COUNT_WRONG, $sformatf("column_count %0d, expected %0d", column_count, expected.size()));
    end
    if (overrun_event) begin
      report(OVERRUN, "overrun_event asserted");
    end
    for (int slot = 0; slot < LANES / 8; slot++) begin
      for (int kx = 0; kx < 3; kx++) begin
        int          position;
        logic [23:0] want;
        position = 2 * slot + kx - 1;
        if (position < 0) begin
          want = consume_first ? PAD_COLUMN : expected_left;
        end else if (position < expected.size()) begin
          want = expected[position];
        end else begin
          continue;
        end
        if (window_column(slot, kx) !== want) begin
          report(WINDOW_WRONG, $sformatf("stem_window slot %0d kx %0d shows %h, expected %h", slot, kx,
                                         window_column(slot, kx), want));
        end
      end
    end
  endfunction

  function automatic int older_after(int taken);
    return (older > taken) ? older - taken : 0;
  endfunction

  function automatic void advance_model();
    int taken;
    taken = consume ? 2 * int'(consume_positions) : 0;
    if (consume && ((consume_positions == 3'd0) || (consume_positions > 3'(MOST_POSITIONS)))) begin
      report(BENCH_WRONG, $sformatf("bench drove consume_positions %0d", consume_positions));
    end
    if (taken > expected.size()) begin
      report(BENCH_WRONG, $sformatf("bench took %0d columns of %0d", taken, expected.size()));
      taken = expected.size();
    end
    repeat (taken) begin
      expected_left = expected.pop_front();
    end

    // a cut stops the raw store sequence, so groups in flight are lost
    if (truncate || truncate_newest) begin
      if (taken > 0) begin
        pass_cuts++;
      end
      if (truncate) begin
        if (int'(keep_columns) > expected.size()) begin
          report(BENCH_WRONG, $sformatf("bench kept %0d columns of %0d", keep_columns, expected.size()));
        end
        while (expected.size() > int'(keep_columns)) begin
          void'(expected.pop_back());
        end
      end else if (newest_started) begin
        while (expected.size() > older_after(taken)) begin
          void'(expected.pop_back());
        end
      end
      older = 0;
      newest_started = 1'b0;
      flight_valid = '{default: 1'b0};
      return;
    end

    // group push behind the columns left after the take
    if (flight_valid[3]) begin
      if (taken > 0) begin
        pass_pushes++;
      end
      if (expected.size() > ROOM) begin
        report(BENCH_WRONG, $sformatf("bench pushed a group onto %0d columns", expected.size()));
      end
      if (flight_first[3]) begin
        newest_started = 1'b1;
        older = expected.size();
      end else begin
        older = older_after(taken);
      end
      for (int i = 0; i < 4; i++) begin
        expected.push_back(flight_columns[3][i]);
      end
    end else begin
      older = older_after(taken);
    end

    flight_valid[3] = flight_valid[2];
    flight_first[3] = flight_first[2];
    flight_columns[3] = flight_columns[2];
    flight_valid[2] = flight_valid[1];
    flight_first[2] = flight_first[1];
    flight_columns[2] = flight_columns[1];
    flight_valid[1] = window_valid && (window_x[1:0] == 2'd3) && window_y[0];
    flight_first[1] = (window_y < 9'd2) && (window_x < 9'd4);
    for (int i = 0; i < 4; i++) begin
      flight_columns[1][i] = column_of(frame, int'(window_x) - 3 + i, int'(window_y));
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (reset) begin
      expected.delete();
      expected_left = PAD_COLUMN;
      older = 0;
      newest_started = 1'b0;
      flight_valid = '{default: 1'b0};
    end else begin
      check_outputs();
      advance_model();
    end
  end

  // one cycle of stimulus, set after a falling edge and held to the next
  task automatic drive(bit valid = 1'b0, int x = 0, int y = 0, int positions = 0, bit first = 1'b0,
                       bit cut = 1'b0, bit cut_newest = 1'b0, int keep = 0);
    window_valid = valid;
    window_pixel = valid ? pixel(frame, x, y) : 10'd0;
    window_x = 9'(x);
    window_y = 9'(y);
    consume = positions != 0;
    consume_positions = 3'(positions);
    consume_first = first;
    truncate = cut;
    truncate_newest = cut_newest;
    keep_columns = 6'(keep);
    @(negedge clk);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      drive();
    end
  endtask

  task automatic start(string name);
    reset = 1'b1;
    idle(2);
    reset = 1'b0;
    case_name = name;
    cases++;
    reported = '{default: 1'b0};
    case_failed = 1'b0;
  endtask

  task automatic take(int positions, bit first = 1'b0);
    drive(.positions(positions), .first(first));
  endtask

  task automatic take_columns(int columns, bit first);
    while (columns > 0) begin
      int positions;
      positions = (columns / 2 < MOST_POSITIONS) ? columns / 2 : MOST_POSITIONS;
      take(positions, first);
      first = 1'b0;
      columns -= 2 * positions;
    end
  endtask

  task automatic take_to(int left);
    take_columns(expected.size() - left, 1'b1);
  endtask

  // pixels 0 to last - 1 of a line, with a pass every gap cycles when the feed holds enough
  task automatic feed_line(int y, int width, int gap = 0, int last = -1);
    int positions;
    int turn;
    turn = 0;
    if (last < 0) begin
      last = width;
    end
    for (int x = 0; x < last; x++) begin
      positions = 0;
      if ((gap > 0) && (x % gap == gap - 1)) begin
        positions = 1 + turn % MOST_POSITIONS;
        if (expected.size() >= 2 * positions) begin
          turn++;
        end else begin
          positions = 0;
        end
      end
      drive(.valid(1'b1), .x(x), .y(y), .positions(positions));
    end
  endtask

  task automatic feed_frame(int width, int lines, int gap = 0);
    frame++;
    for (int y = 0; y < lines; y++) begin
      feed_line(y, width, gap);
    end
    idle(4);
  endtask

  // cut with a pass in the same cycle, then a new frame behind the kept columns
  task automatic cut_case(int width, int left, int positions, int keep);
    if (positions == 0) begin
      start($sformatf("cut at %0d columns without a pass, keep %0d", left, keep));
    end else begin
      start($sformatf("cut at %0d columns, pass takes %0d, keep %0d", left, 2 * positions, keep));
    end
    feed_frame(width, 2);
    take_to(left);
    drive(.cut(1'b1), .keep(keep), .positions(positions));
    idle(3);
    feed_frame(12, 2);
    take_columns(keep, 1'b0);
    take_columns(12, 1'b1);
    idle(2);
  endtask

  // cut while a group of line 3 is in its raw store sequence
  task automatic cut_in_line(int last, int positions);
    int keep;
    if (positions == 0) begin
      start($sformatf("cut at raw store step %0d without a pass", last - 3));
    end else begin
      start($sformatf("cut at raw store step %0d, pass takes %0d", last - 3, 2 * positions));
    end
    feed_frame(16, 2);
    feed_line(2, 16);
    feed_line(3, 16, 0, last);
    keep = expected.size() - 2 * positions - 2;
    drive(.cut(1'b1), .keep(keep), .positions(positions));
    idle(6);
    feed_frame(8, 2);
    take_columns(keep, 1'b0);
    take_columns(8, 1'b1);
    idle(2);
  endtask

  initial begin
    // plain pushes and passes, some in the same cycle
    start("pushes and passes over three frames");
    feed_frame(24, 6, 3);
    take_columns(expected.size(), 1'b0);
    feed_frame(32, 4, 5);
    take_columns(expected.size(), 1'b0);
    feed_frame(32, 2);
    take_columns(32, 1'b1);
    idle(2);

    // cuts in the cycle of a pass
    for (int positions = 1; positions <= MOST_POSITIONS; positions++) begin
      cut_case(12, 12, positions, 12 - 2 * positions);
      cut_case(16, 10, positions, 2);
      cut_case(12, 2 * positions, positions, 0);
      cut_case(16, 16, positions, 0);
    end

    // cuts without a pass in their cycle
    cut_case(12, 12, 0, 8);
    cut_case(12, 12, 0, 0);

    start("cut between two passes");
    feed_frame(12, 2);
    take(1, 1'b1);
    drive(.cut(1'b1), .keep(6));
    take(2);
    idle(3);
    take_columns(2, 1'b0);
    feed_frame(8, 2);
    take_columns(8, 1'b1);
    idle(2);

    start("cut with no pass nearby");
    feed_frame(8, 2);
    idle(20);
    drive(.cut(1'b1), .keep(4));
    idle(20);
    take_columns(4, 1'b0);
    idle(2);

    // cuts during a group's raw store sequence, at step 3 the group is ready in the cut cycle
    cut_in_line(4, 1);
    cut_in_line(6, MOST_POSITIONS);
    cut_in_line(6, 0);

    start("newest frame cut with a pass");
    feed_frame(16, 2);
    feed_frame(8, 2);
    take(2, 1'b1);
    drive(.cut_newest(1'b1), .positions(MOST_POSITIONS));
    idle(3);
    feed_frame(8, 2);
    take_columns(12 - 2 * MOST_POSITIONS, 1'b0);
    take_columns(8, 1'b1);
    idle(2);

    if (errors == 0) begin
      $display("STEM FEED PASS (%0d cases at LANES %0d, %0d cuts and %0d group pushes in the cycle of a pass)",
               cases, LANES, pass_cuts, pass_pushes);
      $finish;
    end else begin
      $fatal(1, "STEM FEED FAIL (%0d of %0d cases at LANES %0d, %0d errors, first: %s)", failed_cases, cases,
             LANES, errors, first_error);
    end
  end

endmodule
