// ============================================================================
// search_link.sv : track linking, candidate table and track hand-over
// ============================================================================
module search_link
  import unbrx_pkg::*;
  import search_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_end,
  input  logic [6:0]  in_bin,
  input  logic [7:0]  in_level,

  input  logic [15:0] col_seq,
  input  logic        col_live,
  input  logic        col_final,
  input  logic [1:0]  col_pass,
  output logic        col_done,

  input  logic [15:0] live_link,
  input  logic        rs_active,
  input  logic [15:0] rs_link,
  input  logic        rs_accept,
  input  logic [15:0] rs_first,

  output logic        trk_valid,
  input  logic        trk_ready,
  output logic [15:0] trk_first_seq,
  output logic [15:0] trk_last_seq,
  output logic [6:0]  trk_bin_first,
  output logic [6:0]  trk_bin_last,
  output logic [1:0]  trk_pass,
  output logic [7:0]  trk_peak,

  output logic        hold_valid,
  output logic [15:0] hold_seq,
  output logic [7:0]  drop_count
);

  localparam int N = CANDIDATES;

  function automatic logic older(input logic [15:0] a, input logic [15:0] b);
    return $signed(a - b) < 16'sd0;
  endfunction

  localparam int DEPTH = 4;

  // ------------------------------------------------------------------ detection registers
  logic       next_valid;
  logic       next_end;
  logic [6:0] next_bin;
  logic [7:0] next_level;
  logic       pend_valid;
  logic       pend_popped;
  logic [6:0] pend_bin;
  logic [6:0] pend_below;
  logic [6:0] pend_above;
  logic       pend_below_ok;
  logic       pend_above_ok;
  logic [7:0] pend_level;
  logic       aging;
  logic [4:0] age_count;

  // ------------------------------------------------------------------ table
  entry_t           stage     [N];
  entry_t           stage_in  [N];
  logic   [N-1:0]   hit_at;
  logic   [N-1:0]   hit_below;
  logic   [N-1:0]   hit_above;
  logic   [N-1:0]   free;
  logic             extend_at;
  logic             extend_below;
  logic             extend_above;
  logic             extend;
  entry_t           head_next;

  for (genvar s = 0; s < N; s++) begin : g_entry
    search_entry u_entry (
      .clk          (clk),
      .rst_n        (rst_n),
      .entry_in     (stage_in[s]),
      .entry        (stage[s]),
      .link_live    (col_live),
      .bin          (pend_bin),
      .bin_below    (pend_below),
      .bin_above    (pend_above),
      .below_ok     (pend_below_ok),
      .above_ok     (pend_above_ok),
      .hit_at       (hit_at[s]),
      .hit_below    (hit_below[s]),
      .hit_above    (hit_above[s])
    );
    assign free[s] = stage[s].state == ENTRY_FREE;
    if (s < N - 1) begin : g_shift
      assign stage_in[s] = stage[s + 1];
    end else begin : g_tail
      assign stage_in[s] = head_next;
    end
  end

  // ------------------------------------------------------------------ link decision
  // Detections are linked strongest first. Candidates of one set that can
  // be extended have last bins two or more apart, and so have the detections
  // of a column, so only a detection two bins up that shares the candidate
  // between them can come first. Such a detection defers the current one
  // onto a stack, and the stack is unwound once the stronger one has linked.
  logic           at_any;
  logic           below_any;
  logic           above_any;
  logic           both;
  logic           stack_full;
  logic           defer;
  logic           pref_done;
  logic           pref_below;
  logic           act;
  logic           link_step;
  logic           want_open;
  logic           any_free;
  logic           alloc;
  logic           drop;
  logic           pend_finish;
  logic           push;
  logic           pop;
  logic           next_consume;
  logic [7:0]     stack [DEPTH];
  logic [2:0]     stack_count;

  assign at_any       = |hit_at;
  assign below_any    = |hit_below;
  assign above_any    = |hit_above;
  assign both         = below_any & above_any;
  assign stack_full   = stack_count == 3'(DEPTH);
  assign link_step    = ~aging & pend_valid & next_valid;
  assign defer        = ~pend_popped & ~stack_full & above_any & ~next_end
                        && {1'b0, next_bin} == {1'b0, pend_bin} + 8'd2 && next_level > pend_level;
  assign act          = link_step & ~defer & (at_any | ~both | pref_done);
  assign extend_at    = act & at_any;
  assign extend_below = act & ~at_any & below_any & (~above_any | pref_below);
  assign extend_above = act & ~at_any & above_any & (~below_any | ~pref_below);
  assign want_open    = act & ~at_any & ~below_any & ~above_any;
  assign any_free     = |free;
  assign alloc        = want_open & any_free & free[0];
  assign drop         = want_open & ~any_free;
  assign extend       = (extend_at & hit_at[0]) | (extend_below & hit_below[0]) | (extend_above & hit_above[0]);
  assign pend_finish  = (want_open & ~(any_free & ~free[0])) | extend;
  assign push         = link_step & defer;
  assign pop          = pend_finish & (stack_count != 3'd0);
  assign next_consume = push | (pend_finish & ~pop & ~next_end) | (~aging & ~pend_valid & next_valid);
  assign in_ready     = ~next_valid | next_consume;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_end   <= 1'b0;
      next_bin   <= 7'd0;
      next_level <= 8'd0;
    end else if (in_ready) begin
      next_valid <= in_valid;
      next_end   <= in_end;
      next_bin   <= in_bin;
      next_level <= in_level;
    end
  end

  // A popped detection sits two bins below the one that has just linked.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_valid    <= 1'b0;
      pend_popped   <= 1'b0;
      pend_bin      <= 7'd0;
      pend_below    <= 7'd0;
      pend_above    <= 7'd0;
      pend_below_ok <= 1'b0;
      pend_above_ok <= 1'b0;
      pend_level    <= 8'd0;
    end else if (pop) begin
      pend_popped   <= 1'b1;
      pend_bin      <= {pend_bin[6:1] - 6'd1, pend_bin[0]};
      pend_below    <= {pend_below[6:1] - 6'd1, pend_below[0]};
      pend_above    <= pend_below;
      pend_below_ok <= pend_bin != 7'd2;
      pend_above_ok <= 1'b1;
      pend_level    <= stack[0];
    end else if (next_consume && !next_end) begin
      pend_valid    <= 1'b1;
      pend_popped   <= 1'b0;
      pend_bin      <= next_bin;
      pend_below    <= next_bin - 7'd1;
      pend_above    <= next_bin + 7'd1;
      pend_below_ok <= next_bin != 7'd0;
      pend_above_ok <= next_bin != 7'd127;
      pend_level    <= next_level;
    end else if (pend_finish) begin
      pend_valid    <= 1'b0;
    end
  end

  // ------------------------------------------------------------------ deferred detections
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stack_count <= 3'd0;
      for (int i = 0; i < DEPTH; i++)
        stack[i] <= 8'd0;
    end else if (push) begin
      stack_count <= stack_count + 3'd1;
      stack[0]    <= pend_level;
      for (int i = 1; i < DEPTH; i++)
        stack[i] <= stack[i - 1];
    end else if (pop) begin
      stack_count <= stack_count - 3'd1;
      for (int i = 0; i < DEPTH - 1; i++)
        stack[i] <= stack[i + 1];
    end
  end

  // ------------------------------------------------------------------ choice between two candidates
  // The older candidate wins, and of two opened in the same column the one
  // opened first, that is by the stronger detection or at equal level by the
  // lower bin. Both pass the head within one turn of the table, where the
  // first is captured and compared with the second.
  logic       head_candidate;
  logic       head_below;
  logic       head_above;
  logic       key_valid;
  logic       key_below;
  logic [8:0] key_seq;
  logic [7:0] key_level;
  logic [6:0] key_bin;
  logic [8:0] seq_delta;
  logic       key_first;
  logic       choosing;

  assign choosing       = link_step & ~defer & ~at_any & both & ~pref_done;
  assign head_candidate = stage[0].state == ENTRY_OPEN && stage[0].age == 2'd1 && (stage[0].pass == 2'd0) == col_live;
  assign head_below     = head_candidate && stage[0].bin_last == pend_below;
  assign head_above     = head_candidate && stage[0].bin_last == pend_above;
  assign seq_delta      = key_seq - stage[0].first_seq[8:0];
  assign key_first      = seq_delta[8] ||
                          (seq_delta == 9'd0 && (key_level > stage[0].length ||
                                                 (key_level == stage[0].length && key_bin < stage[0].bin_first)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key_valid  <= 1'b0;
      key_below  <= 1'b0;
      key_seq    <= 9'd0;
      key_level  <= 8'd0;
      key_bin    <= 7'd0;
      pref_done  <= 1'b0;
      pref_below <= 1'b0;
    end else if (pend_finish || push) begin
      key_valid  <= 1'b0;
      pref_done  <= 1'b0;
    end else if (choosing) begin
      if (!key_valid && (head_below || head_above)) begin
        key_valid <= 1'b1;
        key_below <= head_below;
        key_seq   <= stage[0].first_seq[8:0];
        key_level <= stage[0].length;
        key_bin   <= stage[0].bin_first;
      end else if (key_valid && (key_below ? head_above : head_below)) begin
        pref_done  <= 1'b1;
        pref_below <= key_below == key_first;
      end
    end
  end

  // ------------------------------------------------------------------ column end
  logic start_aging;

  assign start_aging = ~aging & ~pend_valid & next_valid & next_end;
  assign col_done    = aging && age_count == 5'd31;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aging     <= 1'b0;
      age_count <= 5'd0;
    end else if (start_aging) begin
      aging     <= 1'b1;
      age_count <= 5'd0;
    end else if (aging) begin
      age_count <= age_count + 5'd1;
      if (age_count == 5'd31)
        aging <= 1'b0;
    end
  end

  // ------------------------------------------------------------------ head of the table
  // Every entry passes position 0 once in 32 cycles. Extension, aging,
  // closing, hand-over and allocation all happen there, on the way to
  // position 31, so a detection waits until its entry comes round.
  entry_t     head;
  entry_t     fresh;
  entry_t     extended;
  entry_t     aged;
  logic       out_free;
  logic       handover;
  logic       own_set;
  logic [7:0] span;
  logic [7:0] close_length;
  logic       close;

  assign head          = stage[0];
  assign out_free      = ~trk_valid | trk_ready;
  assign handover      = head.state == ENTRY_DONE && out_free;
  assign own_set       = (head.pass == 2'd0) == col_live;
  assign span          = col_seq[7:0] - head.first_seq[7:0] + 8'd1;
  assign close_length  = span - {6'd0, head.age};
  assign close         = head.age == 2'd2 || (head.age == 2'd0 && span == 8'(MAX_TRACK_COLS)) || col_final;

  always_comb begin
    aged = head;
    if (close) begin
      aged.length = close_length;
      if (close_length >= 8'(MIN_TRACK_COLS))
        aged.state = ENTRY_DONE;
      else
        aged = '0;
    end else begin
      aged.age = head.age + 2'd1;
    end
  end

  always_comb begin
    fresh           = '0;
    fresh.state     = ENTRY_OPEN;
    fresh.pass      = col_pass;
    fresh.first_seq = col_seq;
    fresh.length    = pend_level;
    fresh.bin_first = pend_bin;
    fresh.bin_last  = pend_bin;
    fresh.peak      = pend_level;
  end

  always_comb begin
    extended          = head;
    extended.age      = 2'd0;
    extended.bin_last = pend_bin;
    if (pend_level > head.peak)
      extended.peak = pend_level;
  end

  always_comb begin
    if (alloc)
      head_next = fresh;
    else if (extend)
      head_next = extended;
    else if (handover)
      head_next = '0;
    else if (aging && head.state == ENTRY_OPEN && own_set)
      head_next = aged;
    else
      head_next = head;
  end

  // ------------------------------------------------------------------ track output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_valid     <= 1'b0;
      trk_first_seq <= 16'd0;
      trk_last_seq  <= 16'd0;
      trk_bin_first <= 7'd0;
      trk_bin_last  <= 7'd0;
      trk_pass      <= 2'd0;
      trk_peak      <= 8'd0;
    end else if (handover) begin
      trk_valid     <= 1'b1;
      trk_first_seq <= head.first_seq;
      trk_last_seq  <= head.first_seq + {8'd0, head.length} - 16'd1;
      trk_bin_first <= head.bin_first;
      trk_bin_last  <= head.bin_last;
      trk_pass      <= head.pass;
      trk_peak      <= head.peak;
    end else if (trk_ready) begin
      trk_valid     <= 1'b0;
    end
  end

  // ------------------------------------------------------------------ drops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      drop_count <= 8'd0;
    else if (drop && drop_count != 8'hff)
      drop_count <= drop_count + 8'd1;
  end

  // ------------------------------------------------------------------ hold
  // The oldest first column is gathered over a 32-cycle window and then
  // published. A window starts from the link pointers, which are never newer
  // than an entry opened during the window, and a rescan accepted meanwhile
  // is folded in at once.
  logic [4:0]  window;
  logic [15:0] oldest;
  logic [15:0] window_base;
  logic [15:0] source;
  logic [15:0] source_rs;
  logic [15:0] oldest_next;
  logic [15:0] publish;

  assign window_base = (rs_active && older(rs_link, live_link)) ? rs_link : live_link;
  assign source      = (window == 5'd0) ? window_base : oldest;
  assign source_rs   = (rs_accept && older(rs_first, source)) ? rs_first : source;
  assign oldest_next = (!free[0] && older(stage[0].first_seq, source_rs)) ? stage[0].first_seq : source_rs;
  assign publish     = (trk_valid && older(trk_first_seq, oldest_next)) ? trk_first_seq : oldest_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window   <= 5'd0;
      oldest   <= 16'd0;
      hold_seq <= 16'd0;
    end else begin
      window <= window + 5'd1;
      oldest <= oldest_next;
      if (window == 5'd31)
        hold_seq <= publish;
      else if (rs_accept && older(rs_first, hold_seq))
        hold_seq <= rs_first;
    end
  end

  assign hold_valid = 1'b1;

endmodule
