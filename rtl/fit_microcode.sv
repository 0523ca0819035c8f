module fit_microcode (
  input  logic [7:0]  address,
  output logic [28:0] instruction
);

  // fields: operation 28:25, condition 24:20 (bit 24 inverts), destination 19:14, source a 13:7, source b 6:0

  // operations
  localparam logic [3:0] END = 4'd0;
  localparam logic [3:0] ADD = 4'd1;
  localparam logic [3:0] SUB = 4'd2;
  localparam logic [3:0] MUL = 4'd3;
  localparam logic [3:0] DIV = 4'd4;
  localparam logic [3:0] MOV = 4'd5;
  localparam logic [3:0] REQUIRE_GT = 4'd6;
  localparam logic [3:0] REQUIRE_NOT_GT = 4'd7;

  // conditions
  localparam logic [4:0] ALWAYS = 5'h00;
  localparam logic [4:0] FIT_OK = 5'h01;
  localparam logic [4:0] IRIS_OK = 5'h02;
  localparam logic [4:0] GLINT_OK = 5'h03;
  localparam logic [4:0] GAZE_OK = 5'h04;
  localparam logic [4:0] SLOT = 5'h08;
  localparam logic [4:0] NOT = 5'h10;

  // register file: exact sums converted by fit_intake
  localparam logic [6:0] M11 = 7'd0;
  localparam logic [6:0] M12 = 7'd1;
  localparam logic [6:0] M13 = 7'd2;
  localparam logic [6:0] M14 = 7'd3;
  localparam logic [6:0] M15 = 7'd4;
  localparam logic [6:0] M22 = 7'd5;
  localparam logic [6:0] M23 = 7'd6;
  localparam logic [6:0] M24 = 7'd7;
  localparam logic [6:0] M25 = 7'd8;
  localparam logic [6:0] M33 = 7'd9;
  localparam logic [6:0] M34 = 7'd10;
  localparam logic [6:0] M35 = 7'd11;
  localparam logic [6:0] M44 = 7'd12;
  localparam logic [6:0] M45 = 7'd13;
  localparam logic [6:0] M55 = 7'd14;
  localparam logic [6:0] Q1 = 7'd15;
  localparam logic [6:0] Q2 = 7'd16;
  localparam logic [6:0] Q3 = 7'd17;
  localparam logic [6:0] Q4 = 7'd18;
  localparam logic [6:0] Q5 = 7'd19;
  localparam logic [6:0] IRIS_N = 7'd20;
  localparam logic [6:0] IRIS_SX = 7'd21;
  localparam logic [6:0] IRIS_SY = 7'd22;
  localparam logic [6:0] IRIS_SXX = 7'd23;
  localparam logic [6:0] IRIS_SXY = 7'd24;
  localparam logic [6:0] IRIS_SYY = 7'd25;
  localparam logic [6:0] GLINT_N = 7'd26;
  localparam logic [6:0] GLINT_SX = 7'd34;
  localparam logic [6:0] GLINT_SY = 7'd42;
  localparam logic [6:0] GLINT_SLOTS = 7'd50;
  localparam logic [6:0] REF_X = 7'd51;
  localparam logic [6:0] REF_Y = 7'd52;
  localparam logic [6:0] LAST_X = 7'd53;
  localparam logic [6:0] LAST_Y = 7'd54;

  // register file: packet words 1 to 9
  localparam logic [6:0] GAZE_X = 7'd55;
  localparam logic [6:0] GAZE_Y = 7'd56;
  localparam logic [6:0] PUPIL_X = 7'd57;
  localparam logic [6:0] PUPIL_Y = 7'd58;
  localparam logic [6:0] IRIS_X = 7'd59;
  localparam logic [6:0] IRIS_Y = 7'd60;
  localparam logic [6:0] IRIS_XX = 7'd61;
  localparam logic [6:0] IRIS_XY = 7'd62;
  localparam logic [6:0] IRIS_YY = 7'd63;

  // register file: working values, placed over inputs that are no longer needed
  localparam logic [6:0] TEMP = GAZE_X;
  localparam logic [6:0] GLINT_X = IRIS_N;
  localparam logic [6:0] GLINT_Y = IRIS_SX;
  localparam logic [6:0] FLOOR_1 = 7'd26;
  localparam logic [6:0] FLOOR_2 = 7'd27;
  localparam logic [6:0] FLOOR_3 = 7'd28;
  localparam logic [6:0] FLOOR_4 = 7'd29;
  localparam logic [6:0] FLOOR_5 = 7'd30;
  localparam logic [6:0] FACTOR = 7'd31;
  localparam logic [6:0] PRODUCT = 7'd32;
  localparam logic [6:0] C = 7'd33;
  localparam logic [6:0] DEN = 7'd34;
  localparam logic [6:0] UC = 7'd35;
  localparam logic [6:0] VC = 7'd36;
  localparam logic [6:0] DX = 7'd37;
  localparam logic [6:0] DY = 7'd38;
  localparam logic [6:0] DXX = 7'd39;
  localparam logic [6:0] DXY = 7'd40;
  localparam logic [6:0] DYY = 7'd41;

  // constant sources
  localparam logic [6:0] ZERO = 7'd64;
  localparam logic [6:0] ONE = 7'd65;
  localparam logic [6:0] TWO = 7'd66;
  localparam logic [6:0] FOUR = 7'd67;
  localparam logic [6:0] COEFFICIENT = 7'd68;
  localparam logic [6:0] PIVOT_FLOOR = 7'd80;

  function automatic logic [28:0] code(
    input logic [3:0] operation,
    input logic [4:0] condition,
    input logic [6:0] destination,
    input logic [6:0] source_a,
    input logic [6:0] source_b
  );
    return {operation, condition, 6'(destination), source_a, source_b};
  endfunction

  always_comb begin
    case (address)
      // iris centre and moments
      8'd0: instruction = code(DIV, IRIS_OK, IRIS_X, IRIS_SX, IRIS_N);
      8'd1: instruction = code(DIV, IRIS_OK, IRIS_Y, IRIS_SY, IRIS_N);
      8'd2: instruction = code(DIV, IRIS_OK, IRIS_XX, IRIS_SXX, IRIS_N);
      8'd3: instruction = code(MUL, IRIS_OK, TEMP, IRIS_X, IRIS_X);
      8'd4: instruction = code(SUB, IRIS_OK, IRIS_XX, IRIS_XX, TEMP);
      8'd5: instruction = code(DIV, IRIS_OK, IRIS_XY, IRIS_SXY, IRIS_N);
      8'd6: instruction = code(MUL, IRIS_OK, TEMP, IRIS_X, IRIS_Y);
      8'd7: instruction = code(SUB, IRIS_OK, IRIS_XY, IRIS_XY, TEMP);
      8'd8: instruction = code(DIV, IRIS_OK, IRIS_YY, IRIS_SYY, IRIS_N);
      8'd9: instruction = code(MUL, IRIS_OK, TEMP, IRIS_Y, IRIS_Y);
      8'd10: instruction = code(SUB, IRIS_OK, IRIS_YY, IRIS_YY, TEMP);
      8'd11: instruction = code(MOV, NOT | IRIS_OK, IRIS_X, ZERO, ZERO);
      8'd12: instruction = code(MOV, NOT | IRIS_OK, IRIS_Y, ZERO, ZERO);
      8'd13: instruction = code(MOV, NOT | IRIS_OK, IRIS_XX, ZERO, ZERO);
      8'd14: instruction = code(MOV, NOT | IRIS_OK, IRIS_XY, ZERO, ZERO);
      8'd15: instruction = code(MOV, NOT | IRIS_OK, IRIS_YY, ZERO, ZERO);

      // glint point, mean of the used slots' centroids
      8'd16: instruction = code(MOV, ALWAYS, GLINT_X, ZERO, ZERO);
      8'd17: instruction = code(MOV, ALWAYS, GLINT_Y, ZERO, ZERO);
      8'd18: instruction = code(DIV, SLOT + 0, TEMP, GLINT_SX + 0, GLINT_N + 0);
      8'd19: instruction = code(ADD, SLOT + 0, GLINT_X, GLINT_X, TEMP);
      8'd20: instruction = code(DIV, SLOT + 0, TEMP, GLINT_SY + 0, GLINT_N + 0);
      8'd21: instruction = code(ADD, SLOT + 0, GLINT_Y, GLINT_Y, TEMP);
      8'd22: instruction = code(DIV, SLOT + 1, TEMP, GLINT_SX + 1, GLINT_N + 1);
      8'd23: instruction = code(ADD, SLOT + 1, GLINT_X, GLINT_X, TEMP);
      8'd24: instruction = code(DIV, SLOT + 1, TEMP, GLINT_SY + 1, GLINT_N + 1);
      8'd25: instruction = code(ADD, SLOT + 1, GLINT_Y, GLINT_Y, TEMP);
      8'd26: instruction = code(DIV, SLOT + 2, TEMP, GLINT_SX + 2, GLINT_N + 2);
      8'd27: instruction = code(ADD, SLOT + 2, GLINT_X, GLINT_X, TEMP);
      8'd28: instruction = code(DIV, SLOT + 2, TEMP, GLINT_SY + 2, GLINT_N + 2);
      8'd29: instruction = code(ADD, SLOT + 2, GLINT_Y, GLINT_Y, TEMP);
      8'd30: instruction = code(DIV, SLOT + 3, TEMP, GLINT_SX + 3, GLINT_N + 3);
      8'd31: instruction = code(ADD, SLOT + 3, GLINT_X, GLINT_X, TEMP);
      8'd32: instruction = code(DIV, SLOT + 3, TEMP, GLINT_SY + 3, GLINT_N + 3);
      8'd33: instruction = code(ADD, SLOT + 3, GLINT_Y, GLINT_Y, TEMP);
      8'd34: instruction = code(DIV, SLOT + 4, TEMP, GLINT_SX + 4, GLINT_N + 4);
      8'd35: instruction = code(ADD, SLOT + 4, GLINT_X, GLINT_X, TEMP);
      8'd36: instruction = code(DIV, SLOT + 4, TEMP, GLINT_SY + 4, GLINT_N + 4);
      8'd37: instruction = code(ADD, SLOT + 4, GLINT_Y, GLINT_Y, TEMP);
      8'd38: instruction = code(DIV, SLOT + 5, TEMP, GLINT_SX + 5, GLINT_N + 5);
      8'd39: instruction = code(ADD, SLOT + 5, GLINT_X, GLINT_X, TEMP);
      8'd40: instruction = code(DIV, SLOT + 5, TEMP, GLINT_SY + 5, GLINT_N + 5);
      8'd41: instruction = code(ADD, SLOT + 5, GLINT_Y, GLINT_Y, TEMP);
      8'd42: instruction = code(DIV, SLOT + 6, TEMP, GLINT_SX + 6, GLINT_N + 6);
      8'd43: instruction = code(ADD, SLOT + 6, GLINT_X, GLINT_X, TEMP);
      8'd44: instruction = code(DIV, SLOT + 6, TEMP, GLINT_SY + 6, GLINT_N + 6);
      8'd45: instruction = code(ADD, SLOT + 6, GLINT_Y, GLINT_Y, TEMP);
      8'd46: instruction = code(DIV, SLOT + 7, TEMP, GLINT_SX + 7, GLINT_N + 7);
      8'd47: instruction = code(ADD, SLOT + 7, GLINT_X, GLINT_X, TEMP);
      8'd48: instruction = code(DIV, SLOT + 7, TEMP, GLINT_SY + 7, GLINT_N + 7);
      8'd49: instruction = code(ADD, SLOT + 7, GLINT_Y, GLINT_Y, TEMP);
      8'd50: instruction = code(DIV, GLINT_OK, GLINT_X, GLINT_X, GLINT_SLOTS);
      8'd51: instruction = code(DIV, GLINT_OK, GLINT_Y, GLINT_Y, GLINT_SLOTS);

      // pivot floors from the original diagonal
      8'd52: instruction = code(MUL, FIT_OK, FLOOR_1, PIVOT_FLOOR, M11);
      8'd53: instruction = code(MUL, FIT_OK, FLOOR_2, PIVOT_FLOOR, M22);
      8'd54: instruction = code(MUL, FIT_OK, FLOOR_3, PIVOT_FLOOR, M33);
      8'd55: instruction = code(MUL, FIT_OK, FLOOR_4, PIVOT_FLOOR, M44);
      8'd56: instruction = code(MUL, FIT_OK, FLOOR_5, PIVOT_FLOOR, M55);

      // elimination, column 1
      8'd57: instruction = code(REQUIRE_GT, FIT_OK, ZERO, M11, FLOOR_1);
      8'd58: instruction = code(DIV, FIT_OK, FACTOR, M12, M11);
      8'd59: instruction = code(MUL, FIT_OK, PRODUCT, FACTOR, M12);
      8'd60: instruction = code(SUB, FIT_OK, M22, M22, PRODUCT);
      8'd61: instruction = code(MUL, FIT_OK, PRODUCT, FACTOR, M13);
      8'd62: instruction = code(SUB, FIT_OK, M23, M23, PRODUCT);
      8'd63: instruction = code(MUL, FIT_OK, PRODUCT, FACTOR, M14);
      8'd64: instruction = code(SUB, FIT_OK, M24, M24, PRODUCT);
      8'd65: instruction = code(MUL, FIT_OK, PRODUCT, FACTOR, M15);
      8'd66: instruction = code(SUB, FIT_OK, M25, M25, PRODUCT);
      8'd67: instruction = code(MUL, FIT_OK, PRODUCT, FACTOR, Q1);
      8'd68: instruction = code(SUB, FIT_OK, Q2, Q2, PRODUCT);
      8'd69: instruction = code(DIV, FIT_OK, FACTOR, M13, M11);
      8'd70: instruction = code(MUL, FIT_OK, PRODUCT, FACTOR, M13);
      8'd71: instruction = code(SUB, FIT_OK, M33, M33, PRODUCT);
      8'd72: instruction = code(MUL, FIT_OK, PRODUCT, FACTOR, M14);
      8'd73: instruction = code(SUB, FIT_OK, M34, M34, PRODUCT);
      8'd74: instruction = code(MUL, FIT_OK, PRODUCT, FACTOR, M15);
      8'd75: instruction = code(SUB, FIT_OK, M35, M35, PRODUCT);
      8'd76: instruction = code(MUL, FIT_OK, PRODUCT, FACTOR, Q1);
      8'd77: instruction = code(SUB, FIT_OK, Q3, Q3, PRODUCT);
      8'd78: instruction = code(DIV, FIT_OK, FACTOR, M14, M11);
      8'd79: instruction = code(MUL, FIT_OK, PRODUCT, FACTOR, M14);
      8'd80: instruction = code(SUB, FIT_OK, M44, M44, PRODUCT);
      8'd81: instruction = code(MUL, FIT_OK, PRODUCT, FACTOR, M15);
      8'd82: instruction = code(SUB, FIT_OK, M45, M45, PRODUCT);
      8'd83: instruction = code(MUL, FIT_OK, PRODUCT, FACTOR, Q1);
      8'd84: instruction = code(SUB, FIT_OK, Q4, Q4, PRODUCT);
      8'd85: instruction = code(DIV, FIT_OK, FACTOR, M15, M11);
      8'd86: instruction = code(MUL, FIT_OK, PRODUCT, FACTOR, M15);
      8'd87: instruction = code(SUB, FIT_OK, M55, M55, PRODUCT);
      8'd88: instruction = code(MUL, FIT_OK, PRODUCT, FACTOR, Q1);
      8'd89: instruction = code(SUB, FIT_OK, Q5, Q5, PRODUCT);

      // elimination, column 2
      8'd90: instruction = code(REQUIRE_GT, FIT_OK, ZERO, M22, FLOOR_2);
      8'd91: instruction = code(DIV, FIT_OK, FACTOR, M23, M22);
      8'd92: instruction = code(MUL, FIT_OK, PRODUCT, FACTOR, M23);
      8'd93: instruction = code(SUB, FIT_OK, M33, M33, PRODUCT);
      8'd94: instruction = code(MUL, FIT_OK, PRODUCT, FACTOR, M24);
      8'd95: instruction = code(SUB, FIT_OK, M34, M34, PRODUCT);
      8'd96: instruction = code(MUL, FIT_OK, PRODUCT, FACTOR, M25);
      8'd97: instruction = code(SUB, FIT_OK, M35, M35, PRODUCT);
      8'd98: instruction = code(MUL, FIT_OK, PRODUCT, FACTOR, Q2);
      8'd99: instruction = code(SUB, FIT_OK, Q3, Q3, PRODUCT);
      8'd100: instruction = code(DIV, FIT_OK, FACTOR, M24, M22);
      8'd101: instruction = code(MUL, FIT_OK, PRODUCT, FACTOR, M24);
      8'd102: instruction = code(SUB, FIT_OK, M44, M44, PRODUCT);
      8'd103: instruction = code(MUL, FIT_OK, PRODUCT, FACTOR, M25);
      8'd104: instruction = code(SUB, FIT_OK, M45, M45, PRODUCT);
      8'd105: instruction = code(MUL, FIT_OK, PRODUCT, FACTOR, Q2);
      8'd106: instruction = code(SUB, FIT_OK, Q4, Q4, PRODUCT);
      8'd107: instruction = code(DIV, FIT_OK, FACTOR, M25, M22);
      8'd108: instruction = code(MUL, FIT_OK, PRODUCT, FACTOR, M25);
      8'd109: instruction = code(SUB, FIT_OK, M55, M55, PRODUCT);
      8'd110: instruction = code(MUL, FIT_OK, PRODUCT, FACTOR, Q2);
      8'd111: instruction = code(SUB, FIT_OK, Q5, Q5, PRODUCT);

      // elimination, column 3
      8'd112: instruction = code(REQUIRE_GT, FIT_OK, ZERO, M33, FLOOR_3);
      8'd113: instruction = code(DIV, FIT_OK, FACTOR, M34, M33);
      8'd114: instruction = code(MUL, FIT_OK, PRODUCT, FACTOR, M34);
      8'd115: instruction = code(SUB, FIT_OK, M44, M44, PRODUCT);
      8'd116: instruction = code(MUL, FIT_OK, PRODUCT, FACTOR, M35);
      8'd117: instruction = code(SUB, FIT_OK, M45, M45, PRODUCT);
      8'd118: instruction = code(MUL, FIT_OK, PRODUCT, FACTOR, Q3);
      8'd119: instruction = code(SUB, FIT_OK, Q4, Q4, PRODUCT);
      8'd120: instruction = code(DIV, FIT_OK, FACTOR, M35, M33);
      8'd121: instruction = code(MUL, FIT_OK, PRODUCT, FACTOR, M35);
      8'd122: instruction = code(SUB, FIT_OK, M55, M55, PRODUCT);
      8'd123: instruction = code(MUL, FIT_OK, PRODUCT, FACTOR, Q3);
      8'd124: instruction = code(SUB, FIT_OK, Q5, Q5, PRODUCT);

      // elimination, columns 4 and 5
      8'd125: instruction = code(REQUIRE_GT, FIT_OK, ZERO, M44, FLOOR_4);
      8'd126: instruction = code(DIV, FIT_OK, FACTOR, M45, M44);
      8'd127: instruction = code(MUL, FIT_OK, PRODUCT, FACTOR, M45);
      8'd128: instruction = code(SUB, FIT_OK, M55, M55, PRODUCT);
      8'd129: instruction = code(MUL, FIT_OK, PRODUCT, FACTOR, Q4);
      8'd130: instruction = code(SUB, FIT_OK, Q5, Q5, PRODUCT);
      8'd131: instruction = code(REQUIRE_GT, FIT_OK, ZERO, M55, FLOOR_5);

      // back substitution, leaving (a, b, d, e, f) in Q1 to Q5
      8'd132: instruction = code(DIV, FIT_OK, Q5, Q5, M55);
      8'd133: instruction = code(MUL, FIT_OK, PRODUCT, M45, Q5);
      8'd134: instruction = code(SUB, FIT_OK, Q4, Q4, PRODUCT);
      8'd135: instruction = code(DIV, FIT_OK, Q4, Q4, M44);
      8'd136: instruction = code(MUL, FIT_OK, PRODUCT, M34, Q4);
      8'd137: instruction = code(SUB, FIT_OK, Q3, Q3, PRODUCT);
      8'd138: instruction = code(MUL, FIT_OK, PRODUCT, M35, Q5);
      8'd139: instruction = code(SUB, FIT_OK, Q3, Q3, PRODUCT);
      8'd140: instruction = code(DIV, FIT_OK, Q3, Q3, M33);
      8'd141: instruction = code(MUL, FIT_OK, PRODUCT, M23, Q3);
      8'd142: instruction = code(SUB, FIT_OK, Q2, Q2, PRODUCT);
      8'd143: instruction = code(MUL, FIT_OK, PRODUCT, M24, Q4);
      8'd144: instruction = code(SUB, FIT_OK, Q2, Q2, PRODUCT);
      8'd145: instruction = code(MUL, FIT_OK, PRODUCT, M25, Q5);
      8'd146: instruction = code(SUB, FIT_OK, Q2, Q2, PRODUCT);
      8'd147: instruction = code(DIV, FIT_OK, Q2, Q2, M22);
      8'd148: instruction = code(MUL, FIT_OK, PRODUCT, M12, Q2);
      8'd149: instruction = code(SUB, FIT_OK, Q1, Q1, PRODUCT);
      8'd150: instruction = code(MUL, FIT_OK, PRODUCT, M13, Q3);
      8'd151: instruction = code(SUB, FIT_OK, Q1, Q1, PRODUCT);
      8'd152: instruction = code(MUL, FIT_OK, PRODUCT, M14, Q4);
      8'd153: instruction = code(SUB, FIT_OK, Q1, Q1, PRODUCT);
      8'd154: instruction = code(MUL, FIT_OK, PRODUCT, M15, Q5);
      8'd155: instruction = code(SUB, FIT_OK, Q1, Q1, PRODUCT);
      8'd156: instruction = code(DIV, FIT_OK, Q1, Q1, M11);

      // c, den and centre
      8'd157: instruction = code(SUB, FIT_OK, C, ONE, Q1);
      8'd158: instruction = code(MUL, FIT_OK, PRODUCT, FOUR, Q1);
      8'd159: instruction = code(MUL, FIT_OK, DEN, PRODUCT, C);
      8'd160: instruction = code(MUL, FIT_OK, PRODUCT, Q2, Q2);
      8'd161: instruction = code(SUB, FIT_OK, DEN, DEN, PRODUCT);
      8'd162: instruction = code(REQUIRE_GT, FIT_OK, ZERO, DEN, ZERO);
      8'd163: instruction = code(MUL, FIT_OK, UC, Q2, Q4);
      8'd164: instruction = code(MUL, FIT_OK, PRODUCT, TWO, C);
      8'd165: instruction = code(MUL, FIT_OK, PRODUCT, PRODUCT, Q3);
      8'd166: instruction = code(SUB, FIT_OK, UC, UC, PRODUCT);
      8'd167: instruction = code(DIV, FIT_OK, UC, UC, DEN);
      8'd168: instruction = code(MUL, FIT_OK, VC, Q2, Q3);
      8'd169: instruction = code(MUL, FIT_OK, PRODUCT, TWO, Q1);
      8'd170: instruction = code(MUL, FIT_OK, PRODUCT, PRODUCT, Q4);
      8'd171: instruction = code(SUB, FIT_OK, VC, VC, PRODUCT);
      8'd172: instruction = code(DIV, FIT_OK, VC, VC, DEN);
      8'd173: instruction = code(ADD, FIT_OK, PUPIL_X, REF_X, UC);
      8'd174: instruction = code(ADD, FIT_OK, PUPIL_Y, REF_Y, VC);

      // centre inside the window
      8'd175: instruction = code(REQUIRE_NOT_GT, FIT_OK, ZERO, ZERO, PUPIL_X);
      8'd176: instruction = code(REQUIRE_NOT_GT, FIT_OK, ZERO, PUPIL_X, LAST_X);
      8'd177: instruction = code(REQUIRE_NOT_GT, FIT_OK, ZERO, ZERO, PUPIL_Y);
      8'd178: instruction = code(REQUIRE_NOT_GT, FIT_OK, ZERO, PUPIL_Y, LAST_Y);

      // gaze polynomial
      8'd179: instruction = code(SUB, GAZE_OK, DX, GLINT_X, PUPIL_X);
      8'd180: instruction = code(SUB, GAZE_OK, DY, GLINT_Y, PUPIL_Y);
      8'd181: instruction = code(MUL, GAZE_OK, DXX, DX, DX);
      8'd182: instruction = code(MUL, GAZE_OK, DXY, DX, DY);
      8'd183: instruction = code(MUL, GAZE_OK, DYY, DY, DY);
      8'd184: instruction = code(MUL, GAZE_OK, GAZE_X, COEFFICIENT + 1, DX);
      8'd185: instruction = code(ADD, GAZE_OK, GAZE_X, COEFFICIENT + 0, GAZE_X);
      8'd186: instruction = code(MUL, GAZE_OK, PRODUCT, COEFFICIENT + 2, DY);
      8'd187: instruction = code(ADD, GAZE_OK, GAZE_X, GAZE_X, PRODUCT);
      8'd188: instruction = code(MUL, GAZE_OK, PRODUCT, COEFFICIENT + 3, DXX);
      8'd189: instruction = code(ADD, GAZE_OK, GAZE_X, GAZE_X, PRODUCT);
      8'd190: instruction = code(MUL, GAZE_OK, PRODUCT, COEFFICIENT + 4, DXY);
      8'd191: instruction = code(ADD, GAZE_OK, GAZE_X, GAZE_X, PRODUCT);
      8'd192: instruction = code(MUL, GAZE_OK, PRODUCT, COEFFICIENT + 5, DYY);
      8'd193: instruction = code(ADD, GAZE_OK, GAZE_X, GAZE_X, PRODUCT);
      8'd194: instruction = code(MUL, GAZE_OK, GAZE_Y, COEFFICIENT + 7, DX);
      8'd195: instruction = code(ADD, GAZE_OK, GAZE_Y, COEFFICIENT + 6, GAZE_Y);
      8'd196: instruction = code(MUL, GAZE_OK, PRODUCT, COEFFICIENT + 8, DY);
      8'd197: instruction = code(ADD, GAZE_OK, GAZE_Y, GAZE_Y, PRODUCT);
      8'd198: instruction = code(MUL, GAZE_OK, PRODUCT, COEFFICIENT + 9, DXX);
      8'd199: instruction = code(ADD, GAZE_OK, GAZE_Y, GAZE_Y, PRODUCT);
      8'd200: instruction = code(MUL, GAZE_OK, PRODUCT, COEFFICIENT + 10, DXY);
      8'd201: instruction = code(ADD, GAZE_OK, GAZE_Y, GAZE_Y, PRODUCT);
      8'd202: instruction = code(MUL, GAZE_OK, PRODUCT, COEFFICIENT + 11, DYY);
      8'd203: instruction = code(ADD, GAZE_OK, GAZE_Y, GAZE_Y, PRODUCT);

      // words without a result
      8'd204: instruction = code(MOV, NOT | FIT_OK, PUPIL_X, ZERO, ZERO);
      8'd205: instruction = code(MOV, NOT | FIT_OK, PUPIL_Y, ZERO, ZERO);
      8'd206: instruction = code(MOV, NOT | GAZE_OK, GAZE_X, ZERO, ZERO);
      8'd207: instruction = code(MOV, NOT | GAZE_OK, GAZE_Y, ZERO, ZERO);
      8'd208: instruction = code(END, ALWAYS, ZERO, ZERO, ZERO);

      default: instruction = code(END, ALWAYS, ZERO, ZERO, ZERO);
    endcase
  end

endmodule
