module fp_add (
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
  logic        a_sign;
  logic        b_sign;
  logic [7:0]  a_exponent;
  logic [7:0]  b_exponent;
  logic [23:0] a_mantissa;
  logic [23:0] b_mantissa;

  assign a_sign = a[31];
  assign b_sign = b[31];
  assign a_exponent = a[30:23];
  assign b_exponent = b[30:23];
  assign a_mantissa = (a[30:23] == 8'h00) ? 24'd0 : {1'b1, a[22:0]};
  assign b_mantissa = (b[30:23] == 8'h00) ? 24'd0 : {1'b1, b[22:0]};

  // stage 1: order by exponent and align
  logic        swap;
  logic [7:0]  difference;
  logic [23:0] small_mantissa;
  logic [26:0] small_extended;
  logic [26:0] small_shifted;
  logic [26:0] shifted_out_mask;
  logic        small_sticky;

  assign swap = b_exponent > a_exponent;
  assign difference = swap ? (b_exponent - a_exponent) : (a_exponent - b_exponent);
  assign small_mantissa = swap ? a_mantissa : b_mantissa;
  assign small_extended = {small_mantissa, 3'b000};

  always_comb begin
    if (difference > 8'd26) begin
      small_shifted = 27'd0;
      shifted_out_mask = '1;
    end else begin
      small_shifted = small_extended >> difference[4:0];
      shifted_out_mask = ~(27'h7ffffff << difference[4:0]);
    end
  end

  assign small_sticky = |(small_extended & shifted_out_mask);

  logic        s1_valid;
  logic        s1_sign;
  logic        s1_subtract;
  logic [7:0]  s1_exponent;
  logic [26:0] s1_big;
  logic [26:0] s1_small;

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
      s1_sign <= 1'b0;
      s1_subtract <= 1'b0;
      s1_exponent <= 8'd0;
      s1_big <= 27'd0;
      s1_small <= 27'd0;
    end else begin
      s1_valid <= in_valid;
      s1_sign <= swap ? b_sign : a_sign;
      s1_subtract <= a_sign ^ b_sign;
      s1_exponent <= swap ? b_exponent : a_exponent;
      s1_big <= {(swap ? b_mantissa : a_mantissa), 3'b000};
      s1_small <= {small_shifted[26:1], small_shifted[0] | small_sticky};
    end
  end

  // stage 2: add or subtract
  // both differences are formed because equal exponents can leave the smaller operand on top
  logic [27:0] sum;
  logic [27:0] big_minus_small;
  logic [27:0] small_minus_big;
  logic        small_larger;

  assign sum = {1'b0, s1_big} + {1'b0, s1_small};
  assign big_minus_small = {1'b0, s1_big} - {1'b0, s1_small};
  assign small_minus_big = {1'b0, s1_small} - {1'b0, s1_big};
  assign small_larger = big_minus_small[27];

  logic        s2_valid;
  logic        s2_sign;
  logic [7:0]  s2_exponent;
  logic [27:0] s2_magnitude;

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
      s2_sign <= 1'b0;
      s2_exponent <= 8'd0;
      s2_magnitude <= 28'd0;
    end else begin
      s2_valid <= s1_valid;
      s2_exponent <= s1_exponent;
      if (!s1_subtract) begin
        s2_sign <= s1_sign;
        s2_magnitude <= sum;
      end else if (small_larger) begin
        s2_sign <= ~s1_sign;
        s2_magnitude <= small_minus_big;
      end else begin
        s2_sign <= s1_sign;
        s2_magnitude <= big_minus_small;
      end
    end
  end

  // stage 3: normalize
  logic [4:0]  leading_zeros;
  logic [27:0] normalized;
  logic [9:0]  normalized_exponent;

  always_comb begin
    leading_zeros = 5'd28;
    for (int i = 0; i < 28; i++) begin
      if (s2_magnitude[i]) begin
        leading_zeros = 5'(27 - i);
      end
    end
  end

  assign normalized = s2_magnitude << leading_zeros;
  assign normalized_exponent = {2'b00, s2_exponent} + 10'd1 - {5'd0, leading_zeros};

  logic        s3_valid;
  logic        s3_sign;
  logic        s3_zero;
  logic [9:0]  s3_exponent;
  logic [23:0] s3_mantissa;
  logic        s3_guard;
  logic        s3_sticky;

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_valid <= 1'b0;
      s3_sign <= 1'b0;
      s3_zero <= 1'b0;
      s3_exponent <= 10'd0;
      s3_mantissa <= 24'd0;
      s3_guard <= 1'b0;
      s3_sticky <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_sign <= s2_sign;
      s3_zero <= s2_magnitude == 28'd0;
      s3_exponent <= normalized_exponent;
      s3_mantissa <= normalized[27:4];
      s3_guard <= normalized[3];
      s3_sticky <= |normalized[2:0];
    end
  end

  // stage 4: round to nearest even and pack
  logic        round_up;
  logic [24:0] rounded;
  logic [9:0]  rounded_exponent;
  logic        overflow;
  logic        underflow;

  assign round_up = s3_guard & (s3_sticky | s3_mantissa[0]);
  assign rounded = {1'b0, s3_mantissa} + {24'd0, round_up};
  assign rounded_exponent = rounded[24] ? s3_exponent + 10'd1 : s3_exponent;
  assign underflow = s3_zero | s3_exponent[9] | (s3_exponent == 10'd0);
  assign overflow = !underflow && (rounded_exponent >= 10'd255);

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
        result <= {s3_sign, rounded_exponent[7:0], (rounded[24] ? rounded[23:1] : rounded[22:0])};
      end
    end
  end

endmodule
