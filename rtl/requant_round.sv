module requant_round (
  input  logic signed [9:0] value,
  input  logic              round_bit,
  output logic signed [7:0] result
);

  // half up: add the first bit below the cut
  logic signed [10:0] rounded;

  assign rounded = 11'(value) + {10'd0, round_bit};

  always_comb begin
    if (rounded > 11'sd127) begin
      result = 8'sd127;
    end else if (rounded < -11'sd128) begin
      result = -8'sd128;
    end else begin
      result = rounded[7:0];
    end
  end

endmodule
