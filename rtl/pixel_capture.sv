module pixel_capture (
  input  logic        clk,
  input  logic        reset,
  input  logic        pixel_valid,
  input  logic [9:0]  pixel_data,
  input  logic        pixel_frame_start,
  input  logic        pixel_frame_end,
  input  logic        pixel_line_start,
  input  logic        pixel_line_end,
  output logic        word_valid,
  output logic [13:0] word
);

  // nothing but the reset gate goes ahead of these flops because the port arrives 8 ns into the cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
      word <= '0;
    end else begin
      word_valid <= pixel_valid;
      word <= {pixel_frame_start, pixel_frame_end, pixel_line_start, pixel_line_end, pixel_data};
    end
  end

endmodule
