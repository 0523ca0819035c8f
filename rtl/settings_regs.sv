module settings_regs (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         settings_write,
  input  logic [6:0]   settings_index,
  input  logic [7:0]   settings_byte,
  input  logic         settings_close_good,
  input  logic         weights_valid,
  input  logic         frame_start_event,
  output logic [9:0]   current_x0,
  output logic [8:0]   current_y0,
  output logic [9:0]   current_width,
  output logic [8:0]   current_height,
  output logic [1:0]   current_tag,
  input  logic [1:0]   fit_tag,
  output logic [9:0]   fit_width,
  output logic [8:0]   fit_height,
  output logic [17:0]  fit_blink_threshold,
  output logic [15:0]  fit_min_points,
  output logic [15:0]  fit_min_rows,
  output logic [31:0]  fit_pivot_floor,
  output logic [383:0] fit_coefficients,
  output logic [15:0]  fit_frame_number,
  output logic         fit_weights_invalid,
  output logic         fit_settings_stale
);

  // the context keeps only the used bits of the settings set, packed from byte 0 up
  localparam int CONTEXT_BITS = 504;
  localparam int X0_AT = 0;
  localparam int Y0_AT = 10;
  localparam int WIDTH_AT = 19;
  localparam int HEIGHT_AT = 29;
  localparam int BLINK_AT = 38;
  localparam int POINTS_AT = 56;
  localparam int ROWS_AT = 72;
  localparam int PIVOT_AT = 88;
  localparam int COEFFICIENTS_AT = 120;

  localparam logic [CONTEXT_BITS-1:0] RESET_CONTEXT = {
    32'h0, 32'h0, 32'h0, 32'h3f800000, 32'h0, 32'h0,
    32'h0, 32'h0, 32'h0, 32'h0, 32'h3f800000, 32'h0,
    32'h35800000,
    16'd3,
    16'd12,
    18'd256,
    9'd400,
    10'd512,
    9'd0,
    10'd64
  };

  function automatic int used_bits(input int index);
    case (index)
      1, 5, 10: return 2;
      3, 7: return 1;
      11: return 0;
      default: return (index < 68) ? 8 : 0;
    endcase
  endfunction

  function automatic int used_at(input int index);
    int total;
    total = 0;
    for (int k = 0; k < index; k++) begin
      total += used_bits(k);
    end
    return total;
  endfunction

  // shadow set, one clock gate per settings byte
  logic [CONTEXT_BITS-1:0] shadow;

  for (genvar b = 0; b < et_pkg::SETTINGS_BYTES; b++) begin : g_shadow
    if (used_bits(b) > 0) begin : g_byte
      localparam int AT = used_at(b);
      localparam int BITS = used_bits(b);

      logic            byte_clk;
      logic [BITS-1:0] value;

      clock_gate u_gate (
        .clk        (clk),
        .enable     (settings_write && settings_index == 7'(b)),
        .reset      (reset),
        .test_enable(test_enable),
        .gated_clk  (byte_clk)
      );

      always_ff @(posedge byte_clk) begin
        if (reset) begin
          value <= RESET_CONTEXT[AT +: BITS];
        end else begin
          value <= settings_byte[BITS-1:0];
        end
      end

      assign shadow[AT +: BITS] = value;
    end
  end

  // registered window check, settled well before the closing byte
  logic [9:0]  shadow_x0;
  logic [8:0]  shadow_y0;
  logic [9:0]  shadow_width;
  logic [8:0]  shadow_height;
  logic [10:0] x_end;
  logic [9:0]  y_end;
  logic        window_legal;
  logic        settings_valid;

  assign shadow_x0 = shadow[X0_AT +: 10];
  assign shadow_y0 = shadow[Y0_AT +: 9];
  assign shadow_width = shadow[WIDTH_AT +: 10];
  assign shadow_height = shadow[HEIGHT_AT +: 9];
  assign x_end = {1'b0, shadow_x0} + {1'b0, shadow_width};
  assign y_end = {1'b0, shadow_y0} + {1'b0, shadow_height};

  always_ff @(posedge clk) begin
    if (reset) begin
      window_legal <= 1'b1;
    end else begin
      window_legal <= (shadow_width[3:0] == 4'd0)
                    & (shadow_width != 10'd0)
                    & (shadow_width <= 10'(et_pkg::MAX_W))
                    & (shadow_height[2:0] == 3'd0)
                    & (shadow_height != 9'd0)
                    & (shadow_height <= 9'(et_pkg::MAX_H))
                    & (x_end <= 11'd1024)
                    & (y_end <= 10'd512);
    end
  end

  // settings are valid out of reset because the reset values form a legal set
  always_ff @(posedge clk) begin
    if (reset) begin
      settings_valid <= 1'b1;
    end else if (settings_write) begin
      settings_valid <= 1'b0;
    end else if (settings_close_good && window_legal) begin
      settings_valid <= 1'b1;
    end
  end

  // context slots
  logic [CONTEXT_BITS-1:0] slot_context [3];
  logic [15:0]             slot_frame_number [3];
  logic                    slot_weights_invalid [3];
  logic                    slot_settings_stale [3];
  logic [CONTEXT_BITS-1:0] fill_context;
  logic [1:0]              next_tag;
  logic [15:0]             frame_counter;

  assign next_tag = (current_tag == 2'd2) ? 2'd0 : current_tag + 2'd1;

  // a stale frame inherits the last context because the shadow may be half loaded
  always_comb begin
    if (settings_valid) begin
      fill_context = shadow;
    end else begin
      case (current_tag)
        2'd0: fill_context = slot_context[0];
        2'd1: fill_context = slot_context[1];
        default: fill_context = slot_context[2];
      endcase
    end
  end

  for (genvar s = 0; s < 3; s++) begin : g_slot
    logic                    slot_clk;
    logic [CONTEXT_BITS-1:0] context_value;
    logic [15:0]             frame_number;
    logic                    weights_invalid;
    logic                    settings_stale;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (frame_start_event && next_tag == 2'(s)),
      .reset      (reset),
      .test_enable(test_enable),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (reset) begin
        context_value <= RESET_CONTEXT;
        frame_number <= '0;
        weights_invalid <= 1'b0;
        settings_stale <= 1'b0;
      end else begin
        context_value <= fill_context;
        frame_number <= frame_counter;
        weights_invalid <= ~weights_valid;
        settings_stale <= ~settings_valid;
      end
    end

    assign slot_context[s] = context_value;
    assign slot_frame_number[s] = frame_number;
    assign slot_weights_invalid[s] = weights_invalid;
    assign slot_settings_stale[s] = settings_stale;
  end

  // frame started last
  always_ff @(posedge clk) begin
    if (reset) begin
      current_tag <= 2'd2;
      current_x0 <= RESET_CONTEXT[X0_AT +: 10];
      current_y0 <= RESET_CONTEXT[Y0_AT +: 9];
      current_width <= RESET_CONTEXT[WIDTH_AT +: 10];
      current_height <= RESET_CONTEXT[HEIGHT_AT +: 9];
      frame_counter <= '0;
    end else if (frame_start_event) begin
      current_tag <= next_tag;
      current_x0 <= fill_context[X0_AT +: 10];
      current_y0 <= fill_context[Y0_AT +: 9];
      current_width <= fill_context[WIDTH_AT +: 10];
      current_height <= fill_context[HEIGHT_AT +: 9];
      frame_counter <= frame_counter + 16'd1;
    end
  end

  // read port for the fit, which needs no origin
  logic [CONTEXT_BITS-1:WIDTH_AT] fit_context;

  always_comb begin
    case (fit_tag)
      2'd0: begin
        fit_context = slot_context[0][CONTEXT_BITS-1:WIDTH_AT];
        fit_frame_number = slot_frame_number[0];
        fit_weights_invalid = slot_weights_invalid[0];
        fit_settings_stale = slot_settings_stale[0];
      end
      2'd1: begin
        fit_context = slot_context[1][CONTEXT_BITS-1:WIDTH_AT];
        fit_frame_number = slot_frame_number[1];
        fit_weights_invalid = slot_weights_invalid[1];
        fit_settings_stale = slot_settings_stale[1];
      end
      default: begin
        fit_context = slot_context[2][CONTEXT_BITS-1:WIDTH_AT];
        fit_frame_number = slot_frame_number[2];
        fit_weights_invalid = slot_weights_invalid[2];
        fit_settings_stale = slot_settings_stale[2];
      end
    endcase
  end

  assign fit_width = fit_context[WIDTH_AT +: 10];
  assign fit_height = fit_context[HEIGHT_AT +: 9];
  assign fit_blink_threshold = fit_context[BLINK_AT +: 18];
  assign fit_min_points = fit_context[POINTS_AT +: 16];
  assign fit_min_rows = fit_context[ROWS_AT +: 16];
  assign fit_pivot_floor = fit_context[PIVOT_AT +: 32];
  assign fit_coefficients = fit_context[COEFFICIENTS_AT +: 384];

endmodule
