`timescale 1ns / 1ps

module tb_config_decoder;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #0.5 clk = ~clk;

  logic         config_valid = 1'b0;
  logic [9:0]   config_word = '0;
  logic         config_cut = 1'b0;
  logic         weight_write_request;
  logic [7:0]   weight_write_address;
  logic [511:0] weight_write_data;
  logic         weight_write_ack = 1'b0;
  logic         weights_valid;
  logic         settings_write;
  logic [6:0]   settings_index;
  logic [7:0]   settings_byte;
  logic         settings_close_good;

  config_decoder dut (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (1'b0),
    .config_valid        (config_valid),
    .config_word         (config_word),
    .config_cut          (config_cut),
    .weight_write_request(weight_write_request),
    .weight_write_address(weight_write_address),
    .weight_write_data   (weight_write_data),
    .weight_write_ack    (weight_write_ack),
    .weights_valid       (weights_valid),
    .settings_write      (settings_write),
    .settings_index      (settings_index),
    .settings_byte       (settings_byte),
    .settings_close_good (settings_close_good)
  );

  // weight store model: acknowledge after 1 to 64 cycles
  logic [511:0] store [256];
  bit           written [256];
  int           write_count = 0;
  int           ack_delay = 0;
  int           fixed_ack = 0;

  always @(posedge clk) begin
    weight_write_ack <= 1'b0;
    if (weight_write_request && !weight_write_ack) begin
      if (ack_delay == 0) begin
        ack_delay <= (fixed_ack > 0) ? fixed_ack : 1 + ($urandom % 62);
      end else if (ack_delay == 1) begin
        store[weight_write_address] <= weight_write_data;
        written[weight_write_address] <= 1'b1;
        write_count <= write_count + 1;
        weight_write_ack <= 1'b1;
        ack_delay <= 0;
      end else begin
        ack_delay <= ack_delay - 1;
      end
    end
  end

  // settings sink
  logic [7:0] settings [72];
  int         settings_writes = 0;
  int         closes = 0;

  always @(posedge clk) begin
    if (settings_write) begin
      settings[settings_index] <= settings_byte;
      settings_writes <= settings_writes + 1;
    end
    if (settings_close_good) begin
      closes <= closes + 1;
    end
  end

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("FAIL at %0t: %s", $time, message);
      errors++;
    end
  endtask

  // byte source, one byte every spacing cycles
  int spacing = 1;

  // called at a falling edge, so that consecutive bytes arrive on consecutive cycles
  task automatic send(input logic [1:0] tag, input logic [7:0] value);
    config_valid = 1'b1;
    config_word = {tag, value};
    @(negedge clk);
    config_valid = 1'b0;
    repeat (spacing - 1) @(negedge clk);
  endtask

  task automatic cut();
    config_cut = 1'b1;
    @(negedge clk);
    config_cut = 1'b0;
  endtask

  // packet with optional faults
  localparam int FAULT_NONE = 0;
  localparam int FAULT_CHECKSUM = 1;
  localparam int FAULT_COUNT = 2;
  localparam int FAULT_SHORT = 3;
  localparam int FAULT_LONG = 4;
  localparam int FAULT_CUT = 5;
  localparam int FAULT_RESERVED = 6;
  localparam int FAULT_HEADER = 7;

  logic [7:0] payload [$];

  function automatic logic [7:0] weight_byte(input int word, input int index, input int seed);
    return 8'(word * 37 + index * 11 + seed * 101 + 5);
  endfunction

  task automatic fill_weights(input int address, input int words, input int seed);
    payload.delete();
    for (int w = 0; w < words; w++) begin
      for (int i = 0; i < 64; i++) begin
        payload.push_back(weight_byte(address + w, i, seed));
      end
    end
  endtask

  task automatic send_packet(input int kind, input int address, input int length, input int fault);
    logic [7:0] sum;
    int         sent;
    sum = 8'(kind) + 8'(address >> 8) + 8'(address) + 8'(length >> 8) + 8'(length);
    send(2'b10, 8'(kind));
    send(2'b10, 8'(address >> 8));
    send(2'b10, 8'(address));
    send(2'b10, 8'(length >> 8));
    send(2'b10, 8'(length));
    sent = (fault == FAULT_SHORT) ? payload.size() - 1 : payload.size();
    for (int i = 0; i < sent; i++) begin
      if (fault == FAULT_CUT && i == 100) begin
        cut();
        return;
      end
      if (fault == FAULT_RESERVED && i == 70) begin
        send(2'b01, 8'h00);
      end
      if (fault == FAULT_HEADER && i == 70) begin
        send(2'b10, 8'h01);
        return;
      end
      send(2'b00, payload[i]);
      sum = sum + payload[i];
    end
    if (fault == FAULT_LONG) begin
      for (int i = 0; i < 64; i++) begin
        send(2'b00, 8'hee);
        sum = sum + 8'hee;
      end
    end
    send(2'b11, 8'(length >> 8));
    send(2'b11, (fault == FAULT_COUNT) ? 8'(length + 1) : 8'(length));
    send(2'b11, (fault == FAULT_CHECKSUM) ? 8'(-sum + 1) : 8'(-sum));
  endtask

  // reference coverage rule
  int  coverage = 0;
  bit  model_valid = 0;

  task automatic model_weight_packet(input int address, input int words, input bit good, input bit wrote);
    if (wrote) begin
      model_valid = 0;
    end
    if (!good) begin
      coverage = 0;
    end else if (address == coverage) begin
      coverage = coverage + words;
    end else if (address == 0) begin
      coverage = words;
    end else begin
      coverage = 0;
    end
    if (good && coverage >= 143) begin
      model_valid = 1;
    end
  endtask

  task automatic settle();
    repeat (80) @(negedge clk);
  endtask

  task automatic weight_load(input string name, input int address, input int words, input int fault,
                             input int seed, input bit good);
    int  count_at_start;
    count_at_start = write_count;
    fill_weights(address, words, seed);
    send_packet(1, address, words * 64, fault);
    settle();
    model_weight_packet(address, words, good, write_count != count_at_start);
    check(weights_valid == model_valid, $sformatf("%s: weights_valid %0b, expected %0b", name,
                                                  weights_valid, model_valid));
    if (fault == FAULT_NONE && !good) begin
      check(write_count == count_at_start, $sformatf("%s: failed header wrote words", name));
    end else if (fault == FAULT_NONE || fault == FAULT_CHECKSUM || fault == FAULT_COUNT) begin
      check(write_count - count_at_start == words, $sformatf("%s: %0d words written", name, write_count - count_at_start));
      for (int w = 0; w < words; w++) begin
        for (int i = 0; i < 64; i++) begin
          if (store[address + w][8*i +: 8] !== weight_byte(address + w, i, seed)) begin
            check(0, $sformatf("%s: word %0d byte %0d", name, address + w, i));
            return;
          end
        end
      end
    end
    $display("%s: %0d words written, coverage %0d, weights_valid %0b", name, write_count - count_at_start,
             coverage, weights_valid);
  endtask

  task automatic settings_load(input string name, input int length, input int fault, input bit expect_good);
    int writes_at_start;
    int closes_at_start;
    writes_at_start = settings_writes;
    closes_at_start = closes;
    payload.delete();
    for (int i = 0; i < 72; i++) begin
      payload.push_back(8'(i * 3 + 1));
    end
    send_packet(2, 0, length, fault);
    settle();
    check(closes - closes_at_start == int'(expect_good), $sformatf("%s: close count", name));
    if (length != 72) begin
      check(settings_writes == writes_at_start, $sformatf("%s: failed header wrote settings", name));
    end
    if (expect_good) begin
      check(settings_writes - writes_at_start == 72, $sformatf("%s: %0d settings writes", name,
                                                              settings_writes - writes_at_start));
      foreach (payload[i]) begin
        check(settings[i] == payload[i], $sformatf("%s: settings byte %0d", name, i));
      end
    end
    $display("%s: %0d settings writes, %0d closes", name, settings_writes - writes_at_start,
             closes - closes_at_start);
  endtask

  initial begin
    repeat (4) @(negedge clk);
    reset = 1'b0;
    repeat (2) @(negedge clk);
    check((^{weight_write_request, weights_valid, settings_write, settings_close_good}) !== 1'bx,
          "control output unknown after reset");
    check(!weights_valid, "weights valid out of reset");

    // a complete load in three packets
    weight_load("load 0-63", 0, 64, FAULT_NONE, 1, 1);
    weight_load("load 64-127", 64, 64, FAULT_NONE, 1, 1);
    weight_load("load 128-142", 128, 15, FAULT_NONE, 1, 1);
    check(weights_valid, "complete load not valid");

    // a failed packet followed by a good one of other words keeps weights invalid
    weight_load("reload 0-63", 0, 64, FAULT_NONE, 2, 1);
    weight_load("reload 64-127, bad checksum", 64, 64, FAULT_CHECKSUM, 2, 0);
    weight_load("reload 128-142", 128, 15, FAULT_NONE, 2, 1);
    check(!weights_valid, "valid after a failed packet");
    weight_load("reload 64-127 again", 64, 64, FAULT_NONE, 2, 1);
    check(!weights_valid, "valid after an out-of-order packet");

    // full reload in one packet
    weight_load("load 0-142", 0, 143, FAULT_NONE, 3, 1);
    check(weights_valid, "single-packet load not valid");

    // faults
    weight_load("count mismatch", 0, 2, FAULT_COUNT, 4, 0);
    weight_load("load 0-142", 0, 143, FAULT_NONE, 5, 1);
    weight_load("short payload", 0, 2, FAULT_SHORT, 6, 0);
    weight_load("load 0-142", 0, 143, FAULT_NONE, 7, 1);
    weight_load("long payload", 141, 2, FAULT_LONG, 8, 0);
    check(!written[143], "word beyond the packet written");
    weight_load("load 0-142", 0, 143, FAULT_NONE, 9, 1);
    weight_load("cut in payload", 0, 4, FAULT_CUT, 10, 0);
    weight_load("load 0-142", 0, 143, FAULT_NONE, 11, 1);
    weight_load("reserved tag", 0, 4, FAULT_RESERVED, 12, 0);
    weight_load("load 0-142", 0, 143, FAULT_NONE, 13, 1);

    // header checks write nothing and reset the pointer
    weight_load("outside the set", 140, 4, FAULT_NONE, 14, 0);
    begin
      int count_at_start;
      count_at_start = write_count;
      payload.delete();
      for (int i = 0; i < 100; i++) begin
        payload.push_back(8'(i));
      end
      send_packet(1, 0, 100, FAULT_NONE);
      send_packet(9, 0, 100, FAULT_NONE);
      settle();
      model_weight_packet(0, 0, 0, 0);
      check(write_count == count_at_start, "bad headers wrote words");
      check(weights_valid == model_valid, "bad headers changed weights-valid");
    end

    // a header byte in the payload fails the packet and starts the next one
    weight_load("load 0-142", 0, 143, FAULT_NONE, 15, 1);
    fill_weights(0, 2, 16);
    send_packet(1, 0, 128, FAULT_HEADER);
    send(2'b10, 8'h00);
    send(2'b10, 8'h00);
    send(2'b10, 8'h00);
    send(2'b10, 8'h80);
    foreach (payload[i]) begin
      send(2'b00, payload[i]);
    end
    begin
      logic [7:0] sum;
      sum = 8'h81;
      foreach (payload[i]) begin
        sum = sum + payload[i];
      end
      send(2'b11, 8'h00);
      send(2'b11, 8'h80);
      send(2'b11, -sum);
    end
    settle();
    model_weight_packet(0, 2, 0, 1);
    model_weight_packet(0, 2, 1, 1);
    check(!weights_valid && dut.coverage == 8'(coverage),
          $sformatf("restarted packet: coverage %0d", dut.coverage));

    // settings packets
    settings_load("settings good", 72, FAULT_NONE, 1);
    settings_load("settings bad checksum", 72, FAULT_CHECKSUM, 0);
    settings_load("settings short length", 71, FAULT_NONE, 0);
    begin
      int count_at_start;
      count_at_start = settings_writes;
      send(2'b00, 8'h55);
      send(2'b11, 8'h55);
      send(2'b01, 8'h55);
      settle();
      check(settings_writes == count_at_start, "stray bytes wrote settings");
    end

    // bytes back to back with slow acknowledges: valid only once the last word is stored
    weight_load("burst load 0-142", 0, 143, FAULT_NONE, 17, 1);
    check(weights_valid, "burst load not valid");
    fill_weights(0, 143, 18);
    fixed_ack = 60;
    send_packet(1, 0, 143 * 64, FAULT_NONE);
    repeat (4) @(negedge clk);
    check(!weights_valid && dut.coverage_full, "valid count_at_start the last word was stored");
    settle();
    check(weights_valid, "valid lost");
    fixed_ack = 0;

    // core reset clears the status and the pointer
    @(negedge clk);
    reset = 1'b1;
    repeat (4) @(negedge clk);
    reset = 1'b0;
    @(negedge clk);
    check(!weights_valid && dut.coverage == 8'd0, "core reset");

    if (errors == 0) begin
      $display("PASS tb_config_decoder");
    end else begin
      $display("FAIL tb_config_decoder: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #10ms;
    $display("FAIL tb_config_decoder: timeout");
    $finish;
  end

endmodule
