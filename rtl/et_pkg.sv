package et_pkg;

  // array size
  parameter int LANES = 16;
  parameter int REQUANT_UNITS = (LANES + 7) / 8;

  // window limits
  parameter int MAX_W = 512;
  parameter int MAX_H = 400;

  // weight store map
  parameter int WEIGHT_WORDS = 143;
  parameter int LOGIT_BASE = 224;

  // settings set
  parameter int SETTINGS_BYTES = 72;

  // layers
  typedef enum logic [2:0] {
    LAYER_STEM = 3'd0,
    LAYER_ENC2 = 3'd1,
    LAYER_ENC3 = 3'd2,
    LAYER_MID_DW = 3'd3,
    LAYER_MID_PW = 3'd4,
    LAYER_DEC2 = 3'd5,
    LAYER_DEC1 = 3'd6,
    LAYER_HEAD = 3'd7
  } layer_t;

  // labels
  parameter logic [1:0] CLASS_BACKGROUND = 2'd0;
  parameter logic [1:0] CLASS_PUPIL = 2'd1;
  parameter logic [1:0] CLASS_IRIS = 2'd2;
  parameter logic [1:0] CLASS_GLINT = 2'd3;

  // packet status bits
  parameter int STATUS_BLINK = 0;
  parameter int STATUS_FIT_FAILED = 1;
  parameter int STATUS_NO_GLINT = 2;
  parameter int STATUS_TRUNCATED = 3;
  parameter int STATUS_ABORTED = 4;
  parameter int STATUS_WEIGHTS_INVALID = 5;
  parameter int STATUS_WEIGHTS_CHANGED = 6;
  parameter int STATUS_SETTINGS_STALE = 7;
  parameter int STATUS_DROPPED = 8;
  parameter int STATUS_GLINT_OVERFLOW = 9;
  parameter int STATUS_INPUT_OVERFLOW = 10;
  parameter int STATUS_FP_SATURATED = 11;

  parameter int PACKET_WORDS = 12;

endpackage
