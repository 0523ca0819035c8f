module eye_tracker_tb;

  localparam int PACKET_WORDS = 12;
  localparam int MAX_PACKETS = 1024;
  localparam int STIMULUS_DEPTH = 1 << 20;
  localparam int EXPECTED_DEPTH = 3 * PACKET_WORDS * MAX_PACKETS;
  localparam int FRAME_NUMBERS = 1 << 16;
  localparam int MAX_ERRORS = 10;

  // bound from the frame's last active pixel to gaze_tlast
  localparam longint LATENCY_LIMIT = 350000;

  localparam int QUIET_CYCLES = 20000;
  localparam int POWER_ON_RESET_CYCLES = 8;
  localparam int POWER_ON_IDLE_CYCLES = 16;

  // stimulus entry kinds
  localparam logic [3:0] ENTRY_WORD = 4'd0;
  localparam logic [3:0] ENTRY_IDLE = 4'd1;
  localparam logic [3:0] ENTRY_PIXEL_RESET = 4'd2;
  localparam logic [3:0] ENTRY_CORE_RESET = 4'd3;
  localparam logic [3:0] ENTRY_WAIT = 4'd4;
  localparam logic [3:0] ENTRY_END = 4'd15;

  // status bits of packet word 0
  localparam int BLINK = 0;
  localparam int FIT_FAILED = 1;
  localparam int NO_GLINT = 2;
  localparam int TRUNCATED = 3;
  localparam int ABORTED = 4;
  localparam int DROPPED = 8;
  localparam int GLINT_OVERFLOW = 9;
  localparam int INPUT_OVERFLOW = 10;

  // ports
  logic        clk_core = 1'b0;
  logic        clk_pixel = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_pixel_n = 1'b0;
  logic        pixel_valid = 1'b0;
  logic [9:0]  pixel_data = '0;
  logic        pixel_frame_start = 1'b0;
  logic        pixel_frame_end = 1'b0;
  logic        pixel_line_start = 1'b0;
  logic        pixel_line_end = 1'b0;
  logic        gaze_tvalid;
  logic        gaze_tready = 1'b1;
  logic [31:0] gaze_tdata;
  logic        gaze_tlast;
  logic        scan_enable = 1'b0;
  logic        test_mode = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  eye_tracker dut (
    .clk_core         (clk_core),
    .clk_pixel        (clk_pixel),
    .rst_core_n       (rst_core_n),
    .rst_pixel_n      (rst_pixel_n),
    .pixel_valid      (pixel_valid),
    .pixel_data       (pixel_data),
    .pixel_frame_start(pixel_frame_start),
    .pixel_frame_end  (pixel_frame_end),
    .pixel_line_start (pixel_line_start),
    .pixel_line_end   (pixel_line_end),
    .gaze_tvalid      (gaze_tvalid),
    .gaze_tready      (gaze_tready),
    .gaze_tdata       (gaze_tdata),
    .gaze_tlast       (gaze_tlast),
    .scan_enable      (scan_enable),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // run settings
  string test_name = "";
  string case_folder = "tests/cases";
  real core_period = 1.0;
  real pixel_period = 16.0;
  real burst_period = 0.1;
  real load_period = 4.0;
  int fill_words = 0;
  bit stall_mode = 1'b0;
  longint stall_low_cycles = 70000;

  // test vectors
  logic [19:0] stimulus [STIMULUS_DEPTH];
  logic [35:0] expected [EXPECTED_DEPTH];
  int expected_count = 0;
  int burst_start = -1;

  // clocks
  // the configuration ahead of the first frame is played on a 4 ns pixel clock to keep runs short;
  // every frame, and everything after the first frame start, runs at the pixel period
  bit pixel_fast = 1'b0;
  bit loading = 1'b1;

  initial begin
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  // the pixel clock starts 5.3 core periods in, so its edges never meet a core edge
  initial begin
    #(core_period * 5.3);
    forever begin
      clk_pixel = 1'b1;
      #((pixel_fast ? burst_period : loading ? load_period : pixel_period) / 2.0);
      clk_pixel = 1'b0;
      #((pixel_fast ? burst_period : loading ? load_period : pixel_period) / 2.0);
    end
  end

  longint core_cycle = 0;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end

  // error reporting
  int error_count = 0;
  bit finished = 1'b0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= MAX_ERRORS && !finished) begin
      $display("ERROR: cycle %0d: %s", core_cycle, message);
    end
  endfunction

  // $finish takes effect only after the current time step, so the flag keeps later lines from printing
  function automatic void stop(string message);
    if (!finished) begin
      $display("ERROR: cycle %0d: %s", core_cycle, message);
      $display("BENCH FAIL %s", message);
      finished = 1'b1;
      $finish;
    end
  endfunction

  // frame bookkeeping, written by the stimulus player
  int frame_count = 0;
  int frame_epoch = 0;
  bit in_frame = 1'b0;
  longint frame_end_cycle [FRAME_NUMBERS];
  int frame_end_epoch [FRAME_NUMBERS];
  int pixel_reset_epoch [FRAME_NUMBERS];
  int aborted_frame = -1;
  bit aborted_seen = 1'b0;
  bit aborted_dropped = 1'b0;
  longint rate_cycles = 0;
  longint rate_words = 0;
  longint last_word_cycle = 0;
  bit last_entry_in_frame = 1'b0;

  // packet bookkeeping, written by the monitor
  logic [31:0] packet [PACKET_WORDS];
  int word_index = 0;
  bit packet_open = 1'b0;
  int packets_received = 0;
  int packets_started = 0;
  int packets_cut = 0;
  int packets_matched = 0;
  int next_expected = 0;
  int dropped_total = 0;
  int packets_missing = 0;
  int last_frame_number = -1;
  bit overflow_seen = 1'b0;
  bit overflow_reported = 1'b0;
  bit overflow_moved = 1'b0;
  bit overflow_due_moved = 1'b0;
  longint latency_max = -1;
  bit core_reset_fell = 1'b0;

  // expected words: value, mask and double-precision reference
  function automatic logic [31:0] expected_word(int packet_index, int word);
    return expected[3 * (PACKET_WORDS * packet_index + word)][31:0];
  endfunction

  function automatic logic [31:0] expected_mask(int packet_index, int word);
    return expected[3 * (PACKET_WORDS * packet_index + word) + 1][31:0];
  endfunction

  function automatic logic [31:0] expected_reference(int packet_index, int word);
    return expected[3 * (PACKET_WORDS * packet_index + word) + 2][31:0];
  endfunction

  function automatic int expected_frame(int packet_index);
    return int'(expected_word(packet_index, 0) >> 16);
  endfunction

  // status bits that the list compares and sets
  function automatic bit expected_flag(int packet_index, int bit_index);
    logic [31:0] status;
    status = expected_word(packet_index, 0) & expected_mask(packet_index, 0);
    return status[bit_index];
  endfunction

  function automatic bit expected_cut(int packet_index);
    return expected_flag(packet_index, TRUNCATED) || expected_flag(packet_index, ABORTED);
  endfunction

  // fp32 comparison
  function automatic real fp32_value(logic [31:0] bits);
    int exponent;
    real magnitude;
    exponent = int'(bits[30:23]);
    if (exponent == 0) begin
      magnitude = real'(bits[22:0]) * (2.0 ** (-149));
      return bits[31] ? -magnitude : magnitude;
    end
    return $bitstoreal({bits[31], 11'(exponent + 896), bits[22:0], 29'd0});
  endfunction

  function automatic real absolute(real value);
    return value < 0.0 ? -value : value;
  endfunction

  function automatic real larger(real first, real second);
    return first > second ? first : second;
  endfunction

  // accuracy bound by word
  function automatic real bound(int word, real reference);
    if (word <= 2) begin
      return larger(1.0e-3, 1.0e-4 * absolute(reference));
    end
    if (word <= 4) begin
      return 0.05;
    end
    if (word <= 6) begin
      return 0.01;
    end
    return larger(0.05, 1.0e-4 * absolute(reference));
  endfunction

  // words 1 to 9 are fixed bit for bit by the solver's order of operations, and
  // must also lie within the accuracy bounds of the double-precision reference
  function automatic void compare_packet(int packet_index);
    logic [31:0] got;
    logic [31:0] want;
    logic [31:0] mask;
    logic [31:0] reference;
    real got_value;
    real reference_value;
    bit overflow_due;
    bit overflow_compared;
    for (int word = 0; word < PACKET_WORDS; word++) begin
      got = packet[word];
      want = expected_word(packet_index, word);
      mask = expected_mask(packet_index, word);
      reference = expected_reference(packet_index, word);

      // with gaze_tready high the drops are checked against the missing packets instead
      if (!stall_mode && word == 0) begin
        mask[DROPPED] = 1'b0;
      end
      if (!stall_mode && word == 10) begin
        mask[31:24] = 8'd0;
      end
      if (word == 0 && overflow_moved) begin
        mask[INPUT_OVERFLOW] = 1'b0;
      end

      if (word >= 1 && word <= 9 && mask == 32'hffffffff) begin
        got_value = fp32_value(got);
        reference_value = fp32_value(reference);
        if (absolute(got_value - reference_value) > bound(word, reference_value)) begin
          fail($sformatf("packet %0d word %0d: %h (%g), reference %h (%g) within %g",
                         packet_index, word, got, got_value, reference, reference_value, bound(word, reference_value)));
        end
      end
      if (((got ^ want) & mask) != 32'd0) begin
        fail($sformatf("packet %0d word %0d: %h, expected %h under mask %h",
                       packet_index, word, got, want, mask));
      end
    end

    // input lost at an open time is due by the packet whose word 0 reference has bit 10, and an
    // earlier packet with bit 10 masked may have reported it
    overflow_due = expected_reference(packet_index, 0)[INPUT_OVERFLOW] || overflow_due_moved;
    overflow_compared = expected_mask(packet_index, 0)[INPUT_OVERFLOW] && !overflow_moved;
    if (overflow_due && !packet[0][INPUT_OVERFLOW] && !overflow_reported) begin
      fail($sformatf("packet %0d: no input overflow reported since the last packet with a known bit 10", packet_index));
    end
    if (overflow_compared || overflow_due) begin
      overflow_reported = 1'b0;
    end else if (packet[0][INPUT_OVERFLOW]) begin
      overflow_reported = 1'b1;
    end
    overflow_moved = 1'b0;
    overflow_due_moved = 1'b0;
  endfunction

  // a listed packet that never came hands its bit 10 to the next packet, which the design offers in its place
  function automatic void pass_over(int packet_index);
    packets_missing++;
    if (!finished) begin
      $display("packet %0d of the list (frame %0d) did not arrive", packet_index, expected_frame(packet_index));
    end
    if (!stall_mode && !expected_cut(packet_index)) begin
      fail($sformatf("no packet for frame %0d, which is complete", expected_frame(packet_index)));
    end
    if (expected_flag(packet_index, ABORTED) && expected_frame(packet_index) == aborted_frame
        && pixel_reset_epoch[aborted_frame] == frame_epoch) begin
      aborted_dropped = 1'b1;
    end
    if (expected_reference(packet_index, 0)[INPUT_OVERFLOW]) begin
      overflow_due_moved = 1'b1;
    end
    if (!expected_mask(packet_index, 0)[INPUT_OVERFLOW] || expected_reference(packet_index, 0)[INPUT_OVERFLOW]) begin
      overflow_moved = 1'b1;
    end
  endfunction

  // rules every packet obeys, whatever the vectors say
  function automatic void check_rules();
    logic [15:0] status;
    logic [7:0] dropped;
    logic [7:0] glint_overflow;
    logic [3:0] slots;
    bit cut_results;
    status = packet[0][15:0];
    dropped = packet[10][31:24];
    glint_overflow = packet[10][23:16];
    slots = packet[10][3:0];
    if (status[DROPPED] != (dropped != 8'd0)) begin
      fail($sformatf("dropped flag %0d with dropped count %0d", status[DROPPED], dropped));
    end
    // a cut frame's blink, no-glint and glint fields are not defined
    if (!status[TRUNCATED] && !status[ABORTED]) begin
      if (status[GLINT_OVERFLOW] != (glint_overflow != 8'd0)) begin
        fail($sformatf("glint overflow flag %0d with overflow count %0d", status[GLINT_OVERFLOW], glint_overflow));
      end
      if (slots > 4'd8) begin
        fail($sformatf("%0d glint slots used", slots));
      end
      if (status[NO_GLINT] != (slots == 4'd0)) begin
        fail($sformatf("no-glint flag %0d with %0d glint slots", status[NO_GLINT], slots));
      end
    end
    if ((status[BLINK] || status[TRUNCATED] || status[ABORTED]) && !status[FIT_FAILED]) begin
      fail($sformatf("status %h has no fit-failed flag", status));
    end
    cut_results = 1'b0;
    for (int word = 1; word <= 9; word++) begin
      if (packet[word][30:23] == 8'hff) begin
        fail($sformatf("word %0d is %h, not a finite number", word, packet[word]));
      end
      if (packet[word] != 32'd0) begin
        cut_results = status[TRUNCATED] || status[ABORTED];
      end
    end
    if (cut_results) begin
      fail("words 1 to 9 of a cut frame are not zero");
    end
    if (status[NO_GLINT] && (packet[1] != 32'd0 || packet[2] != 32'd0)) begin
      fail("gaze is not zero without a glint");
    end
  endfunction

  function automatic void take_packet();
    int frame_number;
    int match;
    frame_number = int'(packet[0][31:16]);
    if (!finished) begin
      $display("packet %0d: frame %0d status %h at cycle %0d", packets_received, frame_number, packet[0][15:0], core_cycle);
    end
    packets_received++;
    dropped_total += int'(packet[10][31:24]);
    check_rules();

    if (frame_number <= last_frame_number) begin
      fail($sformatf("frame number %0d after %0d", frame_number, last_frame_number));
    end
    last_frame_number = frame_number;
    if (packet[0][INPUT_OVERFLOW]) begin
      overflow_seen = 1'b1;
    end
    if (frame_number == aborted_frame && pixel_reset_epoch[frame_number] == frame_epoch) begin
      aborted_seen = 1'b1;
    end
    if (packet[0][ABORTED] && pixel_reset_epoch[frame_number] != frame_epoch) begin
      fail($sformatf("frame %0d is flagged aborted without rst_pixel_n", frame_number));
    end

    // latency from the frame's last active pixel
    if (!stall_mode && !packet[0][TRUNCATED] && !packet[0][ABORTED] && frame_end_epoch[frame_number] == frame_epoch) begin
      if (core_cycle - frame_end_cycle[frame_number] > latency_max) begin
        latency_max = core_cycle - frame_end_cycle[frame_number];
      end
      if (core_cycle - frame_end_cycle[frame_number] > LATENCY_LIMIT) begin
        fail($sformatf("frame %0d took %0d cycles after its last pixel", frame_number, core_cycle - frame_end_cycle[frame_number]));
      end
    end

    // match in order by frame number, passing over the listed packets that never came
    match = -1;
    for (int index = next_expected; index < expected_count && match < 0; index++) begin
      if (expected_mask(index, 0) != 32'd0 && expected_frame(index) == frame_number) begin
        match = index;
      end
    end
    if (match < 0) begin
      fail($sformatf("unexpected packet for frame %0d", frame_number));
      return;
    end
    for (int index = next_expected; index < match; index++) begin
      pass_over(index);
    end
    compare_packet(match);
    next_expected = match + 1;
    packets_matched++;
  endfunction

  // protocol rules of the gaze port
  tvalid_low_in_reset: assert property (@(posedge clk_core) !rst_core_n |=> !gaze_tvalid)
    else $error("gaze_tvalid high during rst_core_n");

  stable_while_stalled: assert property (@(posedge clk_core) disable iff (!rst_core_n)
      gaze_tvalid && !gaze_tready |=> gaze_tvalid && $stable(gaze_tdata) && $stable(gaze_tlast))
    else $error("gaze_tvalid, gaze_tdata or gaze_tlast changed while gaze_tready was low");

  // packet monitor
  always @(negedge rst_core_n) begin
    core_reset_fell = 1'b1;
  end

  always @(posedge clk_core) begin
    if (!rst_core_n || core_reset_fell) begin
      if (packet_open && !finished) begin
        packets_cut++;
        $display("packet %0d cut by rst_core_n after %0d words at cycle %0d", packets_received, word_index, core_cycle);
      end
      word_index = 0;
      packet_open = 1'b0;
      core_reset_fell = 1'b0;
    end else begin
      if (gaze_tvalid) begin
        packet_open = 1'b1;
      end
      if (gaze_tvalid && gaze_tready) begin
        if (word_index == 0) begin
          packets_started++;
        end
        packet[word_index] = gaze_tdata;
        if (gaze_tlast != (word_index == PACKET_WORDS - 1)) begin
          fail($sformatf("gaze_tlast is %0d on word %0d", gaze_tlast, word_index));
        end
        if (word_index == PACKET_WORDS - 1) begin
          word_index = 0;
          packet_open = 1'b0;
          take_packet();
        end else begin
          word_index++;
        end
      end
    end
    if (error_count >= MAX_ERRORS) begin
      stop("too many errors");
    end
  end

  // back-pressure from the first frame on, in long stretches low between short ones that toggle at random
  logic [31:0] random_state = 32'h1d872b41;
  bit stall_low = 1'b0;
  longint stall_left = 0;
  bit stall_released = 1'b0;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  always @(posedge clk_core) begin
    if (!stall_mode || stall_released || frame_count == 0) begin
      gaze_tready <= 1'b1;
    end else begin
      if (stall_left == 0) begin
        stall_low = !stall_low;
        if (stall_low) begin
          stall_left = stall_low_cycles + longint'(next_random()) % stall_low_cycles;
        end else begin
          stall_left = 1000 + longint'(next_random()) % 64'd4000;
        end
      end
      stall_left--;
      gaze_tready <= stall_low ? 1'b0 : next_random() > 32'h7fffffff;
    end
  end

  // stimulus player
  // inputs change on falling edges of clk_pixel, because verilator runs a non-blocking assignment in an initial
  // block as a blocking one and a change on the rising edge would race the capture flops
  task automatic next_pixel_cycle();
    @(posedge clk_pixel);
    @(negedge clk_pixel);
  endtask

  task automatic drive_idle(int cycles);
    pixel_valid = 1'b0;
    pixel_frame_start = 1'b0;
    pixel_frame_end = 1'b0;
    pixel_line_start = 1'b0;
    pixel_line_end = 1'b0;
    repeat (cycles) begin
      next_pixel_cycle();
    end
  endtask

  // a frame is accounted for by its packet's first word or by the dropped count of a packet received
  task automatic wait_frames(int count, longint limit);
    longint start;
    start = core_cycle;
    drive_idle(0);
    while (packets_started + dropped_total < count) begin
      @(posedge clk_core);
      if (core_cycle - start > limit) begin
        stop($sformatf("%0d packets started and %0d dropped, not %0d frames, within %0d cycles",
                       packets_started, dropped_total, count, limit));
        return;
      end
    end
  endtask

  task automatic send_word(logic [13:0] word);
    pixel_valid = 1'b1;
    pixel_frame_start = word[13];
    pixel_frame_end = word[12];
    pixel_line_start = word[11];
    pixel_line_end = word[10];
    pixel_data = word[9:0];

    if (word[13]) begin
      loading = 1'b0;
      in_frame = 1'b1;
      frame_count++;
    end
    if (in_frame && last_entry_in_frame && !pixel_fast) begin
      rate_cycles += core_cycle - last_word_cycle;
      rate_words++;
    end
    last_word_cycle = core_cycle;
    last_entry_in_frame = in_frame;
    if (word[12] && in_frame) begin
      frame_end_cycle[(frame_count - 1) % FRAME_NUMBERS] = core_cycle;
      frame_end_epoch[(frame_count - 1) % FRAME_NUMBERS] = frame_epoch;
      in_frame = 1'b0;
    end

    next_pixel_cycle();
  endtask

  // the word after the reset entry is sampled on the first rising edge with rst_pixel_n high
  task automatic pulse_pixel_reset(int cycles);
    pixel_fast = 1'b0;
    if (in_frame) begin
      aborted_frame = (frame_count - 1) % FRAME_NUMBERS;
      pixel_reset_epoch[aborted_frame] = frame_epoch;
      in_frame = 1'b0;
    end
    drive_idle(0);
    rst_pixel_n = 1'b0;
    drive_idle(cycles);
    rst_pixel_n = 1'b1;
  endtask

  // rst_core_n changes between core edges, and the next entry is driven at once after the release
  task automatic pulse_core_reset(int cycles);
    drive_idle(0);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (cycles) @(negedge clk_core);
    rst_core_n = 1'b1;
    frame_count = 0;
    frame_epoch++;
    in_frame = 1'b0;
    last_frame_number = -1;
    overflow_reported = 1'b0;
  endtask

  longint wait_limit = 0;

  task automatic play();
    logic [19:0] entry;
    for (int index = 0; index < STIMULUS_DEPTH; index++) begin
      entry = stimulus[index];
      if (index == burst_start) begin
        pixel_fast = 1'b1;
      end
      if (entry[19:16] != ENTRY_WORD) begin
        last_entry_in_frame = 1'b0;
      end
      case (entry[19:16])
        ENTRY_WORD: send_word(entry[13:0]);
        ENTRY_IDLE: drive_idle(int'(entry[15:0]));
        ENTRY_PIXEL_RESET: pulse_pixel_reset(int'(entry[15:0]));
        ENTRY_CORE_RESET: pulse_core_reset(int'(entry[15:0]));
        ENTRY_WAIT: wait_frames(int'(entry[15:0]), wait_limit);
        ENTRY_END: return;
        default: begin
          stop($sformatf("stimulus entry %0d is %h", index, entry));
          return;
        end
      endcase
    end
    stop("stimulus has no end entry");
  endtask

  // set-up
  function automatic void read_settings();
    if (!$value$plusargs("test=%s", test_name)) begin
      stop("no +test=NAME");
    end
    void'($value$plusargs("cases=%s", case_folder));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("pixel_ns=%f", pixel_period));
    void'($value$plusargs("fill=%d", fill_words));
    void'($value$plusargs("load_ns=%f", load_period));
    void'($value$plusargs("stall_cycles=%d", stall_low_cycles));
    burst_period = core_period / 10.0;
    stall_mode = test_name == "backpressure" || $test$plusargs("stall");
  endfunction

  function automatic void read_vectors();
    string folder;
    folder = {case_folder, "/", test_name};
    for (int index = 0; index < STIMULUS_DEPTH; index++) begin
      stimulus[index] = {ENTRY_END, 16'd0};
    end
    for (int index = 0; index < EXPECTED_DEPTH; index++) begin
      expected[index] = 36'hf_0000_0000;
    end
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/expected.hex"}, expected);
    while (expected_count < MAX_PACKETS && expected_mask(expected_count, 0) != 32'd0
           && expected[3 * PACKET_WORDS * expected_count + 3 * PACKET_WORDS - 1][35:32] == 4'd0) begin
      expected_count++;
    end
  endfunction

  // the last fill_words words before the first pixel reset come on the fast clock
  function automatic int find_burst();
    int reset_index;
    int words;
    reset_index = -1;
    for (int index = 0; index < STIMULUS_DEPTH && reset_index < 0; index++) begin
      if (stimulus[index][19:16] == ENTRY_END) begin
        break;
      end
      if (stimulus[index][19:16] == ENTRY_PIXEL_RESET) begin
        reset_index = index;
      end
    end
    if (reset_index < 0) begin
      return -1;
    end
    words = 0;
    for (int index = reset_index - 1; index >= 0; index--) begin
      if (stimulus[index][19:16] == ENTRY_WORD) begin
        words++;
      end
      if (words == fill_words) begin
        return index;
      end
    end
    return -1;
  endfunction

  // upper bound on the run's length, for the watchdog
  function automatic longint run_estimate();
    longint cycles;
    real ratio;
    ratio = pixel_period / core_period;
    cycles = 0;
    for (int index = 0; index < STIMULUS_DEPTH && stimulus[index][19:16] != ENTRY_END; index++) begin
      case (stimulus[index][19:16])
        ENTRY_WORD: cycles += longint'(ratio) + 1;
        ENTRY_IDLE, ENTRY_PIXEL_RESET: cycles += (longint'(stimulus[index][15:0]) + 1) * (longint'(ratio) + 1);
        ENTRY_CORE_RESET: cycles += longint'(stimulus[index][15:0]) + 64;
        ENTRY_WAIT: cycles += wait_limit;
        default: cycles += 0;
      endcase
    end
    return cycles + wait_limit + longint'(QUIET_CYCLES);
  endfunction

  function automatic bit cut_frames_left();
    for (int index = next_expected; index < expected_count; index++) begin
      if (!expected_cut(index)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  longint watchdog_cycles = 0;

  task automatic run_test();
    for (int index = 0; index < FRAME_NUMBERS; index++) begin
      frame_end_cycle[index] = 0;
      frame_end_epoch[index] = -1;
      pixel_reset_epoch[index] = -1;
    end
    read_settings();
    if (finished) begin
      return;
    end
    read_vectors();
    wait_limit = LATENCY_LIMIT + (stall_mode ? 4 * stall_low_cycles : 0);
    if (stimulus[0][19:16] == ENTRY_END || expected_count == 0) begin
      stop($sformatf("no vectors for %s in %s", test_name, case_folder));
    end
    if (fill_words > 0) begin
      burst_start = find_burst();
      if (burst_start < 0) begin
        stop($sformatf("no pixel reset after %0d words to fill the FIFO", fill_words));
      end
    end
    if (finished) begin
      return;
    end
    watchdog_cycles = run_estimate();
    $display("test %s: %0d packets listed, core %.3f ns, pixel %.3f ns", test_name, expected_count, core_period, pixel_period);
    if (stall_mode) begin
      $display("gaze_tready low for stretches of %0d to %0d cycles", stall_low_cycles, 2 * stall_low_cycles);
    end
    if (burst_start >= 0) begin
      $display("%0d words before the first pixel reset at %.3f ns", fill_words, burst_period);
    end

    // power-on reset of both domains
    repeat (POWER_ON_RESET_CYCLES) @(negedge clk_pixel);
    rst_pixel_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (POWER_ON_IDLE_CYCLES) @(negedge clk_pixel);

    play();

    // drain
    drive_idle(0);
    begin
      longint start;
      start = core_cycle;
      while (next_expected < expected_count) begin
        @(posedge clk_core);
        if (core_cycle - start > wait_limit) begin
          // cut frames may all have been dropped, and waiting out the limit lets a late packet show against the drop count
          if (!cut_frames_left()) begin
            stop($sformatf("%0d of %0d packets arrived, none more within %0d cycles", packets_matched, expected_count, wait_limit));
          end
          break;
        end
      end
    end
    stall_released = 1'b1;
    repeat (QUIET_CYCLES) @(posedge clk_core);
    finish_run();
  endtask

  initial begin
    run_test();
  end

  always @(posedge clk_core) begin
    if (core_cycle > watchdog_cycles && watchdog_cycles > 0) begin
      stop($sformatf("watchdog after %0d cycles", core_cycle));
    end
  end

  task automatic finish_run();
    if (finished) begin
      return;
    end
    if (packet_open) begin
      fail($sformatf("packet %0d left unfinished after %0d words", packets_received, word_index));
    end
    for (int index = next_expected; index < expected_count; index++) begin
      pass_over(index);
    end
    if (packets_matched + dropped_total != expected_count) begin
      fail($sformatf("%0d packets received and %0d dropped for %0d frames", packets_matched, dropped_total, expected_count));
    end
    if (aborted_frame >= 0 && !aborted_seen && !aborted_dropped && !stall_mode) begin
      fail($sformatf("no packet for frame %0d, which rst_pixel_n cut", aborted_frame));
    end
    $display("%0d packets received, %0d cut, %0d dropped, %0d listed, %0d listed not received",
             packets_received, packets_cut, dropped_total, expected_count, packets_missing);

    if (error_count == 0 && !overflow_seen && rate_words > 0) begin
      $display("FIGURE cycles_per_pixel %.1f", real'(rate_cycles) / real'(rate_words));
    end
    if (error_count == 0 && latency_max >= 0) begin
      $display("FIGURE gaze_latency_cycles %0d", latency_max);
    end
    if (error_count > 0) begin
      $display("BENCH FAIL %0d errors", error_count);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

endmodule
