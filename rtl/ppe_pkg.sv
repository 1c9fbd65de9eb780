package ppe_pkg;

  // sizing
  localparam int PORT_QUEUE_DEPTH = 2;

  // array and data
  localparam int DATA_W = 256;
  localparam int ROWS = 64;
  localparam int COLS = 32;
  localparam int BEATS = 32;
  localparam int ACCS = 64;
  localparam int SLICES = 4;
  localparam int BANKS = 4;

  // field widths
  localparam int ROW_W = 6;
  localparam int COL_W = 5;
  localparam int BEAT_W = 5;
  localparam int ACC_W = 6;
  localparam int LOCAL_ACC_W = 4;
  localparam int TAG_W = 13;
  localparam int RES_TAG_W = 18;
  localparam int REQ_W = 48;

  // slot operations
  localparam logic [1:0] OP_UPDATE = 2'd0;
  localparam logic [1:0] OP_DRAIN = 2'd1;
  localparam logic [1:0] OP_CLEAR = 2'd2;

  // ingest kinds
  localparam logic [1:0] KIND_HOST = 2'd0;
  localparam logic [1:0] KIND_SURVIVOR = 2'd1;
  localparam logic [1:0] KIND_ROW_PARITY = 2'd2;
  localparam logic [1:0] KIND_COL_PARITY = 2'd3;

  // result kinds
  localparam logic [1:0] RESULT_ROW_PARITY = 2'd0;
  localparam logic [1:0] RESULT_COL_PARITY = 2'd1;
  localparam logic [1:0] RESULT_REBUILT = 2'd2;

endpackage
