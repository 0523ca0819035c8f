module requant_unit
  import et_pkg::*, cnn_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  input  logic        sweep_valid,
  input  logic [2:0]  sweep_index,
  input  pass_t       sweep_pass,
  input  logic [31:0] drain [8],
  input  logic [44:0] parameters,
  input  logic [63:0] skip_values,

  output logic        result_valid,
  output logic [7:0]  result
);

  logic [7:0] valid;
  logic       gated_clk;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (sweep_valid || (valid != 8'd0)),
    .reset      (reset),
    .test_enable(test_enable),
    .gated_clk  (gated_clk)
  );

  // flags travel with the value
  logic [6:0] relu;
  logic [6:0] add_skip;
  logic [7:0] skip [7];
  logic [4:0] shift [5];
  logic [15:0] multiplier [2];

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      valid <= '0;
      relu <= '0;
      add_skip <= '0;
      for (int i = 0; i < 7; i++) begin
        skip[i] <= '0;
      end
    end else begin
      valid <= {valid[6:0], sweep_valid};
      relu <= {relu[5:0], sweep_pass.layer != LAYER_HEAD};
      add_skip <= {add_skip[5:0], layer_has_skip(sweep_pass.layer)};
      skip[0] <= skip_values[8*sweep_index +: 8];
      for (int i = 1; i < 7; i++) begin
        skip[i] <= skip[i-1];
      end
    end
  end

  // accumulator and bias
  logic signed [31:0] accumulator;
  logic signed [23:0] bias;
  logic signed [31:0] biased;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      accumulator <= '0;
      bias <= '0;
      multiplier[0] <= '0;
      shift[0] <= '0;
    end else begin
      accumulator <= drain[sweep_index];
      bias <= parameters[23:0];
      multiplier[0] <= parameters[39:24];
      shift[0] <= parameters[44:40];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      biased <= '0;
      multiplier[1] <= '0;
      shift[1] <= '0;
    end else begin
      biased <= accumulator + 32'(bias);
      multiplier[1] <= multiplier[0];
      shift[1] <= shift[0];
    end
  end

  // 32 x 16 product in three cycles: byte products, byte pairs, sum
  logic [15:0]        byte_product [3][2];
  logic signed [15:0] top_product [2];

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      for (int i = 0; i < 3; i++) begin
        byte_product[i][0] <= '0;
        byte_product[i][1] <= '0;
      end
      top_product[0] <= '0;
      top_product[1] <= '0;
      shift[2] <= '0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        for (int j = 0; j < 2; j++) begin
          byte_product[i][j] <= biased[8*i +: 8] * multiplier[1][8*j +: 8];
        end
      end
      for (int j = 0; j < 2; j++) begin
        top_product[j] <= $signed(biased[31:24]) * $signed({1'b0, multiplier[1][8*j +: 8]});
      end
      shift[2] <= shift[1];
    end
  end

  logic [31:0]        low_pair;
  logic [31:0]        high_pair;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      low_pair <= '0;
      high_pair <= '0;
      shift[3] <= '0;
    end else begin
      low_pair <= 32'(byte_product[0][0]) + {8'd0, byte_product[0][1], 8'd0} + {8'd0, byte_product[1][0], 8'd0} + {byte_product[1][1], 16'd0};
      high_pair <= 32'(byte_product[2][0]) + {8'd0, byte_product[2][1], 8'd0} + {{8{top_product[0][15]}}, top_product[0], 8'd0} + {top_product[1], 16'd0};
      shift[3] <= shift[2];
    end
  end

  logic signed [47:0] product;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      product <= '0;
      shift[4] <= '0;
    end else begin
      product <= 48'(low_pair) + {high_pair, 16'd0};
      shift[4] <= shift[3];
    end
  end

  // shift, keep the first dropped bit, and clamp to ten bits
  logic signed [48:0] shifted;
  logic signed [9:0]  clamped;
  logic               round_bit;

  assign shifted = $signed({product, 1'b0}) >>> shift[4];

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      clamped <= '0;
      round_bit <= 1'b0;
    end else begin
      round_bit <= shifted[0];
      if (shifted[48:9] == {40{shifted[48]}}) begin
        clamped <= shifted[10:1];
      end else if (shifted[48]) begin
        clamped <= -10'sd256;
      end else begin
        clamped <= 10'sd255;
      end
    end
  end

  logic signed [7:0] rounded;
  logic signed [7:0] rounded_q;

  requant_round u_round (
    .value    (clamped),
    .round_bit(round_bit),
    .result   (rounded)
  );

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      rounded_q <= '0;
    end else begin
      rounded_q <= rounded;
    end
  end

  // skip add and ReLU
  logic signed [8:0] with_skip;
  logic signed [7:0] saturated;

  assign with_skip = 9'(rounded_q) + 9'($signed(skip[6]));

  always_comb begin
    if (!add_skip[6]) begin
      saturated = rounded_q;
    end else if (with_skip > 9'sd127) begin
      saturated = 8'sd127;
    end else if (with_skip < -9'sd128) begin
      saturated = -8'sd128;
    end else begin
      saturated = with_skip[7:0];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      result <= '0;
    end else if (relu[6] && saturated[7]) begin
      result <= '0;
    end else begin
      result <= saturated;
    end
  end

  assign result_valid = valid[7];

endmodule
