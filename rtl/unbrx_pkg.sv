// ============================================================================
// unbrx_pkg.sv : slice-wide sizes, codes and formats
// ============================================================================
package unbrx_pkg;

  // ------------------------------------------------------------------ sizes
  localparam int SEARCH_LANES  = 8;
  localparam int COLUMNS       = 256;
  localparam int BINS          = 128;
  localparam int WORDS_PER_COL = 32;
  localparam int MAX_SYMBOLS   = 169;
  localparam int MAX_TRACK_COLS = 170;
  localparam int MIN_TRACK_COLS = 40;
  localparam int CANDIDATES    = 32;
  localparam int JOB_SLOTS     = 4;

  // ------------------------------------------------------------------ configuration opcodes (s_axis_tdata[15:12] with TUSER)
  localparam logic [3:0] CFG_NOP       = 4'h0;
  localparam logic [3:0] CFG_THRESHOLD = 4'h1;
  localparam logic [3:0] CFG_FLOOR     = 4'h2;
  localparam logic [3:0] CFG_ITER      = 4'h3;
  localparam logic [3:0] CFG_TRACE     = 4'h4;
  localparam logic [3:0] CFG_WF_READ   = 4'h5;
  localparam logic [3:0] CFG_STATUS    = 4'h6;

  // ------------------------------------------------------------------ record types (m_axis_tdata[31:28] of the first beat)
  localparam logic [3:0] REC_FRAME     = 4'h1;
  localparam logic [3:0] REC_SUMMARY   = 4'h2;
  localparam logic [3:0] REC_TRACE     = 4'h3;
  localparam logic [3:0] REC_COLUMN    = 4'h4;
  localparam logic [3:0] REC_ABORT     = 4'h5;
  localparam logic [3:0] REC_STATUS    = 4'h6;

  // ------------------------------------------------------------------ cancel summary status
  localparam logic [3:0] JOB_COMPLETE  = 4'h0;
  localparam logic [3:0] JOB_ABORTED   = 4'h1;
  localparam logic [3:0] JOB_DROPPED   = 4'h2;

endpackage
