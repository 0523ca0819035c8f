module fit_regfile (
  input  logic         clk,
  input  logic         reset,
  input  logic         write_enable,
  input  logic [5:0]   write_address,
  input  logic [31:0]  write_data,
  input  logic [5:0]   read_address,
  output logic [31:0]  read_data,
  output logic [287:0] result_entries
);

  logic [31:0] entry [64];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < 64; i++) begin
        entry[i] <= 32'd0;
      end
    end else if (write_enable) begin
      entry[write_address] <= write_data;
    end
  end

  assign read_data = entry[read_address];

  // the packet words 1 to 9 are read straight from the top nine entries
  always_comb begin
    for (int i = 0; i < 9; i++) begin
      result_entries[32*i +: 32] = entry[55 + i];
    end
  end

endmodule
