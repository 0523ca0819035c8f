module output_writer
  import et_pkg::*, cnn_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  input  logic         sweep_valid,
  input  logic [2:0]   sweep_index,
  input  pass_t        sweep_pass,

  input  logic         result_valid,
  input  logic [7:0]   result [GROUPS],

  // depthwise positions whose reads are all done, or an abandoned row
  input  logic [6:0]   depthwise_fetched,
  input  logic         depthwise_release,

  output logic         write_valid,
  output logic [3:0]   write_macro,
  output logic [7:0]   write_address,
  output logic [255:0] write_data,

  output logic         stem_row_done,
  output logic         deep_pass_done,
  output logic         deep_queue_empty
);

  typedef struct packed {
    logic [2:0] layer;
    logic [3:0] store;
    logic [7:0] word;
    logic [2:0] count;
    logic       row_last;
  } job_t;

  // results arrive eight cycles after their sweep
  pass_t      pass;
  logic [2:0] byte_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      pass <= '0;
      byte_index <= '0;
    end else begin
      if (sweep_valid && (sweep_index == 3'd7)) begin
        pass <= sweep_pass;
      end
      if (result_valid) begin
        byte_index <= byte_index + 3'd1;
      end
    end
  end

  logic        stem_pass;
  logic [7:0]  first_block;
  logic [8:0]  row_blocks;
  logic [1:0]  word_shift;
  ring_place_t stem_place;

  // a stem pass's positions never straddle two slots, because ring rows
  // start at multiples of eight positions and a pass covers a divisor of
  // eight. 24 lanes would break this
  if ((8 % GROUPS) != 0) begin : lanes_check
    $error("LANES / 8 must divide 8");
  end

  assign stem_pass = pass.layer == LAYER_STEM;
  assign first_block = pass.f0[10:3];
  assign row_blocks = row_bytes(pass.layer, pass.w16)[11:3];
  assign stem_place = ring_locate(pass.out_store, pass.offset0, first_block);
  assign word_shift = store_word_shift(stem_pass ? stem_place.store : pass.out_store);

  // assembly buffers, eight-byte blocks in flat order; the stem buffer holds
  // two passes above 16 lanes, because a stem pass can follow after nine
  // cycles while its predecessor's words are still being written
  localparam int STEM_BLOCKS = (GROUPS > 2) ? 8 : 4;
  localparam int STEM_INDEX = $clog2(STEM_BLOCKS);

  logic [7:0][63:0]             deep_block;
  logic [STEM_BLOCKS-1:0][63:0] stem_block;

  // block b takes this cycle's byte from unit b - first_block, if there is one
  logic [7:0]                  deep_take;
  logic [7:0][7:0]             deep_byte;
  logic [STEM_BLOCKS-1:0]      stem_take;
  logic [STEM_BLOCKS-1:0][7:0] stem_byte;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [2:0] unit;
      unit = 3'(b) - first_block[2:0];
      deep_take[b] = 1'b0;
      deep_byte[b] = result[0];
      for (int u = 0; u < GROUPS; u++) begin
        if (unit == 3'(u)) begin
          deep_take[b] = 1'b1;
          deep_byte[b] = result[u];
        end
      end
    end
    for (int b = 0; b < STEM_BLOCKS; b++) begin
      logic [STEM_INDEX-1:0] unit;
      unit = STEM_INDEX'(b) - first_block[STEM_INDEX-1:0];
      stem_take[b] = 1'b0;
      stem_byte[b] = result[0];
      for (int u = 0; u < GROUPS; u++) begin
        if (unit == STEM_INDEX'(u)) begin
          stem_take[b] = 1'b1;
          stem_byte[b] = result[u];
        end
      end
    end
  end

  // write each byte under its own enable at constant indices, because yosys
  // turns a computed part-select on the left into a shift by a negative
  // amount, which verilator gets wrong when it runs the netlist
  always_ff @(posedge clk) begin
    if (reset) begin
      deep_block <= '0;
      stem_block <= '0;
    end else if (result_valid) begin
      for (int k = 0; k < 8; k++) begin
        if (byte_index == 3'(k)) begin
          for (int b = 0; b < 8; b++) begin
            if (!stem_pass && deep_take[b]) begin
              deep_block[b][8*k +: 8] <= deep_byte[b];
            end
          end
          for (int b = 0; b < STEM_BLOCKS; b++) begin
            if (stem_pass && stem_take[b]) begin
              stem_block[b][8*k +: 8] <= stem_byte[b];
            end
          end
        end
      end
    end
  end

  // words completed by this pass, which are consecutive
  job_t       new_job;
  logic       pass_end;

  assign pass_end = result_valid && (byte_index == 3'd7);

  always_comb begin
    logic [8:0] end_block;
    logic [8:0] first_word;
    logic [8:0] end_word;
    end_block = {1'b0, first_block} + 9'(GROUPS);
    if (end_block > row_blocks) begin
      end_block = row_blocks;
    end
    first_word = {1'b0, first_block} >> word_shift;
    end_word = end_block >> word_shift;
    new_job.layer = pass.layer;
    new_job.store = pass.out_store;
    new_job.word = first_word[7:0];
    if (stem_pass) begin
      new_job.store = stem_place.store;
      new_job.word = stem_place.position >> word_shift;
    end
    new_job.count = (end_word > first_word) ? 3'(end_word - first_word) : 3'd0;
    new_job.row_last = pass.last;
  end

  // job queues: the stem never waits behind a depthwise word
  job_t       stem_job [2];
  logic [1:0] stem_jobs;
  logic [2:0] stem_served;
  job_t       deep_job [2];
  logic [1:0] deep_jobs;
  logic [2:0] deep_served;
  logic       take_stem;
  logic       take_deep;
  logic       stem_done;
  logic       deep_done;
  logic [7:0] deep_word;
  job_t       job;
  logic [7:0] word;

  assign deep_word = deep_job[0].word + 8'(deep_served);
  assign take_stem = (stem_jobs != 2'd0) && (stem_job[0].count != 3'd0);
  assign take_deep = !take_stem && (deep_jobs != 2'd0) && (deep_job[0].count != 3'd0) &&
                     ((deep_job[0].layer != LAYER_MID_DW) || depthwise_release ||
                      ({2'b0, depthwise_fetched} >= {1'b0, deep_word} + 9'd2));
  assign stem_done = take_stem && (stem_served == stem_job[0].count - 3'd1);
  assign deep_done = take_deep && (deep_served == deep_job[0].count - 3'd1);
  assign job = take_stem ? stem_job[0] : deep_job[0];
  assign word = take_stem ? stem_job[0].word + 8'(stem_served) : deep_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      stem_jobs <= '0;
      deep_jobs <= '0;
      stem_served <= '0;
      deep_served <= '0;
      stem_job[0] <= '0;
      stem_job[1] <= '0;
      deep_job[0] <= '0;
      deep_job[1] <= '0;
    end else begin
      if (stem_done) begin
        stem_served <= '0;
      end else if (take_stem) begin
        stem_served <= stem_served + 3'd1;
      end
      if (deep_done) begin
        deep_served <= '0;
      end else if (take_deep) begin
        deep_served <= deep_served + 3'd1;
      end

      // stem queue
      if ((stem_jobs != 2'd0) && (stem_done || (stem_job[0].count == 3'd0))) begin
        stem_job[0] <= stem_job[1];
        if (pass_end && stem_pass) begin
          if (stem_jobs == 2'd1) begin
            stem_job[0] <= new_job;
          end else begin
            stem_job[1] <= new_job;
          end
        end else begin
          stem_jobs <= stem_jobs - 2'd1;
        end
      end else if (pass_end && stem_pass) begin
        stem_job[stem_jobs[0]] <= new_job;
        stem_jobs <= stem_jobs + 2'd1;
      end

      // deep queue
      if ((deep_jobs != 2'd0) && (deep_done || (deep_job[0].count == 3'd0))) begin
        deep_job[0] <= deep_job[1];
        if (pass_end && !stem_pass) begin
          if (deep_jobs == 2'd1) begin
            deep_job[0] <= new_job;
          end else begin
            deep_job[1] <= new_job;
          end
        end else begin
          deep_jobs <= deep_jobs - 2'd1;
        end
      end else if (pass_end && !stem_pass) begin
        deep_job[deep_jobs[0]] <= new_job;
        deep_jobs <= deep_jobs + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && pass_end) begin
      no_queue_overflow: assert (stem_pass ? (stem_jobs != 2'd2) || stem_done : (deep_jobs != 2'd2) || deep_done || (deep_job[0].count == 3'd0));
    end
  end

  // the write itself
  logic                  write_next;
  logic [3:0]            macro_next;
  logic [7:0]            address_next;
  logic [255:0]          data_next;
  logic [1:0]            shift;
  logic [7:0]            segment_block;
  logic [STEM_INDEX-1:0] stem_segment;

  assign shift = store_word_shift(job.store);
  assign segment_block = word << shift;
  assign stem_segment = segment_block[STEM_INDEX-1:0];

  always_comb begin
    write_next = take_stem || take_deep;
    macro_next = store_macro(job.store);
    address_next = store_base(job.store) + word;
    data_next = '0;
    if (job.store >= STORE_LOGIT0) begin
      macro_next = word[0] ? MACRO_WGTB : MACRO_WGTA;
      address_next = store_base(job.store) + {1'b0, word[7:1]};
    end
    if (take_stem) begin
      data_next[63:0] = stem_block[stem_segment];
      if (shift != 2'd0) begin
        data_next[127:64] = stem_block[stem_segment + STEM_INDEX'(1)];
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (b < (1 << shift)) begin
          data_next[64*b +: 64] = deep_block[3'(segment_block + 8'(b))];
        end
      end
    end
  end

  // the write leaves one cycle after the choice to keep the queue logic away
  // from the far macros. the status is delayed with it, so the sequencer
  // never sees a row as written before it is
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      write_macro <= '0;
      write_address <= '0;
      write_data <= '0;
      stem_row_done <= 1'b0;
      deep_pass_done <= 1'b0;
      deep_queue_empty <= 1'b1;
    end else begin
      write_valid <= write_next;
      write_macro <= macro_next;
      write_address <= address_next;
      write_data <= data_next;
      stem_row_done <= stem_done && stem_job[0].row_last;
      deep_pass_done <= pass_end && !stem_pass;
      deep_queue_empty <= deep_jobs == 2'd0;
    end
  end

endmodule
