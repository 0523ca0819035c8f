module weight_stage
  import et_pkg::*, cnn_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  input  pass_t        pass_queue [4],
  input  logic [2:0]   queue_tail,

  // weight store reads
  output logic         read_valid,
  output logic [7:0]   read_address,
  input  logic         read_grant,
  input  logic [511:0] read_data,

  // term issue
  input  logic         issue,
  input  logic         word_end,
  input  logic         word_end_pending,
  input  logic [2:0]   issue_log2_cout,
  output logic         stage_valid,

  input  logic [2:0]   weight_select [GROUPS],
  output logic [7:0]   weight [LANES]
);

  // word fetch, one pass after another
  logic [2:0] head;
  logic [6:0] word_index;
  logic       in_flight;
  logic       next_valid;
  logic       stage_load;
  logic       capture;
  pass_t      pass;
  logic       last_word;
  logic [1:0] head_next;
  logic [2:0] tail;

  // head pass register
  always_ff @(posedge clk) begin
    if (reset) begin
      pass <= '0;
      tail <= '0;
    end else begin
      pass <= pass_queue[head_next];
      tail <= queue_tail;
    end
  end

  assign last_word = word_index == weight_words(pass.layer) - 7'd1;
  assign head_next = (capture && last_word) ? head[1:0] + 2'd1 : head[1:0];
  assign stage_load = next_valid && (!stage_valid || word_end);
  assign capture = in_flight && (!next_valid || stage_load);
  assign read_valid = (head != tail) && !in_flight && (!next_valid || word_end_pending || !stage_valid);
  assign read_address = weight_base(pass.layer) + {1'b0, word_index};

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      word_index <= '0;
      in_flight <= 1'b0;
    end else begin
      in_flight <= read_valid && read_grant;
      if (capture) begin
        if (last_word) begin
          word_index <= '0;
          head <= head + 3'd1;
        end else begin
          word_index <= word_index + 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      next_valid <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      if (capture) begin
        next_valid <= 1'b1;
      end else if (stage_load) begin
        next_valid <= 1'b0;
      end
      if (stage_load) begin
        stage_valid <= 1'b1;
      end else if (word_end) begin
        stage_valid <= 1'b0;
      end
    end
  end

  // word registers
  logic gated_clk;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (capture || stage_load || issue),
    .reset      (reset),
    .test_enable(test_enable),
    .gated_clk  (gated_clk)
  );

  logic [511:0] next_word;
  logic [511:0] stage_word;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      next_word <= '0;
    end else if (capture) begin
      next_word <= read_data;
    end
  end

  // the staged word moves down by one term of cout bytes a cycle
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      stage_word <= '0;
    end else if (stage_load) begin
      stage_word <= next_word;
    end else if (issue) begin
      case (issue_log2_cout)
        3'd2: stage_word <= {32'd0, stage_word[511:32]};
        3'd3: stage_word <= {64'd0, stage_word[511:64]};
        3'd4: stage_word <= {128'd0, stage_word[511:128]};
        default: stage_word <= {256'd0, stage_word[511:256]};
      endcase
    end
  end

  // lane bytes: block b of the lane's eight, or the lane mod 4 for the head
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      case (weight_select[l/8])
        3'd0: weight[l] = stage_word[8*(l%8) +: 8];
        3'd1: weight[l] = stage_word[64 + 8*(l%8) +: 8];
        3'd2: weight[l] = stage_word[128 + 8*(l%8) +: 8];
        3'd3: weight[l] = stage_word[192 + 8*(l%8) +: 8];
        default: weight[l] = stage_word[8*(l%4) +: 8];
      endcase
    end
  end

endmodule
