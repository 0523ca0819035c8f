package cnn_pkg;

  import et_pkg::*;

  localparam int GROUPS = LANES / 8;

  // row store codes
  localparam logic [3:0] STORE_L2_0 = 4'd6;
  localparam logic [3:0] STORE_DEC1 = 4'd9;
  localparam logic [3:0] STORE_L3_0 = 4'd10;
  localparam logic [3:0] STORE_LOGIT0 = 4'd13;

  // macro numbers on the row store ports
  localparam logic [3:0] MACRO_L1A = 4'd0;
  localparam logic [3:0] MACRO_L1B = 4'd1;
  localparam logic [3:0] MACRO_SKIPA = 4'd2;
  localparam logic [3:0] MACRO_SKIPB = 4'd3;
  localparam logic [3:0] MACRO_L2A = 4'd4;
  localparam logic [3:0] MACRO_L2B = 4'd5;
  localparam logic [3:0] MACRO_L3A = 4'd6;
  localparam logic [3:0] MACRO_L3B = 4'd7;
  localparam logic [3:0] MACRO_L3C = 4'd8;
  localparam logic [3:0] MACRO_WGTA = 4'd9;
  localparam logic [3:0] MACRO_WGTB = 4'd10;

  typedef struct packed {
    logic [2:0]  layer;
    logic [10:0] f0;
    logic        first;
    logic        last;
    logic [5:0]  w16;
    logic [3:0]  out_store;
    logic [3:0]  in_store0;
    logic [3:0]  in_store1;
    logic [3:0]  in_store2;
    logic [2:0]  in_zero;
    logic [3:0]  skip_store;
    // first position of each ring row in its slot, in units of eight
    // positions. offset0 also places the stem's out_store row and dec1's
    // skip_store row
    logic [4:0]  offset0;
    logic [4:0]  offset1;
    logic [4:0]  offset2;
  } pass_t;

  function automatic logic [2:0] log2_cout(input logic [2:0] layer);
    case (layer)
      3'd0: return 3'd3;
      3'd1: return 3'd4;
      3'd2: return 3'd5;
      3'd3: return 3'd5;
      3'd4: return 3'd5;
      3'd5: return 3'd4;
      3'd6: return 3'd3;
      default: return 3'd2;
    endcase
  endfunction

  function automatic logic [7:0] layer_terms(input logic [2:0] layer);
    case (layer)
      3'd0: return 8'd9;
      3'd1: return 8'd72;
      3'd2: return 8'd144;
      3'd3: return 8'd9;
      3'd4: return 8'd32;
      3'd5: return 8'd32;
      3'd6: return 8'd16;
      default: return 8'd8;
    endcase
  endfunction

  // terms served by one window load
  function automatic logic [5:0] tap_terms(input logic [2:0] layer);
    case (layer)
      3'd0: return 6'd9;
      3'd1: return 6'd8;
      3'd2: return 6'd16;
      3'd3: return 6'd1;
      3'd4: return 6'd32;
      3'd5: return 6'd32;
      3'd6: return 6'd16;
      default: return 6'd8;
    endcase
  endfunction

  function automatic logic [4:0] terms_per_word(input logic [2:0] layer);
    case (layer)
      3'd0: return 5'd8;
      3'd1: return 5'd4;
      3'd2: return 5'd2;
      3'd3: return 5'd2;
      3'd4: return 5'd2;
      3'd5: return 5'd4;
      3'd6: return 5'd8;
      default: return 5'd16;
    endcase
  endfunction

  function automatic logic [7:0] weight_base(input logic [2:0] layer);
    case (layer)
      3'd0: return 8'd0;
      3'd1: return 8'd2;
      3'd2: return 8'd20;
      3'd3: return 8'd92;
      3'd4: return 8'd97;
      3'd5: return 8'd113;
      3'd6: return 8'd121;
      default: return 8'd123;
    endcase
  endfunction

  function automatic logic [6:0] weight_words(input logic [2:0] layer);
    case (layer)
      3'd0: return 7'd2;
      3'd1: return 7'd18;
      3'd2: return 7'd72;
      3'd3: return 7'd5;
      3'd4: return 7'd16;
      3'd5: return 7'd8;
      3'd6: return 7'd2;
      default: return 7'd1;
    endcase
  endfunction

  function automatic logic [7:0] requant_base(input logic [2:0] layer);
    case (layer)
      3'd0: return 8'd124;
      3'd1: return 8'd125;
      3'd2: return 8'd127;
      3'd3: return 8'd131;
      3'd4: return 8'd135;
      3'd5: return 8'd139;
      3'd6: return 8'd141;
      default: return 8'd142;
    endcase
  endfunction

  function automatic logic [2:0] requant_words(input logic [2:0] layer);
    case (layer)
      3'd0: return 3'd1;
      3'd1: return 3'd2;
      3'd5: return 3'd2;
      3'd6: return 3'd1;
      3'd7: return 3'd1;
      default: return 3'd4;
    endcase
  endfunction

  function automatic logic layer_has_skip(input logic [2:0] layer);
    return (layer == 3'd5) || (layer == 3'd6);
  endfunction

  function automatic logic layer_upsampled(input logic [2:0] layer);
    return (layer == 3'd5) || (layer == 3'd6);
  endfunction

  // output positions per row as a multiple of W/16
  function automatic logic [11:0] row_positions(input logic [2:0] layer, input logic [5:0] w16);
    case (layer)
      3'd1: return {4'd0, w16, 2'd0};
      3'd5: return {4'd0, w16, 2'd0};
      3'd2: return {5'd0, w16, 1'd0};
      3'd3: return {5'd0, w16, 1'd0};
      3'd4: return {5'd0, w16, 1'd0};
      default: return {3'd0, w16, 3'd0};
    endcase
  endfunction

  // output bytes per row: 64 W/16, the head 32 W/16
  function automatic logic [11:0] row_bytes(input logic [2:0] layer, input logic [5:0] w16);
    if (layer == 3'd7) begin
      return {1'b0, w16, 5'd0};
    end
    return {w16, 6'd0};
  endfunction

  function automatic logic [3:0] store_macro(input logic [3:0] store);
    case (store)
      4'd0: return MACRO_L1A;
      4'd1: return MACRO_L1B;
      4'd2: return MACRO_SKIPA;
      4'd3: return MACRO_SKIPA;
      4'd4: return MACRO_SKIPB;
      4'd5: return MACRO_SKIPB;
      4'd6: return MACRO_L2A;
      4'd7: return MACRO_L2A;
      4'd8: return MACRO_L2B;
      4'd9: return MACRO_L2B;
      4'd10: return MACRO_L3A;
      4'd11: return MACRO_L3B;
      4'd12: return MACRO_L3C;
      default: return MACRO_WGTA;
    endcase
  endfunction

  function automatic logic [7:0] store_base(input logic [3:0] store);
    case (store)
      4'd3: return 8'd128;
      4'd5: return 8'd128;
      4'd7: return 8'd128;
      4'd9: return 8'd128;
      4'd13: return 8'd224;
      4'd14: return 8'd240;
      default: return 8'd0;
    endcase
  endfunction

  // ring slot and position of a ring row's position, the row starting at
  // offset units of eight positions into slot store. a row can run on into
  // the next slot, and slot 5 is followed by slot 0
  typedef struct packed {
    logic [3:0] store;
    logic [7:0] position;
  } ring_place_t;

  function automatic ring_place_t ring_locate(input logic [3:0] store, input logic [4:0] offset,
                                              input logic [7:0] position);
    logic [8:0]  sum;
    ring_place_t place;
    sum = {1'b0, offset, 3'd0} + {1'b0, position};
    place.store = store;
    place.position = sum[7:0];
    if (sum[8]) begin
      place.store = (store == 4'd5) ? 4'd0 : store + 4'd1;
    end
    return place;
  endfunction

  // two L1 positions in one word
  function automatic logic store_paired(input logic [3:0] store);
    return ((store >= 4'd2) && (store <= 4'd5)) || (store == 4'd9);
  endfunction

  // word size in 8-byte blocks, as a shift: 0 for 8 bytes, 1 for 16, 2 for 32
  function automatic logic [1:0] store_word_shift(input logic [3:0] store);
    if (store <= 4'd1) begin
      return 2'd0;
    end
    if (store <= 4'd9) begin
      return 2'd1;
    end
    return 2'd2;
  endfunction

endpackage
