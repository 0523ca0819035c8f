module fit_intake (
  input  logic         clk,
  input  logic         reset,
  input  logic         start,
  input  logic [839:0] pupil_sums,
  input  logic [8:0]   reference_x,
  input  logic [8:0]   reference_y,
  input  logic [17:0]  iris_count,
  input  logic [26:0]  iris_sum_x,
  input  logic [26:0]  iris_sum_y,
  input  logic [35:0]  iris_sum_xx,
  input  logic [35:0]  iris_sum_xy,
  input  logic [35:0]  iris_sum_yy,
  input  logic [7:0]   glint_used,
  input  logic [143:0] glint_count,
  input  logic [215:0] glint_sum_x,
  input  logic [215:0] glint_sum_y,
  input  logic [9:0]   fit_width,
  input  logic [8:0]   fit_height,
  output logic         copied,
  output logic         done,
  output logic         write_enable,
  output logic [5:0]   write_address,
  output logic [31:0]  write_data
);

  localparam int LAST = 54;

  // pupil sums in port order
  logic signed [57:0] sum [15];

  always_comb begin
    for (int k = 0; k < 15; k++) begin
      sum[k] = 58'(signed'(pupil_sums[56*k +: 56]));
    end
  end

  localparam int S00 = 0;
  localparam int S10 = 1;
  localparam int S01 = 2;
  localparam int S20 = 3;
  localparam int S11 = 4;
  localparam int S02 = 5;
  localparam int S30 = 6;
  localparam int S21 = 7;
  localparam int S12 = 8;
  localparam int S03 = 9;
  localparam int S40 = 10;
  localparam int S31 = 11;
  localparam int S22 = 12;
  localparam int S13 = 13;
  localparam int S04 = 14;

  // subtrahend codes
  localparam logic [2:0] MINUS_NONE = 3'd0;
  localparam logic [2:0] MINUS_S13 = 3'd1;
  localparam logic [2:0] MINUS_S12 = 3'd2;
  localparam logic [2:0] MINUS_S03 = 3'd3;
  localparam logic [2:0] MINUS_S02 = 3'd4;
  localparam logic [2:0] MINUS_S22 = 3'd5;
  localparam logic [2:0] MINUS_TWO_S22 = 3'd6;

  // sequence
  logic       active;
  logic [5:0] index;

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      index <= 6'd0;
    end else if (start) begin
      active <= 1'b1;
      index <= 6'd0;
    end else if (active) begin
      index <= index + 6'd1;
      if (index == 6'(LAST)) begin
        active <= 1'b0;
      end
    end
  end

  // source selection, one value a cycle in register file order
  logic signed [57:0] minuend;
  logic [2:0]         subtrahend_code;
  logic               add_s04;
  logic [3:0]         glints_used;

  always_comb begin
    glints_used = 4'd0;
    for (int i = 0; i < 8; i++) begin
      glints_used = glints_used + {3'd0, glint_used[i]};
    end
  end

  always_comb begin
    minuend = 58'sd0;
    subtrahend_code = MINUS_NONE;
    add_s04 = 1'b0;
    case (index)
      6'd0: begin
        minuend = sum[S40];
        subtrahend_code = MINUS_TWO_S22;
        add_s04 = 1'b1;
      end
      6'd1: begin
        minuend = sum[S31];
        subtrahend_code = MINUS_S13;
      end
      6'd2: begin
        minuend = sum[S30];
        subtrahend_code = MINUS_S12;
      end
      6'd3: begin
        minuend = sum[S21];
        subtrahend_code = MINUS_S03;
      end
      6'd4: begin
        minuend = sum[S20];
        subtrahend_code = MINUS_S02;
      end
      6'd5: minuend = sum[S22];
      6'd6: minuend = sum[S21];
      6'd7: minuend = sum[S12];
      6'd8: minuend = sum[S11];
      6'd9: minuend = sum[S20];
      6'd10: minuend = sum[S11];
      6'd11: minuend = sum[S10];
      6'd12: minuend = sum[S02];
      6'd13: minuend = sum[S01];
      6'd14: minuend = sum[S00];
      6'd15: begin
        minuend = sum[S04];
        subtrahend_code = MINUS_S22;
      end
      6'd16: subtrahend_code = MINUS_S13;
      6'd17: subtrahend_code = MINUS_S12;
      6'd18: subtrahend_code = MINUS_S03;
      6'd19: subtrahend_code = MINUS_S02;
      6'd20: minuend = 58'(iris_count);
      6'd21: minuend = 58'(iris_sum_x);
      6'd22: minuend = 58'(iris_sum_y);
      6'd23: minuend = 58'(iris_sum_xx);
      6'd24: minuend = 58'(iris_sum_xy);
      6'd25: minuend = 58'(iris_sum_yy);
      6'd50: minuend = 58'(glints_used);
      6'd51: minuend = 58'(reference_x);
      6'd52: minuend = 58'(reference_y);
      6'd53: minuend = 58'(fit_width) - 58'sd1;
      6'd54: minuend = 58'(fit_height) - 58'sd1;
      default: begin
        for (int i = 0; i < 8; i++) begin
          if (index == 6'(26 + i)) begin
            minuend = 58'(glint_count[18*i +: 18]);
          end
          if (index == 6'(34 + i)) begin
            minuend = 58'(glint_sum_x[27*i +: 27]);
          end
          if (index == 6'(42 + i)) begin
            minuend = 58'(glint_sum_y[27*i +: 27]);
          end
        end
      end
    endcase
  end

  logic signed [57:0] subtrahend;

  always_comb begin
    case (subtrahend_code)
      MINUS_S13: subtrahend = sum[S13];
      MINUS_S12: subtrahend = sum[S12];
      MINUS_S03: subtrahend = sum[S03];
      MINUS_S02: subtrahend = sum[S02];
      MINUS_S22: subtrahend = sum[S22];
      MINUS_TWO_S22: subtrahend = sum[S22] <<< 1;
      default: subtrahend = 58'sd0;
    endcase
  end

  logic               s1_valid;
  logic signed [57:0] s1_minuend;
  logic signed [57:0] s1_subtrahend;
  logic               s1_add_s04;

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
      s1_minuend <= 58'sd0;
      s1_subtrahend <= 58'sd0;
      s1_add_s04 <= 1'b0;
    end else begin
      s1_valid <= active;
      s1_minuend <= minuend;
      s1_subtrahend <= subtrahend;
      s1_add_s04 <= add_s04;
    end
  end

  assign copied = s1_valid && !active;

  // exact difference, minuend - subtrahend + addend, low half first
  // S04 is read from the held sums a cycle late, which the sums allow
  logic signed [57:0] addend;
  logic [57:0]        carry_save_sum;
  logic [57:0]        carry_save_carry;
  logic [56:0]        majority;
  logic [29:0]        low_sum;

  assign addend = s1_add_s04 ? sum[S04] : 58'sd0;

  // two's complement subtraction: the inverted subtrahend takes its +1 as the low carry in
  assign carry_save_sum = s1_minuend ^ ~s1_subtrahend ^ addend;
  assign majority = (s1_minuend[56:0] & ~s1_subtrahend[56:0]) | (s1_minuend[56:0] & addend[56:0]) | (~s1_subtrahend[56:0] & addend[56:0]);
  assign carry_save_carry = {majority, 1'b1};
  assign low_sum = {1'b0, carry_save_sum[28:0]} + {1'b0, carry_save_carry[28:0]};

  logic        s2_valid;
  logic [28:0] s2_low;
  logic        s2_carry;
  logic [28:0] s2_high_sum;
  logic [28:0] s2_high_carry;

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
      s2_low <= 29'd0;
      s2_carry <= 1'b0;
      s2_high_sum <= 29'd0;
      s2_high_carry <= 29'd0;
    end else begin
      s2_valid <= s1_valid;
      s2_low <= low_sum[28:0];
      s2_carry <= low_sum[29];
      s2_high_sum <= carry_save_sum[57:29];
      s2_high_carry <= carry_save_carry[57:29];
    end
  end

  // the low carry enters through an extra bit below the high half
  logic [29:0] high_sum;

  assign high_sum = {s2_high_sum, 1'b1} + {s2_high_carry, s2_carry};

  logic        s3_valid;
  logic [57:0] s3_value;

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_valid <= 1'b0;
      s3_value <= 58'd0;
    end else begin
      s3_valid <= s2_valid;
      s3_value <= {high_sum[29:1], s2_low};
    end
  end

  // conversion
  logic        converted_valid;
  logic [31:0] converted;

  int_to_float #(
    .WIDTH(58)
  ) u_convert (
    .clk      (clk),
    .reset    (reset),
    .in_valid (s3_valid),
    .value    (s3_value),
    .out_valid(converted_valid),
    .result   (converted)
  );

  // write-back in issue order
  always_ff @(posedge clk) begin
    if (reset) begin
      write_address <= 6'd0;
    end else if (start) begin
      write_address <= 6'd0;
    end else if (converted_valid) begin
      write_address <= write_address + 6'd1;
    end
  end

  assign write_enable = converted_valid;
  assign write_data = converted;
  assign done = converted_valid && (write_address == 6'(LAST));

endmodule
