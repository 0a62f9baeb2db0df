package hmg_pkg;

  // polynomial order of the phase-to-height converter, 1 to 3
  localparam int POLY_ORDER = 2;

  // strip geometry
  localparam int COLUMNS = 512;
  localparam int COLUMN_BITS = 9;
  localparam int ROW_BITS = 12;
  localparam int STRIPS = 4;

  // word formats
  localparam int TAP_BITS = 48;
  localparam int HEIGHT_BITS = 18;
  localparam logic [15:0] NO_HEIGHT = 16'h8000;

  localparam logic [1:0] STATUS_MERGED = 2'd0;
  localparam logic [1:0] STATUS_SINGLE = 2'd1;
  localparam logic [1:0] STATUS_DISAGREE = 2'd2;
  localparam logic [1:0] STATUS_FILLED = 2'd3;

  // pipeline depth in beats and write lag of the 64-bit row store, in advances
  localparam int PIPE_DEPTH = 16 + 2 * POLY_ORDER;
  localparam int WRITE_LAG = 15 + 2 * POLY_ORDER;
  localparam int FLUSH_BEATS = COLUMNS + PIPE_DEPTH;

  // coefficient bus of one projector, a_0 in the low bits
  localparam int COEF_BITS = 16 * (POLY_ORDER + 1);

endpackage
