module fp_mul (
  input  logic        clk,
  input  logic        reset,
  input  logic        in_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        out_valid,
  output logic [31:0] result,
  output logic        saturated
);

  // operands are finite, subnormals read as zero
  logic        a_zero;
  logic        b_zero;
  logic [23:0] a_mantissa;
  logic [23:0] b_mantissa;

  assign a_zero = a[30:23] == 8'h00;
  assign b_zero = b[30:23] == 8'h00;
  assign a_mantissa = {1'b1, a[22:0]};
  assign b_mantissa = {1'b1, b[22:0]};

  // stage 1: nine 8x8 partial products
  logic [15:0] partial [3][3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        partial[i][j] = a_mantissa[8*i +: 8] * b_mantissa[8*j +: 8];
      end
    end
  end

  logic        s1_valid;
  logic        s1_sign;
  logic        s1_zero;
  logic [9:0]  s1_exponent;
  logic [15:0] s1_partial [3][3];

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
      s1_sign <= 1'b0;
      s1_zero <= 1'b0;
      s1_exponent <= 10'd0;
      for (int i = 0; i < 3; i++) begin
        for (int j = 0; j < 3; j++) begin
          s1_partial[i][j] <= 16'd0;
        end
      end
    end else begin
      s1_valid <= in_valid;
      s1_sign <= a[31] ^ b[31];
      s1_zero <= a_zero | b_zero;
      s1_exponent <= {2'b00, a[30:23]} + {2'b00, b[30:23]} - 10'd127;
      for (int i = 0; i < 3; i++) begin
        for (int j = 0; j < 3; j++) begin
          s1_partial[i][j] <= partial[i][j];
        end
      end
    end
  end

  // stage 2: carry-save reduction of five rows
  // products with equal i + j parity interleave without overlap, so nine products form five rows
  logic [47:0] row [5];
  logic [47:0] first_sum;
  logic [47:0] first_carry;
  logic [47:0] second_sum;
  logic [47:0] second_carry;
  logic [47:0] third_sum;
  logic [47:0] third_carry;

  assign row[0] = {s1_partial[2][2], s1_partial[1][1], s1_partial[0][0]};
  assign row[1] = {8'd0, s1_partial[2][1], s1_partial[1][0], 8'd0};
  assign row[2] = {8'd0, s1_partial[1][2], s1_partial[0][1], 8'd0};
  assign row[3] = {16'd0, s1_partial[2][0], 16'd0};
  assign row[4] = {16'd0, s1_partial[0][2], 16'd0};

  assign first_sum = row[0] ^ row[1] ^ row[2];
  assign first_carry = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
  assign second_sum = first_sum ^ first_carry ^ row[3];
  assign second_carry = ((first_sum & first_carry) | (first_sum & row[3]) | (first_carry & row[3])) << 1;
  assign third_sum = second_sum ^ second_carry ^ row[4];
  assign third_carry = ((second_sum & second_carry) | (second_sum & row[4]) | (second_carry & row[4])) << 1;

  // the low half of the carry-propagate add is done here, the high half in stage 3
  logic [24:0] low_sum;

  assign low_sum = {1'b0, third_sum[23:0]} + {1'b0, third_carry[23:0]};

  logic        s2_valid;
  logic        s2_sign;
  logic        s2_zero;
  logic [9:0]  s2_exponent;
  logic [23:0] s2_low;
  logic        s2_low_carry;
  logic [23:0] s2_high_sum;
  logic [23:0] s2_high_carry;

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
      s2_sign <= 1'b0;
      s2_zero <= 1'b0;
      s2_exponent <= 10'd0;
      s2_low <= 24'd0;
      s2_low_carry <= 1'b0;
      s2_high_sum <= 24'd0;
      s2_high_carry <= 24'd0;
    end else begin
      s2_valid <= s1_valid;
      s2_sign <= s1_sign;
      s2_zero <= s1_zero;
      s2_exponent <= s1_exponent;
      s2_low <= low_sum[23:0];
      s2_low_carry <= low_sum[24];
      s2_high_sum <= third_sum[47:24];
      s2_high_carry <= third_carry[47:24];
    end
  end

  // stage 3: high half, with the sticky bits of both normalizations
  logic [24:0] high_sum;

  assign high_sum = {s2_high_sum, 1'b1} + {s2_high_carry, s2_low_carry};

  logic        s3_valid;
  logic        s3_sign;
  logic        s3_zero;
  logic [9:0]  s3_exponent;
  logic [23:0] s3_high;
  logic [1:0]  s3_low;
  logic        s3_sticky_high;
  logic        s3_sticky_low;

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_valid <= 1'b0;
      s3_sign <= 1'b0;
      s3_zero <= 1'b0;
      s3_exponent <= 10'd0;
      s3_high <= 24'd0;
      s3_low <= 2'd0;
      s3_sticky_high <= 1'b0;
      s3_sticky_low <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_sign <= s2_sign;
      s3_zero <= s2_zero;
      s3_exponent <= s2_exponent;
      s3_high <= high_sum[24:1];
      s3_low <= s2_low[23:22];
      s3_sticky_high <= |s2_low[22:0];
      s3_sticky_low <= |s2_low[21:0];
    end
  end

  // stage 4: normalize, round to nearest even and pack
  logic        high;
  logic [23:0] mantissa;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [24:0] rounded;
  logic [9:0]  normalized_exponent;
  logic [9:0]  exponent;
  logic        overflow;
  logic        underflow;

  assign high = s3_high[23];
  assign mantissa = high ? s3_high : {s3_high[22:0], s3_low[1]};
  assign guard = high ? s3_low[1] : s3_low[0];
  assign sticky = high ? s3_sticky_high : s3_sticky_low;
  assign round_up = guard & (sticky | mantissa[0]);
  assign rounded = {1'b0, mantissa} + {24'd0, round_up};
  assign normalized_exponent = s3_exponent + {9'd0, high};
  assign exponent = normalized_exponent + {9'd0, rounded[24]};
  assign underflow = s3_zero | normalized_exponent[9] | (normalized_exponent == 10'd0);
  assign overflow = !underflow && (exponent >= 10'd255);

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      result <= 32'd0;
      saturated <= 1'b0;
    end else begin
      out_valid <= s3_valid;
      saturated <= s3_valid & overflow;
      if (underflow) begin
        result <= 32'd0;
      end else if (overflow) begin
        result <= {s3_sign, 31'h7f7fffff};
      end else begin
        result <= {s3_sign, exponent[7:0], (rounded[24] ? rounded[23:1] : rounded[22:0])};
      end
    end
  end

endmodule
