module cnn_sequencer
  import et_pkg::*, cnn_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        frame_begin,
  input  logic [1:0]  frame_tag,
  input  logic [9:0]  frame_width,
  input  logic [8:0]  frame_height,
  input  logic        frame_cut,
  input  logic        frame_cut_aborted,
  input  logic        weight_written,

  // stem feed
  input  logic [5:0]  column_count,
  input  logic        stem_consume,
  input  logic [2:0]  stem_consume_positions,
  output logic        feed_truncate,
  output logic [5:0]  feed_keep,

  // pass queue
  output pass_t       pass_queue [4],
  output logic [2:0]  queue_tail,
  input  logic [2:0]  queue_head,

  // progress
  input  logic        sweep_valid,
  input  logic [2:0]  sweep_index,
  input  pass_t       sweep_pass,
  input  logic        stem_row_done,
  input  logic        deep_pass_done,
  input  logic        deep_queue_empty,
  output logic        depthwise_release,

  // requantization parameters
  output logic        parameter_read_valid,
  output logic [7:0]  parameter_read_address,
  input  logic        parameter_read_grant,
  output logic        parameter_load,
  output logic        parameter_load_stem,
  output logic [1:0]  parameter_load_block,

  // logit rows
  output logic        logit_row_valid,
  output logic [7:0]  logit_row_index,
  output logic        logit_row_last,
  output logic [9:0]  logit_row_width,
  output logic [8:0]  logit_row_height,
  output logic [1:0]  logit_row_tag,
  output logic        logit_row_weights_changed,
  input  logic        logit_row_consumed,
  output logic        logit_cut_valid,
  output logic [1:0]  logit_cut_tag,
  output logic        logit_cut_aborted,
  output logic        logit_cut_weights_changed
);

  function automatic logic [1:0] mod3(input logic [2:0] value);
    return 2'(value % 3);
  endfunction

  function automatic logic [2:0] mod6(input logic [3:0] value);
    return 3'(value % 6);
  endfunction

  // frames in progress, by context slot
  logic [2:0] frame_active;
  logic [2:0] frame_changed;
  logic [1:0] latest_tag;

  // pass queue
  logic space;
  logic stem_enqueue;
  logic deep_enqueue;
  pass_t stem_descriptor;
  pass_t deep_descriptor;

  assign space = (queue_tail - queue_head) != 3'd4;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_tail <= '0;
      for (int i = 0; i < 4; i++) begin
        pass_queue[i] <= '0;
      end
    end else if (stem_enqueue || deep_enqueue) begin
      pass_queue[queue_tail[1:0]] <= stem_enqueue ? stem_descriptor : deep_descriptor;
      queue_tail <= queue_tail + 3'd1;
    end
  end

  // parameter loads, ahead of the weight fetch on the weight port
  logic       loader_busy;
  logic       loader_stem;
  logic [7:0] loader_address;
  logic [2:0] loader_left;
  logic [1:0] loader_block;
  logic       loader_start_stem;
  logic       loader_start_deep;
  logic [2:0] deep_layer;
  logic       loader_idle;

  assign parameter_read_valid = loader_busy;
  assign parameter_read_address = loader_address;
  assign loader_idle = !loader_busy && !parameter_load;

  always_ff @(posedge clk) begin
    if (reset) begin
      loader_busy <= 1'b0;
      loader_stem <= 1'b0;
      loader_address <= '0;
      loader_left <= '0;
      loader_block <= '0;
      parameter_load <= 1'b0;
      parameter_load_stem <= 1'b0;
      parameter_load_block <= '0;
    end else begin
      parameter_load <= loader_busy && parameter_read_grant;
      parameter_load_stem <= loader_stem;
      parameter_load_block <= loader_block;
      if (loader_start_stem) begin
        loader_busy <= 1'b1;
        loader_stem <= 1'b1;
        loader_address <= requant_base(LAYER_STEM);
        loader_left <= 3'd1;
        loader_block <= '0;
      end else if (loader_start_deep) begin
        loader_busy <= 1'b1;
        loader_stem <= 1'b0;
        loader_address <= requant_base(deep_layer);
        loader_left <= requant_words(deep_layer);
        loader_block <= '0;
      end else if (loader_busy && parameter_read_grant) begin
        loader_address <= loader_address + 8'd1;
        loader_block <= loader_block + 2'd1;
        loader_left <= loader_left - 3'd1;
        if (loader_left == 3'd1) begin
          loader_busy <= 1'b0;
        end
      end
    end
  end

  // stem side: frames in arrival order
  typedef struct packed {
    logic [1:0] tag;
    logic [5:0] w16;
    logic [5:0] h8;
  } frame_t;

  frame_t     stem_frame [2];
  logic [1:0] stem_frames;
  logic [7:0] stem_row;
  logic [8:0] stem_position;
  logic       stem_parameters;
  logic [7:0] stem_issued;
  logic [2:0] stem_slot;
  logic [4:0] stem_offset;
  logic [5:0] stem_stride;
  logic [5:0] offset_next;
  logic [1:0] stem_group_mod3;
  logic [7:0] stem_done;
  logic [5:0] reserved;
  logic [3:0] stem_in_flight;
  logic [8:0] row_width;
  logic [2:0] stem_positions;
  logic       stem_ready;
  logic       cut_here;
  logic       stem_row_last;
  logic       stem_frame_last;
  logic       group_push;
  logic       stem_retire;
  logic       ring_free;
  logic       lag_free;
  logic       row_turned;
  logic       slot_open;
  logic       group_open;
  logic       group_room;

  assign row_width = {stem_frame[0].w16, 3'd0};
  assign stem_positions = ((row_width - stem_position) < 9'(LANES / 8)) ? 3'(row_width - stem_position) : 3'(LANES / 8);
  assign stem_stride = ring_stride(stem_frame[0].w16);
  assign offset_next = {1'b0, stem_offset} + stem_stride;

  // row starts: a row that opens a slot waits for the whole slot, a row that
  // opens a group for a group entry (one stays free for a cut), and every
  // row for the lag rule further down
  assign slot_open = ((stem_offset != 5'd0) || ring_free) && lag_free && !row_turned;
  assign group_open = (stem_row[1:0] != 2'd0) || group_room;
  assign stem_ready = (stem_frames != 2'd0) && stem_parameters && space && !frame_cut &&
                      ((column_count - reserved) >= {2'd0, stem_positions, 1'b0}) &&
                      ((stem_position != 9'd0) || (slot_open && group_open));
  assign stem_enqueue = stem_ready;
  assign stem_row_last = stem_position + 9'(stem_positions) == row_width;
  assign stem_frame_last = stem_row_last && (stem_row == {stem_frame[0].h8, 2'd0} - 8'd1);
  assign loader_start_stem = (stem_frames != 2'd0) && !stem_parameters && (stem_in_flight == 4'd0) && loader_idle;
  assign cut_here = frame_cut && (stem_frames != 2'd0) && (stem_frame[0].tag == latest_tag);
  assign group_push = stem_enqueue && (stem_position == 9'd0) && (stem_row[1:0] == 2'd0);
  assign stem_retire = sweep_valid && (sweep_index == 3'd7) && (sweep_pass.layer == LAYER_STEM);

  always_comb begin
    stem_descriptor = '0;
    stem_descriptor.layer = LAYER_STEM;
    stem_descriptor.f0 = {stem_position[7:0], 3'd0};
    stem_descriptor.first = stem_position == 9'd0;
    stem_descriptor.last = stem_row_last;
    stem_descriptor.w16 = stem_frame[0].w16;
    stem_descriptor.out_store = {1'b0, stem_slot};
    stem_descriptor.offset0 = stem_offset;
  end

  assign feed_truncate = cut_here;
  assign feed_keep = reserved - (stem_consume ? {2'd0, stem_consume_positions, 1'b0} : 6'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      stem_frames <= '0;
      stem_frame[0] <= '0;
      stem_frame[1] <= '0;
      stem_row <= '0;
      stem_position <= '0;
      stem_parameters <= 1'b0;
      stem_issued <= '0;
      stem_slot <= '0;
      stem_offset <= '0;
      stem_group_mod3 <= '0;
      stem_done <= '0;
      reserved <= '0;
      stem_in_flight <= '0;
      latest_tag <= '0;
    end else begin
      if (frame_begin) begin
        latest_tag <= frame_tag;
      end
      if (stem_row_done) begin
        stem_done <= stem_done + 8'd1;
      end
      if (parameter_load && parameter_load_stem) begin
        stem_parameters <= 1'b1;
      end
      reserved <= reserved + (stem_enqueue ? {2'd0, stem_positions, 1'b0} : 6'd0) -
                  (stem_consume ? {2'd0, stem_consume_positions, 1'b0} : 6'd0);
      stem_in_flight <= stem_in_flight + (stem_enqueue ? 4'd1 : 4'd0) - (stem_retire ? 4'd1 : 4'd0);

      if (stem_enqueue) begin
        if (stem_row_last) begin
          stem_position <= '0;
          stem_row <= stem_row + 8'd1;
          stem_issued <= stem_issued + 8'd1;
          if (stem_frame_last || offset_next[5]) begin
            stem_slot <= mod6({1'b0, stem_slot} + 4'd1);
            stem_offset <= '0;
          end else begin
            stem_offset <= offset_next[4:0];
          end
          if (stem_row[1:0] == 2'd3) begin
            stem_group_mod3 <= mod3({1'b0, stem_group_mod3} + 3'd1);
          end
        end else begin
          stem_position <= stem_position + 9'(stem_positions);
        end
      end

      // the next frame starts on a slot of its own
      if (cut_here && (stem_offset != 5'd0)) begin
        stem_slot <= mod6({1'b0, stem_slot} + 4'd1);
        stem_offset <= '0;
      end

      // frame list: a finished or cut frame leaves, a new one joins
      if ((stem_enqueue && stem_frame_last) || cut_here) begin
        stem_row <= '0;
        stem_position <= '0;
        stem_parameters <= 1'b0;
        stem_group_mod3 <= '0;
        stem_frame[0] <= stem_frame[1];
        if (frame_begin) begin
          if (stem_frames == 2'd1) begin
            stem_frame[0] <= '{frame_tag, frame_width[9:4], frame_height[8:3]};
          end else begin
            stem_frame[1] <= '{frame_tag, frame_width[9:4], frame_height[8:3]};
          end
        end else begin
          stem_frames <= stem_frames - 2'd1;
        end
      end else if (frame_begin) begin
        stem_frame[stem_frames[0]] <= '{frame_tag, frame_width[9:4], frame_height[8:3]};
        stem_frames <= stem_frames + 2'd1;
      end else if (frame_cut && (stem_frames == 2'd2)) begin
        stem_frames <= 2'd1;
      end
    end
  end

  // group list for the deep work
  typedef struct packed {
    logic       cut;
    logic       dead;
    logic       aborted;
    logic       last;
    logic [1:0] tag;
    logic [5:0] w16;
    logic [5:0] h8;
    logic [5:0] group;
    logic [1:0] group_mod3;
    logic [2:0] slot;
    logic [4:0] offset;
    logic [7:0] first_row;
  } group_t;

  group_t     group_entry [4];
  logic [2:0] group_head;
  logic [2:0] group_tail;
  group_t     current;
  group_t     new_group;
  logic       group_pop;

  assign current = group_entry[group_head[1:0]];
  assign group_room = (group_tail - group_head) < 3'd3;

  always_comb begin
    new_group = '0;
    new_group.tag = stem_frame[0].tag;
    new_group.w16 = stem_frame[0].w16;
    new_group.h8 = stem_frame[0].h8;
    new_group.group = stem_row[7:2];
    new_group.group_mod3 = stem_group_mod3;
    new_group.slot = stem_slot;
    new_group.offset = stem_offset;
    new_group.first_row = stem_issued;
    new_group.last = stem_row[7:2] == stem_frame[0].h8 - 6'd1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      group_head <= '0;
      group_tail <= '0;
      for (int i = 0; i < 4; i++) begin
        group_entry[i] <= '0;
      end
    end else begin
      if (frame_cut) begin
        for (int i = 0; i < 4; i++) begin
          if (group_entry[i].tag == latest_tag) begin
            group_entry[i].dead <= 1'b1;
          end
        end
      end
      if (group_push) begin
        group_entry[group_tail[1:0]] <= new_group;
      end else if (frame_cut) begin
        group_entry[group_tail[1:0]] <= '{cut: 1'b1, dead: 1'b0, aborted: frame_cut_aborted, last: 1'b0,
                                          tag: latest_tag, w16: '0, h8: '0, group: '0, group_mod3: '0,
                                          slot: '0, offset: '0, first_row: '0};
      end
      if (group_push || frame_cut) begin
        group_tail <= group_tail + 3'd1;
      end
      if (group_pop) begin
        group_head <= group_head + 3'd1;
      end
    end
  end

  // deep jobs in the fixed order of a group
  typedef enum logic [2:0] {
    DEEP_IDLE,
    DEEP_WAIT,
    DEEP_PARAMETERS,
    DEEP_RUN,
    DEEP_DRAIN
  } deep_state_t;

  deep_state_t state;
  logic [3:0]  step;
  logic [10:0] deep_f0;
  logic [3:0]  deep_in_flight;
  logic [1:0]  logits_held;
  logic [1:0]  variant;
  logic        ready;
  logic [7:0]  rows_done;
  logic        deep_last;
  logic        group_available;

  assign group_available = group_head != group_tail;

  always_comb begin
    variant = 2'd0;
    case (step)
      4'd0: deep_layer = LAYER_ENC2;
      4'd1: begin
        deep_layer = LAYER_ENC2;
        variant = 2'd1;
      end
      4'd2: deep_layer = LAYER_ENC3;
      4'd3: deep_layer = LAYER_MID_DW;
      4'd4: deep_layer = LAYER_MID_PW;
      4'd5: deep_layer = LAYER_DEC2;
      4'd6: deep_layer = LAYER_DEC1;
      4'd7: deep_layer = LAYER_HEAD;
      4'd8: begin
        deep_layer = LAYER_DEC1;
        variant = 2'd1;
      end
      4'd9: begin
        deep_layer = LAYER_HEAD;
        variant = 2'd1;
      end
      4'd10: begin
        deep_layer = LAYER_DEC2;
        variant = 2'd1;
      end
      4'd11: begin
        deep_layer = LAYER_DEC1;
        variant = 2'd2;
      end
      4'd12: begin
        deep_layer = LAYER_HEAD;
        variant = 2'd2;
      end
      4'd13: begin
        deep_layer = LAYER_DEC1;
        variant = 2'd3;
      end
      default: begin
        deep_layer = LAYER_HEAD;
        variant = 2'd3;
      end
    endcase
  end

  // ring place of row first_row + j of a group, j from -1 to 3
  typedef struct packed {
    logic [2:0] slot;
    logic [4:0] offset;
  } place_t;

  function automatic place_t ring_place(input group_t entry, input logic signed [2:0] j);
    logic [7:0] stride;
    logic [7:0] origin;
    place_t     place;
    stride = {2'd0, ring_stride(entry.w16)};
    case (j)
      -3'sd1: origin = {3'd0, entry.offset} - stride;
      3'sd1: origin = {3'd0, entry.offset} + stride;
      3'sd2: origin = {3'd0, entry.offset} + {stride[6:0], 1'b0};
      3'sd3: origin = {3'd0, entry.offset} + stride + {stride[6:0], 1'b0};
      default: origin = {3'd0, entry.offset};
    endcase
    place.slot = mod6({1'b0, entry.slot} + 4'd6 + {origin[7], origin[7:5]});
    place.offset = origin[4:0];
    return place;
  endfunction

  // ring rows of this step: enc2 row 2g+v reads rows 4g+2v-1 to 4g+2v+1,
  // dec1 row 4g+k reads row 4g+k. registered, so a new step or group is seen
  // a cycle late, well before DEEP_RUN
  place_t ring_row [3];

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_row <= '{default: '0};
    end else begin
      ring_row[0] <= ring_place(current, (deep_layer == LAYER_DEC1) ? {1'b0, variant} : (variant[0] ? 3'sd1 : -3'sd1));
      ring_row[1] <= ring_place(current, variant[0] ? 3'sd2 : 3'sd0);
      ring_row[2] <= ring_place(current, variant[0] ? 3'sd3 : 3'sd1);
    end
  end

  // slots of this step
  always_comb begin
    logic [1:0] g3;
    logic [1:0] g23;
    logic [1:0] next3;
    g3 = current.group_mod3;
    g23 = mod3({g3, 1'b0});
    next3 = mod3({1'b0, g3} + 3'd1);
    deep_descriptor = '0;
    deep_descriptor.layer = deep_layer;
    deep_descriptor.f0 = deep_f0;
    deep_descriptor.first = deep_f0 == 11'd0;
    deep_descriptor.last = {1'b0, deep_f0} + 12'(LANES) >= row_bytes(deep_layer, current.w16);
    deep_descriptor.w16 = current.w16;
    case (deep_layer)
      LAYER_ENC2: begin
        deep_descriptor.in_store0 = {1'b0, ring_row[0].slot};
        deep_descriptor.in_store1 = {1'b0, ring_row[1].slot};
        deep_descriptor.in_store2 = {1'b0, ring_row[2].slot};
        deep_descriptor.offset0 = ring_row[0].offset;
        deep_descriptor.offset1 = ring_row[1].offset;
        deep_descriptor.offset2 = ring_row[2].offset;
        deep_descriptor.in_zero = {2'b00, (current.group == 6'd0) && !variant[0]};
        deep_descriptor.out_store = STORE_L2_0 + 4'(mod3({1'b0, g23} + 3'(variant[0])));
      end
      LAYER_ENC3: begin
        deep_descriptor.in_store0 = STORE_L2_0 + 4'(mod3({1'b0, g23} + 3'd2));
        deep_descriptor.in_store1 = STORE_L2_0 + 4'(g23);
        deep_descriptor.in_store2 = STORE_L2_0 + 4'(mod3({1'b0, g23} + 3'd1));
        deep_descriptor.in_zero = {2'b00, current.group == 6'd0};
        deep_descriptor.out_store = STORE_L3_0 + 4'(g3);
      end
      LAYER_MID_DW: begin
        deep_descriptor.in_store0 = STORE_L3_0 + 4'(next3);
        deep_descriptor.in_store1 = STORE_L3_0 + 4'(mod3({1'b0, g3} + 3'd2));
        deep_descriptor.in_store2 = STORE_L3_0 + 4'(g3);
        deep_descriptor.in_zero = {1'b0, current.group == 6'd0, current.group <= 6'd1};
        deep_descriptor.out_store = STORE_L3_0 + 4'(next3);
      end
      LAYER_MID_PW: begin
        deep_descriptor.in_store0 = STORE_L3_0 + 4'(next3);
        deep_descriptor.out_store = STORE_L3_0 + 4'(next3);
      end
      LAYER_DEC2: begin
        deep_descriptor.in_store0 = STORE_L3_0 + 4'(next3);
        deep_descriptor.skip_store = STORE_L2_0 + 4'(mod3({1'b0, g23} + 3'(variant[0])));
        deep_descriptor.out_store = STORE_L2_0 + 4'(mod3({1'b0, g23} + {1'b0, variant[0], 1'b0}));
      end
      LAYER_DEC1: begin
        deep_descriptor.in_store0 = STORE_L2_0 + 4'(mod3({1'b0, g23} + {1'b0, variant[1], 1'b0}));
        deep_descriptor.skip_store = {1'b0, ring_row[0].slot};
        deep_descriptor.offset0 = ring_row[0].offset;
        deep_descriptor.out_store = STORE_DEC1;
      end
      default: begin
        deep_descriptor.in_store0 = STORE_DEC1;
        deep_descriptor.out_store = STORE_LOGIT0 + 4'(variant[0]);
      end
    endcase
  end

  always_comb begin
    rows_done = stem_done - current.first_row;
    ready = 1'b1;
    if (deep_layer == LAYER_ENC2) begin
      ready = !rows_done[7] && (rows_done >= (variant[0] ? 8'd4 : 8'd2));
    end
    if (deep_layer == LAYER_HEAD) begin
      ready = logits_held <= 2'd1;
    end
  end

  assign deep_enqueue = (state == DEEP_RUN) && !current.dead && ((queue_tail - queue_head) < 3'd2) && !stem_ready;
  assign deep_last = deep_descriptor.last;
  assign loader_start_deep = (state == DEEP_WAIT) && !current.dead && ready && loader_idle && !loader_start_stem;

  logic drained;

  assign drained = (deep_in_flight == 4'd0) && deep_queue_empty;

  // a dead row issues no further pass, so the writer's held depthwise words
  // are let go once the passes in flight are done
  always_ff @(posedge clk) begin
    if (reset) begin
      depthwise_release <= 1'b0;
    end else begin
      depthwise_release <= (state == DEEP_DRAIN) && current.dead && (deep_in_flight == 4'd0);
    end
  end

  always_comb begin
    group_pop = 1'b0;
    if ((state == DEEP_IDLE) && group_available && (current.cut || current.dead)) begin
      group_pop = 1'b1;
    end
    if ((state == DEEP_WAIT) && current.dead) begin
      group_pop = 1'b1;
    end
    if ((state == DEEP_DRAIN) && drained && (current.dead || (step == 4'd14))) begin
      group_pop = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= DEEP_IDLE;
      step <= '0;
      deep_f0 <= '0;
      deep_in_flight <= '0;
      logits_held <= '0;
      frame_active <= '0;
      frame_changed <= '0;
      logit_row_valid <= 1'b0;
      logit_row_index <= '0;
      logit_row_last <= 1'b0;
      logit_row_width <= '0;
      logit_row_height <= '0;
      logit_row_tag <= '0;
      logit_row_weights_changed <= 1'b0;
      logit_cut_valid <= 1'b0;
      logit_cut_tag <= '0;
      logit_cut_aborted <= 1'b0;
      logit_cut_weights_changed <= 1'b0;
    end else begin
      logit_row_valid <= 1'b0;
      logit_cut_valid <= 1'b0;
      deep_in_flight <= deep_in_flight + (deep_enqueue ? 4'd1 : 4'd0) - (deep_pass_done ? 4'd1 : 4'd0);

      // weights-changed marks every frame still in the network
      for (int t = 0; t < 3; t++) begin
        if (weight_written && frame_active[t]) begin
          frame_changed[t] <= 1'b1;
        end
      end
      if (frame_begin) begin
        frame_active[frame_tag] <= 1'b1;
        frame_changed[frame_tag] <= 1'b0;
      end

      case (state)
        DEEP_IDLE: begin
          if (group_available) begin
            if (current.cut) begin
              logit_cut_valid <= 1'b1;
              logit_cut_tag <= current.tag;
              logit_cut_aborted <= current.aborted;
              logit_cut_weights_changed <= frame_changed[current.tag] || (weight_written && frame_active[current.tag]);
              frame_active[current.tag] <= 1'b0;
            end else if (!current.dead) begin
              step <= '0;
              state <= DEEP_WAIT;
            end
          end
        end
        DEEP_WAIT: begin
          if (current.dead) begin
            state <= DEEP_IDLE;
          end else if (loader_start_deep) begin
            state <= DEEP_PARAMETERS;
          end
        end
        DEEP_PARAMETERS: begin
          if (loader_idle) begin
            deep_f0 <= '0;
            state <= DEEP_RUN;
          end
        end
        DEEP_RUN: begin
          if (current.dead) begin
            state <= DEEP_DRAIN;
          end else if (deep_enqueue) begin
            deep_f0 <= deep_f0 + 11'(LANES);
            if (deep_last) begin
              state <= DEEP_DRAIN;
            end
          end
        end
        default: begin
          if (drained) begin
            if (current.dead) begin
              state <= DEEP_IDLE;
            end else begin
              if (deep_layer == LAYER_HEAD) begin
                logit_row_valid <= 1'b1;
                logit_row_index <= {current.group, variant};
                logit_row_last <= current.last && (variant == 2'd3);
                logit_row_width <= {current.w16, 4'd0};
                logit_row_height <= {current.h8, 3'd0};
                logit_row_tag <= current.tag;
                logit_row_weights_changed <= frame_changed[current.tag] || (weight_written && frame_active[current.tag]);
                if (current.last && (variant == 2'd3)) begin
                  frame_active[current.tag] <= 1'b0;
                end
              end
              if (step == 4'd14) begin
                state <= DEEP_IDLE;
              end else begin
                step <= step + 4'd1;
                state <= DEEP_WAIT;
              end
            end
          end
        end
      endcase

      // logit slots held by the argmax
      if ((state == DEEP_DRAIN) && drained && !current.dead && (deep_layer == LAYER_HEAD)) begin
        if (!logit_row_consumed) begin
          logits_held <= logits_held + 2'd1;
        end
      end else if (logit_row_consumed && (logits_held != 2'd0)) begin
        logits_held <= logits_held - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && (group_push || frame_cut)) begin
      no_group_overflow: assert ((group_tail - group_head) != 3'd4);
    end
    if (!reset && frame_begin) begin
      no_frame_overflow: assert ((stem_frames != 2'd2) || (stem_enqueue && stem_frame_last) || cut_here);
    end
  end

  // row first_row + j of a group (j from -1 to 3) is still to be read while
  // issued and ahead of its last reading step: enc2 at step 0 for row 4g-1,
  // dec1 at steps 6, 8, 11 and 13 for rows 4g to 4g+3. once that step is in
  // DEEP_DRAIN its passes are queued ahead of any stem pass
  function automatic logic row_pending(input group_t entry, input logic at_head, input int j);
    logic [7:0] issued;
    logic [3:0] last_step;
    issued = stem_issued - entry.first_row;
    if (entry.cut || entry.dead || ((j < 0) && (entry.group == 6'd0)) || ((j >= 0) && (issued <= 8'(j)))) begin
      return 1'b0;
    end
    if (!at_head || (state == DEEP_IDLE)) begin
      return 1'b1;
    end
    case (j)
      -1: last_step = 4'd0;
      0: last_step = 4'd6;
      1: last_step = 4'd8;
      2: last_step = 4'd11;
      default: last_step = 4'd13;
    endcase
    return (step < last_step) || ((step == last_step) && (state != DEEP_DRAIN));
  endfunction

  // the stem's slot holds a pending row of the group. rows 4g to 4g+3 take
  // one slot each at a stride of 32, one slot a pair at 16 and a single slot
  // below that, from the first row's slot on. row 4g-1 lies in the slot
  // before when row 4g opens its slot
  function automatic logic ring_slot_live(input group_t entry, input logic at_head);
    logic [2:0] distance;
    logic [2:0] row_slot;
    logic       live;
    distance = mod6({1'b0, stem_slot} + 4'd6 - {1'b0, entry.slot});
    live = 1'b0;
    for (int j = -1; j < 4; j++) begin
      if (j < 0) begin
        row_slot = (entry.offset == 5'd0) ? 3'd5 : 3'd0;
      end else if (entry.w16 > 6'd16) begin
        row_slot = 3'(j);
      end else if (entry.w16 > 6'd8) begin
        row_slot = 3'(j >> 1);
      end else begin
        row_slot = 3'd0;
      end
      if ((distance == row_slot) && row_pending(entry, at_head, j)) begin
        live = 1'b1;
      end
    end
    return live;
  endfunction

  // within frames of one width a new row n also waits for row n - 6 - slack,
  // which bounds the lag of the deep work as the six-slot ring did, so that
  // input faster than the line rule overruns the stem feed. the rule rests
  // while the deep work is on a frame of another width, and slack takes the
  // rows that piled up meanwhile, counted when the deep work reaches the
  // first group of a new width
  logic [7:0] slack;
  logic [5:0] deep_w16;
  logic [7:0] lag_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      slack <= '0;
      deep_w16 <= '0;
    end else if ((state == DEEP_IDLE) && group_available && !current.cut && !current.dead) begin
      deep_w16 <= current.w16;
      if (current.w16 != deep_w16) begin
        slack <= stem_issued - current.first_row;
      end
    end
  end

  assign lag_row = stem_issued - slack - 8'd5;

  function automatic logic lag_live(input group_t entry, input logic at_head);
    logic [7:0] age;
    age = lag_row - entry.first_row;
    if ((current.w16 != stem_frame[0].w16) || (entry.w16 != stem_frame[0].w16) || (age > 8'd4)) begin
      return 1'b0;
    end
    return row_pending(entry, at_head, int'(age) - 1);
  endfunction

  logic [3:0] entry_used;
  logic       ring_live;
  logic       lag_behind;

  always_comb begin
    ring_live = 1'b0;
    lag_behind = 1'b0;
    for (int i = 0; i < 4; i++) begin
      entry_used[i] = {1'b0, 2'(i) - group_head[1:0]} < (group_tail - group_head);
      if (entry_used[i] && ring_slot_live(group_entry[i], group_head[1:0] == 2'(i))) begin
        ring_live = 1'b1;
      end
      if (entry_used[i] && lag_live(group_entry[i], group_head[1:0] == 2'(i))) begin
        lag_behind = 1'b1;
      end
    end
  end

  // the slot check is registered, so it is stale for one cycle after the
  // row count moves; the first pass of the next row waits that cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      ring_free <= 1'b0;
      lag_free <= 1'b0;
      row_turned <= 1'b0;
    end else begin
      ring_free <= !ring_live;
      lag_free <= !lag_behind;
      row_turned <= stem_enqueue && stem_row_last;
    end
  end

  // every new row against the place and width of every pending row, so the
  // check does not rest on the slot rule that the wait uses
  logic overlap;

  always_comb begin
    overlap = 1'b0;
    for (int i = 0; i < 4; i++) begin
      for (int j = -1; j < 4; j++) begin
        place_t place;
        place = ring_place(group_entry[i], 3'(j));
        if (entry_used[i] && row_pending(group_entry[i], group_head[1:0] == 2'(i), j) && (place.slot == stem_slot) &&
            ({2'd0, place.offset} < {2'd0, stem_offset} + {1'b0, stem_frame[0].w16}) &&
            ({2'd0, stem_offset} < {2'd0, place.offset} + {1'b0, group_entry[i].w16})) begin
          overlap = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && stem_enqueue && (stem_position == 9'd0)) begin
      no_live_slot_overwritten: assert (!overlap);
    end
  end

endmodule
