module stats_tb;

  import et_pkg::*;

  localparam int MAX_ROWS = MAX_H / 2;
  localparam int MAX_COLS = MAX_W / 2;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #1 clk = ~clk;

  logic         logit_row_valid = 1'b0;
  logic [7:0]   logit_row_index = '0;
  logic         logit_row_last = 1'b0;
  logic [9:0]   logit_row_width = '0;
  logic [8:0]   logit_row_height = '0;
  logic [1:0]   logit_row_tag = '0;
  logic         logit_row_weights_changed = 1'b0;
  logic         logit_row_consumed;
  logic         logit_cut_valid = 1'b0;
  logic [1:0]   logit_cut_tag = '0;
  logic         logit_cut_aborted = 1'b0;
  logic         logit_cut_weights_changed = 1'b0;
  logic         logit_read_request;
  logic [4:0]   logit_read_address;
  logic         logit_read_grant = 1'b0;
  logic         logit_read_data_valid = 1'b0;
  logic [511:0] logit_read_data = '0;
  logic         sums_valid;
  logic         sums_taken = 1'b0;
  logic [1:0]   sums_tag;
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

  stats_unit dut (
    .clk                      (clk),
    .reset                    (reset),
    .test_enable              (1'b0),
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
    .sums_valid               (sums_valid),
    .sums_taken               (sums_taken),
    .sums_tag                 (sums_tag),
    .sums_flags               (sums_flags),
    .pupil_count              (pupil_count),
    .boundary_count           (boundary_count),
    .boundary_rows            (boundary_rows),
    .reference_x              (reference_x),
    .reference_y              (reference_y),
    .pupil_sums               (pupil_sums),
    .iris_count               (iris_count),
    .iris_sum_x               (iris_sum_x),
    .iris_sum_y               (iris_sum_y),
    .iris_sum_xx              (iris_sum_xx),
    .iris_sum_xy              (iris_sum_xy),
    .iris_sum_yy              (iris_sum_yy),
    .glint_used               (glint_used),
    .glint_count              (glint_count),
    .glint_sum_x              (glint_sum_x),
    .glint_sum_y              (glint_sum_y),
    .glint_overflow           (glint_overflow)
  );

  // case data
  string       case_dir;
  int          width;
  int          height;
  int          rows;
  int          cols;
  logic [31:0] head [MAX_ROWS * MAX_COLS];
  logic [3:0]  labels [MAX_H * MAX_W];
  longint      expected [string];
  int          errors = 0;
  int          grant_percent = 70;
  int          row_gap = 20;
  int          taken_delay = 40;

  task automatic load_case();
    int    handle;
    string name;
    longint value;

    handle = $fopen({case_dir, "/size.txt"}, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s/size.txt", case_dir);
    end
    void'($fscanf(handle, "%d %d", width, height));
    $fclose(handle);
    rows = height / 2;
    cols = width / 2;
    $readmemh({case_dir, "/head.hex"}, head, 0, rows * cols - 1);
    $readmemh({case_dir, "/labels.hex"}, labels, 0, width * height - 1);
    handle = $fopen({case_dir, "/sums.txt"}, "r");
    while ($fscanf(handle, "%s %d", name, value) == 2) begin
      expected[name] = value;
    end
    $fclose(handle);
  endtask

  // frames of the run
  typedef struct {
    int  rows_sent;
    bit  cut;
    bit  aborted;
    bit  changed;
    int  changed_row;
    bit  [1:0] tag;
  } frame_t;

  frame_t frames [$];

  // logit slots, freed in delivery order by logit_row_consumed
  logic [511:0] logit_memory [32];
  bit           slot_busy [2];
  int           slot_order [$];

  always @(posedge clk) begin
    if (!reset && logit_row_consumed) begin
      if (slot_order.size() == 0) begin
        $error("logit_row_consumed with no row held");
        errors++;
      end else begin
        slot_busy[slot_order.pop_front()] = 1'b0;
      end
    end
  end

  task automatic deliver_row(int index, bit last, bit [1:0] tag, bit changed);
    int slot;

    slot = index % 2;
    while (slot_busy[slot]) begin
      @(negedge clk);
    end
    for (int w = 0; w < 16; w++) begin
      for (int b = 0; b < 16; b++) begin
        logit_memory[16 * slot + w][32*b +: 32] = $urandom;
      end
    end
    for (int p = 0; p < cols; p++) begin
      logit_memory[16 * slot + p / 16][32 * (p % 16) +: 32] = head[index * cols + p];
    end
    slot_busy[slot] = 1'b1;
    slot_order.push_back(slot);
    logit_row_valid = 1'b1;
    logit_row_index = 8'(index);
    logit_row_last = last;
    logit_row_width = 10'(width);
    logit_row_height = 9'(height);
    logit_row_tag = tag;
    logit_row_weights_changed = changed;
    @(negedge clk);
    logit_row_valid = 1'b0;
    logit_row_index = $urandom;
    logit_row_last = $urandom;
    logit_row_width = $urandom;
    logit_row_height = $urandom;
    logit_row_tag = $urandom;
    logit_row_weights_changed = $urandom;
  endtask

  task automatic deliver_cut(bit [1:0] tag, bit aborted, bit changed);
    logit_cut_valid = 1'b1;
    logit_cut_tag = tag;
    logit_cut_aborted = aborted;
    logit_cut_weights_changed = changed;
    @(negedge clk);
    logit_cut_valid = 1'b0;
    logit_cut_tag = $urandom;
    logit_cut_aborted = $urandom;
    logit_cut_weights_changed = $urandom;
  endtask

  task automatic deliver_frame(frame_t frame);
    for (int i = 0; i < frame.rows_sent; i++) begin
      if (i != 0 || frame.tag != 2'd3) begin
        repeat ($urandom_range(row_gap, 0)) @(negedge clk);
      end
      deliver_row(i, !frame.cut && i == rows - 1, frame.tag, frame.changed && i == frame.changed_row);
    end
    if (frame.cut) begin
      repeat ($urandom_range(row_gap, 0)) @(negedge clk);
      deliver_cut(frame.tag, frame.aborted, frame.changed && frame.changed_row < 0);
    end
  endtask

  // read port: grant at random, data one cycle later, junk otherwise
  always @(negedge clk) begin
    logit_read_grant <= logit_read_request && ($urandom_range(99, 0) < grant_percent);
  end

  always @(posedge clk) begin
    logit_read_data_valid <= 1'b0;
    for (int b = 0; b < 16; b++) begin
      logit_read_data[32*b +: 32] <= $urandom;
    end
    if (!reset && logit_read_request && logit_read_grant) begin
      if (!slot_busy[logit_read_address[4]]) begin
        $error("read of logit slot %0d, which holds no row", logit_read_address[4]);
        errors++;
      end
      logit_read_data <= logit_memory[logit_read_address];
      logit_read_data_valid <= 1'b1;
    end
  end

  // solver side: take the held offer after a random delay
  always @(posedge clk) begin
    if (!reset && sums_valid) begin
      int delay;
      delay = $urandom_range(taken_delay, 0);
      if (delay == 0) begin
        @(negedge clk);
      end else begin
        repeat (delay) @(negedge clk);
      end
      sums_taken <= 1'b1;
      @(negedge clk);
      sums_taken <= 1'b0;
    end
  end

  // label probe
  int frame_number = 0;
  int label_x = 0;
  int label_y = 0;
  int labels_checked = 0;
  int label_cycles = 0;
  bit labelling = 1'b0;

  always @(posedge clk) begin
    if (labelling) begin
      label_cycles++;
    end
    if (!reset && dut.label_valid) begin
      int expect_class;
      expect_class = (label_y < height) ? int'(labels[label_y * width + label_x]) : 0;
      if (dut.label_x != 9'(label_x) || dut.label_y != 9'(label_y) ||
          int'(dut.label_class) != expect_class ||
          dut.label_first != (label_x == 0 && label_y == 0)) begin
        if (errors < 20) begin
          $error("frame %0d label (%0d, %0d) class %0d first %0d, expected (%0d, %0d) class %0d",
                 frame_number, dut.label_x, dut.label_y, dut.label_class, dut.label_first,
                 label_x, label_y, expect_class);
        end
        errors++;
      end
      labels_checked++;
      labelling = 1'b1;
      label_x++;
      if (label_x == width) begin
        label_x = 0;
        label_y++;
      end
    end
  end

  // sums at the offer, then unchanged until the next frame's first label
  logic [2047:0] held;
  bit            holding = 1'b0;
  int            offers = 0;

  // an offer holds sums_valid until sums_taken and drops it in the next cycle
  bit            offer_open = 1'b0;
  bit            offer_closing = 1'b0;

  function automatic logic [2047:0] snapshot();
    return {sums_tag, sums_flags, pupil_count, boundary_count, boundary_rows, reference_x,
            reference_y, pupil_sums, iris_count, iris_sum_x, iris_sum_y, iris_sum_xx, iris_sum_xy,
            iris_sum_yy, glint_used, glint_count, glint_sum_x, glint_sum_y, glint_overflow};
  endfunction

  task automatic check_value(string name, longint actual, bit zero);
    longint want;

    want = zero ? 0 : expected[name];
    if (!zero && !expected.exists(name)) begin
      $error("no expected value for %s", name);
      errors++;
    end else if (actual != want) begin
      $error("frame %0d %s = %0d, expected %0d", frame_number, name, actual, want);
      errors++;
    end
  endtask

  task automatic check_sums(frame_t frame);
    bit      zero;
    string   name;
    string   order [15];
    bit [3:0] flags;

    order = '{"S00", "S10", "S01", "S20", "S11", "S02", "S30", "S21", "S12", "S03",
              "S40", "S31", "S22", "S13", "S04"};
    zero = frame.cut;
    check_value("pupil_count", longint'(pupil_count), zero);
    check_value("boundary_count", longint'(boundary_count), zero);
    check_value("boundary_rows", longint'(boundary_rows), zero);
    check_value("reference_x", longint'(reference_x), zero);
    check_value("reference_y", longint'(reference_y), zero);
    for (int k = 0; k < 15; k++) begin
      check_value(order[k], longint'(signed'(pupil_sums[56*k +: 56])), zero);
    end
    check_value("iris_count", longint'(iris_count), zero);
    check_value("iris_sum_x", longint'(iris_sum_x), zero);
    check_value("iris_sum_y", longint'(iris_sum_y), zero);
    check_value("iris_sum_xx", longint'(iris_sum_xx), zero);
    check_value("iris_sum_xy", longint'(iris_sum_xy), zero);
    check_value("iris_sum_yy", longint'(iris_sum_yy), zero);
    check_value("glint_used", longint'(glint_used), zero);
    check_value("glint_slots", longint'($countones(glint_used)), zero);
    for (int k = 0; k < 8; k++) begin
      check_value($sformatf("glint_count%0d", k), longint'(glint_count[18*k +: 18]), zero);
      check_value($sformatf("glint_sum_x%0d", k), longint'(glint_sum_x[27*k +: 27]), zero);
      check_value($sformatf("glint_sum_y%0d", k), longint'(glint_sum_y[27*k +: 27]), zero);
      if (glint_used[k]) begin
        check_value($sformatf("glint_x_min%0d", k), longint'(dut.u_glint.x_min[k]), zero);
        check_value($sformatf("glint_x_max%0d", k), longint'(dut.u_glint.x_max[k]), zero);
        check_value($sformatf("glint_y_max%0d", k), longint'(dut.u_glint.y_max[k]), zero);
      end
    end
    check_value("glint_overflow", longint'(glint_overflow), zero);
    check_value("glint_overflow_flag", longint'(sums_flags[3]), zero);

    flags = {1'b0, frame.changed, frame.cut && frame.aborted, frame.cut && !frame.aborted};
    if (sums_flags[2:0] != flags[2:0] || sums_tag != frame.tag) begin
      $error("frame %0d tag %0d flags %b, expected tag %0d flags %b", frame_number, sums_tag,
             sums_flags[2:0], frame.tag, flags[2:0]);
      errors++;
    end
  endtask

  always @(posedge clk) begin
    bit just_taken;
    just_taken = offer_closing;
    offer_closing = 1'b0;
    if (!reset && offer_open) begin
      if (!sums_valid) begin
        $error("frame %0d: sums_valid fell before sums_taken", frame_number - 1);
        errors++;
        offer_open = 1'b0;
      end else if (sums_taken) begin
        offer_open = 1'b0;
        offer_closing = 1'b1;
      end
      if (dut.label_valid && dut.label_first) begin
        $error("frame %0d: next frame's first label during the offer", frame_number - 1);
        errors++;
      end
      if (snapshot() != held) begin
        $error("frame %0d: sums changed during the offer", frame_number - 1);
        errors++;
        held = snapshot();
      end
    end else if (!reset && just_taken && sums_valid) begin
      $error("frame %0d: sums_valid still high in the cycle after sums_taken", frame_number - 1);
      errors++;
    end else if (!reset && sums_valid) begin
      if (frame_number >= frames.size()) begin
        $error("sums offered for an unexpected frame");
        errors++;
      end else begin
        int want_labels;
        frame_t frame;
        frame = frames[frame_number];
        want_labels = frame.cut ? ((frame.rows_sent == 0) ? 0 : (2 * frame.rows_sent - 1) * width)
                                : (height + 1) * width;
        if (labels_checked != want_labels) begin
          $error("frame %0d gave %0d labels, expected %0d", frame_number, labels_checked,
                 want_labels);
          errors++;
        end
        check_sums(frame);
      end
      offers++;
      $display("frame %0d: tag %0d, flags %b, %0d labels in %0d cycles", frame_number, sums_tag,
               sums_flags, labels_checked, label_cycles);
      frame_number++;
      labels_checked = 0;
      label_cycles = 0;
      labelling = 1'b0;
      label_x = 0;
      label_y = 0;
      held = snapshot();
      holding = 1'b1;
      offer_open = !sums_taken;
      offer_closing = sums_taken;
    end else if (holding) begin
      if (dut.label_valid && dut.label_first) begin
        holding = 1'b0;
      end else if (snapshot() != held) begin
        $error("sums changed before the next frame's first label");
        errors++;
        holding = 1'b0;
      end
    end
  end

  initial begin
    frame_t frame;
    int     cycles;

    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "no +case=DIR");
    end
    void'($value$plusargs("grant=%d", grant_percent));
    void'($value$plusargs("gap=%d", row_gap));
    void'($value$plusargs("taken=%d", taken_delay));
    load_case();

    // a whole frame, a frame cut after half its rows, a cut frame with no row,
    // then two whole frames back to back; tag 3 marks the frame after the reset
    frames.push_back('{rows_sent: rows, cut: 0, aborted: 0, changed: 0, changed_row: 0, tag: 0});
    frames.push_back('{rows_sent: rows / 2, cut: 1, aborted: 0, changed: 1, changed_row: 1,
                       tag: 1});
    frames.push_back('{rows_sent: 0, cut: 1, aborted: 1, changed: 1, changed_row: -1, tag: 2});
    frames.push_back('{rows_sent: rows, cut: 0, aborted: 0, changed: 1, changed_row: rows / 2,
                       tag: 0});
    frames.push_back('{rows_sent: rows, cut: 0, aborted: 0, changed: 0, changed_row: 0, tag: 1});

    repeat (5) @(negedge clk);
    reset = 1'b0;
    repeat (3) @(negedge clk);

    foreach (frames[f]) begin
      frame = frames[f];
      if (f == 4) begin
        row_gap = 0;
      end
      deliver_frame(frame);
    end

    cycles = 0;
    while ((offers < frames.size() || offer_open) && cycles < 20 * (height + 2) * width + 100000) begin
      @(negedge clk);
      cycles++;
    end
    // reset in mid-frame, then a whole frame from the first cycle after it
    for (int i = 0; i < rows / 2; i++) begin
      deliver_row(i, 1'b0, 2'd2, 1'b0);
    end
    repeat (width) @(negedge clk);
    reset = 1'b1;
    repeat (4) @(negedge clk);
    slot_busy[0] = 1'b0;
    slot_busy[1] = 1'b0;
    slot_order.delete();
    label_x = 0;
    label_y = 0;
    labels_checked = 0;
    label_cycles = 0;
    labelling = 1'b0;
    holding = 1'b0;
    offer_open = 1'b0;
    frames.push_back('{rows_sent: rows, cut: 0, aborted: 0, changed: 0, changed_row: 0, tag: 3});
    frame_number = frames.size() - 1;
    reset = 1'b0;
    deliver_frame(frames[frame_number]);
    cycles = 0;
    while ((offers < frames.size() || offer_open) && cycles < 20 * (height + 2) * width + 100000) begin
      @(negedge clk);
      cycles++;
    end
    repeat (100) @(negedge clk);

    if (offers != frames.size()) begin
      $error("%0d of %0d frames handed over", offers, frames.size());
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "FAIL %s: %0d errors", case_dir, errors);
    end
    $display("PASS %s: %0dx%0d, %0d frames", case_dir, width, height, frames.size());
    $finish;
  end

endmodule
