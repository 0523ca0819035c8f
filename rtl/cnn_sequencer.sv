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
  output logic        feed_truncate_newest,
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

  // stem side: frames in arrival order. a cut frame keeps its place until
  // its cut entry can join the deep list behind the frames before it
  typedef struct packed {
    logic       cut;
    logic       aborted;
    logic [1:0] tag;
    logic [5:0] w16;
    logic [5:0] h8;
  } frame_t;

  frame_t     stem_frame [3];
  logic [1:0] stem_frames;
  logic [7:0] stem_row;
  logic [8:0] stem_position;
  logic       stem_parameters;
  logic [9:0] stem_issued;
  logic [7:0] stem_origin;
  logic [8:0] origin_sum;
  logic [7:0] origin_next;
  logic [9:0] stem_done;
  logic [5:0] reserved;
  logic [3:0] stem_in_flight;
  logic [8:0] row_width;
  logic [2:0] stem_positions;
  logic       stem_ready;
  logic       cut_here;
  logic       cut_behind;
  logic       cut_flush;
  logic       stem_pop;
  logic       stem_row_last;
  logic       stem_frame_last;
  logic       group_push;
  logic       stem_retire;
  logic [7:0] ring_room;
  logic       unit_free;
  logic       lag_free;
  logic       row_turned;
  logic       slot_open;
  logic       entry_open;
  logic       deep_room;
  logic       deep_spare;
  logic       frame_entered;

  // ring places count in units of eight positions, 0 to 191 over the six
  // slots, and a row takes W/16 units right after the row before it
  assign row_width = {stem_frame[0].w16, 3'd0};
  assign stem_positions = ((row_width - stem_position) < 9'(LANES / 8)) ? 3'(row_width - stem_position) : 3'(LANES / 8);
  assign origin_sum = {1'b0, stem_origin} + {3'd0, stem_frame[0].w16};
  assign origin_next = (origin_sum >= 9'd192) ? 8'(origin_sum - 9'd192) : origin_sum[7:0];

  // every pass waits until the unit it writes holds no live row. a row
  // start also waits for the lag rule further down, and a frame's first row
  // for an entry of the deep list (one stays free for a cut)
  assign unit_free = {2'd0, stem_position[8:3]} < ring_room;
  assign slot_open = lag_free && !row_turned;
  assign entry_open = (stem_row != 8'd0) || deep_room;
  assign stem_ready = (stem_frames != 2'd0) && !stem_frame[0].cut && stem_parameters && space && !frame_cut &&
                      ((column_count - reserved) >= {2'd0, stem_positions, 1'b0}) && unit_free &&
                      ((stem_position != 9'd0) || (slot_open && entry_open));
  assign stem_enqueue = stem_ready;
  assign stem_row_last = stem_position + 9'(stem_positions) == row_width;
  assign stem_frame_last = stem_row_last && (stem_row == {stem_frame[0].h8, 2'd0} - 8'd1);
  assign loader_start_stem = (stem_frames != 2'd0) && !stem_frame[0].cut && !stem_parameters &&
                             (stem_in_flight == 4'd0) && loader_idle;
  assign group_push = stem_enqueue && (stem_position == 9'd0) && (stem_row[1:0] == 2'd0);
  assign stem_retire = sweep_valid && (sweep_index == 3'd7) && (sweep_pass.layer == LAYER_STEM);

  // a cut is the newest frame's: the one the stem works on, or one behind it
  // whose columns sit behind the stem's own in the feed
  assign cut_here = frame_cut && (stem_frames != 2'd0) && (stem_frame[0].tag == latest_tag);
  assign cut_behind = frame_cut && (stem_frames >= 2'd2) && (stem_frame[stem_frames - 2'd1].tag == latest_tag);
  assign cut_flush = (stem_frames != 2'd0) && stem_frame[0].cut && deep_spare && !frame_cut;
  assign stem_pop = (stem_enqueue && stem_frame_last) || cut_flush;

  always_comb begin
    stem_descriptor = '0;
    stem_descriptor.layer = LAYER_STEM;
    stem_descriptor.f0 = {stem_position[7:0], 3'd0};
    stem_descriptor.first = stem_position == 9'd0;
    stem_descriptor.last = stem_row_last;
    stem_descriptor.w16 = stem_frame[0].w16;
    stem_descriptor.out_store = {1'b0, stem_origin[7:5]};
    stem_descriptor.offset0 = stem_origin[4:0];
  end

  assign feed_truncate = cut_here;
  assign feed_truncate_newest = cut_behind;
  assign feed_keep = reserved - (stem_consume ? {2'd0, stem_consume_positions, 1'b0} : 6'd0);

  frame_t frame_new;

  assign frame_new = '{cut: 1'b0, aborted: 1'b0, tag: frame_tag, w16: frame_width[9:4], h8: frame_height[8:3]};

  always_ff @(posedge clk) begin
    if (reset) begin
      stem_frames <= '0;
      stem_frame <= '{default: '0};
      stem_row <= '0;
      stem_position <= '0;
      stem_parameters <= 1'b0;
      stem_issued <= '0;
      stem_origin <= '0;
      stem_done <= '0;
      reserved <= '0;
      stem_in_flight <= '0;
      latest_tag <= '0;
      frame_entered <= 1'b0;
    end else begin
      frame_t     list [3];
      logic [1:0] count;

      if (frame_begin) begin
        latest_tag <= frame_tag;
      end
      if (stem_row_done) begin
        stem_done <= stem_done + 10'd1;
      end
      if (parameter_load && parameter_load_stem) begin
        stem_parameters <= 1'b1;
      end
      reserved <= reserved + (stem_enqueue ? {2'd0, stem_positions, 1'b0} : 6'd0) -
                  (stem_consume ? {2'd0, stem_consume_positions, 1'b0} : 6'd0);
      stem_in_flight <= stem_in_flight + (stem_enqueue ? 4'd1 : 4'd0) - (stem_retire ? 4'd1 : 4'd0);

      // the stem's frame has the last entry of the deep list
      if (group_push && (stem_row == 8'd0)) begin
        frame_entered <= 1'b1;
      end

      // a cut row is not counted, and the next frame's first row takes its place
      if (stem_enqueue) begin
        if (stem_row_last) begin
          stem_position <= '0;
          stem_row <= stem_row + 8'd1;
          stem_issued <= stem_issued + 10'd1;
          stem_origin <= origin_next;
        end else begin
          stem_position <= stem_position + 9'(stem_positions);
        end
      end

      // frame list: a finished or flushed frame leaves, a new one joins
      list = stem_frame;
      count = stem_frames;
      if (cut_here || cut_behind) begin
        list[count - 2'd1].cut = 1'b1;
        list[count - 2'd1].aborted = frame_cut_aborted;
      end
      if (cut_here || stem_pop) begin
        stem_row <= '0;
        stem_position <= '0;
        stem_parameters <= 1'b0;
        frame_entered <= 1'b0;
      end
      if (stem_pop) begin
        list[0] = list[1];
        list[1] = list[2];
        count = count - 2'd1;
      end
      if (frame_begin && (count != 2'd3)) begin
        list[count] = frame_new;
        count = count + 2'd1;
      end
      stem_frame <= list;
      stem_frames <= count;
    end
  end

  // deep list: frames in order, each with the groups the stem has opened
  // so far, and cut entries. rows of a frame lie one after the other in the
  // ring from the place of its row 0
  typedef struct packed {
    logic       cut;
    logic       dead;
    logic       aborted;
    logic [1:0] tag;
    logic [5:0] w16;
    logic [5:0] h8;
    logic [5:0] groups;
    logic [7:0] origin;
    logic [9:0] first_row;
  } entry_t;

  localparam int ENTRIES = 8;

  entry_t     deep_entry [ENTRIES];
  logic [3:0] deep_head;
  logic [3:0] deep_tail;
  logic [3:0] deep_used;
  entry_t     current;
  entry_t     frame_entry;
  entry_t     cut_entry;
  logic       frame_pop;

  assign current = deep_entry[deep_head[2:0]];
  assign deep_used = deep_tail - deep_head;
  assign deep_room = deep_used < 4'(ENTRIES - 1);
  assign deep_spare = deep_used < 4'(ENTRIES);

  always_comb begin
    frame_entry = '0;
    frame_entry.tag = stem_frame[0].tag;
    frame_entry.w16 = stem_frame[0].w16;
    frame_entry.h8 = stem_frame[0].h8;
    frame_entry.groups = 6'd1;
    frame_entry.origin = stem_origin;
    frame_entry.first_row = stem_issued;
    cut_entry = '0;
    cut_entry.cut = 1'b1;
    cut_entry.aborted = stem_frame[0].aborted;
    cut_entry.tag = stem_frame[0].tag;
  end

  // a cut takes its frame off the list, unless the deep work is on it, in
  // which case the frame ends as dead after the passes in flight
  always_ff @(posedge clk) begin
    if (reset) begin
      deep_head <= '0;
      deep_tail <= '0;
      deep_entry <= '{default: '0};
    end else begin
      if (group_push && (stem_row == 8'd0)) begin
        deep_entry[deep_tail[2:0]] <= frame_entry;
        deep_tail <= deep_tail + 4'd1;
      end else if (group_push) begin
        deep_entry[3'(deep_tail - 4'd1)].groups <= deep_entry[3'(deep_tail - 4'd1)].groups + 6'd1;
      end
      if (cut_here && frame_entered) begin
        if (deep_used == 4'd1) begin
          deep_entry[deep_head[2:0]].dead <= 1'b1;
        end else begin
          deep_tail <= deep_tail - 4'd1;
        end
      end
      if (cut_flush) begin
        deep_entry[deep_tail[2:0]] <= cut_entry;
        deep_tail <= deep_tail + 4'd1;
      end
      if (frame_pop) begin
        deep_head <= deep_head + 4'd1;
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
  logic [9:0]  rows_done;
  logic        deep_last;
  logic        group_available;
  logic        group_advance;
  logic        group_last;
  logic [5:0]  deep_group;
  logic [1:0]  deep_mod3;
  logic [7:0]  group_offset;
  logic [7:0]  group_origin;
  logic [9:0]  group_first_row;
  logic [8:0]  offset_sum;
  logic [8:0]  origin_join;

  // the group the deep work is on within the frame at the head
  assign group_available = (deep_head != deep_tail) && (current.cut || current.dead || (deep_group < current.groups));
  assign group_last = deep_group == current.h8 - 6'd1;
  assign group_first_row = current.first_row + {2'd0, deep_group, 2'd0};
  assign offset_sum = {1'b0, group_offset} + {1'b0, current.w16, 2'd0};
  assign origin_join = {1'b0, current.origin} + {1'b0, group_offset};

  always_ff @(posedge clk) begin
    if (reset) begin
      deep_group <= '0;
      deep_mod3 <= '0;
      group_offset <= '0;
      group_origin <= '0;
    end else begin
      group_origin <= (origin_join >= 9'd192) ? 8'(origin_join - 9'd192) : origin_join[7:0];
      if (frame_pop) begin
        deep_group <= '0;
        deep_mod3 <= '0;
        group_offset <= '0;
      end else if (group_advance) begin
        deep_group <= deep_group + 6'd1;
        deep_mod3 <= mod3({1'b0, deep_mod3} + 3'd1);
        group_offset <= (offset_sum >= 9'd192) ? 8'(offset_sum - 9'd192) : offset_sum[7:0];
      end
    end
  end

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

  // ring rows of this step: enc2 row 2g+v reads rows 4g+2v-1 to 4g+2v+1,
  // dec1 row 4g+k reads row 4g+k. registered, so a new step or group is seen
  // two cycles late, well before DEEP_RUN
  function automatic logic [7:0] ring_after(input logic [7:0] origin, input logic [5:0] w16, input logic [2:0] rows);
    logic [9:0] sum;
    sum = {2'd0, origin} + 10'(w16) * 10'(rows);
    if (sum >= 10'd192) begin
      return 8'(sum - 10'd192);
    end
    return sum[7:0];
  endfunction

  logic [7:0] ring_row [3];
  logic [7:0] row_before;

  assign row_before = (group_origin >= {2'd0, current.w16}) ? group_origin - {2'd0, current.w16} :
                      group_origin + 8'd192 - {2'd0, current.w16};

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_row <= '{default: '0};
    end else begin
      if (deep_layer == LAYER_DEC1) begin
        ring_row[0] <= ring_after(group_origin, current.w16, {1'b0, variant});
      end else begin
        ring_row[0] <= variant[0] ? ring_after(group_origin, current.w16, 3'd1) : row_before;
      end
      ring_row[1] <= ring_after(group_origin, current.w16, variant[0] ? 3'd2 : 3'd0);
      ring_row[2] <= ring_after(group_origin, current.w16, variant[0] ? 3'd3 : 3'd1);
    end
  end

  // slots of this step
  always_comb begin
    logic [1:0] g3;
    logic [1:0] g23;
    logic [1:0] next3;
    g3 = deep_mod3;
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
        deep_descriptor.in_store0 = {1'b0, ring_row[0][7:5]};
        deep_descriptor.in_store1 = {1'b0, ring_row[1][7:5]};
        deep_descriptor.in_store2 = {1'b0, ring_row[2][7:5]};
        deep_descriptor.offset0 = ring_row[0][4:0];
        deep_descriptor.offset1 = ring_row[1][4:0];
        deep_descriptor.offset2 = ring_row[2][4:0];
        deep_descriptor.in_zero = {2'b00, (deep_group == 6'd0) && !variant[0]};
        deep_descriptor.out_store = STORE_L2_0 + 4'(mod3({1'b0, g23} + 3'(variant[0])));
      end
      LAYER_ENC3: begin
        deep_descriptor.in_store0 = STORE_L2_0 + 4'(mod3({1'b0, g23} + 3'd2));
        deep_descriptor.in_store1 = STORE_L2_0 + 4'(g23);
        deep_descriptor.in_store2 = STORE_L2_0 + 4'(mod3({1'b0, g23} + 3'd1));
        deep_descriptor.in_zero = {2'b00, deep_group == 6'd0};
        deep_descriptor.out_store = STORE_L3_0 + 4'(g3);
      end
      LAYER_MID_DW: begin
        deep_descriptor.in_store0 = STORE_L3_0 + 4'(next3);
        deep_descriptor.in_store1 = STORE_L3_0 + 4'(mod3({1'b0, g3} + 3'd2));
        deep_descriptor.in_store2 = STORE_L3_0 + 4'(g3);
        deep_descriptor.in_zero = {1'b0, deep_group == 6'd0, deep_group <= 6'd1};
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
        deep_descriptor.skip_store = ring_locate({1'b0, ring_row[0][7:5]}, ring_row[0][4:0], deep_f0[10:3]).store;
        deep_descriptor.offset0 = ring_row[0][4:0];
        deep_descriptor.out_store = STORE_DEC1;
      end
      default: begin
        deep_descriptor.in_store0 = STORE_DEC1;
        deep_descriptor.out_store = STORE_LOGIT0 + 4'(variant[0]);
      end
    endcase
  end

  always_comb begin
    rows_done = stem_done - group_first_row;
    ready = 1'b1;
    if (deep_layer == LAYER_ENC2) begin
      ready = !rows_done[9] && (rows_done >= (variant[0] ? 10'd4 : 10'd2));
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

  // a dead frame leaves after its passes in flight, a frame after its last
  // group, and the deep work moves on to the next group otherwise
  always_comb begin
    frame_pop = 1'b0;
    group_advance = 1'b0;
    if ((state == DEEP_IDLE) && group_available && (current.cut || current.dead)) begin
      frame_pop = 1'b1;
    end
    if ((state == DEEP_WAIT) && current.dead) begin
      frame_pop = 1'b1;
    end
    if ((state == DEEP_DRAIN) && drained) begin
      if (current.dead || ((step == 4'd14) && group_last)) begin
        frame_pop = 1'b1;
      end else if (step == 4'd14) begin
        group_advance = 1'b1;
      end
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
                logit_row_index <= {deep_group, variant};
                logit_row_last <= group_last && (variant == 2'd3);
                logit_row_width <= {current.w16, 4'd0};
                logit_row_height <= {current.h8, 3'd0};
                logit_row_tag <= current.tag;
                logit_row_weights_changed <= frame_changed[current.tag] || (weight_written && frame_active[current.tag]);
                if (group_last && (variant == 2'd3)) begin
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
    if (!reset && ((group_push && (stem_row == 8'd0)) || cut_flush)) begin
      no_deep_overflow: assert (deep_used != 4'(ENTRIES));
    end
    if (!reset && frame_cut) begin
      cut_frame_listed: assert (cut_here || cut_behind);
    end
    if (!reset && frame_begin) begin
      no_frame_overflow: assert ((stem_frames != 2'd3) || stem_pop);
    end
  end

  // the oldest ring row still to be read, row 4g+j of the group at the
  // head: enc2 reads row 4g-1 at step 0, dec1 rows 4g to 4g+3 at steps 6, 8,
  // 11 and 13, and once that step is in DEEP_DRAIN its passes are queued
  // ahead of any stem pass. rows are let go in order, so every row from
  // there to the last one issued is live
  function automatic logic step_reads(input logic [3:0] last_step);
    return (state == DEEP_IDLE) || (step < last_step) || ((step == last_step) && (state != DEEP_DRAIN));
  endfunction

  logic [2:0] oldest_after;
  logic [9:0] oldest_row;
  logic [7:0] oldest_origin;
  logic [9:0] live_rows;
  logic       rows_live;

  always_comb begin
    if ((deep_group != 6'd0) && step_reads(4'd0)) begin
      oldest_after = 3'd0;
    end else if (step_reads(4'd6)) begin
      oldest_after = 3'd1;
    end else if (step_reads(4'd8)) begin
      oldest_after = 3'd2;
    end else if (step_reads(4'd11)) begin
      oldest_after = 3'd3;
    end else if (step_reads(4'd13)) begin
      oldest_after = 3'd4;
    end else begin
      oldest_after = 3'd5;
    end
  end

  // oldest_after counts from row 4g-1
  assign oldest_row = group_first_row + 10'(oldest_after) - 10'd1;
  assign oldest_origin = (oldest_after == 3'd0) ? row_before : ring_after(group_origin, current.w16, oldest_after - 3'd1);
  assign live_rows = stem_issued - oldest_row;
  assign rows_live = (deep_head != deep_tail) && (live_rows != 10'd0) && !live_rows[9];

  // units free ahead of the stem's row origin, up to the oldest live row.
  // a cut entry at the head leaves at once, and the stem waits for it
  logic [8:0] gap_sum;
  logic [7:0] gap;
  logic [7:0] room;

  assign gap_sum = {1'b0, oldest_origin} - {1'b0, stem_origin};
  assign gap = gap_sum[8] ? 8'(gap_sum + 9'd192) : gap_sum[7:0];

  always_comb begin
    room = 8'd192;
    if (rows_live) begin
      room = gap;
    end
    if ((deep_head != deep_tail) && current.cut) begin
      room = '0;
    end
  end

  // within frames of one width a new row n also waits for row n - 6 - slack,
  // which bounds the lag of the deep work as the six-slot ring did, so that
  // input faster than the line rule overruns the stem feed. the rule rests
  // while the deep list holds a frame of another width, and slack takes the
  // rows that piled up meanwhile, counted when the deep work reaches the
  // first group of a new width
  logic [9:0] slack;
  logic [5:0] deep_w16;
  logic [9:0] lag_row;
  logic       lag_behind;

  always_ff @(posedge clk) begin
    if (reset) begin
      slack <= '0;
      deep_w16 <= '0;
    end else if ((state == DEEP_IDLE) && group_available && !current.cut && !current.dead) begin
      deep_w16 <= current.w16;
      if (current.w16 != deep_w16) begin
        slack <= stem_issued - group_first_row;
      end
    end
  end

  assign lag_row = stem_issued - slack - 10'd6;

  always_comb begin
    logic other_width;
    lag_behind = 1'b0;
    other_width = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      logic [9:0] age;
      logic       listed;
      age = lag_row - deep_entry[i].first_row;
      listed = ((3'(i) - deep_head[2:0]) < 3'(deep_used) || (deep_used == 4'(ENTRIES))) && !deep_entry[i].cut;
      if (listed && (deep_entry[i].w16 == stem_frame[0].w16) && (age < {2'd0, deep_entry[i].groups, 2'd0})) begin
        lag_behind = 1'b1;
      end
      if (listed && (deep_entry[i].w16 != stem_frame[0].w16)) begin
        other_width = 1'b1;
      end
    end

    // a frame of another width between the deep work and the stem breaks the
    // run of one width, and its rows and the gap it leaves are no lag
    if ((deep_head == deep_tail) || current.cut || other_width || !rows_live ||
        ((lag_row - oldest_row) >= live_rows)) begin
      lag_behind = 1'b0;
    end
  end

  // the room is registered, so it is stale for one cycle after the row
  // origin moves; the first pass of the next row waits that cycle. the deep
  // work only lets rows go, so it never makes the room look larger
  always_ff @(posedge clk) begin
    if (reset) begin
      ring_room <= '0;
      lag_free <= 1'b0;
      row_turned <= 1'b0;
    end else begin
      ring_room <= room;
      lag_free <= !lag_behind;
      row_turned <= stem_enqueue && stem_row_last;
    end
  end

  // each ring unit keeps the number of the row last written into it, and a
  // pass that reads a ring row finds that row's number in all its units.
  // this rests on the writes alone, not on the wait rules above
  logic [9:0] unit_row [192];

  always_ff @(posedge clk) begin
    if (reset) begin
      unit_row <= '{default: '1};
    end else if (stem_enqueue) begin
      unit_row[(int'(stem_origin) + int'(stem_position[8:3])) % 192] <= stem_issued;
    end
  end

  function automatic logic row_intact(input logic [7:0] origin, input logic [9:0] row);
    logic intact;
    intact = 1'b1;
    for (int u = 0; u < 32; u++) begin
      if ((u < int'(current.w16)) && (unit_row[(int'(origin) + u) % 192] != row)) begin
        intact = 1'b0;
      end
    end
    return intact;
  endfunction

  always_ff @(posedge clk) begin
    if (!reset && deep_enqueue && (deep_layer == LAYER_ENC2)) begin
      no_live_row_overwritten: assert (((deep_group == 6'd0) && !variant[0]) ||
                                       row_intact(ring_row[0], group_first_row + {8'd0, variant[0], 1'b0} - 10'd1));
      no_live_row_overwritten_1: assert (row_intact(ring_row[1], group_first_row + {8'd0, variant[0], 1'b0}));
      no_live_row_overwritten_2: assert (row_intact(ring_row[2], group_first_row + {8'd0, variant[0], 1'b0} + 10'd1));
    end
    if (!reset && deep_enqueue && (deep_layer == LAYER_DEC1)) begin
      no_live_row_overwritten_3: assert (row_intact(ring_row[0], group_first_row + 10'(variant)));
    end
  end

endmodule
