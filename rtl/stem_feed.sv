module stem_feed
  import et_pkg::*, cnn_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        window_valid,
  input  logic [9:0]  window_pixel,
  input  logic [8:0]  window_x,
  input  logic [8:0]  window_y,

  // drop the columns behind the first keep_columns of those left after this
  // cycle's take (frame cut), or the newest frame's columns behind those of
  // the frames before it
  input  logic        truncate,
  input  logic        truncate_newest,
  input  logic [5:0]  keep_columns,

  // a stem pass takes its columns
  input  logic        consume,
  input  logic        consume_first,
  input  logic [2:0]  consume_positions,

  output logic [5:0]  column_count,
  output logic [511:0] stem_window,
  output logic        overrun_event,

  output logic        raw_enable,
  output logic        raw_write,
  output logic [7:0]  raw_address,
  output logic [63:0] raw_write_data,
  input  logic [63:0] raw_read_data
);

  localparam int COLUMNS = 32;
  localparam int PASS_COLUMNS = LANES / 4;
  localparam logic [23:0] PAD_COLUMN = 24'h808080;

  // pixel collection
  logic [9:0] gathered [3];
  logic [39:0] pending_pixels;
  logic [6:0]  pending_address;
  logic        pending_odd;
  logic        pending_top;
  logic        word_done;

  assign word_done = window_valid && (window_x[1:0] == 2'd3);

  always_ff @(posedge clk) begin
    if (reset) begin
      gathered[0] <= '0;
      gathered[1] <= '0;
      gathered[2] <= '0;
      pending_pixels <= '0;
      pending_address <= '0;
      pending_odd <= 1'b0;
      pending_top <= 1'b0;
    end else if (window_valid) begin
      if (window_x[1:0] != 2'd3) begin
        gathered[window_x[1:0]] <= window_pixel;
      end else begin
        pending_pixels <= {window_pixel, gathered[2], gathered[1], gathered[0]};
        pending_address <= window_x[8:2];
        pending_odd <= window_y[0];
        pending_top <= (window_y[8:1] == 8'd0);
      end
    end
  end

  // raw store sequence: even lines write at once; odd lines read the line
  // two above and the line above, then write over the line two above
  logic [2:0] step;

  always_ff @(posedge clk) begin
    if (reset || truncate || truncate_newest) begin
      step <= '0;
    end else if (word_done) begin
      step <= 3'd1;
    end else if (step != 3'd0) begin
      if (!pending_odd || (step == 3'd3)) begin
        step <= '0;
      end else begin
        step <= step + 3'd1;
      end
    end
  end

  logic [63:0] pending_word;

  assign pending_word = {6'd0, pending_pixels[39:30], 6'd0, pending_pixels[29:20],
                         6'd0, pending_pixels[19:10], 6'd0, pending_pixels[9:0]};

  always_comb begin
    raw_enable = 1'b0;
    raw_write = 1'b0;
    raw_address = {1'b0, pending_address};
    case (step)
      3'd1: begin
        raw_enable = 1'b1;
        raw_write = !pending_odd;
        raw_address = {pending_odd, pending_address};
      end
      3'd2: begin
        raw_enable = 1'b1;
      end
      3'd3: begin
        raw_enable = 1'b1;
        raw_write = 1'b1;
        raw_address = {1'b1, pending_address};
      end
      default: begin
      end
    endcase
  end

  assign raw_write_data = pending_word;

  // rows of the new group as stem inputs, (pixel >> 2) - 128
  logic [31:0] above_row;
  logic [31:0] middle_row;
  logic [31:0] lower_row;
  logic        group_ready;

  function automatic logic [31:0] stem_values(input logic [63:0] word);
    logic [31:0] values;
    for (int i = 0; i < 4; i++) begin
      values[8*i +: 8] = {~word[16*i+9], word[16*i+8 -: 7]};
    end
    return values;
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      above_row <= '0;
    end else if (step == 3'd2) begin
      above_row <= pending_top ? 32'h80808080 : stem_values(raw_read_data);
    end
  end

  assign middle_row = stem_values(raw_read_data);
  assign lower_row = stem_values(pending_word);
  assign group_ready = pending_odd && (step == 3'd3);

  // column queue
  logic [23:0] column [COLUMNS];
  logic [5:0]  count;
  logic [23:0] left_column;
  logic [15:0] lost_groups;
  logic [5:0]  taken;
  logic [5:0]  remaining;
  logic        push_real;
  logic        push_pad;
  logic        room;

  assign taken = consume ? {2'd0, consume_positions, 1'b0} : 6'd0;
  assign remaining = count - taken;
  assign room = remaining <= 6'(COLUMNS - 4);
  // the lost count covers a whole window (25,600 groups at 512 x 400), because
  // a stem that waits for its ring slot can lose many groups and the pads
  // must keep the rows aligned
  assign push_real = group_ready && room && (lost_groups == 16'd0);
  assign push_pad = !group_ready && room && (lost_groups != 16'd0);

  // columns of the frames before the newest, in the queue or still due as
  // pads, counted from the newest frame's first group on
  logic        first_group;
  logic        newest_started;
  logic [17:0] older;
  logic [17:0] older_left;
  logic [5:0]  newest_cut_count;
  logic [15:0] newest_cut_lost;

  assign first_group = group_ready && pending_top && (pending_address == 7'd0);
  assign older_left = (older > 18'(taken)) ? older - 18'(taken) : 18'd0;

  always_comb begin
    newest_cut_count = remaining;
    newest_cut_lost = lost_groups;
    if (newest_started) begin
      if (older_left >= 18'(remaining)) begin
        newest_cut_lost = 16'((older_left - 18'(remaining)) >> 2);
      end else begin
        newest_cut_count = older_left[5:0];
        newest_cut_lost = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      newest_started <= 1'b0;
      older <= '0;
    end else if (truncate || truncate_newest) begin
      newest_started <= 1'b0;
      older <= '0;
    end else if (first_group) begin
      newest_started <= 1'b1;
      older <= 18'(remaining) + {lost_groups, 2'd0};
    end else begin
      older <= older_left;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      overrun_event <= 1'b0;
      lost_groups <= '0;
    end else begin
      overrun_event <= group_ready && !push_real;
      if (truncate) begin
        lost_groups <= '0;
      end else if (truncate_newest) begin
        lost_groups <= newest_cut_lost;
      end else if (group_ready && !push_real) begin
        if (lost_groups != 16'hffff) begin
          lost_groups <= lost_groups + 16'd1;
        end
      end else if (push_pad) begin
        lost_groups <= lost_groups - 16'd1;
      end
    end
  end

  logic [23:0] shifted [COLUMNS];
  logic [23:0] group_column [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (push_pad) begin
        group_column[i] = PAD_COLUMN;
      end else begin
        group_column[i] = {lower_row[8*i +: 8], middle_row[8*i +: 8], above_row[8*i +: 8]};
      end
    end
    for (int i = 0; i < COLUMNS; i++) begin
      shifted[i] = column[i];
      for (int n = 1; n <= PASS_COLUMNS / 2; n++) begin
        if (consume && (consume_positions == 3'(n))) begin
          shifted[i] = (i + 2 * n < COLUMNS) ? column[(i + 2 * n) % COLUMNS] : column[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < COLUMNS; i++) begin
        column[i] <= '0;
      end
      count <= '0;
    end else begin
      for (int i = 0; i < COLUMNS; i++) begin
        if ((push_real || push_pad) && (6'(i) >= remaining) && (6'(i) < remaining + 6'd4)) begin
          column[i] <= group_column[i[1:0] - remaining[1:0]];
        end else begin
          column[i] <= shifted[i];
        end
      end
      // keep_columns already leaves out the columns that a pass takes in
      // this cycle, and the queue shifts by them as it does on any take
      if (truncate) begin
        count <= keep_columns;
      end else if (truncate_newest) begin
        count <= newest_cut_count;
      end else begin
        count <= remaining + ((push_real || push_pad) ? 6'd4 : 6'd0);
      end
    end
  end

  assign column_count = count;

  // column to the left of the next pass
  always_ff @(posedge clk) begin
    if (reset) begin
      left_column <= PAD_COLUMN;
    end else if (consume) begin
      left_column <= column[5'({consume_positions, 1'b0}) - 5'd1];
    end
  end

  // window bytes: slot s at byte 16 s, term 3 ky + kx from column 2 s + kx
  logic [23:0] pass_column [PASS_COLUMNS + 1];

  always_comb begin
    pass_column[0] = consume_first ? PAD_COLUMN : left_column;
    for (int c = 1; c <= PASS_COLUMNS; c++) begin
      pass_column[c] = column[c-1];
    end
    stem_window = '0;
    for (int s = 0; s < LANES / 8; s++) begin
      for (int ky = 0; ky < 3; ky++) begin
        for (int kx = 0; kx < 3; kx++) begin
          stem_window[128*s + 8*(3*ky+kx) +: 8] = pass_column[2*s+kx][8*ky +: 8];
        end
      end
    end
  end

endmodule
