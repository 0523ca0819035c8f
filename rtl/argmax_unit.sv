module argmax_unit (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  input  logic         row_valid,
  input  logic [7:0]   row_index,
  input  logic         row_last,
  input  logic [9:0]   row_width,
  input  logic [8:0]   row_height,
  input  logic [1:0]   row_tag,
  input  logic         row_weights_changed,
  output logic         row_consumed,
  input  logic         cut_valid,
  input  logic [1:0]   cut_tag,
  input  logic         cut_aborted,
  input  logic         cut_weights_changed,

  output logic         read_request,
  output logic [4:0]   read_address,
  input  logic         read_grant,
  input  logic         read_data_valid,
  input  logic [511:0] read_data,

  input  logic         handover_done,

  output logic         label_valid,
  output logic [1:0]   label_class,
  output logic [8:0]   label_x,
  output logic [8:0]   label_y,
  output logic         label_first,
  output logic [9:0]   frame_width,
  output logic         end_valid,
  output logic         end_cut,
  output logic [1:0]   end_tag,
  output logic         end_weights_changed,
  output logic         end_aborted
);

  localparam int QUEUE_DEPTH = 4;
  localparam int POSITIONS = 16;

  typedef struct packed {
    logic       cut;
    logic       last;
    logic [7:0] index;
    logic [5:0] width;
    logic [1:0] tag;
    logic       changed;
    logic       aborted;
  } event_t;

  // one logit position after vertical summing: four 9-bit sums, class 0 low
  typedef logic [35:0] position_t;

  typedef struct packed {
    logic [8:0] y;
    logic [5:0] width;
    logic       first;
    logic       flush;
    logic       cut;
    logic [1:0] tag;
    logic       changed;
    logic       aborted;
  } word_tag_t;

  // event queue
  event_t     queue [QUEUE_DEPTH];
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic [2:0] queue_count;
  logic       queue_pop;
  event_t     row_event;
  event_t     cut_event;
  event_t     head_event;

  always_comb begin
    row_event = '0;
    row_event.last = row_last;
    row_event.index = row_index;
    row_event.width = row_width[9:4];
    row_event.tag = row_tag;
    row_event.changed = row_weights_changed;
    cut_event = '0;
    cut_event.cut = 1'b1;
    cut_event.tag = cut_tag;
    cut_event.changed = cut_weights_changed;
    cut_event.aborted = cut_aborted;
    head_event = queue[queue_read];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int k = 0; k < QUEUE_DEPTH; k++) begin
        queue[k] <= '0;
      end
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (row_valid) begin
        queue[queue_write] <= row_event;
      end
      if (cut_valid) begin
        queue[queue_write + 2'(row_valid)] <= cut_event;
      end
      queue_write <= queue_write + 2'(row_valid) + 2'(cut_valid);
      queue_read <= queue_read + 2'(queue_pop);
      queue_count <= queue_count + 3'(row_valid) + 3'(cut_valid) - 3'(queue_pop);
    end
  end

  // fetch: expand events into window rows and rows into logit words
  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_ROWS,
    FETCH_CUT
  } fetch_state_t;

  fetch_state_t fetch_state;
  logic [7:0]   event_index;
  logic         event_last;
  logic [1:0]   job_step;
  logic [3:0]   word_index;
  logic [1:0]   reads_issued;
  logic [1:0]   reads_returned;
  logic         holding;
  logic [5:0]   frame_units;
  logic [1:0]   frame_tag;
  logic         frame_changed;
  logic         frame_aborted;

  logic       job_top;
  logic       job_bottom;
  logic       job_two_rows;
  logic       job_release;
  logic       job_flush;
  logic [8:0] job_y;
  logic       job_final;
  logic [3:0] words_per_row;
  logic       last_word;
  logic [1:0] reads_needed;
  logic       word_done;

  logic               fill_full;
  logic               fill_half;
  logic               fill_zero;
  logic               fill_write;
  word_tag_t          fill_tag;
  word_tag_t          fill_tag_next;
  position_t          fill_position [POSITIONS];

  logic               shift_load;
  logic               shift_advance;
  logic [4:0]         shift_count;
  word_tag_t          shift_tag;
  position_t          shift_position [POSITIONS];

  // rows of the current window row job: step 0 is row 0 or 2i-1, step 1 row 2i,
  // step 2 row H-1 and step 3 the flush row below the window
  always_comb begin
    job_two_rows = 1'b0;
    job_release = 1'b0;
    job_flush = 1'b0;
    job_top = event_index[0];
    job_bottom = event_index[0];
    job_final = 1'b0;
    job_y = {event_index, 1'b0};
    case (job_step)
      2'd0: begin
        if (event_index != 8'd0) begin
          job_two_rows = 1'b1;
          job_release = 1'b1;
          job_top = ~event_index[0];
          job_y = {event_index, 1'b0} - 9'd1;
        end
        job_final = (event_index == 8'd0);
      end
      2'd1: begin
        job_final = ~event_last;
      end
      2'd2: begin
        job_release = 1'b1;
        job_y = {event_index, 1'b1};
      end
      default: begin
        job_flush = 1'b1;
        job_y = {event_index, 1'b0} + 9'd2;
        job_final = 1'b1;
      end
    endcase
  end

  assign words_per_row = 4'((frame_units + 6'd1) >> 1) - 4'd1;
  assign last_word = (word_index == words_per_row);
  assign reads_needed = job_two_rows ? 2'd2 : 2'd1;
  assign read_request = (fetch_state == FETCH_ROWS) && !job_flush && !fill_full &&
                        (reads_issued != reads_needed);
  assign read_address = {(reads_issued == 2'd0) ? job_top : job_bottom, word_index};

  always_comb begin
    fill_zero = 1'b0;
    word_done = 1'b0;
    if (fetch_state == FETCH_ROWS && !fill_full) begin
      if (job_flush) begin
        fill_zero = 1'b1;
        word_done = 1'b1;
      end else if (read_data_valid && reads_returned + 2'd1 == reads_needed) begin
        word_done = 1'b1;
      end
    end
    if (fetch_state == FETCH_CUT && !fill_full) begin
      fill_zero = 1'b1;
    end
  end

  assign queue_pop = (fetch_state == FETCH_IDLE) && (queue_count != 3'd0);

  always_comb begin
    fill_tag_next = '0;
    fill_tag_next.width = frame_units;
    fill_tag_next.tag = frame_tag;
    fill_tag_next.changed = frame_changed;
    if (fetch_state == FETCH_CUT) begin
      fill_tag_next.cut = 1'b1;
      fill_tag_next.aborted = frame_aborted;
    end else begin
      fill_tag_next.y = job_y;
      fill_tag_next.first = (job_y == 9'd0) && (word_index == 4'd0);
      fill_tag_next.flush = job_flush;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_state <= FETCH_IDLE;
      event_index <= '0;
      event_last <= 1'b0;
      job_step <= '0;
      word_index <= '0;
      reads_issued <= '0;
      reads_returned <= '0;
      holding <= 1'b0;
      frame_units <= '0;
      frame_tag <= '0;
      frame_changed <= 1'b0;
      frame_aborted <= 1'b0;
      row_consumed <= 1'b0;
    end else begin
      row_consumed <= 1'b0;

      case (fetch_state)
        FETCH_IDLE: begin
          if (queue_count != 3'd0) begin
            if (head_event.cut) begin
              row_consumed <= holding;
              holding <= 1'b0;
              frame_tag <= head_event.tag;
              frame_changed <= frame_changed | head_event.changed;
              frame_aborted <= head_event.aborted;
              fetch_state <= FETCH_CUT;
            end else begin
              event_index <= head_event.index;
              event_last <= head_event.last;
              job_step <= '0;
              word_index <= '0;
              holding <= 1'b1;
              fetch_state <= FETCH_ROWS;
              if (head_event.index == 8'd0) begin
                frame_units <= head_event.width;
                frame_tag <= head_event.tag;
                frame_changed <= head_event.changed;
              end else begin
                frame_changed <= frame_changed | head_event.changed;
              end
            end
          end
        end

        FETCH_ROWS: begin
          if (read_request && read_grant) begin
            reads_issued <= reads_issued + 2'd1;
          end
          if (read_data_valid) begin
            reads_returned <= reads_returned + 2'd1;
          end
          if (word_done) begin
            reads_issued <= '0;
            reads_returned <= '0;
            if (last_word) begin
              word_index <= '0;
              job_step <= job_step + 2'd1;
              if (job_release) begin
                row_consumed <= 1'b1;
              end
              if (job_step == 2'd2) begin
                holding <= 1'b0;
              end
              if (job_final) begin
                fetch_state <= FETCH_IDLE;
              end
              if (job_flush) begin
                frame_changed <= 1'b0;
              end
            end else begin
              word_index <= word_index + 4'd1;
            end
          end
        end

        default: begin
          // the cut word waits for a free buffer, then ends the frame
          if (!fill_full) begin
            frame_changed <= 1'b0;
            frame_aborted <= 1'b0;
            fetch_state <= FETCH_IDLE;
          end
        end
      endcase
    end
  end

  // word buffer: the top row's word, then the bottom row's word added to it
  logic fill_clk;

  assign fill_write = fill_zero | (fetch_state == FETCH_ROWS && !fill_full && read_data_valid);

  clock_gate u_fill_gate (
    .clk        (clk),
    .enable     (fill_write),
    .reset      (reset),
    .test_enable(test_enable),
    .gated_clk  (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    if (reset || fill_zero) begin
      for (int p = 0; p < POSITIONS; p++) begin
        fill_position[p] <= '0;
      end
    end else begin
      for (int p = 0; p < POSITIONS; p++) begin
        for (int k = 0; k < 4; k++) begin
          if (reads_returned == 2'd0) begin
            fill_position[p][9*k +: 9] <= 9'(signed'(read_data[32*p + 8*k +: 8]));
          end else begin
            fill_position[p][9*k +: 9] <= fill_position[p][9*k +: 9] +
                                        9'(signed'(read_data[32*p + 8*k +: 8]));
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_full <= 1'b0;
      fill_half <= 1'b0;
      fill_tag <= '0;
    end else begin
      if (word_done || (fill_zero && fetch_state == FETCH_CUT)) begin
        fill_full <= 1'b1;
        fill_half <= last_word & frame_units[0];
        fill_tag <= fill_tag_next;
      end else if (shift_load) begin
        fill_full <= 1'b0;
      end
    end
  end

  // emission: two labels per logit position, the odd one from this position and the next
  logic            end_outstanding;
  logic [8:0]      emit_x;
  logic [8:0]      emit_y;
  logic [5:0]      emit_units;
  logic            emit_flush;
  logic [1:0]      emit_tag;
  logic            emit_changed;
  position_t       previous;
  logic            even;
  logic            row_start;
  logic            last_label;
  logic            fire_label;
  logic            fire_cut;
  logic            shift_empty_next;
  position_t       operand_a;
  position_t       operand_b;

  assign even = ~emit_x[0];
  assign row_start = (emit_x == 9'd0);
  assign last_label = (emit_x == 9'({emit_units, 4'd0} - 10'd1));
  assign fire_label = !end_outstanding && ((shift_count != 5'd0) || (!even && last_label));
  assign fire_cut = !end_outstanding && shift_tag.cut && row_start;
  assign shift_advance = fire_label && even;
  assign shift_empty_next = ((shift_count == 5'd0) && !shift_tag.cut) || (shift_advance && shift_count == 5'd1) ||
                         fire_cut;
  assign shift_load = fill_full && shift_empty_next;

  assign operand_a = even ? shift_position[0] : previous;
  assign operand_b = (!even && last_label) ? previous : shift_position[0];

  logic shift_clk;

  clock_gate u_shift_gate (
    .clk        (clk),
    .enable     (shift_load | shift_advance),
    .reset      (reset),
    .test_enable(test_enable),
    .gated_clk  (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    if (reset) begin
      for (int p = 0; p < POSITIONS; p++) begin
        shift_position[p] <= '0;
      end
    end else if (shift_load) begin
      for (int p = 0; p < POSITIONS; p++) begin
        shift_position[p] <= fill_position[p];
      end
    end else begin
      for (int p = 0; p < POSITIONS - 1; p++) begin
        shift_position[p] <= shift_position[p+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      shift_count <= '0;
      shift_tag <= '0;
      end_outstanding <= 1'b0;
      emit_x <= '0;
      emit_y <= '0;
      emit_units <= '0;
      emit_flush <= 1'b0;
      emit_tag <= '0;
      emit_changed <= 1'b0;
      previous <= '0;
    end else begin
      if (shift_load) begin
        shift_count <= fill_tag.cut ? 5'd0 : (fill_half ? 5'd8 : 5'd16);
        shift_tag <= fill_tag;
      end else if (fire_cut) begin
        shift_tag.cut <= 1'b0;
      end else if (shift_advance) begin
        shift_count <= shift_count - 5'd1;
      end

      if (fire_label) begin
        if (row_start) begin
          emit_y <= shift_tag.y;
          emit_units <= shift_tag.width;
          emit_flush <= shift_tag.flush;
          emit_tag <= shift_tag.tag;
          emit_changed <= shift_tag.changed;
        end
        if (even) begin
          previous <= shift_position[0];
        end
        emit_x <= last_label ? 9'd0 : emit_x + 9'd1;
      end

      if (handover_done) begin
        end_outstanding <= 1'b0;
      end
      if ((fire_label && last_label && emit_flush) || fire_cut) begin
        end_outstanding <= 1'b1;
      end
    end
  end

  // sum stage
  logic              summed_label;
  logic              summed_first;
  logic              summed_end;
  logic              summed_cut;
  logic [8:0]        summed_x;
  logic [8:0]        summed_y;
  logic [1:0]        summed_tag;
  logic              summed_changed;
  logic              summed_aborted;
  logic [5:0]        summed_units;
  logic signed [9:0] summed_value [4];

  always_ff @(posedge clk) begin
    if (reset) begin
      summed_label <= 1'b0;
      summed_first <= 1'b0;
      summed_end <= 1'b0;
      summed_cut <= 1'b0;
      summed_x <= '0;
      summed_y <= '0;
      summed_tag <= '0;
      summed_changed <= 1'b0;
      summed_aborted <= 1'b0;
      summed_units <= '0;
      for (int k = 0; k < 4; k++) begin
        summed_value[k] <= '0;
      end
    end else begin
      summed_label <= fire_label;
      summed_first <= fire_label && row_start && shift_tag.first;
      summed_end <= (fire_label && last_label && emit_flush) || fire_cut;
      summed_cut <= fire_cut;
      summed_x <= emit_x;
      summed_y <= row_start ? shift_tag.y : emit_y;
      summed_tag <= fire_cut ? shift_tag.tag : emit_tag;
      summed_changed <= fire_cut ? shift_tag.changed : emit_changed;
      summed_aborted <= fire_cut && shift_tag.aborted;
      summed_units <= row_start ? shift_tag.width : emit_units;
      for (int k = 0; k < 4; k++) begin
        summed_value[k] <= 10'(signed'(operand_a[9*k +: 9])) + 10'(signed'(operand_b[9*k +: 9]));
      end
    end
  end

  // compare stage, lowest class wins a tie
  logic at_least_01;
  logic at_least_02;
  logic at_least_03;
  logic at_least_12;
  logic at_least_13;
  logic at_least_23;
  logic win_0;
  logic win_1;
  logic win_2;

  assign at_least_01 = summed_value[0] >= summed_value[1];
  assign at_least_02 = summed_value[0] >= summed_value[2];
  assign at_least_03 = summed_value[0] >= summed_value[3];
  assign at_least_12 = summed_value[1] >= summed_value[2];
  assign at_least_13 = summed_value[1] >= summed_value[3];
  assign at_least_23 = summed_value[2] >= summed_value[3];
  assign win_0 = at_least_01 & at_least_02 & at_least_03;
  assign win_1 = ~at_least_01 & at_least_12 & at_least_13;
  assign win_2 = ~at_least_02 & ~at_least_12 & at_least_23;

  always_ff @(posedge clk) begin
    if (reset) begin
      label_valid <= 1'b0;
      label_class <= '0;
      label_x <= '0;
      label_y <= '0;
      label_first <= 1'b0;
      frame_width <= '0;
      end_valid <= 1'b0;
      end_cut <= 1'b0;
      end_tag <= '0;
      end_weights_changed <= 1'b0;
      end_aborted <= 1'b0;
    end else begin
      label_valid <= summed_label;
      label_class <= win_0 ? 2'd0 : (win_1 ? 2'd1 : (win_2 ? 2'd2 : 2'd3));
      label_x <= summed_x;
      label_y <= summed_y;
      label_first <= summed_first;
      if (summed_first) begin
        frame_width <= {summed_units, 4'd0};
      end
      end_valid <= summed_end;
      end_cut <= summed_cut;
      end_tag <= summed_tag;
      end_weights_changed <= summed_changed;
      end_aborted <= summed_aborted;
    end
  end

  // protocol checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (queue_count + 3'(row_valid) + 3'(cut_valid) <= 3'(QUEUE_DEPTH))
        else $error("argmax event queue overflow");
      assert (!(row_valid && row_last) || ({row_index, 1'b0} + 9'd2 == row_height))
        else $error("last logit row does not match the window height");
      assert (!(row_valid && row_index == 8'd0) || (row_width[3:0] == 4'd0))
        else $error("window width is not a multiple of 16");
    end
  end

endmodule
