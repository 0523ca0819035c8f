module frame_parser (
  input  logic        clk,
  input  logic        reset,
  input  logic        fifo_valid,
  input  logic [13:0] fifo_word,
  output logic        fifo_pop,
  input  logic        pixel_reset_event,
  output logic        config_valid,
  output logic [9:0]  config_word,
  output logic        config_cut,
  output logic        frame_start_event,
  input  logic [9:0]  current_x0,
  input  logic [8:0]  current_y0,
  input  logic [9:0]  current_width,
  input  logic [8:0]  current_height,
  input  logic [1:0]  current_tag,
  output logic        window_valid,
  output logic [9:0]  window_pixel,
  output logic [8:0]  window_x,
  output logic [8:0]  window_y,
  output logic        frame_begin,
  output logic [1:0]  frame_tag,
  output logic [9:0]  frame_width,
  output logic [8:0]  frame_height,
  output logic        frame_cut,
  output logic        frame_cut_aborted
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_BLANK,
    STATE_FRAME
  } state_t;

  // a frame start word is held for four cycles: cut the old frame and fill the
  // context, wait for current_*, announce the frame, then crop its pixel
  typedef enum logic [1:0] {
    START_ANNOUNCE,
    START_FILL,
    START_BEGIN,
    START_PIXEL
  } start_phase_t;

  state_t       state;
  start_phase_t start_phase;
  logic         word_valid;
  logic [13:0]  word;
  logic         abort_pending;
  logic [9:0]   line;
  logic [10:0]  pixel;
  logic         complete;
  logic [9:0]   x_last;
  logic [8:0]   y_last;

  // input register
  logic word_frame_start;
  logic word_frame_end;
  logic word_line_start;
  logic start_busy;
  logic abort;
  logic abort_taken;
  logic consume;

  assign word_frame_start = word[13];
  assign word_frame_end = word[12];
  assign word_line_start = word[11];
  assign start_busy = word_valid & word_frame_start
                    & (start_phase == START_FILL || start_phase == START_BEGIN);
  assign abort = pixel_reset_event | abort_pending;
  assign abort_taken = abort & ~start_busy;
  assign consume = word_valid & (abort_taken | ~word_frame_start | start_phase == START_PIXEL);
  assign fifo_pop = fifo_valid & (~word_valid | consume);

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
      word <= '0;
    end else if (fifo_pop) begin
      word_valid <= 1'b1;
      word <= fifo_word;
    end else if (consume) begin
      word_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      abort_pending <= 1'b0;
    end else begin
      abort_pending <= abort & start_busy;
    end
  end

  // position of the word in its frame
  logic        new_line;
  logic [9:0]  line_next;
  logic [9:0]  word_line;
  logic [10:0] word_pixel;
  logic [10:0] pixel_next;

  assign new_line = word_line_start & ~word_frame_start;
  assign line_next = (line == 10'h3ff) ? line : line + 10'd1;
  assign word_line = new_line ? line_next : line;
  assign word_pixel = word_line_start ? 11'd0 : pixel;
  assign pixel_next = (word_pixel == 11'h7ff) ? word_pixel : word_pixel + 11'd1;

  // window tests
  logic       line_in_window;
  logic       word_in_x;
  logic       word_in_y;
  logic       word_in_window;
  logic       word_last;
  logic       line_short;
  logic [8:0] offset_x;
  logic [8:0] offset_y;

  assign line_in_window = (line >= {1'b0, current_y0}) & (line <= {1'b0, y_last});
  assign line_short = line_in_window & (pixel <= {1'b0, x_last});
  assign word_in_x = (word_pixel >= {1'b0, current_x0}) & (word_pixel <= {1'b0, x_last});
  assign word_in_y = (word_line >= {1'b0, current_y0}) & (word_line <= {1'b0, y_last});
  assign word_in_window = word_in_x & word_in_y;
  assign word_last = (word_pixel == {1'b0, x_last}) & (word_line == {1'b0, y_last});
  assign offset_x = word_pixel[8:0] - current_x0[8:0];
  assign offset_y = word_line[8:0] - current_y0;

  // word handling
  logic in_frame;
  logic pixel_word;
  logic cut_at_line;
  logic take_pixel;
  logic complete_after;

  assign in_frame = state == STATE_FRAME;
  assign pixel_word = word_valid & ~abort_taken & in_frame & ~word_frame_start;
  assign cut_at_line = pixel_word & new_line & line_short & ~complete;
  assign take_pixel = (pixel_word & ~cut_at_line)
                    | (word_valid & ~abort_taken & word_frame_start & start_phase == START_PIXEL);
  assign complete_after = complete | (take_pixel & word_in_window & word_last);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      start_phase <= START_ANNOUNCE;
      line <= '0;
      pixel <= '0;
      complete <= 1'b0;
      x_last <= '0;
      y_last <= '0;
      frame_cut <= 1'b0;
      frame_cut_aborted <= 1'b0;
      config_cut <= 1'b0;
      frame_start_event <= 1'b0;
      frame_begin <= 1'b0;
      frame_tag <= '0;
      frame_width <= '0;
      frame_height <= '0;
      config_valid <= 1'b0;
      config_word <= '0;
    end else begin
      frame_cut <= 1'b0;
      frame_cut_aborted <= 1'b0;
      config_cut <= 1'b0;
      frame_start_event <= 1'b0;
      frame_begin <= 1'b0;
      config_valid <= 1'b0;

      if (take_pixel) begin
        line <= word_line;
        pixel <= pixel_next;
        complete <= complete_after;
      end

      if (abort_taken) begin
        // a pixel reset drops the word in hand and abandons an unfinished window
        frame_cut <= in_frame & ~complete;
        frame_cut_aborted <= in_frame & ~complete;
        config_cut <= 1'b1;
        state <= STATE_IDLE;
        start_phase <= START_ANNOUNCE;
      end else if (word_valid && word_frame_start) begin
        case (start_phase)
          START_ANNOUNCE: begin
            frame_cut <= in_frame & ~complete;
            config_cut <= 1'b1;
            frame_start_event <= 1'b1;
            start_phase <= START_FILL;
          end
          START_FILL: begin
            start_phase <= START_BEGIN;
          end
          START_BEGIN: begin
            frame_begin <= 1'b1;
            frame_tag <= current_tag;
            frame_width <= current_width;
            frame_height <= current_height;
            x_last <= current_x0 + current_width - 10'd1;
            y_last <= current_y0 + current_height - 9'd1;
            line <= '0;
            pixel <= '0;
            complete <= 1'b0;
            state <= STATE_FRAME;
            start_phase <= START_PIXEL;
          end
          default: begin
            start_phase <= START_ANNOUNCE;
            if (word_frame_end) begin
              frame_cut <= ~complete_after;
              config_cut <= 1'b1;
              state <= STATE_BLANK;
            end
          end
        endcase
      end else if (word_valid) begin
        case (state)
          STATE_FRAME: begin
            if (cut_at_line) begin
              frame_cut <= 1'b1;
              state <= STATE_IDLE;
            end else if (word_frame_end) begin
              frame_cut <= ~complete_after;
              config_cut <= 1'b1;
              state <= STATE_BLANK;
            end
          end
          STATE_BLANK: begin
            if (word_frame_end) begin
              config_cut <= 1'b1;
            end else if (!word_line_start && !word[10]) begin
              config_valid <= 1'b1;
              config_word <= word[9:0];
            end
          end
          default: begin
            if (word_frame_end) begin
              config_cut <= 1'b1;
              state <= STATE_BLANK;
            end
          end
        endcase
      end
    end
  end

  // window output
  always_ff @(posedge clk) begin
    if (reset) begin
      window_valid <= 1'b0;
      window_pixel <= '0;
      window_x <= '0;
      window_y <= '0;
    end else begin
      window_valid <= take_pixel & word_in_window & ~complete;
      window_pixel <= word[9:0];
      window_x <= offset_x;
      window_y <= offset_y;
    end
  end

endmodule
