module cnn_param_file
  import et_pkg::*, cnn_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  input  logic         load,
  input  logic         load_stem,
  input  logic [1:0]   load_block,
  input  logic [511:0] load_data,

  // one channel a cycle while a sweep runs
  input  logic         sweep_valid,
  input  pass_t        sweep_pass,

  output logic [44:0]  parameter_out [GROUPS]
);

  logic [44:0] stem_entry [8];
  logic [44:0] deep_entry [4][8];
  logic        stem_sweep;
  logic        head_sweep;

  assign stem_sweep = sweep_valid && (sweep_pass.layer == LAYER_STEM);
  assign head_sweep = sweep_pass.layer == LAYER_HEAD;

  logic gated_clk;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (load || sweep_valid),
    .reset      (reset),
    .test_enable(test_enable),
    .gated_clk  (gated_clk)
  );

  // bias 23:0, multiplier 39:24, shift 44:40; a stem sweep can meet a deep
  // load, so each file rotates on its own
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      for (int i = 0; i < 8; i++) begin
        stem_entry[i] <= '0;
      end
    end else if (load && load_stem) begin
      for (int i = 0; i < 8; i++) begin
        stem_entry[i] <= {load_data[64*i+48 +: 5], load_data[64*i+32 +: 16], load_data[64*i +: 24]};
      end
    end else if (stem_sweep) begin
      for (int i = 0; i < 8; i++) begin
        stem_entry[i] <= stem_entry[(i + 1) % 8];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      for (int b = 0; b < 4; b++) begin
        for (int i = 0; i < 8; i++) begin
          deep_entry[b][i] <= '0;
        end
      end
    end else if (load && !load_stem) begin
      for (int i = 0; i < 8; i++) begin
        deep_entry[load_block][i] <= {load_data[64*i+48 +: 5], load_data[64*i+32 +: 16], load_data[64*i +: 24]};
      end
    end else if (sweep_valid && !stem_sweep) begin
      for (int b = 0; b < 4; b++) begin
        for (int i = 0; i < 8; i++) begin
          deep_entry[b][i] <= deep_entry[b][(i + 1) % 8];
        end
        if (head_sweep) begin
          deep_entry[b][3] <= deep_entry[b][0];
        end
      end
    end
  end

  // unit u takes channel block f0 / 8 + u of the layer
  always_comb begin
    for (int u = 0; u < GROUPS; u++) begin
      logic [1:0] block;
      block = 2'(sweep_pass.f0[4:3] + 2'(u));
      if (log2_cout(sweep_pass.layer) == 3'd4) begin
        block = {1'b0, block[0]};
      end else if (log2_cout(sweep_pass.layer) < 3'd4) begin
        block = 2'd0;
      end
      if (sweep_pass.layer == LAYER_STEM) begin
        parameter_out[u] = stem_entry[0];
      end else begin
        parameter_out[u] = deep_entry[block][0];
      end
    end
  end

endmodule
