module iris_moments (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        clear,

  input  logic        feed_valid,
  input  logic [1:0]  feed_class,
  input  logic [8:0]  feed_x,
  input  logic [8:0]  feed_y,

  output logic [17:0] iris_count,
  output logic [26:0] iris_sum_x,
  output logic [26:0] iris_sum_y,
  output logic [35:0] iris_sum_xx,
  output logic [35:0] iris_sum_xy,
  output logic [35:0] iris_sum_yy,
  output logic        busy
);

  import et_pkg::*;

  // the feed visits every pixel in raster order from (0, 0), so the squares
  // and the product are stepped from the previous pixel instead of multiplied
  logic        square_valid;
  logic        square_iris;
  logic [8:0]  square_x;
  logic [8:0]  square_y;
  logic [17:0] square_xx;
  logic [17:0] square_xy;
  logic [17:0] square_yy;
  logic        iris_clk;

  clock_gate u_iris_gate (
    .clk        (clk),
    .enable     (feed_valid | square_valid | clear),
    .reset      (reset),
    .test_enable(test_enable),
    .gated_clk  (iris_clk)
  );

  always_ff @(posedge iris_clk) begin
    if (reset || clear) begin
      square_valid <= 1'b0;
      square_iris <= 1'b0;
      square_x <= '0;
      square_y <= '0;
      square_xx <= '0;
      square_xy <= '0;
      square_yy <= '0;
      iris_count <= '0;
      iris_sum_x <= '0;
      iris_sum_y <= '0;
      iris_sum_xx <= '0;
      iris_sum_xy <= '0;
      iris_sum_yy <= '0;
    end else begin
      square_valid <= feed_valid;
      if (feed_valid) begin
        square_iris <= (feed_class == CLASS_IRIS);
        square_x <= feed_x;
        square_y <= feed_y;
        if (feed_x == 9'd0) begin
          square_xx <= '0;
          square_xy <= '0;
          if (feed_y == 9'd0) begin
            square_yy <= '0;
          end else begin
            square_yy <= square_yy + {8'd0, feed_y, 1'b0} - 18'd1;
          end
        end else begin
          square_xx <= square_xx + {8'd0, feed_x, 1'b0} - 18'd1;
          square_xy <= square_xy + {9'd0, feed_y};
        end
      end

      if (square_valid && square_iris) begin
        iris_count <= iris_count + 18'd1;
        iris_sum_x <= iris_sum_x + 27'(square_x);
        iris_sum_y <= iris_sum_y + 27'(square_y);
        iris_sum_xx <= iris_sum_xx + 36'(square_xx);
        iris_sum_xy <= iris_sum_xy + 36'(square_xy);
        iris_sum_yy <= iris_sum_yy + 36'(square_yy);
      end
    end
  end

  assign busy = square_valid;

  always_ff @(posedge clk) begin
    if (!reset && !clear && feed_valid) begin
      assert ((feed_x == 9'd0) ? (feed_y == 9'd0 || feed_y == square_y + 9'd1) :
              (feed_x == square_x + 9'd1 && feed_y == square_y))
        else $error("iris feed skipped a pixel");
    end
  end

endmodule
