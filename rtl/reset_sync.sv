module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset
);

  logic stage1;
  logic stage2;

  // asserted at once, released after two edges of clk
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage1 <= 1'b1;
      stage2 <= 1'b1;
    end else begin
      stage1 <= 1'b0;
      stage2 <= stage1;
    end
  end

  assign reset = stage2;

endmodule
