`timescale 1ns/1ps

module xcheck_tb;

  localparam int RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 8;
  localparam int REPORT_LIMIT = 10;

  logic       clk_core = 1'b0;
  logic       clk_pixel = 1'b0;
  logic       rst_core_n = 1'b0;
  logic       rst_pixel_n = 1'b0;
  logic       pixel_valid = 1'b0;
  logic [9:0] pixel_data = '0;
  logic       pixel_frame_start = 1'b0;
  logic       pixel_frame_end = 1'b0;
  logic       pixel_line_start = 1'b0;
  logic       pixel_line_end = 1'b0;
  logic       gaze_tready = 1'b1;
  logic       scan_enable = 1'b0;
  logic       test_mode = 1'b0;
  logic [8:0] scan_in = '0;

  wire        gaze_tvalid;
  wire [31:0] gaze_tdata;
  wire        gaze_tlast;
  wire [8:0]  scan_out;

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

  // clocks
  always #0.5 clk_core = ~clk_core;

  // the first pixel edge comes at +pixel_edge_ns. A fraction of 0.3 ns keeps
  // every pixel edge away from the core edges.
  real pixel_edge_ns = 5.3;

  initial begin
    void'($value$plusargs("pixel_edge_ns=%f", pixel_edge_ns));
    #(pixel_edge_ns);
    forever begin
      clk_pixel = ~clk_pixel;
      #8.0;
    end
  end

  // resets, each held for its minimum and released between edges; at power-up
  // the core reset also waits for the pixel clock's first edges (interface, Resets)
  real core_release_ns = 0.0;
  real pixel_release_ns = 0.0;
  bit pixel_clock_ran = 1'b0;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk_pixel);
    pixel_clock_ran = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk_core);
    wait (pixel_clock_ran);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_release_ns = $realtime;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk_pixel);
    @(negedge clk_pixel);
    rst_pixel_n = 1'b1;
    pixel_release_ns = $realtime;
  end

  // sampling on the falling edge shows what the next rising edge takes
  int run_cycles = 400;
  int cycles_after_release = 0;
  int samples = 0;
  int unknown_tvalid = 0;
  int unknown_tlast = 0;
  int unknown_scan = 0;
  int unknown_tdata = 0;
  int reported = 0;
  real first_sample_ns = 0.0;

  task automatic report(input string name, input logic [8:0] value, input int width);
    if (reported < REPORT_LIMIT) begin
      if (width == 1) begin
        $display("xcheck: %0.1f ns  %s = %b", $realtime, name, value[0]);
      end else begin
        $display("xcheck: %0.1f ns  %s = %b", $realtime, name, value);
      end
    end
    reported++;
  endtask

  always @(negedge clk_core) begin
    if (rst_core_n) begin
      cycles_after_release++;
    end
    if (cycles_after_release > SETTLE_CYCLES) begin
      if (samples == 0) begin
        first_sample_ns = $realtime;
      end
      samples++;
      if ($isunknown(gaze_tvalid)) begin
        unknown_tvalid++;
        report("gaze_tvalid", {8'd0, gaze_tvalid}, 1);
      end
      if ($isunknown(gaze_tlast)) begin
        unknown_tlast++;
        report("gaze_tlast", {8'd0, gaze_tlast}, 1);
      end
      if ($isunknown(scan_out)) begin
        unknown_scan++;
        report("scan_out", scan_out, 9);
      end
      if ($isunknown(gaze_tdata)) begin
        unknown_tdata++;
      end
    end
  end

  initial begin
    if ($value$plusargs("cycles=%d", run_cycles)) begin
      $display("xcheck: run of %0d core cycles", run_cycles);
    end
    repeat (run_cycles) @(posedge clk_core);
    @(negedge clk_core);
    $display("xcheck: first clk_pixel edge at %0.1f ns, rst_core_n released at %0.1f ns, rst_pixel_n at %0.1f ns",
             pixel_edge_ns, core_release_ns, pixel_release_ns);
    $display("xcheck: sampled gaze_tvalid, gaze_tlast and scan_out[8:0] at %0d falling core edges from %0.1f ns to %0.1f ns",
             samples, first_sample_ns, $realtime);
    $display("xcheck: unknown samples: gaze_tvalid %0d, gaze_tlast %0d, scan_out %0d (gaze_tdata %0d, not judged)",
             unknown_tvalid, unknown_tlast, unknown_scan, unknown_tdata);
    $display("xcheck: last values: gaze_tvalid %b, gaze_tlast %b, scan_out %b",
             gaze_tvalid, gaze_tlast, scan_out);
    if (samples > 0 && rst_pixel_n && unknown_tvalid == 0 && unknown_tlast == 0 && unknown_scan == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
