module int_to_float #(
  parameter int WIDTH = 58
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] value,
  output logic             out_valid,
  output logic [31:0]      result
);

  localparam int COUNT_BITS = $clog2(WIDTH + 1);

  // stage 1: sign and magnitude
  // the negation is built on a prefix OR, because a two's complement increment over 58 bits is too slow
  logic [WIDTH-1:0] lower_set [$clog2(WIDTH)+1];
  logic [WIDTH-1:0] magnitude;

  always_comb begin
    lower_set[0] = {value[WIDTH-2:0], 1'b0};
    for (int level = 0; level < $clog2(WIDTH); level++) begin
      lower_set[level+1] = lower_set[level] | (lower_set[level] << (1 << level));
    end
  end

  assign magnitude = value ^ ({WIDTH{value[WIDTH-1]}} & lower_set[$clog2(WIDTH)]);

  logic             s1_valid;
  logic             s1_sign;
  logic [WIDTH-1:0] s1_magnitude;

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
      s1_sign <= 1'b0;
      s1_magnitude <= '0;
    end else begin
      s1_valid <= in_valid;
      s1_sign <= value[WIDTH-1];
      s1_magnitude <= magnitude;
    end
  end

  // stage 2: leading zeros
  logic [COUNT_BITS-1:0] leading_zeros;

  always_comb begin
    leading_zeros = COUNT_BITS'(WIDTH);
    for (int i = 0; i < WIDTH; i++) begin
      if (s1_magnitude[i]) begin
        leading_zeros = COUNT_BITS'(WIDTH - 1 - i);
      end
    end
  end

  logic                  s2_valid;
  logic                  s2_sign;
  logic                  s2_zero;
  logic [COUNT_BITS-1:0] s2_leading_zeros;
  logic [WIDTH-1:0]      s2_magnitude;

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
      s2_sign <= 1'b0;
      s2_zero <= 1'b0;
      s2_leading_zeros <= '0;
      s2_magnitude <= '0;
    end else begin
      s2_valid <= s1_valid;
      s2_sign <= s1_sign;
      s2_zero <= s1_magnitude == '0;
      s2_leading_zeros <= leading_zeros;
      s2_magnitude <= s1_magnitude;
    end
  end

  // stage 3: normalize
  logic [WIDTH-1:0] normalized;

  assign normalized = s2_magnitude << s2_leading_zeros;

  logic        s3_valid;
  logic        s3_sign;
  logic        s3_zero;
  logic [7:0]  s3_exponent;
  logic [23:0] s3_mantissa;
  logic        s3_guard;
  logic        s3_sticky;

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_valid <= 1'b0;
      s3_sign <= 1'b0;
      s3_zero <= 1'b0;
      s3_exponent <= 8'd0;
      s3_mantissa <= 24'd0;
      s3_guard <= 1'b0;
      s3_sticky <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_sign <= s2_sign;
      s3_zero <= s2_zero;
      s3_exponent <= 8'(127 + WIDTH - 1) - 8'(s2_leading_zeros);
      s3_mantissa <= normalized[WIDTH-1 -: 24];
      s3_guard <= normalized[WIDTH-25];
      s3_sticky <= |normalized[WIDTH-26:0];
    end
  end

  // stage 4: round to nearest even and pack
  logic        round_up;
  logic [24:0] rounded;

  assign round_up = s3_guard & (s3_sticky | s3_mantissa[0]);
  assign rounded = {1'b0, s3_mantissa} + {24'd0, round_up};

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      result <= 32'd0;
    end else begin
      out_valid <= s3_valid;
      if (s3_zero) begin
        result <= 32'd0;
      end else if (rounded[24]) begin
        result <= {s3_sign, s3_exponent + 8'd1, rounded[23:1]};
      end else begin
        result <= {s3_sign, s3_exponent, rounded[22:0]};
      end
    end
  end

endmodule
