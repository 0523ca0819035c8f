module mac_lane (
  input  logic        clk,
  input  logic        reset,

  input  logic        load,
  input  logic [7:0]  activation,
  input  logic [7:0]  weight,

  input  logic        product_valid,
  input  logic        sum_valid,
  input  logic        sum_first,
  input  logic        sum_last,

  output logic [31:0] drain
);

  logic signed [7:0]  activation_q;
  logic signed [7:0]  weight_q;
  logic signed [15:0] product;
  logic signed [31:0] accumulator;
  logic signed [31:0] sum;

  always_ff @(posedge clk) begin
    if (reset) begin
      activation_q <= '0;
      weight_q <= '0;
    end else if (load) begin
      activation_q <= activation;
      weight_q <= weight;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      product <= '0;
    end else if (product_valid) begin
      product <= activation_q * weight_q;
    end
  end

  // load on the first term, add after
  assign sum = sum_first ? 32'(product) : accumulator + 32'(product);

  always_ff @(posedge clk) begin
    if (reset) begin
      accumulator <= '0;
      drain <= '0;
    end else if (sum_valid) begin
      accumulator <= sum;
      if (sum_last) begin
        drain <= sum;
      end
    end
  end

endmodule
