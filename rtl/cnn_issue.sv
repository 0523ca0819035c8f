module cnn_issue
  import et_pkg::*, cnn_pkg::*;
(
  input  logic       clk,
  input  logic       reset,

  input  pass_t      pass_queue [4],
  input  logic [2:0] queue_tail,
  output logic [2:0] queue_head,

  input  logic       current_valid,
  input  logic       stage_valid,
  input  logic       skip_valid,

  output logic       issue,
  output logic       issue_first,
  output logic       issue_last,
  output logic       tap_end,
  output logic       tap_end_pending,
  output logic       word_end,
  output logic       word_end_pending,
  output logic [2:0] issue_log2_cout,
  output logic [GROUPS-1:0] group_active,
  output logic [2:0] act_select [GROUPS],
  output logic [2:0] weight_select [GROUPS],

  // drain sweep, eight cycles from the third cycle after a pass's last term
  output logic       sweep_valid,
  output logic [2:0] sweep_index,
  output pass_t      sweep_pass
);

  pass_t      pass;
  logic       available;
  logic [7:0] term;
  logic [5:0] tap_count;
  logic [4:0] word_count;
  logic       last_term;
  logic       tap_last;
  logic       word_last;
  logic [2:0] shift;

  assign pass = pass_queue[queue_head[1:0]];
  assign available = queue_head != queue_tail;
  assign shift = log2_cout(pass.layer);
  assign last_term = term == layer_terms(pass.layer) - 8'd1;
  assign tap_last = last_term || (tap_count == tap_terms(pass.layer) - 6'd1);
  assign word_last = last_term || (word_count == terms_per_word(pass.layer) - 5'd1);

  assign issue = available && current_valid && stage_valid &&
                 (!last_term || !layer_has_skip(pass.layer) || skip_valid);
  assign issue_first = term == 8'd0;
  assign issue_last = last_term;
  assign tap_end = issue && tap_last;
  assign word_end = issue && word_last;
  assign word_end_pending = available && stage_valid && word_last;
  assign tap_end_pending = available && current_valid && tap_last;
  assign issue_log2_cout = shift;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= '0;
      term <= '0;
      tap_count <= '0;
      word_count <= '0;
    end else if (issue) begin
      if (last_term) begin
        queue_head <= queue_head + 3'd1;
        term <= '0;
        tap_count <= '0;
        word_count <= '0;
      end else begin
        term <= term + 8'd1;
        tap_count <= tap_last ? 6'd0 : tap_count + 6'd1;
        word_count <= word_last ? 5'd0 : word_count + 5'd1;
      end
    end
  end

  // lane selects for this pass
  logic [11:0] bytes;
  logic [1:0]  first_block;

  assign bytes = row_bytes(pass.layer, pass.w16);
  assign first_block = pass.f0[4:3];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [2:0] x;
      logic [1:0] y;
      x = {1'b0, first_block} + 3'(g);
      y = {1'b0, first_block[0]} + 2'(g);
      group_active[g] = ({1'b0, pass.f0} + 12'(8 * g)) < bytes;
      case (pass.layer)
        LAYER_STEM, LAYER_DEC1: begin
          act_select[g] = 3'd2;
          weight_select[g] = 3'd0;
        end
        LAYER_HEAD: begin
          act_select[g] = 3'd3;
          weight_select[g] = 3'd4;
        end
        LAYER_MID_DW: begin
          act_select[g] = 3'd4;
          weight_select[g] = {1'b0, x[1:0]};
        end
        LAYER_ENC2, LAYER_DEC2: begin
          act_select[g] = {2'd0, y[1]};
          weight_select[g] = {2'd0, y[0]};
        end
        default: begin
          act_select[g] = {2'd0, x[2]};
          weight_select[g] = {1'b0, x[1:0]};
        end
      endcase
    end
  end

  // drain sweep timing
  pass_t      drain_pass;
  logic [1:0] last_delay;

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_pass <= '0;
      last_delay <= '0;
      sweep_valid <= 1'b0;
      sweep_index <= '0;
      sweep_pass <= '0;
    end else begin
      if (issue && last_term) begin
        drain_pass <= pass;
      end
      last_delay <= {last_delay[0], issue && last_term};
      if (last_delay[1]) begin
        sweep_valid <= 1'b1;
        sweep_index <= '0;
        sweep_pass <= drain_pass;
      end else if (sweep_valid) begin
        sweep_index <= sweep_index + 3'd1;
        if (sweep_index == 3'd7) begin
          sweep_valid <= 1'b0;
        end
      end
    end
  end

endmodule
