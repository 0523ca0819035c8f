module label_rows (
  input  logic       clk,
  input  logic       reset,
  input  logic       test_enable,
  input  logic       label_valid,
  input  logic [1:0] label_class,
  input  logic [5:0] frame_units,
  output logic [1:0] row_center,
  output logic [1:0] row_right,
  output logic [1:0] row_right2,
  output logic       above_pupil
);

  import et_pkg::*;

  localparam int STAGES = MAX_W;
  localparam int SEGMENT = 16;

  // both rows shift through MAX_W stages towards a fixed last stage, and a row
  // of W labels enters at stage MAX_W - W, which is always a segment boundary
  logic [1:0] label_stage [STAGES];
  logic       pupil_stage [STAGES];
  logic [5:0] entry_segment;
  logic       row_clk;

  assign entry_segment = 6'd32 - frame_units;

  clock_gate u_row_gate (
    .clk        (clk),
    .enable     (label_valid),
    .reset      (reset),
    .test_enable(test_enable),
    .gated_clk  (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (reset) begin
      for (int k = 0; k < STAGES; k++) begin
        label_stage[k] <= '0;
        pupil_stage[k] <= 1'b0;
      end
    end else begin
      for (int k = 0; k < STAGES; k++) begin
        if (k == 0 || (k % SEGMENT == 0 && entry_segment == 6'(k / SEGMENT))) begin
          label_stage[k] <= label_class;
          pupil_stage[k] <= (label_stage[STAGES-1] == CLASS_PUPIL);
        end else begin
          label_stage[k] <= label_stage[k-1];
          pupil_stage[k] <= pupil_stage[k-1];
        end
      end
    end
  end

  assign row_center = label_stage[STAGES-1];
  assign row_right = label_stage[STAGES-2];
  assign row_right2 = label_stage[STAGES-3];
  assign above_pupil = pupil_stage[STAGES-1];

endmodule
