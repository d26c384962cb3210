// ============================================================================
// search_pkg.sv : candidate table entry of track search
// ============================================================================
package search_pkg;

  localparam logic [1:0] ENTRY_FREE = 2'd0;
  localparam logic [1:0] ENTRY_OPEN = 2'd1;
  localparam logic [1:0] ENTRY_DONE = 2'd2;

  // age counts the columns of the entry's own set since its last detection,
  // and length holds the opening level until the entry is closed
  typedef struct packed {
    logic [1:0]  state;
    logic [1:0]  age;
    logic [1:0]  pass;
    logic [15:0] first_seq;
    logic [7:0]  length;
    logic [6:0]  bin_first;
    logic [6:0]  bin_last;
    logic [7:0]  peak;
  } entry_t;

endpackage
