module window_regs
  import et_pkg::*, cnn_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  // tap fills into the next buffer
  input  logic         fill_valid,
  input  logic         fill_zero,
  input  logic         fill_stem,
  input  logic [2:0]   fill_block,
  input  logic [1:0]   fill_source,
  input  logic [2:0]   fill_count,
  input  logic         fill_done,
  output logic         fill_accept,
  input  logic [255:0] read_data,
  input  logic [511:0] stem_window,

  // skip values of one pass
  input  logic         skip_fill_valid,
  input  logic [1:0]   skip_fill_block,
  input  logic         skip_fill_source,
  input  logic [1:0]   skip_fill_count,
  input  logic         skip_fill_done,
  input  logic         skip_release,
  output logic         skip_valid,
  output logic [255:0] skip_values,

  // term issue
  input  logic         issue,
  input  logic         tap_end,
  output logic         current_valid,
  output logic         next_valid,

  input  logic [2:0]   act_select [GROUPS],
  output logic [7:0]   activation [LANES]
);

  logic load_current;
  logic fill_land;

  assign load_current = next_valid && (!current_valid || tap_end);
  assign fill_accept = !next_valid || load_current;
  assign fill_land = fill_valid && fill_accept;

  always_ff @(posedge clk) begin
    if (reset) begin
      current_valid <= 1'b0;
      next_valid <= 1'b0;
      skip_valid <= 1'b0;
    end else begin
      if (load_current) begin
        current_valid <= 1'b1;
      end else if (tap_end) begin
        current_valid <= 1'b0;
      end
      if (fill_land && fill_done) begin
        next_valid <= 1'b1;
      end else if (load_current) begin
        next_valid <= 1'b0;
      end
      if (skip_fill_valid && skip_fill_done) begin
        skip_valid <= 1'b1;
      end else if (skip_release) begin
        skip_valid <= 1'b0;
      end
    end
  end

  // data registers behind one gate
  logic gated_clk;
  logic gate_enable;

  assign gate_enable = fill_land || load_current || issue || skip_fill_valid;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .reset      (reset),
    .test_enable(test_enable),
    .gated_clk  (gated_clk)
  );

  logic [511:0] next_word;
  logic [511:0] current_word;
  logic [255:0] skip_word;

  // read-data block for each buffer block, wrapping within the read word
  logic [7:0][1:0] fill_select;
  logic [3:0]      skip_select;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      fill_select[b] = 2'(3'(b) - fill_block) + fill_source;
    end
    for (int b = 0; b < 4; b++) begin
      skip_select[b] = 1'(2'(b) - skip_fill_block) ^ skip_fill_source;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      next_word <= '0;
    end else if (fill_land) begin
      if (fill_stem) begin
        next_word <= stem_window;
      end else begin
        for (int b = 0; b < 8; b++) begin
          if ((b >= int'(fill_block)) && (b < int'(fill_block) + int'(fill_count))) begin
            next_word[64*b +: 64] <= fill_zero ? 64'd0 : read_data[64*fill_select[b] +: 64];
          end
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      current_word <= '0;
    end else if (load_current) begin
      current_word <= next_word;
    end else if (issue) begin
      current_word <= {8'd0, current_word[511:8]};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      skip_word <= '0;
    end else if (skip_fill_valid) begin
      for (int b = 0; b < 4; b++) begin
        if ((b >= int'(skip_fill_block)) && (b < int'(skip_fill_block) + int'(skip_fill_count))) begin
          skip_word[64*b +: 64] <= read_data[64*skip_select[b] +: 64];
        end
      end
    end
  end

  assign skip_values = skip_word;

  // lane operands
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      case (act_select[l/8])
        3'd0: activation[l] = current_word[7:0];
        3'd1: activation[l] = current_word[263:256];
        3'd2: activation[l] = current_word[128*(l/8) +: 8];
        3'd3: activation[l] = current_word[64*(l/4) +: 8];
        default: activation[l] = current_word[8*l +: 8];
      endcase
    end
  end

endmodule
