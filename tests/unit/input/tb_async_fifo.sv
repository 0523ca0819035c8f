`timescale 1ns / 1ps

module tb_async_fifo;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_pixel = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_pixel_n = 1'b0;
  realtime pixel_half = 8.0;

  always #0.5 clk_core = ~clk_core;

  always begin
    #(pixel_half);
    clk_pixel = ~clk_pixel;
  end

  logic core_reset;
  logic pixel_reset;

  reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .reset_in_n(rst_core_n),
    .reset     (core_reset)
  );

  reset_sync u_pixel_reset_sync (
    .clk       (clk_pixel),
    .reset_in_n(rst_pixel_n),
    .reset     (pixel_reset)
  );

  // stream source: every word carries its sequence number
  logic        pixel_valid = 1'b0;
  logic [13:0] sequence_number = '0;
  logic        capture_valid;
  logic [13:0] capture_word;

  pixel_capture u_capture (
    .clk              (clk_pixel),
    .reset            (pixel_reset),
    .pixel_valid      (pixel_valid),
    .pixel_data       (sequence_number[9:0]),
    .pixel_frame_start(sequence_number[13]),
    .pixel_frame_end  (sequence_number[12]),
    .pixel_line_start (sequence_number[11]),
    .pixel_line_end   (sequence_number[10]),
    .word_valid       (capture_valid),
    .word             (capture_word)
  );

  logic        read_valid;
  logic [13:0] read_word;
  logic        read_pop;
  logic        overflow_event;
  logic        pixel_reset_event;
  logic        pop_enable = 1'b1;

  assign read_pop = read_valid & pop_enable;

  async_fifo dut (
    .write_clk        (clk_pixel),
    .write_reset      (pixel_reset),
    .write_valid      (capture_valid),
    .write_word       (capture_word),
    .read_clk         (clk_core),
    .read_reset       (core_reset),
    .read_valid       (read_valid),
    .read_word        (read_word),
    .read_pop         (read_pop),
    .overflow_event   (overflow_event),
    .pixel_reset_event(pixel_reset_event)
  );

  // word bookkeeping
  int received [$];
  int sent_count;
  int overflow_count;
  int pixel_event_count;
  int errors;
  int release_word;
  logic write_hold_seen;

  always @(posedge clk_core) begin
    if (read_pop) begin
      received.push_back(int'(read_word));
    end
    if (overflow_event) begin
      overflow_count++;
    end
    if (pixel_reset_event) begin
      pixel_event_count++;
    end
  end

  // the word written on the first pixel edge with the write side out of hold,
  // sampled at the falling edge so that the hold flag is settled
  always @(negedge clk_pixel) begin
    if (write_hold_seen && !dut.write_hold && capture_valid && release_word < 0) begin
      release_word = int'(capture_word);
    end
    write_hold_seen = dut.write_hold;
  end

  // the first word that the capture register takes after the pixel reset
  int   first_after_reset;
  logic pixel_reset_seen;

  always @(negedge clk_pixel) begin
    if (pixel_reset_seen && !pixel_reset && capture_valid && first_after_reset < 0) begin
      first_after_reset = int'(capture_word);
    end
    if (pixel_reset) begin
      pixel_reset_seen = 1'b1;
    end
  end

  // drive the port a quarter cycle after each edge, away from both clocks
  logic send_enable = 1'b0;

  always @(posedge clk_pixel) begin
    #(pixel_half / 2.0);
    if (pixel_valid) begin
      sequence_number <= sequence_number + 14'd1;
      sent_count++;
    end
    pixel_valid <= send_enable;
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("FAIL: %s", message);
      errors++;
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic pixel_cycles(input int count);
    repeat (count) @(posedge clk_pixel);
  endtask

  task automatic drain();
    pop_enable = 1'b1;
    core_cycles(200);
  endtask

  // received words must rise strictly and, from first to last, be contiguous
  task automatic check_run(input string name, input int first, input int last);
    int index;
    index = 0;
    while (index < received.size() && received[index] < first) begin
      index++;
    end
    for (int value = first; value <= last; value++) begin
      if (index >= received.size() || received[index] != value) begin
        check(1'b0, $sformatf("%s: word %0d missing", name, value));
        return;
      end
      index++;
    end
  endtask

  task automatic check_order(input string name);
    for (int i = 1; i < received.size(); i++) begin
      if (received[i] <= received[i-1]) begin
        check(1'b0, $sformatf("%s: word %0d after %0d", name, received[i], received[i-1]));
        return;
      end
    end
  endtask

  task automatic check_absent(input string name, input int first, input int last);
    foreach (received[i]) begin
      if (received[i] >= first && received[i] <= last) begin
        check(1'b0, $sformatf("%s: word %0d should have been dropped", name, received[i]));
        return;
      end
    end
  endtask

  // fill the FIFO to a level with the reader stopped, then pulse one reset in mid-traffic
  task automatic reset_case(input string name, input bit core_side, input int level);
    int first_during;
    int events_before;
    int overflows_before;

    received.delete();
    pop_enable = (level == 0);
    send_enable = 1'b1;
    pixel_cycles(level + 2);
    events_before = pixel_event_count;
    overflows_before = overflow_count;
    release_word = -1;
    first_after_reset = -1;
    pixel_reset_seen = 1'b0;

    @(posedge clk_pixel);
    #(pixel_half / 4.0);
    first_during = int'(sequence_number);
    if (core_side) begin
      rst_core_n = 1'b0;
      core_cycles(4);
      rst_core_n = 1'b1;
    end else begin
      rst_pixel_n = 1'b0;
      pixel_cycles(4);
      #(pixel_half / 2.0);
      rst_pixel_n = 1'b1;
    end

    wait (release_word >= 0);
    pop_enable = 1'b1;
    pixel_cycles(20);
    send_enable = 1'b0;
    pixel_cycles(2);
    drain();

    check_order(name);
    check_absent(name, first_during, release_word - 1);
    check_run(name, release_word, int'(sequence_number) - 1);
    if (level > 0) begin
      check(received.size() > 0 && received[0] == release_word, {name, ": stored word survived the reset"});
    end
    if (core_side) begin
      check(pixel_event_count == events_before, {name, ": pixel reset event after a core reset"});
    end else begin
      check(pixel_event_count == events_before + 1, {name, ": one pixel reset event expected"});
      if (pixel_half == 8.0) begin
        check(release_word == first_after_reset, {name, ": first word after the reset dropped"});
      end
    end
    if (level < 16) begin
      check(overflow_count == overflows_before, {name, ": overflow reported"});
    end
    $display("%s: reset at word %0d, release at word %0d, %0d words received, events %0d, overflows %0d",
             name, first_during, release_word, received.size(), pixel_event_count - events_before,
             overflow_count - overflows_before);
  endtask

  initial begin
    errors = 0;
    sent_count = 0;
    overflow_count = 0;
    pixel_event_count = 0;
    release_word = -1;
    first_after_reset = -1;
    pixel_reset_seen = 1'b0;
    write_hold_seen = 1'b1;

    // power-up with both resets
    pixel_cycles(6);
    rst_core_n = 1'b1;
    rst_pixel_n = 1'b1;
    pixel_cycles(10);
    check(!dut.write_hold && !dut.read_hold, "both sides out of hold after power-up");
    check((^{read_valid, overflow_event, pixel_reset_event, dut.write_hold}) !== 1'bx,
          "control output unknown after reset");

    // steady stream at 16:1
    begin
      int first;
      received.delete();
      first = int'(sequence_number);
      send_enable = 1'b1;
      pixel_cycles(300);
      send_enable = 1'b0;
      pixel_cycles(2);
      drain();
      check_order("stream");
      check_run("stream", first, int'(sequence_number) - 1);
      check(overflow_count == 0, "stream: overflow");
      $display("stream: %0d words received", received.size());
    end

    // reader stopped: 16 words in storage plus the output register
    begin
      int first;
      received.delete();
      first = int'(sequence_number);
      pop_enable = 1'b0;
      send_enable = 1'b1;
      pixel_cycles(40);
      send_enable = 1'b0;
      pixel_cycles(2);
      drain();
      check_order("full");
      check(received.size() == 17, $sformatf("full: %0d words kept", received.size()));
      check_run("full", first, first + 16);
      check(overflow_count > 0, "full: no overflow event");
      $display("full: %0d words kept, %0d overflow events", received.size(), overflow_count);
    end

    // fast pixel clock against a reader that pops every other cycle
    begin
      int first;
      int reader_cycles;
      overflow_count = 0;
      received.delete();
      pixel_half = 0.35;
      pixel_cycles(4);
      first = int'(sequence_number);
      send_enable = 1'b1;
      fork
        begin
          pixel_cycles(400);
        end
        begin
          for (reader_cycles = 0; reader_cycles < 400; reader_cycles++) begin
            @(negedge clk_core);
            pop_enable = reader_cycles[0];
          end
        end
      join
      send_enable = 1'b0;
      pixel_cycles(4);
      drain();
      check_order("fast");
      check(received[0] == first, "fast: first word lost");
      check(overflow_count > 0, "fast: no overflow event");
      $display("fast: %0d of %0d words kept, %0d overflow events", received.size(),
               int'(sequence_number) - first, overflow_count);
      pixel_half = 8.0;
      pixel_cycles(4);
      overflow_count = 0;
    end

    // each reset alone, FIFO empty, half full and full
    reset_case("pixel reset, empty", 1'b0, 0);
    reset_case("pixel reset, half full", 1'b0, 8);
    reset_case("pixel reset, full", 1'b0, 24);
    reset_case("core reset, empty", 1'b1, 0);
    reset_case("core reset, half full", 1'b1, 8);
    reset_case("core reset, full", 1'b1, 24);

    // same at the fast pixel clock, so that the handshake meets a busy write side
    pixel_half = 0.35;
    pixel_cycles(4);
    reset_case("pixel reset, fast clock", 1'b0, 8);
    reset_case("core reset, fast clock", 1'b1, 8);

    if (errors == 0) begin
      $display("PASS tb_async_fifo");
    end else begin
      $display("FAIL tb_async_fifo: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL tb_async_fifo: timeout");
    $finish;
  end

endmodule
