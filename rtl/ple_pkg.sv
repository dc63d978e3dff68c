// Sizes, stream codes and register addresses shared by the core units.
package ple_pkg;

  // DATAPATH SIZES
  localparam int LANES = 2;
  localparam int PLANES = 16;
  localparam int COLUMNS = 1280;
  localparam int ROWS = 1024;
  localparam int PAIRS_PER_LINE = COLUMNS / 2;
  localparam int PEAKS_PER_ROW = 16;
  localparam int ROW_WIDTH = 10;
  localparam int COLUMN_WIDTH = 11;
  localparam int U_WIDTH = 15;
  localparam int W_WIDTH = 16;
  localparam int PLANE_WIDTH = 4;
  localparam int BAND_WIDTH = 6;
  localparam int PIXEL_WIDTH = 8;

  // PEAK STREAM KINDS
  localparam logic [1:0] KIND_PEAK = 2'd0;
  localparam logic [1:0] KIND_ROW_END = 2'd1;
  localparam logic [1:0] KIND_FRAME_START = 2'd2;
  localparam logic [1:0] KIND_FRAME_END = 2'd3;

  // MARKER FIELDS IN U
  localparam int MARKER_LAST_ROW_BIT = 8;               // row 1023 has ended
  localparam int MARKER_EMPTY_BIT = 7;                  // row end of a row that queued no peak
  localparam int MARKER_OPENS_BIT = 6;                  // a band opens, u[5:0] is its number

  // PIXEL FIFO ENTRIES
  localparam int ENTRY_WIDTH = 19;
  localparam int ENTRY_FIRST_PAIR_BIT = 18;             // a frame start that carries its first pixel pair
  localparam logic [1:0] ENTRY_PIXELS = 2'd0;
  localparam logic [1:0] ENTRY_LINE_END = 2'd1;         // data bit 0: the line was cut by a full FIFO
  localparam logic [1:0] ENTRY_FRAME_START = 2'd2;
  localparam logic [1:0] ENTRY_FRAME_END = 2'd3;        // ends the line in progress too, data bit 0 as a line end

  // REGISTER ADDRESSES
  localparam int ADDRESS_WIDTH = 15;
  localparam logic [14:0] ADDR_ID = 15'h0000;
  localparam logic [14:0] ADDR_CONTROL = 15'h0001;
  localparam logic [14:0] ADDR_STATUS = 15'h0002;
  localparam logic [14:0] ADDR_THRESHOLD = 15'h0003;
  localparam logic [14:0] ADDR_W_MIN = 15'h0004;
  localparam logic [14:0] ADDR_W_MAX = 15'h0005;
  localparam logic [14:0] ADDR_TOLERANCE = 15'h0006;
  localparam logic [14:0] ADDR_VOTE_MARGIN = 15'h0007;
  localparam logic [14:0] ADDR_COUNTER_CLEAR = 15'h0008;
  localparam logic [14:0] ADDR_PEAKS_TESTED_LO = 15'h0020;
  localparam logic [14:0] ADDR_PEAKS_TESTED_HI = 15'h0021;
  localparam logic [14:0] ADDR_BUSY_CYCLES_LO = 15'h0022;
  localparam logic [14:0] ADDR_BUSY_CYCLES_HI = 15'h0023;
  localparam logic [14:0] ADDR_PEAKS_DROPPED = 15'h0024;
  localparam logic [14:0] ADDR_FIFO_OVERFLOWS = 15'h0025;
  localparam logic [14:0] ADDR_IDS_EXHAUSTED = 15'h0026;
  localparam logic [14:0] ADDR_FRAMES = 15'h0027;
  localparam logic [14:0] ADDR_FRAMES_TRUNCATED = 15'h0028;
  localparam logic [14:0] ADDR_ROWS_DROPPED = 15'h0029;
  localparam logic [2:0] ADDR_COEFFICIENT_TOP = 3'b100;  // address[14:12] of 0x4000-0x4FFF

  // REGISTER RESET VALUES
  localparam logic [15:0] ID_VALUE = 16'h504C;
  localparam logic [7:0] THRESHOLD_RESET = 8'h20;
  localparam logic [15:0] W_MIN_RESET = 16'h0000;
  localparam logic [15:0] W_MAX_RESET = 16'hFFFF;
  localparam logic [7:0] TOLERANCE_RESET = 8'h10;
  localparam logic [5:0] VOTE_MARGIN_RESET = 6'd8;

endpackage
