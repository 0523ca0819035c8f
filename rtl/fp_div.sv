module fp_div (
  input  logic        clk,
  input  logic        reset,
  input  logic        in_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        out_valid,
  output logic [31:0] result,
  output logic        saturated
);

  // operands are finite; the dividend and divisor are registered before the setup
  logic        loaded;
  logic        load_sign;
  logic        load_a_zero;
  logic        load_b_zero;
  logic [9:0]  load_exponent;
  logic [23:0] load_a_mantissa;
  logic [23:0] load_b_mantissa;

  always_ff @(posedge clk) begin
    if (reset) begin
      loaded <= 1'b0;
      load_sign <= 1'b0;
      load_a_zero <= 1'b0;
      load_b_zero <= 1'b0;
      load_exponent <= 10'd0;
      load_a_mantissa <= 24'd0;
      load_b_mantissa <= 24'd0;
    end else begin
      loaded <= in_valid;
      if (in_valid) begin
        load_sign <= a[31] ^ b[31];
        load_a_zero <= a[30:23] == 8'h00;
        load_b_zero <= b[30:23] == 8'h00;
        load_exponent <= {2'b00, a[30:23]} - {2'b00, b[30:23]} + 10'd127;
        load_a_mantissa <= {1'b1, a[22:0]};
        load_b_mantissa <= {1'b1, b[22:0]};
      end
    end
  end

  // setup: scale the dividend into [divisor, 2 divisor) and take the integer quotient bit
  logic [24:0] direct_remainder;
  logic [24:0] doubled_remainder;
  logic        dividend_smaller;

  assign direct_remainder = {1'b0, load_a_mantissa} - {1'b0, load_b_mantissa};
  assign doubled_remainder = {load_a_mantissa, 1'b0} - {1'b0, load_b_mantissa};
  assign dividend_smaller = direct_remainder[24];

  // radix-4 digit selection against one, two and three times the divisor
  logic [23:0] remainder;
  logic [23:0] divisor;
  logic [25:0] divisor_triple;
  logic [26:0] shifted;
  logic [26:0] trial_one;
  logic [26:0] trial_two;
  logic [26:0] trial_three;
  logic [1:0]  digit;
  logic [23:0] next_remainder;

  assign shifted = {1'b0, remainder, 2'b00};
  assign trial_one = shifted - {3'b000, divisor};
  assign trial_two = shifted - {2'b00, divisor, 1'b0};
  assign trial_three = shifted - {1'b0, divisor_triple};

  always_comb begin
    if (!trial_three[26]) begin
      digit = 2'd3;
      next_remainder = trial_three[23:0];
    end else if (!trial_two[26]) begin
      digit = 2'd2;
      next_remainder = trial_two[23:0];
    end else if (!trial_one[26]) begin
      digit = 2'd1;
      next_remainder = trial_one[23:0];
    end else begin
      digit = 2'd0;
      next_remainder = shifted[23:0];
    end
  end

  // iteration state
  logic        busy;
  logic [3:0]  steps;
  logic        sign;
  logic [9:0]  exponent;
  logic [23:0] fraction;
  logic        divide_by_zero;
  logic        zero_result;
  logic        finishing;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      steps <= 4'd0;
      sign <= 1'b0;
      exponent <= 10'd0;
      fraction <= 24'd0;
      remainder <= 24'd0;
      divisor <= 24'd0;
      divisor_triple <= 26'd0;
      divide_by_zero <= 1'b0;
      zero_result <= 1'b0;
      finishing <= 1'b0;
    end else if (loaded) begin
      busy <= 1'b1;
      steps <= 4'd0;
      sign <= load_sign;
      exponent <= dividend_smaller ? load_exponent - 10'd1 : load_exponent;
      fraction <= 24'd0;
      remainder <= dividend_smaller ? doubled_remainder[23:0] : direct_remainder[23:0];
      divisor <= load_b_mantissa;
      divisor_triple <= {2'b00, load_b_mantissa} + {1'b0, load_b_mantissa, 1'b0};
      divide_by_zero <= load_b_zero;
      zero_result <= load_a_zero & !load_b_zero;
      finishing <= 1'b0;
    end else if (busy) begin
      remainder <= next_remainder;
      fraction <= {fraction[21:0], digit};
      steps <= steps + 4'd1;
      if (steps == 4'd11) begin
        busy <= 1'b0;
        finishing <= 1'b1;
      end
    end else begin
      finishing <= 1'b0;
    end
  end

  // round to nearest even and pack
  logic        sticky;
  logic        round_up;
  logic [24:0] rounded;
  logic [9:0]  rounded_exponent;
  logic        overflow;
  logic        underflow;

  assign sticky = remainder != 24'd0;
  assign round_up = fraction[0] & (sticky | fraction[1]);
  assign rounded = {2'b01, fraction[23:1]} + {24'd0, round_up};
  assign rounded_exponent = rounded[24] ? exponent + 10'd1 : exponent;
  assign underflow = zero_result | exponent[9] | (exponent == 10'd0);
  assign overflow = divide_by_zero | (!underflow && (rounded_exponent >= 10'd255));

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      result <= 32'd0;
      saturated <= 1'b0;
    end else begin
      out_valid <= finishing;
      saturated <= finishing & overflow;
      if (overflow) begin
        result <= {sign, 31'h7f7fffff};
      end else if (underflow) begin
        result <= 32'd0;
      end else begin
        result <= {sign, rounded_exponent[7:0], (rounded[24] ? rounded[23:1] : rounded[22:0])};
      end
    end
  end

endmodule
