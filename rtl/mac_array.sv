module mac_array
  import et_pkg::*, cnn_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              test_enable,

  input  logic              issue,
  input  logic              issue_first,
  input  logic              issue_last,
  input  logic [GROUPS-1:0] group_active,
  input  logic [7:0]        activation [LANES],
  input  logic [7:0]        weight [LANES],

  output logic [31:0]       drain [LANES]
);

  // term control, shared by all lanes
  logic              product_valid;
  logic              product_first;
  logic              product_last;
  logic [GROUPS-1:0] product_active;
  logic              sum_valid;
  logic              sum_first;
  logic              sum_last;
  logic [GROUPS-1:0] sum_active;

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      product_active <= '0;
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
      sum_last <= 1'b0;
      sum_active <= '0;
    end else begin
      product_valid <= issue;
      product_first <= issue_first;
      product_last <= issue_last;
      product_active <= group_active;
      sum_valid <= product_valid;
      sum_first <= product_first;
      sum_last <= product_last;
      sum_active <= product_active;
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic gated_clk;
    logic group_load;
    logic group_product;
    logic group_sum;

    assign group_load = issue && group_active[g];
    assign group_product = product_valid && product_active[g];
    assign group_sum = sum_valid && sum_active[g];

    clock_gate u_gate (
      .clk        (clk),
      .enable     (group_load || group_product || group_sum),
      .reset      (reset),
      .test_enable(test_enable),
      .gated_clk  (gated_clk)
    );

    for (genvar l = 8 * g; l < 8 * g + 8; l++) begin : g_lane
      mac_lane u_lane (
        .clk          (gated_clk),
        .reset        (reset),
        .load         (group_load),
        .activation   (activation[l]),
        .weight       (weight[l]),
        .product_valid(group_product),
        .sum_valid    (group_sum),
        .sum_first    (sum_first),
        .sum_last     (sum_last),
        .drain        (drain[l])
      );
    end
  end

endmodule
