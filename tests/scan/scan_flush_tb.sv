`timescale 1ns/1ps

module scan_flush_tb;

  parameter int SEGMENTS = 1;

  localparam int CHAINS = 9;
  localparam int PORTS = CHAINS + SEGMENTS;
  localparam int REPORT_LIMIT = 10;

  logic             shift_clk = 1'b0;
  logic [PORTS-1:0] drive = '0;

  wire             gaze_tvalid;
  wire [31:0]      gaze_tdata;
  wire             gaze_tlast;
  wire [PORTS-1:0] observe;

  // both clocks run at the 100 MHz shift rate, in phase, as on the tester
  eye_tracker dut (
    .clk_core         (shift_clk),
    .clk_pixel        (shift_clk),
    .rst_core_n       (1'b1),
    .rst_pixel_n      (1'b1),
    .pixel_valid      (1'b0),
    .pixel_data       (10'd0),
    .pixel_frame_start(1'b0),
    .pixel_frame_end  (1'b0),
    .pixel_line_start (1'b0),
    .pixel_line_end   (1'b0),
    .gaze_tvalid      (gaze_tvalid),
    .gaze_tready      (1'b0),
    .gaze_tdata       (gaze_tdata),
    .gaze_tlast       (gaze_tlast),
    .scan_enable      (1'b1),
    .test_mode        (1'b1),
    .scan_in          (drive[CHAINS-1:0]),
    .scan_out         (observe[CHAINS-1:0]),
    .segment_in       (drive[PORTS-1:CHAINS]),
    .segment_out      (observe[PORTS-1:CHAINS])
  );

  int streams = 0;
  int cycles = 0;
  int source [PORTS];
  int sink [PORTS];
  int length [PORTS];
  int invert [PORTS];
  int compared [PORTS];
  int wrong [PORTS];
  int reported = 0;
  int total_compared = 0;
  int total_wrong = 0;
  int value = 0;
  logic [15:0] sent [PORTS];
  logic [15:0] expected [PORTS];
  logic ready = 1'b1;
  logic bit_out;

  // x^16 + x^14 + x^13 + x^11 + 1, so no stream length repeats the sequence
  function automatic logic [15:0] step(input logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  task automatic read_setting(input string name, input int index, output int setting);
    if (!$value$plusargs($sformatf("%s%0d=%%d", name, index), value)) begin
      $display("scan_flush: +%s%0d is missing", name, index);
      ready = 1'b0;
    end
    setting = value;
  endtask

  initial begin
    if (!$value$plusargs("streams=%d", streams) || !$value$plusargs("cycles=%d", cycles)
        || streams > PORTS) begin
      $display("scan_flush: +streams (at most %0d) and +cycles are required", PORTS);
      ready = 1'b0;
    end
    for (int k = 0; ready && k < streams; k++) begin
      read_setting("source", k, source[k]);
      read_setting("sink", k, sink[k]);
      read_setting("length", k, length[k]);
      read_setting("invert", k, invert[k]);
      sent[k] = 16'hace1 ^ 16'(k * 16'h1f35);
      expected[k] = sent[k];
      compared[k] = 0;
      wrong[k] = 0;
    end

    // drive and sample while the clock is low, one bit a cycle
    #1;
    for (int t = 0; ready && t < cycles; t++) begin
      for (int k = 0; k < streams; k++) begin
        if (t >= length[k]) begin
          compared[k]++;
          bit_out = observe[sink[k]];
          if (bit_out !== (expected[k][15] ^ invert[k][0])) begin
            wrong[k]++;
            if (reported < REPORT_LIMIT) begin
              $display("scan_flush: cycle %0d output %0d = %b, expected %b",
                       t, sink[k], bit_out, expected[k][15] ^ invert[k][0]);
            end
            reported++;
          end
          expected[k] = step(expected[k]);
        end
        drive[source[k]] = sent[k][15];
        sent[k] = step(sent[k]);
      end
      #4 shift_clk = 1'b1;
      #5 shift_clk = 1'b0;
      #1;
    end

    // every stream is listed for whole chains, only failing ones for segments
    for (int k = 0; k < streams; k++) begin
      if (streams <= CHAINS || compared[k] == 0 || wrong[k] != 0) begin
        $display("scan_flush: input %0d to output %0d: length %0d, %0d bits compared, %0d wrong",
                 source[k], sink[k], length[k], compared[k], wrong[k]);
      end
      if (compared[k] == 0 || wrong[k] != 0) begin
        ready = 1'b0;
      end
      total_compared += compared[k];
      total_wrong += wrong[k];
    end
    $display("scan_flush: %0d streams shifted for %0d cycles at 10 ns, %0d bits compared, %0d wrong",
             streams, cycles, total_compared, total_wrong);
    if (ready && streams > 0) begin
      $display("SCAN FLUSH PASS");
    end else begin
      $display("SCAN FLUSH FAIL");
    end
    $finish;
  end

endmodule
