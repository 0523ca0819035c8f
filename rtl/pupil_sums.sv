module pupil_sums (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         clear,

  input  logic         point_valid,
  input  logic         boundary_point,
  input  logic         point_pupil,
  input  logic [8:0]   point_x,
  input  logic [8:0]   point_y,
  input  logic         point_row_end,

  output logic [17:0]  pupil_count,
  output logic [17:0]  boundary_count,
  output logic [8:0]   boundary_rows,
  output logic [8:0]   reference_x,
  output logic [8:0]   reference_y,
  output logic [839:0] sums,
  output logic         busy
);

  localparam int SUMS = 15;

  // at the end of a row, the row sums T_p of u^p are folded into the sums by one
  // turn of a ring of registers through a single adder: S_pq gets v^q T_p,
  // formed as v times the addend three steps earlier, so each addend is either
  // a row sum or the multiplier's output
  // step:   0    1    2    3    4    5    6    7    8    9    10   11   12   13   14
  // sum:    S00  S10  S20  S01  S11  S21  S02  S12  S22  S03  S13  S30  S04  S40  S31
  // the sum of step s rests at ring index 14 - s
  function automatic int home(int slot);
    case (slot)
      0: home = 14;
      1: home = 13;
      2: home = 11;
      3: home = 12;
      4: home = 10;
      5: home = 8;
      6: home = 3;
      7: home = 9;
      8: home = 7;
      9: home = 5;
      10: home = 1;
      11: home = 0;
      12: home = 6;
      13: home = 4;
      default: home = 2;
    endcase
  endfunction

  // reference point and centred coordinates
  logic              reference_valid;
  logic signed [9:0] u;
  logic [8:0]        v;

  assign u = reference_valid ? signed'({1'b0, point_x} - {1'b0, reference_x}) : 10'sd0;
  assign v = reference_valid ? point_y - reference_y : 9'd0;

  // powers of u
  logic               stage1_valid;
  logic               stage1_point;
  logic               stage1_row_end;
  logic signed [9:0]  stage1_u;
  logic [8:0]         stage1_v;
  logic [17:0]        u_square;

  logic               stage2_valid;
  logic               stage2_point;
  logic               stage2_row_end;
  logic signed [9:0]  stage2_u;
  logic [8:0]         stage2_v;
  logic [17:0]        stage2_u2;

  logic               stage3_valid;
  logic               stage3_point;
  logic               stage3_row_end;
  logic signed [9:0]  stage3_u;
  logic [8:0]         stage3_v;
  logic [17:0]        stage3_u2;
  logic signed [18:0] stage3_u3_low;
  logic signed [18:0] stage3_u3_high;
  logic [26:0]        stage3_u4_low;
  logic [26:0]        stage3_u4_high;

  logic               stage4_valid;
  logic               stage4_point;
  logic               stage4_row_end;
  logic signed [9:0]  stage4_u;
  logic [8:0]         stage4_v;
  logic [17:0]        stage4_u2;
  logic signed [27:0] stage4_u3;
  logic [35:0]        stage4_u4;

  assign u_square = stage1_u * stage1_u;

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      reference_valid <= 1'b0;
      reference_x <= '0;
      reference_y <= '0;
      pupil_count <= '0;
      stage1_valid <= 1'b0;
      stage1_point <= 1'b0;
      stage1_row_end <= 1'b0;
      stage1_u <= '0;
      stage1_v <= '0;
      stage2_valid <= 1'b0;
      stage2_point <= 1'b0;
      stage2_row_end <= 1'b0;
      stage2_u <= '0;
      stage2_v <= '0;
      stage2_u2 <= '0;
      stage3_valid <= 1'b0;
      stage3_point <= 1'b0;
      stage3_row_end <= 1'b0;
      stage3_u <= '0;
      stage3_v <= '0;
      stage3_u2 <= '0;
      stage3_u3_low <= '0;
      stage3_u3_high <= '0;
      stage3_u4_low <= '0;
      stage3_u4_high <= '0;
      stage4_valid <= 1'b0;
      stage4_point <= 1'b0;
      stage4_row_end <= 1'b0;
      stage4_u <= '0;
      stage4_v <= '0;
      stage4_u2 <= '0;
      stage4_u3 <= '0;
      stage4_u4 <= '0;
    end else begin
      if (point_valid && boundary_point && !reference_valid) begin
        reference_valid <= 1'b1;
        reference_x <= point_x;
        reference_y <= point_y;
      end
      if (point_valid && point_pupil) begin
        pupil_count <= pupil_count + 18'd1;
      end

      stage1_valid <= point_valid;
      stage1_point <= point_valid && boundary_point;
      stage1_row_end <= point_valid && point_row_end;
      stage1_u <= u;
      stage1_v <= v;

      stage2_valid <= stage1_valid;
      stage2_point <= stage1_point;
      stage2_row_end <= stage1_row_end;
      stage2_u <= stage1_u;
      stage2_v <= stage1_v;
      stage2_u2 <= u_square;

      stage3_valid <= stage2_valid;
      stage3_point <= stage2_point;
      stage3_row_end <= stage2_row_end;
      stage3_u <= stage2_u;
      stage3_v <= stage2_v;
      stage3_u2 <= stage2_u2;
      stage3_u3_low <= signed'({1'b0, stage2_u2[8:0]}) * stage2_u;
      stage3_u3_high <= signed'({1'b0, stage2_u2[17:9]}) * stage2_u;
      stage3_u4_low <= stage2_u2 * stage2_u2[8:0];
      stage3_u4_high <= stage2_u2 * stage2_u2[17:9];

      stage4_valid <= stage3_valid;
      stage4_point <= stage3_point;
      stage4_row_end <= stage3_row_end;
      stage4_u <= stage3_u;
      stage4_v <= stage3_v;
      stage4_u2 <= stage3_u2;
      stage4_u3 <= 28'(stage3_u3_low) + (28'(stage3_u3_high) <<< 9);
      stage4_u4 <= 36'(stage3_u4_low) + (36'(stage3_u4_high) << 9);
    end
  end

  // row sums
  logic [9:0]         row_t0;
  logic signed [19:0] row_t1;
  logic [27:0]        row_t2;
  logic signed [37:0] row_t3;
  logic [45:0]        row_t4;
  logic [9:0]         next_t0;
  logic signed [19:0] next_t1;
  logic [27:0]        next_t2;
  logic signed [37:0] next_t3;
  logic [45:0]        next_t4;
  logic               row_done;

  always_comb begin
    next_t0 = row_t0;
    next_t1 = row_t1;
    next_t2 = row_t2;
    next_t3 = row_t3;
    next_t4 = row_t4;
    if (stage4_point) begin
      next_t0 = row_t0 + 10'd1;
      next_t1 = row_t1 + 20'(stage4_u);
      next_t2 = row_t2 + 28'(stage4_u2);
      next_t3 = row_t3 + 38'(stage4_u3);
      next_t4 = row_t4 + 46'(stage4_u4);
    end
  end

  assign row_done = stage4_row_end && (next_t0 != 10'd0);

  // fold pass
  logic [27:0]        ring_low [SUMS];
  logic [27:0]        ring_high [SUMS];
  logic               folding;
  logic [3:0]         step;
  logic signed [19:0] root_t1;
  logic [27:0]        root_t2;
  logic signed [37:0] root_t3;
  logic [45:0]        root_t4;
  logic [8:0]         row_v;
  logic signed [45:0] addend;
  logic signed [37:0] factor;
  logic signed [40:0] part0;
  logic signed [40:0] part1;
  logic signed [40:0] part2;
  logic signed [45:0] term0;
  logic signed [45:0] term1;
  logic signed [45:0] term2;
  logic [24:0]        partial_low;
  logic [22:0]        product_low;
  logic [1:0]         product_carry;
  logic [22:0]        product_high;
  logic signed [45:0] product;
  logic signed [45:0] next_addend;

  // T4 alone needs more than 38 bits, and its product is never used
  assign factor = addend[37:0];

  // the product takes three cycles, v in three 3-bit digits, then the two
  // halves of the sum, then the carry into the upper half
  assign term0 = 46'(part0);
  assign term1 = 46'(part1) <<< 3;
  assign term2 = 46'(part2) <<< 6;
  assign partial_low = 25'(term0[22:0]) + 25'(term1[22:0]) + 25'(term2[22:0]);
  assign product = {product_high + 23'(product_carry), product_low};

  always_comb begin
    case (step)
      4'd0: next_addend = 46'(root_t1);
      4'd1: next_addend = 46'(root_t2);
      4'd10: next_addend = 46'(root_t3);
      4'd12: next_addend = 46'(root_t4);
      default: next_addend = product;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      row_t0 <= '0;
      row_t1 <= '0;
      row_t2 <= '0;
      row_t3 <= '0;
      row_t4 <= '0;
      root_t1 <= '0;
      root_t2 <= '0;
      root_t3 <= '0;
      root_t4 <= '0;
      row_v <= '0;
      boundary_rows <= '0;
      folding <= 1'b0;
      step <= '0;
      addend <= '0;
      part0 <= '0;
      part1 <= '0;
      part2 <= '0;
      product_low <= '0;
      product_carry <= '0;
      product_high <= '0;
    end else begin
      if (stage4_row_end) begin
        row_t0 <= '0;
        row_t1 <= '0;
        row_t2 <= '0;
        row_t3 <= '0;
        row_t4 <= '0;
      end else begin
        row_t0 <= next_t0;
        row_t1 <= next_t1;
        row_t2 <= next_t2;
        row_t3 <= next_t3;
        row_t4 <= next_t4;
      end

      part0 <= factor * signed'({1'b0, row_v[2:0]});
      part1 <= factor * signed'({1'b0, row_v[5:3]});
      part2 <= factor * signed'({1'b0, row_v[8:6]});
      product_low <= partial_low[22:0];
      product_carry <= partial_low[24:23];
      product_high <= term0[45:23] + term1[45:23] + term2[45:23];

      if (row_done) begin
        root_t1 <= next_t1;
        root_t2 <= next_t2;
        root_t3 <= next_t3;
        root_t4 <= next_t4;
        row_v <= stage4_v;
        boundary_rows <= boundary_rows + 9'd1;
        addend <= 46'(next_t0);
        folding <= 1'b1;
        step <= '0;
      end else if (folding) begin
        addend <= next_addend;
        step <= step + 4'd1;
        if (step == 4'(SUMS - 1)) begin
          folding <= 1'b0;
        end
      end
    end
  end

  // the upper 28 bits of every sum turn one cycle behind the lower 28, taking
  // the carry and the upper addend bits from the previous turn, so each ring
  // adder is 28 bits wide
  logic        high_turn;
  logic [28:0] low_sum_ring;
  logic        fold_carry;
  logic [17:0] fold_high;
  logic        ring_low_clk;
  logic        ring_high_clk;

  assign low_sum_ring = {1'b0, ring_low[SUMS-1]} + {1'b0, addend[27:0]};

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      high_turn <= 1'b0;
    end else begin
      high_turn <= folding;
    end
  end

  clock_gate u_ring_low_gate (
    .clk        (clk),
    .enable     (folding | clear),
    .reset      (reset),
    .test_enable(test_enable),
    .gated_clk  (ring_low_clk)
  );

  clock_gate u_ring_high_gate (
    .clk        (clk),
    .enable     (high_turn | clear),
    .reset      (reset),
    .test_enable(test_enable),
    .gated_clk  (ring_high_clk)
  );

  always_ff @(posedge ring_low_clk) begin
    if (reset || clear) begin
      for (int k = 0; k < SUMS; k++) begin
        ring_low[k] <= '0;
      end
      fold_carry <= 1'b0;
      fold_high <= '0;
    end else begin
      ring_low[0] <= low_sum_ring[27:0];
      for (int k = 1; k < SUMS; k++) begin
        ring_low[k] <= ring_low[k-1];
      end
      fold_carry <= low_sum_ring[28];
      fold_high <= addend[45:28];
    end
  end

  always_ff @(posedge ring_high_clk) begin
    if (reset || clear) begin
      for (int k = 0; k < SUMS; k++) begin
        ring_high[k] <= '0;
      end
    end else begin
      ring_high[0] <= ring_high[SUMS-1] + 28'(signed'(fold_high)) + 28'(fold_carry);
      for (int k = 1; k < SUMS; k++) begin
        ring_high[k] <= ring_high[k-1];
      end
    end
  end

  for (genvar k = 0; k < SUMS; k++) begin : g_order
    assign sums[56*k +: 56] = {ring_high[home(k)], ring_low[home(k)]};
  end

  assign boundary_count = ring_low[home(0)][17:0];
  assign busy = stage1_valid || stage2_valid || stage3_valid || stage4_valid || folding || high_turn;

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(row_done && folding))
        else $error("pupil row sums arrived while the previous row was still folding");
    end
  end

endmodule
