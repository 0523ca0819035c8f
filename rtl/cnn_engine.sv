module cnn_engine
  import et_pkg::*, cnn_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  input  logic         window_valid,
  input  logic [9:0]   window_pixel,
  input  logic [8:0]   window_x,
  input  logic [8:0]   window_y,
  input  logic         frame_begin,
  input  logic [1:0]   frame_tag,
  input  logic [9:0]   frame_width,
  input  logic [8:0]   frame_height,
  input  logic         frame_cut,
  input  logic         frame_cut_aborted,

  input  logic         weight_write_request,
  input  logic [7:0]   weight_write_address,
  input  logic [511:0] weight_write_data,
  output logic         weight_write_ack,

  output logic         logit_row_valid,
  output logic [7:0]   logit_row_index,
  output logic         logit_row_last,
  output logic [9:0]   logit_row_width,
  output logic [8:0]   logit_row_height,
  output logic [1:0]   logit_row_tag,
  output logic         logit_row_weights_changed,
  input  logic         logit_row_consumed,
  output logic         logit_cut_valid,
  output logic [1:0]   logit_cut_tag,
  output logic         logit_cut_aborted,
  output logic         logit_cut_weights_changed,
  input  logic         logit_read_request,
  input  logic [4:0]   logit_read_address,
  output logic         logit_read_grant,
  output logic         logit_read_data_valid,
  output logic [511:0] logit_read_data,

  output logic         overrun_event
);

  // stem feed and raw store
  logic         raw_enable;
  logic         raw_write;
  logic [7:0]   raw_address;
  logic [63:0]  raw_write_data;
  logic [63:0]  raw_read_data;
  logic         feed_truncate;
  logic         feed_truncate_newest;
  logic [5:0]   feed_keep;
  logic         stem_consume;
  logic         stem_consume_first;
  logic [2:0]   stem_consume_positions;
  logic [5:0]   column_count;
  logic [511:0] stem_window;

  stem_feed u_stem_feed (
    .clk              (clk),
    .reset            (reset),
    .window_valid     (window_valid),
    .window_pixel     (window_pixel),
    .window_x         (window_x),
    .window_y         (window_y),
    .truncate         (feed_truncate),
    .truncate_newest  (feed_truncate_newest),
    .keep_columns     (feed_keep),
    .consume          (stem_consume),
    .consume_first    (stem_consume_first),
    .consume_positions(stem_consume_positions),
    .column_count     (column_count),
    .stem_window      (stem_window),
    .overrun_event    (overrun_event),
    .raw_enable       (raw_enable),
    .raw_write        (raw_write),
    .raw_address      (raw_address),
    .raw_write_data   (raw_write_data),
    .raw_read_data    (raw_read_data)
  );

  // sequencer and pass queue
  pass_t        pass_queue [4];
  logic [2:0]   queue_tail;
  logic [2:0]   queue_head;
  logic         sweep_valid;
  logic [2:0]   sweep_index;
  pass_t        sweep_pass;
  logic         stem_row_done;
  logic         deep_pass_done;
  logic         deep_queue_empty;
  logic         depthwise_release;
  logic         parameter_read_valid;
  logic [7:0]   parameter_read_address;
  logic         parameter_load;
  logic         parameter_load_stem;
  logic [1:0]   parameter_load_block;
  logic         weight_port_grant;
  logic [511:0] weight_port_data;

  cnn_sequencer u_sequencer (
    .clk                      (clk),
    .reset                    (reset),
    .frame_begin              (frame_begin),
    .frame_tag                (frame_tag),
    .frame_width              (frame_width),
    .frame_height             (frame_height),
    .frame_cut                (frame_cut),
    .frame_cut_aborted        (frame_cut_aborted),
    .weight_written           (weight_write_ack),
    .column_count             (column_count),
    .stem_consume             (stem_consume),
    .stem_consume_positions   (stem_consume_positions),
    .feed_truncate            (feed_truncate),
    .feed_truncate_newest     (feed_truncate_newest),
    .feed_keep                (feed_keep),
    .pass_queue               (pass_queue),
    .queue_tail               (queue_tail),
    .queue_head               (queue_head),
    .sweep_valid              (sweep_valid),
    .sweep_index              (sweep_index),
    .sweep_pass               (sweep_pass),
    .stem_row_done            (stem_row_done),
    .deep_pass_done           (deep_pass_done),
    .deep_queue_empty         (deep_queue_empty),
    .depthwise_release        (depthwise_release),
    .parameter_read_valid     (parameter_read_valid),
    .parameter_read_address   (parameter_read_address),
    .parameter_read_grant     (weight_port_grant),
    .parameter_load           (parameter_load),
    .parameter_load_stem      (parameter_load_stem),
    .parameter_load_block     (parameter_load_block),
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
    .logit_cut_weights_changed(logit_cut_weights_changed)
  );

  // operand fetch
  logic         row_read_valid;
  logic [3:0]   row_read_macro;
  logic [7:0]   row_read_address;
  logic         row_read_grant;
  logic [255:0] row_read_data;
  logic         next_valid;
  logic         current_valid;
  logic         tap_end_pending;
  logic         fill_valid;
  logic         fill_zero;
  logic         fill_stem;
  logic [2:0]   fill_block;
  logic [1:0]   fill_source;
  logic [2:0]   fill_count;
  logic         fill_done;
  logic         fill_accept;
  logic         skip_valid;
  logic         skip_fill_valid;
  logic [1:0]   skip_fill_block;
  logic         skip_fill_source;
  logic [1:0]   skip_fill_count;
  logic         skip_fill_done;
  logic [6:0]   depthwise_fetched;

  cnn_fetch u_fetch (
    .clk                   (clk),
    .reset                 (reset),
    .pass_queue            (pass_queue),
    .queue_tail            (queue_tail),
    .read_valid            (row_read_valid),
    .read_macro            (row_read_macro),
    .read_address          (row_read_address),
    .read_grant            (row_read_grant),
    .next_valid            (next_valid),
    .current_valid         (current_valid),
    .tap_end_pending       (tap_end_pending),
    .fill_valid            (fill_valid),
    .fill_zero             (fill_zero),
    .fill_stem             (fill_stem),
    .fill_block            (fill_block),
    .fill_source           (fill_source),
    .fill_count            (fill_count),
    .fill_done             (fill_done),
    .fill_accept           (fill_accept),
    .stem_consume          (stem_consume),
    .stem_consume_first    (stem_consume_first),
    .stem_consume_positions(stem_consume_positions),
    .skip_valid            (skip_valid),
    .skip_fill_valid       (skip_fill_valid),
    .skip_fill_block       (skip_fill_block),
    .skip_fill_source      (skip_fill_source),
    .skip_fill_count       (skip_fill_count),
    .skip_fill_done        (skip_fill_done),
    .depthwise_fetched     (depthwise_fetched)
  );

  // term issue
  logic              issue;
  logic              issue_first;
  logic              issue_last;
  logic              tap_end;
  logic              word_end;
  logic              word_end_pending;
  logic [2:0]        issue_log2_cout;
  logic [GROUPS-1:0] group_active;
  logic [2:0]        act_select [GROUPS];
  logic [2:0]        weight_select [GROUPS];
  logic              stage_valid;
  logic              skip_release;

  cnn_issue u_issue (
    .clk             (clk),
    .reset           (reset),
    .pass_queue      (pass_queue),
    .queue_tail      (queue_tail),
    .queue_head      (queue_head),
    .current_valid   (current_valid),
    .stage_valid     (stage_valid),
    .skip_valid      (skip_valid),
    .issue           (issue),
    .issue_first     (issue_first),
    .issue_last      (issue_last),
    .tap_end         (tap_end),
    .tap_end_pending (tap_end_pending),
    .word_end        (word_end),
    .word_end_pending(word_end_pending),
    .issue_log2_cout (issue_log2_cout),
    .group_active    (group_active),
    .act_select      (act_select),
    .weight_select   (weight_select),
    .sweep_valid     (sweep_valid),
    .sweep_index     (sweep_index),
    .sweep_pass      (sweep_pass)
  );

  assign skip_release = sweep_valid && (sweep_index == 3'd7) && layer_has_skip(sweep_pass.layer);

  // operand registers
  logic [7:0]   activation [LANES];
  logic [7:0]   weight [LANES];
  logic [255:0] skip_values;

  window_regs u_window (
    .clk             (clk),
    .reset           (reset),
    .test_enable     (test_enable),
    .fill_valid      (fill_valid),
    .fill_zero       (fill_zero),
    .fill_stem       (fill_stem),
    .fill_block      (fill_block),
    .fill_source     (fill_source),
    .fill_count      (fill_count),
    .fill_done       (fill_done),
    .fill_accept     (fill_accept),
    .read_data       (row_read_data),
    .stem_window     (stem_window),
    .skip_fill_valid (skip_fill_valid),
    .skip_fill_block (skip_fill_block),
    .skip_fill_source(skip_fill_source),
    .skip_fill_count (skip_fill_count),
    .skip_fill_done  (skip_fill_done),
    .skip_release    (skip_release),
    .skip_valid      (skip_valid),
    .skip_values     (skip_values),
    .issue           (issue),
    .tap_end         (tap_end),
    .current_valid   (current_valid),
    .next_valid      (next_valid),
    .act_select      (act_select),
    .activation      (activation)
  );

  logic       weight_read_valid;
  logic [7:0] weight_read_address;

  weight_stage u_weight (
    .clk             (clk),
    .reset           (reset),
    .test_enable     (test_enable),
    .pass_queue      (pass_queue),
    .queue_tail      (queue_tail),
    .read_valid      (weight_read_valid),
    .read_address    (weight_read_address),
    .read_grant      (weight_port_grant && !parameter_read_valid),
    .read_data       (weight_port_data),
    .issue           (issue),
    .word_end        (word_end),
    .word_end_pending(word_end_pending),
    .issue_log2_cout (issue_log2_cout),
    .stage_valid     (stage_valid),
    .weight_select   (weight_select),
    .weight          (weight)
  );

  // lanes
  logic [31:0] drain [LANES];

  mac_array u_array (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .issue       (issue),
    .issue_first (issue_first),
    .issue_last  (issue_last),
    .group_active(group_active),
    .activation  (activation),
    .weight      (weight),
    .drain       (drain)
  );

  // requantization
  logic [44:0] parameters [GROUPS];
  logic        result_valid [GROUPS];
  logic [7:0]  result [GROUPS];

  cnn_param_file u_parameters (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (test_enable),
    .load         (parameter_load),
    .load_stem    (parameter_load_stem),
    .load_block   (parameter_load_block),
    .load_data    (weight_port_data),
    .sweep_valid  (sweep_valid),
    .sweep_pass   (sweep_pass),
    .parameter_out(parameters)
  );

  for (genvar u = 0; u < GROUPS; u++) begin : g_requant
    requant_unit u_requant (
      .clk         (clk),
      .reset       (reset),
      .test_enable (test_enable),
      .sweep_valid (sweep_valid),
      .sweep_index (sweep_index),
      .sweep_pass  (sweep_pass),
      .drain       (drain[8*u +: 8]),
      .parameters  (parameters[u]),
      .skip_values (skip_values[64*u +: 64]),
      .result_valid(result_valid[u]),
      .result      (result[u])
    );
  end

  // results to the row stores
  logic         row_write_valid;
  logic [3:0]   row_write_macro;
  logic [7:0]   row_write_address;
  logic [255:0] row_write_data;

  output_writer u_writer (
    .clk              (clk),
    .reset            (reset),
    .sweep_valid      (sweep_valid),
    .sweep_index      (sweep_index),
    .sweep_pass       (sweep_pass),
    .result_valid     (result_valid[0]),
    .result           (result),
    .depthwise_fetched(depthwise_fetched),
    .depthwise_release(depthwise_release),
    .write_valid      (row_write_valid),
    .write_macro      (row_write_macro),
    .write_address    (row_write_address),
    .write_data       (row_write_data),
    .stem_row_done    (stem_row_done),
    .deep_pass_done   (deep_pass_done),
    .deep_queue_empty (deep_queue_empty)
  );

  // all twelve macros sit in u_memories
  logic weight_port_request;

  assign weight_port_request = parameter_read_valid || weight_read_valid;

  cnn_memories u_memories (
    .clk                  (clk),
    .reset                (reset),
    .raw_enable           (raw_enable),
    .raw_write            (raw_write),
    .raw_address          (raw_address),
    .raw_write_data       (raw_write_data),
    .raw_read_data        (raw_read_data),
    .row_write_valid      (row_write_valid),
    .row_write_macro      (row_write_macro),
    .row_write_address    (row_write_address),
    .row_write_data       (row_write_data),
    .row_read_valid       (row_read_valid),
    .row_read_macro       (row_read_macro),
    .row_read_address     (row_read_address),
    .row_read_grant       (row_read_grant),
    .row_read_data        (row_read_data),
    .config_write_request (weight_write_request),
    .config_write_address (weight_write_address),
    .config_write_data    (weight_write_data),
    .config_write_ack     (weight_write_ack),
    .logit_read_request   (logit_read_request),
    .logit_read_address   (logit_read_address),
    .logit_read_grant     (logit_read_grant),
    .logit_read_data_valid(logit_read_data_valid),
    .weight_read_valid    (weight_port_request),
    .weight_read_address  (parameter_read_valid ? parameter_read_address : weight_read_address),
    .weight_read_grant    (weight_port_grant),
    .weight_read_data     (weight_port_data)
  );

  assign logit_read_data = weight_port_data;

endmodule
