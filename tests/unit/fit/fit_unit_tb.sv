module fit_unit_tb;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #1 clk = ~clk;

  // statistics side
  logic         sums_valid = 1'b0;
  logic         sums_taken;
  logic [1:0]   sums_tag = 2'd0;
  logic [3:0]   sums_flags;
  logic [17:0]  pupil_count;
  logic [17:0]  boundary_count;
  logic [8:0]   boundary_rows;
  logic [8:0]   reference_x;
  logic [8:0]   reference_y;
  logic [839:0] pupil_sums;
  logic [17:0]  iris_count;
  logic [26:0]  iris_sum_x;
  logic [26:0]  iris_sum_y;
  logic [35:0]  iris_sum_xx;
  logic [35:0]  iris_sum_xy;
  logic [35:0]  iris_sum_yy;
  logic [7:0]   glint_used;
  logic [143:0] glint_count;
  logic [215:0] glint_sum_x;
  logic [215:0] glint_sum_y;
  logic [7:0]   glint_overflow;

  // frame context
  logic [1:0]   fit_tag;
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

  // result and stream
  logic         result_valid;
  logic [383:0] result_words;
  logic         input_overflow_event = 1'b0;
  logic         gaze_tvalid;
  logic         gaze_tready = 1'b1;
  logic [31:0]  gaze_tdata;
  logic         gaze_tlast;

  fit_solver u_fit (
    .clk                (clk),
    .reset              (reset),
    .test_enable        (1'b0),
    .sums_valid         (sums_valid),
    .sums_taken         (sums_taken),
    .sums_tag           (sums_tag),
    .sums_flags         (sums_flags),
    .pupil_count        (pupil_count),
    .boundary_count     (boundary_count),
    .boundary_rows      (boundary_rows),
    .reference_x        (reference_x),
    .reference_y        (reference_y),
    .pupil_sums         (pupil_sums),
    .iris_count         (iris_count),
    .iris_sum_x         (iris_sum_x),
    .iris_sum_y         (iris_sum_y),
    .iris_sum_xx        (iris_sum_xx),
    .iris_sum_xy        (iris_sum_xy),
    .iris_sum_yy        (iris_sum_yy),
    .glint_used         (glint_used),
    .glint_count        (glint_count),
    .glint_sum_x        (glint_sum_x),
    .glint_sum_y        (glint_sum_y),
    .glint_overflow     (glint_overflow),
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
    .fit_settings_stale (fit_settings_stale),
    .result_valid       (result_valid),
    .result_words       (result_words)
  );

  gaze_packet u_packet (
    .clk                 (clk),
    .reset               (reset),
    .result_valid        (result_valid),
    .result_words        (result_words),
    .input_overflow_event(input_overflow_event),
    .gaze_tvalid         (gaze_tvalid),
    .gaze_tready         (gaze_tready),
    .gaze_tdata          (gaze_tdata),
    .gaze_tlast          (gaze_tlast)
  );

  // vector records
  localparam int RECORD = 96;
  localparam int MAX_CASES = 256;
  localparam int EXPECTED = 74;
  localparam int REFERENCE = 86;

  logic [63:0] records [RECORD * MAX_CASES];
  int          cases;
  int          errors = 0;
  string       path;

  function automatic logic [63:0] field(int number, int offset);
    return records[RECORD * number + offset];
  endfunction

  // context slots; the solver reads the slot it names on fit_tag
  int context_case [4];

  always_comb begin
    int k;
    k = context_case[fit_tag];
    fit_width = field(k, 53)[9:0];
    fit_height = field(k, 54)[8:0];
    fit_blink_threshold = field(k, 55)[17:0];
    fit_min_points = field(k, 56)[15:0];
    fit_min_rows = field(k, 57)[15:0];
    fit_pivot_floor = field(k, 58)[31:0];
    for (int i = 0; i < 12; i++) fit_coefficients[32*i +: 32] = field(k, 59 + i)[31:0];
    fit_frame_number = field(k, 71)[15:0];
    fit_weights_invalid = field(k, 72)[0];
    fit_settings_stale = field(k, 73)[0];
  end

  task automatic drive_sums(int k);
    sums_flags = field(k, 0)[3:0];
    pupil_count = field(k, 1)[17:0];
    boundary_count = field(k, 2)[17:0];
    boundary_rows = field(k, 3)[8:0];
    reference_x = field(k, 4)[8:0];
    reference_y = field(k, 5)[8:0];
    for (int i = 0; i < 15; i++) pupil_sums[56*i +: 56] = field(k, 6 + i)[55:0];
    iris_count = field(k, 21)[17:0];
    iris_sum_x = field(k, 22)[26:0];
    iris_sum_y = field(k, 23)[26:0];
    iris_sum_xx = field(k, 24)[35:0];
    iris_sum_xy = field(k, 25)[35:0];
    iris_sum_yy = field(k, 26)[35:0];
    glint_used = field(k, 27)[7:0];
    for (int i = 0; i < 8; i++) begin
      glint_count[18*i +: 18] = field(k, 28 + i)[17:0];
      glint_sum_x[27*i +: 27] = field(k, 36 + i)[26:0];
      glint_sum_y[27*i +: 27] = field(k, 44 + i)[26:0];
    end
    glint_overflow = field(k, 52)[7:0];
  endtask

  // the sums only need to hold until sums_taken, so scramble them afterwards
  task automatic scramble_sums();
    for (int i = 0; i < 28; i++) pupil_sums[30*i +: 30] = 30'($urandom());
    iris_count = 18'($urandom());
    iris_sum_x = 27'($urandom());
    iris_sum_y = 27'($urandom());
    glint_used = 8'($urandom());
    for (int i = 0; i < 8; i++) glint_count[18*i +: 18] = 18'($urandom());
    for (int i = 0; i < 8; i++) glint_sum_x[27*i +: 27] = 27'($urandom());
    for (int i = 0; i < 8; i++) glint_sum_y[27*i +: 27] = 27'($urandom());
    reference_x = 9'($urandom());
    pupil_count = 18'($urandom());
    boundary_rows = 9'($urandom());
    sums_flags = 4'($urandom());
  endtask

  // latency from sums_valid to result_valid
  int cycle = 0;
  int started;
  int longest = 0;
  int longest_take = 0;
  int last_result = 0;
  int last_taken = 0;

  always @(posedge clk) begin
    cycle++;
    if (result_valid && cycle - started > longest) longest = cycle - started;
    if (sums_valid && u_fit.state == 0) started = cycle;
    if (result_valid) last_result = cycle;
    if (sums_valid && sums_taken) last_taken = cycle;
  end

  // tags rotate like the frame contexts
  int next_tag = 0;

  // the offer holds until sums_taken and falls in the cycle after it
  task automatic send(int k, bit solver_busy = 1'b0);
    int wait_cycles;
    int tag;
    int offered;
    tag = next_tag;
    next_tag = (next_tag + 1) % 3;
    context_case[tag] = k;
    drive_sums(k);
    @(negedge clk);
    sums_tag = 2'(tag);
    sums_valid = 1'b1;
    offered = cycle;
    wait_cycles = 0;
    while (!sums_taken) begin
      @(negedge clk);
      wait_cycles++;
    end
    @(negedge clk);
    sums_valid = 1'b0;

    // behind a busy solver the wait counts from the result of the frame before
    if (solver_busy) begin
      if (last_result <= offered || last_taken <= last_result) begin
        $display("case %0d: sums taken at cycle %0d, before the result of the frame before", k, last_taken);
        errors++;
      end
      wait_cycles = last_taken - last_result;
      $display("solver busy: sums held %0d cycles, taken %0d cycles after the result before", last_taken - offered,
               wait_cycles);
    end else if (wait_cycles > longest_take) begin
      longest_take = wait_cycles;
    end
    if (wait_cycles > 256) begin
      $display("case %0d: sums_taken after %0d cycles", k, wait_cycles);
      errors++;
    end
    if (fit_tag != 2'(tag)) begin
      $display("case %0d: fit_tag %0d, expected %0d", k, fit_tag, tag);
      errors++;
    end
    scramble_sums();
  endtask

  // packet capture with stream checks
  // received words, twelve to a packet
  logic [31:0] received [$];
  int          word_number = 0;
  logic        stalled = 1'b0;
  logic [32:0] stalled_word;

  always @(posedge clk) begin
    if (reset) begin
      word_number = 0;
      stalled = 1'b0;
      if (gaze_tvalid) begin
        $display("gaze_tvalid high in reset");
        errors++;
      end
    end else begin
      if (stalled && (!gaze_tvalid || {gaze_tlast, gaze_tdata} != stalled_word)) begin
        $display("stream changed while stalled");
        errors++;
      end
      stalled = gaze_tvalid && !gaze_tready;
      stalled_word = {gaze_tlast, gaze_tdata};
      if (gaze_tvalid && gaze_tready) begin
        received.push_back(gaze_tdata);
        if (gaze_tlast != (word_number == 11)) begin
          $display("gaze_tlast %b on word %0d", gaze_tlast, word_number);
          errors++;
        end
        if (word_number == 11) begin
          word_number = 0;
        end else begin
          word_number++;
        end
      end
    end
  end

  // packet check against a record
  real worst [10];
  real fp32_value;

  function automatic real fp32(logic [31:0] bits);
    real magnitude;
    real exponent;
    if (bits[30:23] == 8'd0) return 0.0;
    exponent = real'(bits[30:23]) - 127.0;
    magnitude = (1.0 + real'(bits[22:0]) / 8388608.0) * $pow(2.0, exponent);
    return bits[31] ? -magnitude : magnitude;
  endfunction

  function automatic real bound(int word, real reference);
    real relative;
    relative = (reference < 0.0 ? -reference : reference) * 1.0e-4;
    case (word)
      1, 2: return relative > 1.0e-3 ? relative : 1.0e-3;
      3, 4: return 0.05;
      5, 6: return 0.01;
      default: return relative > 0.05 ? relative : 0.05;
    endcase
  endfunction

  task automatic check_packet(int k, logic [31:0] got [12], int dropped, logic overflow);
    logic [31:0] expected;
    real         reference;
    real         difference;
    for (int w = 0; w < 12; w++) begin
      expected = field(k, EXPECTED + w)[31:0];
      if (w == 0) begin
        expected[8] = dropped != 0;
        expected[10] = overflow;
      end
      if (w == 10) expected[31:24] = 8'(dropped);
      if ($test$plusargs("corrupt") && k == 3 && w == 3) expected ^= 32'h1;
      if (got[w] !== expected) begin
        $display("case %0d word %0d: got %h, expected %h", k, w, got[w], expected);
        errors++;
      end
      if (w >= 1 && w <= 9 && field(k, 95)[w-1]) begin
        reference = $bitstoreal(field(k, REFERENCE + w - 1));
        difference = fp32(got[w]) - reference;
        if (difference < 0.0) difference = -difference;
        if (difference > worst[w]) worst[w] = difference;
        if (difference > bound(w, reference)) begin
          $display("case %0d word %0d: %g against %g, beyond the accuracy bound", k, w, fp32(got[w]), reference);
          errors++;
        end
      end
    end
  endtask

  task automatic expect_packet(int k, int dropped, logic overflow, int limit);
    logic [31:0] got [12];
    int waited;
    waited = 0;
    while (received.size() < 12 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (received.size() < 12) begin
      $display("case %0d: no packet", k);
      errors++;
      return;
    end
    for (int w = 0; w < 12; w++) got[w] = received.pop_front();
    check_packet(k, got, dropped, overflow);
  endtask

  // ready patterns
  logic random_ready = 1'b1;

  always @(negedge clk) begin
    if (random_ready) gaze_tready = ($urandom_range(0, 9) < 7);
  end

  int first_cut;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) path = "build/fit/fit_vectors.hex";
    for (int i = 0; i < RECORD * MAX_CASES; i++) records[i] = '1;
    $readmemh(path, records);
    cases = 0;
    while (cases < MAX_CASES && records[RECORD * cases] != '1) cases++;
    for (int i = 0; i < 4; i++) context_case[i] = 0;
    drive_sums(0);
    repeat (6) @(negedge clk);
    reset = 1'b0;
    repeat (3) @(negedge clk);

    // every case, one at a time, under random ready
    for (int k = 0; k < cases; k++) begin
      send(k);
      expect_packet(k, 0, 1'b0, 20000);
    end
    $display("cases: %0d frames, sums taken after %0d cycles, longest solve %0d cycles", cases, longest_take, longest);

    // back-pressure: the second result waits, the third replaces it
    random_ready = 1'b0;
    gaze_tready = 1'b0;
    input_overflow_event = 1'b1;
    @(negedge clk);
    input_overflow_event = 1'b0;
    send(0);
    wait (result_valid);
    repeat (3) @(negedge clk);
    input_overflow_event = 1'b1;
    @(negedge clk);
    input_overflow_event = 1'b0;
    send(1);
    wait (result_valid);
    send(2);
    wait (result_valid);
    repeat (40) @(negedge clk);
    if (received.size() != 0 || !gaze_tvalid) begin
      $display("back-pressure: packet state wrong");
      errors++;
    end
    random_ready = 1'b1;
    expect_packet(0, 0, 1'b1, 2000);
    expect_packet(2, 1, 1'b1, 2000);
    repeat (100) @(negedge clk);
    if (received.size() != 0) begin
      $display("back-pressure: replaced result was sent");
      errors++;
    end

    // solver busy: the newer sums stay offered until the result of the frame before
    send(3);
    repeat (20) @(negedge clk);
    send(4, 1'b1);
    expect_packet(3, 0, 1'b0, 20000);
    expect_packet(4, 0, 1'b0, 20000);
    repeat (3000) @(negedge clk);
    if (received.size() != 0) begin
      $display("solver busy: %0d words after both packets", received.size());
      errors++;
    end

    // replaced results saturate the dropped count at 255
    first_cut = cases - 2;
    random_ready = 1'b0;
    gaze_tready = 1'b0;
    send(0);
    wait (result_valid);
    for (int i = 0; i < 260; i++) begin
      send(first_cut);
      wait (result_valid);
      @(negedge clk);
    end
    random_ready = 1'b1;
    expect_packet(0, 0, 1'b0, 2000);
    expect_packet(first_cut, 255, 1'b0, 2000);

    // core reset in mid-packet, then a packet straight after
    random_ready = 1'b0;
    gaze_tready = 1'b1;
    send(5);
    wait (gaze_tvalid);
    repeat (4) @(negedge clk);
    reset = 1'b1;
    repeat (4) @(negedge clk);
    reset = 1'b0;
    received.delete();
    word_number = 0;
    send(6);
    expect_packet(6, 0, 1'b0, 20000);

    repeat (20) @(negedge clk);
    $display("worst differences: gaze %g %g, pupil %g %g, iris %g %g, moments %g %g %g",
             worst[1], worst[2], worst[3], worst[4], worst[5], worst[6], worst[7], worst[8], worst[9]);
    if (errors == 0) $display("PASS");
    else $display("FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #20000000;
    $display("FAIL: timeout");
    $finish;
  end

endmodule
