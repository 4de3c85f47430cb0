package ins_pkg;

  // sizing
  parameter int TRACKERS = 2;
  parameter int TRACKER_IDW = 3;

  // frame and FFT
  parameter int FFT_POINTS = 2048;
  parameter int BIN_W = 11;
  parameter int FRAME_W = 16;
  parameter int SAMPLE_W = 16;

  // flush length in ticks (three frames)
  parameter int FLUSH_TICKS = 3 * FFT_POINTS;

  // input stage to window tag bus
  parameter int TAG_FRAME_START = 0;
  parameter int TAG_PRE = 1;
  parameter int TAG_WIN = 2;
  parameter int TAG_FILL = 3;
  parameter int TAG_FLUSH = 4;
  parameter int TAG_IDX_LSB = 5;
  parameter int TAG_IDX_W = 11;
  parameter int TAG_TAPER_LSB = TAG_IDX_LSB + TAG_IDX_W;
  parameter int TAG_SCALE_LSB = TAG_TAPER_LSB + 2;
  parameter int TAG_FRAME_LSB = TAG_SCALE_LSB + 11;
  parameter int TAG_W = TAG_FRAME_LSB + FRAME_W;

  // frame descriptor on the FFT, symbol buffer and statistics buses
  parameter int DESC_REAL = 0;
  parameter int DESC_ERASED = 1;
  parameter int DESC_FLUSH = 2;
  parameter int DESC_HIT = 3;
  parameter int DESC_FRAME_LSB = 4;
  parameter int DESC_SCALE_LSB = DESC_FRAME_LSB + FRAME_W;
  parameter int DESC_FB_LSB = DESC_SCALE_LSB + 11;
  parameter int DESC_W = DESC_FB_LSB + 32;

  // memory BIST command bus, broadcast to every SRAM collar
  parameter int BIST_EN = 0;
  parameter int BIST_VALID = 1;
  parameter int BIST_WRITE = 2;
  parameter int BIST_PORT_B = 3;
  parameter int BIST_DATA = 4;
  parameter int BIST_COMPARE = 5;
  parameter int BIST_CLEAR = 6;
  parameter int BIST_ADDR_LSB = 7;
  parameter int BIST_W = BIST_ADDR_LSB + 9;
  parameter int BIST_MACROS = 19;

  // register addresses
  parameter logic [7:0] REG_ID = 8'h00;
  parameter logic [7:0] REG_CTRL = 8'h01;
  parameter logic [7:0] REG_STATUS = 8'h02;
  parameter logic [7:0] REG_CP_LEN = 8'h03;
  parameter logic [7:0] REG_TAPER = 8'h04;
  parameter logic [7:0] REG_FFT_SCALE = 8'h05;
  parameter logic [7:0] REG_MU = 8'h06;
  parameter logic [7:0] REG_TRIM_STEP = 8'h07;
  parameter logic [7:0] REG_TRIM_INTERVAL = 8'h08;
  parameter logic [7:0] REG_LOCK_THR = 8'h09;
  parameter logic [7:0] REG_RETIRE_SYMS = 8'h0A;
  parameter logic [7:0] REG_GUARD = 8'h0B;
  parameter logic [7:0] REG_PERS_THR = 8'h0C;
  parameter logic [7:0] REG_PERS_LIMIT = 8'h0D;
  parameter logic [7:0] REG_HIT_THR = 8'h0E;
  parameter logic [7:0] REG_FLOOR_SHIFT = 8'h0F;
  parameter logic [7:0] REG_FLOOR_INIT_LO = 8'h10;
  parameter logic [7:0] REG_FLOOR_INIT_HI = 8'h11;
  parameter logic [7:0] REG_FLOOR_MIN_LO = 8'h12;
  parameter logic [7:0] REG_FLOOR_MIN_HI = 8'h13;
  parameter logic [7:0] REG_STAT_SHIFT = 8'h14;
  parameter logic [7:0] REG_ERASE_K2 = 8'h15;
  parameter logic [7:0] REG_WARMUP = 8'h16;
  parameter logic [7:0] REG_FRAME_ERRORS = 8'h20;
  parameter logic [7:0] REG_HIT_COUNT = 8'h21;
  parameter logic [7:0] REG_REFUSED_COUNT = 8'h22;
  parameter logic [7:0] REG_FFT_SAT = 8'h23;
  parameter logic [7:0] REG_TRACKER_ACTIVE = 8'h24;
  parameter logic [7:0] REG_FLOOR_LO = 8'h25;
  parameter logic [7:0] REG_FLOOR_HI = 8'h26;
  parameter logic [7:0] REG_TRACKER_BIN = 8'h30;

  parameter logic [15:0] BLOCK_ID = 16'h1C5A;
  parameter logic [31:0] IDCODE = 32'h1C5A_0001;

endpackage
