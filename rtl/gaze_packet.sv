module gaze_packet (
  input  logic         clk,
  input  logic         reset,
  input  logic         result_valid,
  input  logic [383:0] result_words,
  input  logic         input_overflow_event,
  output logic         gaze_tvalid,
  input  logic         gaze_tready,
  output logic [31:0]  gaze_tdata,
  output logic         gaze_tlast
);

  // the reset synchronizer asserts at once, so gating with it keeps gaze_tvalid low from the start of a reset
  logic sending;

  assign gaze_tvalid = sending & !reset;

  // waiting result
  logic         waiting_valid;
  logic [383:0] waiting_words;
  logic         load;
  logic         replaced;

  // a packet starts one cycle after the previous one ended, so gaze_tready never reaches the buffers
  assign load = waiting_valid && !sending;
  assign replaced = result_valid && waiting_valid && !load;

  always_ff @(posedge clk) begin
    if (reset) begin
      waiting_valid <= 1'b0;
      waiting_words <= '0;
    end else begin
      if (result_valid) begin
        waiting_valid <= 1'b1;
        waiting_words <= result_words;
      end else if (load) begin
        waiting_valid <= 1'b0;
      end
    end
  end

  // results replaced while they waited
  logic [8:0] dropped_sum;
  logic [7:0] dropped;
  logic [7:0] dropped_base;

  assign dropped_base = load ? 8'd0 : dropped;
  assign dropped_sum = {1'b0, dropped_base} + {8'd0, replaced};

  always_ff @(posedge clk) begin
    if (reset) begin
      dropped <= 8'd0;
    end else begin
      dropped <= dropped_sum[8] ? 8'hff : dropped_sum[7:0];
    end
  end

  // input overflow since the previous packet
  logic overflow_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      overflow_seen <= 1'b0;
    end else if (load) begin
      overflow_seen <= input_overflow_event;
    end else if (input_overflow_event) begin
      overflow_seen <= 1'b1;
    end
  end

  // packet being sent
  logic [351:0] packet_words;
  logic [3:0]   word_index;
  logic [31:0]  first_word;
  logic [31:0]  tenth_word;
  logic [31:0]  next_word;

  always_comb begin
    first_word = waiting_words[31:0];
    first_word[8] = dropped != 8'd0;
    first_word[10] = overflow_seen;
    tenth_word = {dropped, waiting_words[343:320]};
  end

  always_comb begin
    next_word = packet_words[31:0];
    for (int i = 2; i < 12; i++) begin
      if (word_index == 4'(i)) begin
        next_word = packet_words[32*(i-1) +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      packet_words <= '0;
      word_index <= 4'd0;
      sending <= 1'b0;
      gaze_tdata <= 32'd0;
      gaze_tlast <= 1'b0;
    end else if (load) begin
      packet_words <= {waiting_words[383:352], tenth_word, waiting_words[319:32]};
      word_index <= 4'd1;
      sending <= 1'b1;
      gaze_tdata <= first_word;
      gaze_tlast <= 1'b0;
    end else if (sending && gaze_tready) begin
      if (gaze_tlast) begin
        sending <= 1'b0;
        gaze_tlast <= 1'b0;
      end else begin
        word_index <= word_index + 4'd1;
        gaze_tdata <= next_word;
        gaze_tlast <= word_index == 4'd11;
      end
    end
  end

endmodule
