module fakeram7_64x256 (
  input  logic [5:0] addr_in,
  input  logic [255:0] wd_in,
  input  logic we_in,
  input  logic ce_in,
  input  logic clk,
  output logic [255:0] rd_out
);

  logic [255:0] mem [64];

  // a write replaces the word, and the read port shows the old word
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
