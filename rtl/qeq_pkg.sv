// Shared widths, field positions and codes
package qeq_pkg;

  // Clock and sizing
  localparam int LANES_MAX = 2;

  // Number formats (fraction bits)
  localparam int VEC_W = 32;
  localparam int VEC_FRAC = 20;
  localparam int COEF_W = 18;
  localparam int COEF_FRAC = 14;
  localparam int SCALAR_FRAC = 24;
  localparam int SUM_W = 64;
  localparam int SUM_FRAC = 32;
  localparam int INV_W = 22;
  localparam int INV_FRAC = 22;
  localparam int CHI_W = 24;
  localparam int CHI_FRAC = 19;

  // Pair record on pair_data
  localparam int REC_ROW_LSB = 0;
  localparam int REC_COL_LSB = 8;
  localparam int REC_CLASS_LSB = 17;
  localparam int REC_R2_LSB = 21;
  localparam int REC_R2_W = 24;
  localparam logic [3:0] CLASS_END_OF_STEP = 4'hF;

  // Kernel table
  localparam int TABLE_SEGMENT_BITS = 5;
  localparam int TABLE_FRACTION_BITS = 19;
  localparam logic [7:0] TABLE_ELEMENT_BASE = 8'd224;

  // Pair list entry {coef, column, lane row}
  localparam int ENTRY_W = 32;
  localparam int ENTRIES_PER_WORD = 4;
  localparam int LANE_CAPACITY = 2048;
  localparam int LIST_CAPACITY = 4096;

  // Partition record bus pr_data: {atom, r2, class, column, local row}
  localparam int PR_W = 44;

  // Scalar bus commands
  typedef enum logic [3:0] {
    CMD_NONE      = 4'd0,
    CMD_BUILD     = 4'd1,
    CMD_SEAL      = 4'd2,
    CMD_INIT      = 4'd3,
    CMD_DIRECTION = 4'd4,
    CMD_PRODUCT   = 4'd5,
    CMD_UPDATE    = 4'd6,
    CMD_SUM       = 4'd7,
    CMD_HISTORY   = 4'd8,
    CMD_CHARGE    = 4'd9
  } command_t;

  // Direction bus db_kind
  localparam logic DB_COPY_WORD = 1'b0;
  localparam logic DB_TABLE_WORD = 1'b1;

  // Link flits
  localparam logic [3:0] FLIT_HALO = 4'd1;
  localparam logic [3:0] FLIT_CONFIG = 4'd2;
  localparam logic [3:0] FLIT_STATUS = 4'd3;
  localparam int LINK_DEPTH = 8;
  localparam int CREDIT_HOLDOFF = 32;
  localparam int HOME_PACKET_WORDS = 16;

  // Configuration registers
  localparam logic [7:0] REG_CONTROL = 8'd0;
  localparam logic [7:0] REG_TOLERANCE = 8'd1;
  localparam logic [7:0] REG_ITERATION_LIMIT = 8'd2;
  localparam logic [7:0] REG_HALO_WORDS = 8'd3;

  // Sequencing margins, in cycles
  localparam int TABLE_DRAIN = 12;
  localparam int TABLE_SETTLE = 12;
  localparam int BUS_SETTLE = 8;

endpackage
