module eye_tracker (
  input  logic        clk_core,
  input  logic        clk_pixel,
  input  logic        rst_core_n,
  input  logic        rst_pixel_n,

  input  logic        pixel_valid,
  input  logic [9:0]  pixel_data,
  input  logic        pixel_frame_start,
  input  logic        pixel_frame_end,
  input  logic        pixel_line_start,
  input  logic        pixel_line_end,

  output logic        gaze_tvalid,
  input  logic        gaze_tready,
  output logic [31:0] gaze_tdata,
  output logic        gaze_tlast,

  input  logic        scan_enable,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // resets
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

  // test
  logic test_enable;

  assign test_enable = scan_enable | test_mode;

  // the flow stitches the chains and drives these
  assign scan_out = '0;

  // pixel capture
  logic        capture_valid;
  logic [13:0] capture_word;

  pixel_capture u_capture (
    .clk              (clk_pixel),
    .reset            (pixel_reset),
    .pixel_valid      (pixel_valid),
    .pixel_data       (pixel_data),
    .pixel_frame_start(pixel_frame_start),
    .pixel_frame_end  (pixel_frame_end),
    .pixel_line_start (pixel_line_start),
    .pixel_line_end   (pixel_line_end),
    .word_valid       (capture_valid),
    .word             (capture_word)
  );

  // input fifo
  logic        fifo_valid;
  logic [13:0] fifo_word;
  logic        fifo_pop;
  logic        fifo_overflow_event;
  logic        pixel_reset_event;

  async_fifo u_fifo (
    .write_clk        (clk_pixel),
    .write_reset      (pixel_reset),
    .write_valid      (capture_valid),
    .write_word       (capture_word),
    .read_clk         (clk_core),
    .read_reset       (core_reset),
    .read_valid       (fifo_valid),
    .read_word        (fifo_word),
    .read_pop         (fifo_pop),
    .overflow_event   (fifo_overflow_event),
    .pixel_reset_event(pixel_reset_event)
  );

  // frame parser
  logic        config_valid;
  logic [9:0]  config_word;
  logic        config_cut;
  logic        frame_start_event;
  logic        window_valid;
  logic [9:0]  window_pixel;
  logic [8:0]  window_x;
  logic [8:0]  window_y;
  logic        frame_begin;
  logic [1:0]  frame_tag;
  logic [9:0]  frame_width;
  logic [8:0]  frame_height;
  logic        frame_cut;
  logic        frame_cut_aborted;
  logic [9:0]  current_x0;
  logic [8:0]  current_y0;
  logic [9:0]  current_width;
  logic [8:0]  current_height;
  logic [1:0]  current_tag;

  frame_parser u_parser (
    .clk              (clk_core),
    .reset            (core_reset),
    .fifo_valid       (fifo_valid),
    .fifo_word        (fifo_word),
    .fifo_pop         (fifo_pop),
    .pixel_reset_event(pixel_reset_event),
    .config_valid     (config_valid),
    .config_word      (config_word),
    .config_cut       (config_cut),
    .frame_start_event(frame_start_event),
    .current_x0       (current_x0),
    .current_y0       (current_y0),
    .current_width    (current_width),
    .current_height   (current_height),
    .current_tag      (current_tag),
    .window_valid     (window_valid),
    .window_pixel     (window_pixel),
    .window_x         (window_x),
    .window_y         (window_y),
    .frame_begin      (frame_begin),
    .frame_tag        (frame_tag),
    .frame_width      (frame_width),
    .frame_height     (frame_height),
    .frame_cut        (frame_cut),
    .frame_cut_aborted(frame_cut_aborted)
  );

  // configuration
  logic         weight_write_request;
  logic [7:0]   weight_write_address;
  logic [511:0] weight_write_data;
  logic         weight_write_ack;
  logic         weights_valid;
  logic         settings_write;
  logic [6:0]   settings_index;
  logic [7:0]   settings_byte;
  logic         settings_close_good;

  config_decoder u_config (
    .clk                 (clk_core),
    .reset               (core_reset),
    .test_enable         (test_enable),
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

  // settings and frame contexts
  logic [1:0]   fit_tag;
  logic [9:0]   fit_width;
  logic [8:0]   fit_height;
  logic [17:0]  fit_blink_threshold;
  logic [15:0]  fit_min_points;
  logic [15:0]  fit_min_rows;
  logic [31:0]  fit_pivot_floor;
  logic [383:0] fit_coefficients;
  logic [15:0]  fit_frame_number;
  logic         fit_weights_invalid;
  logic         fit_settings_stale;

  settings_regs u_settings (
    .clk                (clk_core),
    .reset              (core_reset),
    .test_enable        (test_enable),
    .settings_write     (settings_write),
    .settings_index     (settings_index),
    .settings_byte      (settings_byte),
    .settings_close_good(settings_close_good),
    .weights_valid      (weights_valid),
    .frame_start_event  (frame_start_event),
    .current_x0         (current_x0),
    .current_y0         (current_y0),
    .current_width      (current_width),
    .current_height     (current_height),
    .current_tag        (current_tag),
    .fit_tag            (fit_tag),
    .fit_width          (fit_width),
    .fit_height         (fit_height),
    .fit_blink_threshold(fit_blink_threshold),
    .fit_min_points     (fit_min_points),
    .fit_min_rows       (fit_min_rows),
    .fit_pivot_floor    (fit_pivot_floor),
    .fit_coefficients   (fit_coefficients),
    .fit_frame_number   (fit_frame_number),
    .fit_weights_invalid(fit_weights_invalid),
    .fit_settings_stale (fit_settings_stale)
  );

  // network
  logic         logit_row_valid;
  logic [7:0]   logit_row_index;
  logic         logit_row_last;
  logic [9:0]   logit_row_width;
  logic [8:0]   logit_row_height;
  logic [1:0]   logit_row_tag;
  logic         logit_row_weights_changed;
  logic         logit_row_consumed;
  logic         logit_cut_valid;
  logic [1:0]   logit_cut_tag;
  logic         logit_cut_aborted;
  logic         logit_cut_weights_changed;
  logic         logit_read_request;
  logic [4:0]   logit_read_address;
  logic         logit_read_grant;
  logic         logit_read_data_valid;
  logic [511:0] logit_read_data;
  logic         overrun_event;

  cnn_engine u_cnn (
    .clk                      (clk_core),
    .reset                    (core_reset),
    .test_enable              (test_enable),
    .window_valid             (window_valid),
    .window_pixel             (window_pixel),
    .window_x                 (window_x),
    .window_y                 (window_y),
    .frame_begin              (frame_begin),
    .frame_tag                (frame_tag),
    .frame_width              (frame_width),
    .frame_height             (frame_height),
    .frame_cut                (frame_cut),
    .frame_cut_aborted        (frame_cut_aborted),
    .weight_write_request     (weight_write_request),
    .weight_write_address     (weight_write_address),
    .weight_write_data        (weight_write_data),
    .weight_write_ack         (weight_write_ack),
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
    .logit_cut_weights_changed(logit_cut_weights_changed),
    .logit_read_request       (logit_read_request),
    .logit_read_address       (logit_read_address),
    .logit_read_grant         (logit_read_grant),
    .logit_read_data_valid    (logit_read_data_valid),
    .logit_read_data          (logit_read_data),
    .overrun_event            (overrun_event)
  );

  // statistics
  logic          sums_valid;
  logic          sums_taken;
  logic [1:0]    sums_tag;
  logic [3:0]    sums_flags;
  logic [17:0]   pupil_count;
  logic [17:0]   boundary_count;
  logic [8:0]    boundary_rows;
  logic [8:0]    reference_x;
  logic [8:0]    reference_y;
  logic [839:0]  pupil_sums;
  logic [17:0]   iris_count;
  logic [26:0]   iris_sum_x;
  logic [26:0]   iris_sum_y;
  logic [35:0]   iris_sum_xx;
  logic [35:0]   iris_sum_xy;
  logic [35:0]   iris_sum_yy;
  logic [7:0]    glint_used;
  logic [143:0]  glint_count;
  logic [215:0]  glint_sum_x;
  logic [215:0]  glint_sum_y;
  logic [7:0]    glint_overflow;

  stats_unit u_stats (
    .clk                      (clk_core),
    .reset                    (core_reset),
    .test_enable              (test_enable),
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
    .logit_cut_weights_changed(logit_cut_weights_changed),
    .logit_read_request       (logit_read_request),
    .logit_read_address       (logit_read_address),
    .logit_read_grant         (logit_read_grant),
    .logit_read_data_valid    (logit_read_data_valid),
    .logit_read_data          (logit_read_data),
    .sums_valid               (sums_valid),
    .sums_taken               (sums_taken),
    .sums_tag                 (sums_tag),
    .sums_flags               (sums_flags),
    .pupil_count              (pupil_count),
    .boundary_count           (boundary_count),
    .boundary_rows            (boundary_rows),
    .reference_x              (reference_x),
    .reference_y              (reference_y),
    .pupil_sums               (pupil_sums),
    .iris_count               (iris_count),
    .iris_sum_x               (iris_sum_x),
    .iris_sum_y               (iris_sum_y),
    .iris_sum_xx              (iris_sum_xx),
    .iris_sum_xy              (iris_sum_xy),
    .iris_sum_yy              (iris_sum_yy),
    .glint_used               (glint_used),
    .glint_count              (glint_count),
    .glint_sum_x              (glint_sum_x),
    .glint_sum_y              (glint_sum_y),
    .glint_overflow           (glint_overflow)
  );

  // fit
  logic         result_valid;
  logic [383:0] result_words;

  fit_solver u_fit (
    .clk                (clk_core),
    .reset              (core_reset),
    .test_enable        (test_enable),
    .sums_valid         (sums_valid),
    .sums_taken         (sums_taken),
    .sums_tag           (sums_tag),
    .sums_flags         (sums_flags),
    .pupil_count        (pupil_count),
    .boundary_count     (boundary_count),
    .boundary_rows      (boundary_rows),
    .reference_x        (reference_x),
    .reference_y        (reference_y),
    .pupil_sums         (pupil_sums),
    .iris_count         (iris_count),
    .iris_sum_x         (iris_sum_x),
    .iris_sum_y         (iris_sum_y),
    .iris_sum_xx        (iris_sum_xx),
    .iris_sum_xy        (iris_sum_xy),
    .iris_sum_yy        (iris_sum_yy),
    .glint_used         (glint_used),
    .glint_count        (glint_count),
    .glint_sum_x        (glint_sum_x),
    .glint_sum_y        (glint_sum_y),
    .glint_overflow     (glint_overflow),
    .fit_tag            (fit_tag),
    .fit_width          (fit_width),
    .fit_height         (fit_height),
    .fit_blink_threshold(fit_blink_threshold),
    .fit_min_points     (fit_min_points),
    .fit_min_rows       (fit_min_rows),
    .fit_pivot_floor    (fit_pivot_floor),
    .fit_coefficients   (fit_coefficients),
    .fit_frame_number   (fit_frame_number),
    .fit_weights_invalid(fit_weights_invalid),
    .fit_settings_stale (fit_settings_stale),
    .result_valid       (result_valid),
    .result_words       (result_words)
  );

  // gaze stream
  logic input_overflow_event;

  assign input_overflow_event = fifo_overflow_event | overrun_event;

  gaze_packet u_packet (
    .clk                 (clk_core),
    .reset               (core_reset),
    .result_valid        (result_valid),
    .result_words        (result_words),
    .input_overflow_event(input_overflow_event),
    .gaze_tvalid         (gaze_tvalid),
    .gaze_tready         (gaze_tready),
    .gaze_tdata          (gaze_tdata),
    .gaze_tlast          (gaze_tlast)
  );

endmodule
