module fp_units_tb;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #1 clk = ~clk;

  // units under test
  logic        add_in;
  logic        mul_in;
  logic        div_in;
  logic        convert_in;
  logic [31:0] a;
  logic [31:0] b;
  logic [57:0] value;
  logic        add_out;
  logic        mul_out;
  logic        div_out;
  logic        convert_out;
  logic [31:0] add_result;
  logic [31:0] mul_result;
  logic [31:0] div_result;
  logic [31:0] convert_result;
  logic        add_saturated;
  logic        mul_saturated;
  logic        div_saturated;

  fp_add u_add (
    .clk      (clk),
    .reset    (reset),
    .in_valid (add_in),
    .a        (a),
    .b        (b),
    .out_valid(add_out),
    .result   (add_result),
    .saturated(add_saturated)
  );

  fp_mul u_mul (
    .clk      (clk),
    .reset    (reset),
    .in_valid (mul_in),
    .a        (a),
    .b        (b),
    .out_valid(mul_out),
    .result   (mul_result),
    .saturated(mul_saturated)
  );

  fp_div u_div (
    .clk      (clk),
    .reset    (reset),
    .in_valid (div_in),
    .a        (a),
    .b        (b),
    .out_valid(div_out),
    .result   (div_result),
    .saturated(div_saturated)
  );

  int_to_float #(
    .WIDTH(58)
  ) u_convert (
    .clk      (clk),
    .reset    (reset),
    .in_valid (convert_in),
    .value    (value),
    .out_valid(convert_out),
    .result   (convert_result)
  );

  // vectors: operation, a, b, result, saturated
  localparam int MAX_VECTORS = 200000;

  logic [63:0] vectors [5 * MAX_VECTORS];
  int          count;
  int          errors [4];
  int          checked [4];
  string       path;

  // expected results of streamed operations
  logic [32:0] add_expected [$];
  logic [32:0] mul_expected [$];
  logic [31:0] convert_expected [$];

  always @(posedge clk) begin
    logic [32:0] expected;
    logic [31:0] converted;
    if (add_out) begin
      expected = add_expected.pop_front();
      checked[0]++;
      if ({add_saturated, add_result} !== expected) begin
        errors[0]++;
        if (errors[0] <= 5) $display("add: got %h %b, expected %h %b", add_result, add_saturated, expected[31:0], expected[32]);
      end
    end
    if (mul_out) begin
      expected = mul_expected.pop_front();
      checked[1]++;
      if ({mul_saturated, mul_result} !== expected) begin
        errors[1]++;
        if (errors[1] <= 5) $display("mul: got %h %b, expected %h %b", mul_result, mul_saturated, expected[31:0], expected[32]);
      end
    end
    if (convert_out) begin
      converted = convert_expected.pop_front();
      checked[3]++;
      if (convert_result !== converted) begin
        errors[3]++;
        if (errors[3] <= 5) $display("convert: got %h, expected %h", convert_result, converted);
      end
    end
  end

  initial begin
    logic [31:0] expected_result;
    logic        expected_saturated;
    if (!$value$plusargs("vectors=%s", path)) path = "build/fit/fp_vectors.hex";
    for (int i = 0; i < 5 * MAX_VECTORS; i++) vectors[i] = '1;
    $readmemh(path, vectors);
    count = 0;
    while (count < MAX_VECTORS && vectors[5 * count] != '1) count++;
    if ($test$plusargs("corrupt")) vectors[5 * 100 + 3] ^= 64'h1;
    add_in = 1'b0;
    mul_in = 1'b0;
    div_in = 1'b0;
    convert_in = 1'b0;
    a = '0;
    b = '0;
    value = '0;
    repeat (4) @(posedge clk);
    reset = 1'b0;

    for (int i = 0; i < count; i++) begin
      logic [3:0] operation;
      operation = vectors[5 * i][3:0];
      expected_result = vectors[5 * i + 3][31:0];
      expected_saturated = vectors[5 * i + 4][0];
      @(negedge clk);
      a = vectors[5 * i + 1][31:0];
      b = vectors[5 * i + 2][31:0];
      value = vectors[5 * i + 1][57:0];
      add_in = operation == 4'd0;
      mul_in = operation == 4'd1;
      convert_in = operation == 4'd3;
      if (operation == 4'd0) add_expected.push_back({expected_saturated, expected_result});
      if (operation == 4'd1) mul_expected.push_back({expected_saturated, expected_result});
      if (operation == 4'd3) convert_expected.push_back(expected_result);
      if (operation == 4'd2) begin
        div_in = 1'b1;
        @(negedge clk);
        div_in = 1'b0;
        while (!div_out) @(negedge clk);
        checked[2]++;
        if ({div_saturated, div_result} !== {expected_saturated, expected_result}) begin
          errors[2]++;
          if (errors[2] <= 5) $display("div: %h / %h got %h %b, expected %h %b", a, b, div_result, div_saturated, expected_result, expected_saturated);
        end
      end
    end
    @(negedge clk);
    add_in = 1'b0;
    mul_in = 1'b0;
    convert_in = 1'b0;
    repeat (10) @(negedge clk);

    $display("fp units: add %0d/%0d, mul %0d/%0d, div %0d/%0d, convert %0d/%0d wrong",
             errors[0], checked[0], errors[1], checked[1], errors[2], checked[2], errors[3], checked[3]);
    if (errors.sum() == 0 && checked[0] > 0 && checked[1] > 0 && checked[2] > 0 && checked[3] > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
