package ldm_pkg;

  // distance units in the shared engine, accepted range 2 to 6
  localparam int DISTANCE_UNITS = 4;

  // block and ring sizes in cells
  localparam int CELLS_QPSK = 8100;
  localparam int CELLS_NUC16 = 4050;
  localparam int RING_CELLS = 16384;

  // beats of one core block, and of one decoded codeword
  localparam int CORE_BEATS = 2025;
  localparam int CODEWORD_BITS = 16200;
  localparam int CODEWORD_BEATS = 254;
  localparam int GROUPS = 45;
  localparam int GROUP_BITS = 360;

  // tuple FIFO depth, which is also the top's credit count
  localparam int TUPLE_CREDITS = 4;

  // cfg_addr map
  localparam logic [4:0] CFG_CORE_POINT = 5'd0;
  localparam logic [4:0] CFG_ENH_POINT = 5'd4;
  localparam logic [4:0] CFG_GAINS = 5'd20;
  localparam logic [4:0] CFG_MODES = 5'd21;
  localparam logic [4:0] CFG_LOAD = 5'd31;
  localparam int CFG_WORDS = 22;

endpackage
