module boundary_unit (
  input  logic       clk,
  input  logic       reset,
  input  logic       clear,

  input  logic       label_valid,
  input  logic [1:0] label_class,
  input  logic [8:0] label_x,
  input  logic [8:0] label_y,
  input  logic       label_end,
  input  logic [9:0] frame_width,
  input  logic [1:0] row_center,
  input  logic [1:0] row_right,
  // x+2 of the delayed row is held for the glint filter of the first ECO
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0] row_right2,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic       above_pupil,

  output logic       point_valid,
  output logic       boundary_point,
  output logic       point_pupil,
  output logic [8:0] point_x,
  output logic [8:0] point_y,
  output logic       point_row_end,

  output logic       feed_valid,
  output logic [1:0] feed_class,
  output logic [8:0] feed_x,
  output logic [8:0] feed_y,

  output logic       busy
);

  import et_pkg::*;

  // delayed row pixel (x, y) while label (x, y+1) arrives
  logic       decide;
  logic [8:0] center_y;
  logic       has_left;
  logic       has_right;
  logic       has_above;
  logic       left_pupil;
  logic       right_pupil;
  logic       up_pupil;
  logic       down_pupil;
  logic       center_pupil;
  logic       shift;
  logic [1:0] drain;

  // x-1 and x-2 of the delayed row
  logic [1:0] left_class;
  logic       left_valid;
  logic [1:0] left2_class;
  logic [8:0] left2_x;
  logic [8:0] left2_y;
  logic       left2_valid;

  assign decide = label_valid && (label_y != 9'd0);
  assign center_y = label_y - 9'd1;
  assign has_left = (label_x != 9'd0);
  assign has_right = ({1'b0, label_x} != frame_width - 10'd1);
  assign has_above = (center_y != 9'd0);
  assign center_pupil = (row_center == CLASS_PUPIL);
  assign left_pupil = has_left && (left_class == CLASS_PUPIL);
  assign right_pupil = has_right && (row_right == CLASS_PUPIL);
  assign up_pupil = has_above && above_pupil;
  assign down_pupil = (label_class == CLASS_PUPIL);

  // two extra shifts after the frame's last label bring its last pixel to the feed
  assign shift = label_valid || (drain != 2'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      drain <= '0;
    end else if (label_valid && label_end) begin
      drain <= 2'd2;
    end else if (drain != 2'd0) begin
      drain <= drain - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      point_valid <= 1'b0;
      boundary_point <= 1'b0;
      point_row_end <= 1'b0;
      point_x <= '0;
      point_y <= '0;
      left_class <= '0;
      left_valid <= 1'b0;
      left2_class <= '0;
      left2_x <= '0;
      left2_y <= '0;
      left2_valid <= 1'b0;
      feed_valid <= 1'b0;
      feed_class <= '0;
      feed_x <= '0;
      feed_y <= '0;
    end else begin
      point_valid <= decide;
      feed_valid <= shift && left2_valid;
      if (shift) begin
        boundary_point <= decide && center_pupil &&
                          !(left_pupil && right_pupil && up_pupil && down_pupil);
        point_row_end <= !has_right;
        point_x <= label_x;
        point_y <= center_y;
        left_class <= row_center;
        left_valid <= decide;
        left2_class <= left_class;
        left2_x <= point_x;
        left2_y <= point_y;
        left2_valid <= left_valid;
        feed_class <= left2_class;
        feed_x <= left2_x;
        feed_y <= left2_y;
      end
    end
  end

  assign point_pupil = (left_class == CLASS_PUPIL);
  assign busy = point_valid || feed_valid || (drain != 2'd0);

endmodule
