module stats_unit (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  input  logic         logit_row_valid,
  input  logic [7:0]   logit_row_index,
  input  logic         logit_row_last,
  input  logic [9:0]   logit_row_width,
  input  logic [8:0]   logit_row_height,
  input  logic [1:0]   logit_row_tag,
  input  logic         logit_row_weights_changed,
  output logic         logit_row_consumed,
  input  logic         logit_cut_valid,
  input  logic [1:0]   logit_cut_tag,
  input  logic         logit_cut_aborted,
  input  logic         logit_cut_weights_changed,
  output logic         logit_read_request,
  output logic [4:0]   logit_read_address,
  input  logic         logit_read_grant,
  input  logic         logit_read_data_valid,
  input  logic [511:0] logit_read_data,

  output logic         sums_valid,
  input  logic         sums_taken,
  output logic [1:0]   sums_tag,
  output logic [3:0]   sums_flags,
  output logic [17:0]  pupil_count,
  output logic [17:0]  boundary_count,
  output logic [8:0]   boundary_rows,
  output logic [8:0]   reference_x,
  output logic [8:0]   reference_y,
  output logic [839:0] pupil_sums,
  output logic [17:0]  iris_count,
  output logic [26:0]  iris_sum_x,
  output logic [26:0]  iris_sum_y,
  output logic [35:0]  iris_sum_xx,
  output logic [35:0]  iris_sum_xy,
  output logic [35:0]  iris_sum_yy,
  output logic [7:0]   glint_used,
  output logic [143:0] glint_count,
  output logic [215:0] glint_sum_x,
  output logic [215:0] glint_sum_y,
  output logic [7:0]   glint_overflow
);

  // argmax
  logic       handover_done;
  logic       label_valid;
  logic [1:0] label_class;
  logic [8:0] label_x;
  logic [8:0] label_y;
  logic       label_first;
  logic [9:0] frame_width;
  logic       end_valid;
  logic       end_cut;
  logic [1:0] end_tag;
  logic       end_weights_changed;
  logic       end_aborted;

  argmax_unit u_argmax (
    .clk                (clk),
    .reset              (reset),
    .test_enable        (test_enable),
    .row_valid          (logit_row_valid),
    .row_index          (logit_row_index),
    .row_last           (logit_row_last),
    .row_width          (logit_row_width),
    .row_height         (logit_row_height),
    .row_tag            (logit_row_tag),
    .row_weights_changed(logit_row_weights_changed),
    .row_consumed       (logit_row_consumed),
    .cut_valid          (logit_cut_valid),
    .cut_tag            (logit_cut_tag),
    .cut_aborted        (logit_cut_aborted),
    .cut_weights_changed(logit_cut_weights_changed),
    .read_request       (logit_read_request),
    .read_address       (logit_read_address),
    .read_grant         (logit_read_grant),
    .read_data_valid    (logit_read_data_valid),
    .read_data          (logit_read_data),
    .handover_done      (handover_done),
    .label_valid        (label_valid),
    .label_class        (label_class),
    .label_x            (label_x),
    .label_y            (label_y),
    .label_first        (label_first),
    .frame_width        (frame_width),
    .end_valid          (end_valid),
    .end_cut            (end_cut),
    .end_tag            (end_tag),
    .end_weights_changed(end_weights_changed),
    .end_aborted        (end_aborted)
  );

  // accumulators clear as a frame's first label leaves the argmax, and at a cut
  logic clear;
  logic cut_clear;

  assign clear = (label_valid & label_first) | cut_clear;

  // label rows and boundary
  logic [1:0] row_center;
  logic [1:0] row_right;
  logic [1:0] row_right2;
  logic       above_pupil;

  label_rows u_rows (
    .clk        (clk),
    .reset      (reset),
    .test_enable(test_enable),
    .label_valid(label_valid),
    .label_class(label_class),
    .frame_units(frame_width[9:4]),
    .row_center (row_center),
    .row_right  (row_right),
    .row_right2 (row_right2),
    .above_pupil(above_pupil)
  );

  logic       point_valid;
  logic       boundary_point;
  logic       point_pupil;
  logic [8:0] point_x;
  logic [8:0] point_y;
  logic       point_row_end;
  logic       feed_valid;
  logic [1:0] feed_class;
  logic [8:0] feed_x;
  logic [8:0] feed_y;
  logic       boundary_busy;

  boundary_unit u_boundary (
    .clk           (clk),
    .reset         (reset),
    .clear         (clear),
    .label_valid   (label_valid),
    .label_class   (label_class),
    .label_x       (label_x),
    .label_y       (label_y),
    .label_end     (end_valid),
    .frame_width   (frame_width),
    .row_center    (row_center),
    .row_right     (row_right),
    .row_right2    (row_right2),
    .above_pupil   (above_pupil),
    .point_valid   (point_valid),
    .boundary_point(boundary_point),
    .point_pupil   (point_pupil),
    .point_x       (point_x),
    .point_y       (point_y),
    .point_row_end (point_row_end),
    .feed_valid    (feed_valid),
    .feed_class    (feed_class),
    .feed_x        (feed_x),
    .feed_y        (feed_y),
    .busy          (boundary_busy)
  );

  // accumulators
  logic pupil_busy;
  logic iris_busy;
  logic glint_busy;
  logic glint_overflow_flag;

  pupil_sums u_pupil (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (test_enable),
    .clear         (clear),
    .point_valid   (point_valid),
    .boundary_point(boundary_point),
    .point_pupil   (point_pupil),
    .point_x       (point_x),
    .point_y       (point_y),
    .point_row_end (point_row_end),
    .pupil_count   (pupil_count),
    .boundary_count(boundary_count),
    .boundary_rows (boundary_rows),
    .reference_x   (reference_x),
    .reference_y   (reference_y),
    .sums          (pupil_sums),
    .busy          (pupil_busy)
  );

  iris_moments u_iris (
    .clk        (clk),
    .reset      (reset),
    .test_enable(test_enable),
    .clear      (clear),
    .feed_valid (feed_valid),
    .feed_class (feed_class),
    .feed_x     (feed_x),
    .feed_y     (feed_y),
    .iris_count (iris_count),
    .iris_sum_x (iris_sum_x),
    .iris_sum_y (iris_sum_y),
    .iris_sum_xx(iris_sum_xx),
    .iris_sum_xy(iris_sum_xy),
    .iris_sum_yy(iris_sum_yy),
    .busy       (iris_busy)
  );

  glint_slots u_glint (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (test_enable),
    .clear         (clear),
    .feed_valid    (feed_valid),
    .feed_class    (feed_class),
    .feed_x        (feed_x),
    .feed_y        (feed_y),
    .glint_used    (glint_used),
    .glint_count   (glint_count),
    .glint_sum_x   (glint_sum_x),
    .glint_sum_y   (glint_sum_y),
    .glint_overflow(glint_overflow),
    .overflow_flag (glint_overflow_flag),
    .busy          (glint_busy)
  );

  // hand-over
  typedef enum logic [2:0] {
    HANDOVER_IDLE,
    HANDOVER_DRAIN,
    HANDOVER_CLEAR,
    HANDOVER_OFFER,
    HANDOVER_WAIT
  } handover_state_t;

  handover_state_t handover_state;
  logic [1:0]      settle;
  logic            pending_cut;
  logic [1:0]      pending_tag;
  logic            pending_changed;
  logic            pending_aborted;
  logic            accumulators_busy;

  assign accumulators_busy = boundary_busy | pupil_busy | iris_busy | glint_busy;
  assign cut_clear = (handover_state == HANDOVER_CLEAR);

  always_ff @(posedge clk) begin
    if (reset) begin
      handover_state <= HANDOVER_IDLE;
      settle <= '0;
      pending_cut <= 1'b0;
      pending_tag <= '0;
      pending_changed <= 1'b0;
      pending_aborted <= 1'b0;
      handover_done <= 1'b0;
      sums_valid <= 1'b0;
      sums_tag <= '0;
      sums_flags <= '0;
    end else begin
      handover_done <= 1'b0;
      sums_valid <= 1'b0;
      case (handover_state)
        HANDOVER_IDLE: begin
          if (end_valid) begin
            pending_cut <= end_cut;
            pending_tag <= end_tag;
            pending_changed <= end_weights_changed;
            pending_aborted <= end_aborted;
            settle <= 2'd3;
            handover_state <= HANDOVER_DRAIN;
          end
        end
        HANDOVER_DRAIN: begin
          if (settle != 2'd0) begin
            settle <= settle - 2'd1;
          end else if (!accumulators_busy && pending_cut) begin
            handover_state <= HANDOVER_CLEAR;
          end else if (!accumulators_busy) begin
            handover_state <= HANDOVER_OFFER;
          end
        end
        HANDOVER_CLEAR: begin
          handover_state <= HANDOVER_OFFER;
        end
        HANDOVER_OFFER: begin
          sums_valid <= 1'b1;
          sums_tag <= pending_tag;
          sums_flags <= {glint_overflow_flag, pending_changed, pending_aborted,
                         pending_cut & ~pending_aborted};
          handover_state <= HANDOVER_WAIT;
        end
        default: begin
          // the offer stays until the solver is free and has copied the sums
          if (sums_taken) begin
            handover_done <= 1'b1;
            handover_state <= HANDOVER_IDLE;
          end else begin
            sums_valid <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(end_valid && handover_state != HANDOVER_IDLE))
        else $error("frame end while the previous hand-over is open");
      assert (!(sums_taken && handover_state != HANDOVER_WAIT))
        else $error("sums taken without an offer");
    end
  end

endmodule
