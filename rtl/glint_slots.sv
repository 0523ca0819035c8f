module glint_slots (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         clear,

  input  logic         feed_valid,
  input  logic [1:0]   feed_class,
  input  logic [8:0]   feed_x,
  input  logic [8:0]   feed_y,

  output logic [7:0]   glint_used,
  output logic [143:0] glint_count,
  output logic [215:0] glint_sum_x,
  output logic [215:0] glint_sum_y,
  output logic [7:0]   glint_overflow,
  output logic         overflow_flag,
  output logic         busy
);

  import et_pkg::*;

  localparam int SLOTS = 8;

  // slot boxes
  logic [8:0] x_min [SLOTS];
  logic [8:0] x_max [SLOTS];
  logic [8:0] y_max [SLOTS];

  // input stage with the bounds of the two-pixel rule
  logic              in_valid;
  logic [8:0]        in_x;
  logic [8:0]        in_y;
  logic [9:0]        in_x_plus;
  logic signed [9:0] in_x_minus;
  logic signed [9:0] in_y_minus;

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      in_valid <= 1'b0;
      in_x <= '0;
      in_y <= '0;
      in_x_plus <= '0;
      in_x_minus <= '0;
      in_y_minus <= '0;
    end else begin
      in_valid <= feed_valid && (feed_class == CLASS_GLINT);
      if (feed_valid) begin
        in_x <= feed_x;
        in_y <= feed_y;
        in_x_plus <= {1'b0, feed_x} + 10'd2;
        in_x_minus <= signed'({1'b0, feed_x}) - 10'sd2;
        in_y_minus <= signed'({1'b0, feed_y}) - 10'sd2;
      end
    end
  end

  // compare stage: every slot box, and the pixel ahead of this one, which may
  // be changing a box in this very cycle
  logic             compare_valid;
  logic [8:0]       compare_x;
  logic [8:0]       compare_y;
  logic [SLOTS-1:0] box_used;
  logic [SLOTS-1:0] box_left;
  logic [SLOTS-1:0] box_right;
  logic [SLOTS-1:0] box_below;
  logic [SLOTS-1:0] box_less;
  logic [SLOTS-1:0] box_more;
  logic             ahead_left;
  logic             ahead_right;
  logic             ahead_below;
  logic             ahead_less;
  logic             ahead_more;

  // select stage
  logic [SLOTS-1:0] take;
  logic             overflow_now;

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      compare_valid <= 1'b0;
      compare_x <= '0;
      compare_y <= '0;
      box_used <= '0;
      box_left <= '0;
      box_right <= '0;
      box_below <= '0;
      box_less <= '0;
      box_more <= '0;
      ahead_left <= 1'b0;
      ahead_right <= 1'b0;
      ahead_below <= 1'b0;
      ahead_less <= 1'b0;
      ahead_more <= 1'b0;
    end else begin
      compare_valid <= in_valid;
      compare_x <= in_x;
      compare_y <= in_y;
      box_used <= glint_used;
      for (int k = 0; k < SLOTS; k++) begin
        box_left[k] <= glint_used[k] && ({1'b0, x_min[k]} <= in_x_plus);
        box_right[k] <= glint_used[k] && (in_x_minus <= signed'({1'b0, x_max[k]}));
        box_below[k] <= glint_used[k] && (in_y_minus <= signed'({1'b0, y_max[k]}));
        box_less[k] <= in_x < x_min[k];
        box_more[k] <= in_x > x_max[k];
      end
      ahead_left <= {1'b0, compare_x} <= in_x_plus;
      ahead_right <= in_x_minus <= signed'({1'b0, compare_x});
      ahead_below <= in_y_minus <= signed'({1'b0, compare_y});
      ahead_less <= in_x < compare_x;
      ahead_more <= in_x > compare_x;
    end
  end

  // the pixel ahead grew or opened slot "taken" at the last edge, so that box
  // now also reaches the pixel ahead, and its bottom row is that pixel's row
  logic [SLOTS-1:0] taken;
  logic [SLOTS-1:0] match;
  logic [SLOTS-1:0] less;
  logic [SLOTS-1:0] more;
  logic [SLOTS-1:0] lowest_match;
  logic [SLOTS-1:0] lowest_free;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      if (taken[k]) begin
        match[k] = (box_left[k] | ahead_left) & (box_right[k] | ahead_right) & ahead_below;
        less[k] = ahead_less & (box_less[k] | ~box_used[k]);
        more[k] = ahead_more & (box_more[k] | ~box_used[k]);
      end else begin
        match[k] = box_left[k] & box_right[k] & box_below[k];
        less[k] = box_less[k];
        more[k] = box_more[k];
      end
    end
    lowest_match = match & ~(match - 1'b1);
    lowest_free = ~glint_used & ~(~glint_used - 1'b1);
    take = '0;
    overflow_now = 1'b0;
    if (compare_valid) begin
      if (match != '0) begin
        take = lowest_match;
      end else if (glint_used != '1) begin
        take = lowest_free;
      end else begin
        overflow_now = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      glint_used <= '0;
      taken <= '0;
      glint_overflow <= '0;
      overflow_flag <= 1'b0;
      for (int k = 0; k < SLOTS; k++) begin
        x_min[k] <= '0;
        x_max[k] <= '0;
        y_max[k] <= '0;
      end
    end else begin
      taken <= take;
      for (int k = 0; k < SLOTS; k++) begin
        if (take[k]) begin
          glint_used[k] <= 1'b1;
          y_max[k] <= compare_y;
          if (!glint_used[k] || less[k]) begin
            x_min[k] <= compare_x;
          end
          if (!glint_used[k] || more[k]) begin
            x_max[k] <= compare_x;
          end
        end
      end
      if (overflow_now) begin
        overflow_flag <= 1'b1;
        if (glint_overflow != 8'hFF) begin
          glint_overflow <= glint_overflow + 8'd1;
        end
      end
    end
  end

  // sums, one adder shared by the slots
  logic             sum_valid;
  logic [SLOTS-1:0] sum_slot;
  logic [8:0]       sum_x;
  logic [8:0]       sum_y;
  logic [17:0]      old_count;
  logic [26:0]      old_sum_x;
  logic [26:0]      old_sum_y;
  logic [17:0]      new_count;
  logic [26:0]      new_sum_x;
  logic [26:0]      new_sum_y;

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      sum_valid <= 1'b0;
      sum_slot <= '0;
      sum_x <= '0;
      sum_y <= '0;
    end else begin
      sum_valid <= (take != '0);
      sum_slot <= take;
      sum_x <= compare_x;
      sum_y <= compare_y;
    end
  end

  always_comb begin
    old_count = '0;
    old_sum_x = '0;
    old_sum_y = '0;
    for (int k = 0; k < SLOTS; k++) begin
      old_count = old_count | ({18{sum_slot[k]}} & glint_count[18*k +: 18]);
      old_sum_x = old_sum_x | ({27{sum_slot[k]}} & glint_sum_x[27*k +: 27]);
      old_sum_y = old_sum_y | ({27{sum_slot[k]}} & glint_sum_y[27*k +: 27]);
    end
    new_count = old_count + 18'd1;
    new_sum_x = old_sum_x + 27'(sum_x);
    new_sum_y = old_sum_y + 27'(sum_y);
  end

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    logic        slot_clk;
    logic [17:0] count;
    logic [26:0] total_x;
    logic [26:0] total_y;

    clock_gate u_slot_gate (
      .clk        (clk),
      .enable     (sum_slot[k] | clear),
      .reset      (reset),
      .test_enable(test_enable),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (reset || clear) begin
        count <= '0;
        total_x <= '0;
        total_y <= '0;
      end else begin
        count <= new_count;
        total_x <= new_sum_x;
        total_y <= new_sum_y;
      end
    end

    assign glint_count[18*k +: 18] = count;
    assign glint_sum_x[27*k +: 27] = total_x;
    assign glint_sum_y[27*k +: 27] = total_y;
  end

  assign busy = in_valid || compare_valid || sum_valid;

endmodule
