// ============================================================================
// track_search.sv : waterfall column search and track candidate linking
// ============================================================================
module track_search
  import unbrx_pkg::*;
#(
  parameter int LANES = SEARCH_LANES
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [7:0]         cfg_threshold,
  input  logic               cfg_floor_load,
  input  logic [7:0]         cfg_floor_value,

  input  logic               lf_done_valid,
  input  logic [15:0]        lf_done_seq,

  input  logic               rs_valid,
  output logic               rs_ready,
  input  logic [15:0]        rs_first_seq,
  input  logic [15:0]        rs_last_seq,
  input  logic [1:0]         rs_pass,

  output logic               wf_valid,
  input  logic               wf_ready,
  output logic [7:0]         wf_col,
  output logic [3:0]         wf_group,
  input  logic               wf_data_valid,
  input  logic [LANES*8-1:0] wf_data,

  output logic               trk_valid,
  input  logic               trk_ready,
  output logic [15:0]        trk_first_seq,
  output logic [15:0]        trk_last_seq,
  output logic [6:0]         trk_bin_first,
  output logic [6:0]         trk_bin_last,
  output logic [1:0]         trk_pass,
  output logic [7:0]         trk_peak,

  output logic               hold_valid,
  output logic [15:0]        hold_seq,
  output logic [7:0]         drop_count
);

  localparam int CHUNKS      = BINS / LANES;
  localparam int CHUNK_BITS  = $clog2(CHUNKS);
  localparam int LANE_BITS   = $clog2(LANES);
  localparam int DATA_BITS   = LANES * 8;

  // ------------------------------------------------------------------ inputs
  logic        done_valid_q;
  logic [15:0] done_seq_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_valid_q <= 1'b0;
      done_seq_q   <= 16'd0;
    end else begin
      done_valid_q <= lf_done_valid;
      done_seq_q   <= lf_done_seq;
    end
  end

  // ------------------------------------------------------------------ column tokens
  // A column is pushed here when its reads start and popped when the linker
  // has aged the table for it, so search works on at most two columns.
  logic        token_push;
  logic [15:0] token_push_seq;
  logic        token_push_live;
  logic        token_push_final;
  logic [1:0]  token_push_pass;
  logic        head_token_valid;
  logic [15:0] head_token_seq;
  logic        head_token_live;
  logic        head_token_final;
  logic [1:0]  head_token_pass;
  logic        tail_token_valid;
  logic [15:0] tail_token_seq;
  logic        tail_token_live;
  logic        tail_token_final;
  logic [1:0]  tail_token_pass;
  logic        col_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_token_valid <= 1'b0;
      head_token_seq   <= 16'd0;
      head_token_live  <= 1'b0;
      head_token_final <= 1'b0;
      head_token_pass  <= 2'd0;
      tail_token_valid <= 1'b0;
      tail_token_seq   <= 16'd0;
      tail_token_live  <= 1'b0;
      tail_token_final <= 1'b0;
      tail_token_pass  <= 2'd0;
    end else begin
      if (!head_token_valid || col_done) begin
        if (tail_token_valid && head_token_valid) begin
          head_token_valid <= 1'b1;
          head_token_seq   <= tail_token_seq;
          head_token_live  <= tail_token_live;
          head_token_final <= tail_token_final;
          head_token_pass  <= tail_token_pass;
        end else begin
          head_token_valid <= token_push;
          head_token_seq   <= token_push_seq;
          head_token_live  <= token_push_live;
          head_token_final <= token_push_final;
          head_token_pass  <= token_push_pass;
        end
      end
      if (token_push && head_token_valid && (tail_token_valid || !col_done)) begin
        tail_token_valid <= 1'b1;
        tail_token_seq   <= token_push_seq;
        tail_token_live  <= token_push_live;
        tail_token_final <= token_push_final;
        tail_token_pass  <= token_push_pass;
      end else if (col_done) begin
        tail_token_valid <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------ live and rescan pointers
  logic        live_avail;
  logic [15:0] live_next;
  logic [15:0] live_link;
  logic        rs_active;
  logic        rs_fetch_left;
  logic [15:0] rs_next;
  logic [15:0] rs_last_q;
  logic [1:0]  rs_pass_q;
  logic [15:0] rs_link;
  logic        rs_accept;
  logic        start_live;
  logic        start_rescan;

  assign live_avail = done_valid_q && $signed(done_seq_q - live_next) >= 16'sd0;
  assign rs_ready   = ~rs_active;
  assign rs_accept  = rs_valid & rs_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_next <= 16'd0;
      live_link <= 16'd0;
    end else begin
      if (start_live)
        live_next <= live_next + 16'd1;
      if (col_done && head_token_live)
        live_link <= live_link + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rs_active     <= 1'b0;
      rs_fetch_left <= 1'b0;
      rs_next       <= 16'd0;
      rs_last_q     <= 16'd0;
      rs_pass_q     <= 2'd0;
      rs_link       <= 16'd0;
    end else if (rs_accept) begin
      rs_active     <= 1'b1;
      rs_fetch_left <= 1'b1;
      rs_next       <= rs_first_seq;
      rs_last_q     <= rs_last_seq;
      rs_pass_q     <= rs_pass;
      rs_link       <= rs_first_seq;
    end else begin
      if (start_rescan) begin
        rs_next <= rs_next + 16'd1;
        if (rs_next == rs_last_q)
          rs_fetch_left <= 1'b0;
      end
      if (col_done && !head_token_live) begin
        rs_link <= rs_link + 16'd1;
        if (head_token_final)
          rs_active <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------ column start
  // Reads of a column may start while the previous column still waits for
  // its final step, which needs no data.
  logic                  read_busy;
  logic                  data_steps;
  logic                  final_pending;
  logic                  preset_pending;
  logic                  preset_busy;
  logic [CHUNK_BITS-1:0] preset_count;
  logic                  fetch_idle;
  logic [7:0]            fetch_col;
  logic                  column_live;
  logic [7:0]            column_threshold;

  assign fetch_idle       = ~read_busy & ~data_steps & ~preset_busy & ~preset_pending & ~tail_token_valid;
  assign start_live       = fetch_idle & live_avail;
  assign start_rescan     = fetch_idle & ~live_avail & rs_fetch_left;
  assign token_push       = start_live | start_rescan;
  assign token_push_seq   = start_live ? live_next : rs_next;
  assign token_push_live  = start_live;
  assign token_push_final = ~start_live && rs_next == rs_last_q;
  assign token_push_pass  = start_live ? 2'd0 : rs_pass_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_col        <= 8'd0;
      column_live      <= 1'b0;
      column_threshold <= 8'd24;
    end else if (token_push) begin
      fetch_col        <= token_push_seq[7:0];
      column_live      <= token_push_live;
      column_threshold <= cfg_threshold;
    end
  end

  // ------------------------------------------------------------------ floor preset
  logic preset_start;

  assign preset_start = preset_pending & ~read_busy & ~data_steps & ~final_pending & ~preset_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      preset_pending <= 1'b0;
      preset_busy    <= 1'b0;
      preset_count   <= '0;
    end else begin
      if (cfg_floor_load)
        preset_pending <= 1'b1;
      else if (preset_start)
        preset_pending <= 1'b0;
      if (preset_start) begin
        preset_busy  <= 1'b1;
        preset_count <= '0;
      end else if (preset_busy) begin
        preset_count <= preset_count + 1'b1;
        if (preset_count == CHUNK_BITS'(CHUNKS - 1))
          preset_busy <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------ waterfall reads
  // At most two chunks are requested, in flight or buffered at once.
  logic                  issue;
  logic [CHUNK_BITS-1:0] read_chunk;
  logic [1:0]            in_flight;
  logic [1:0]            buffered;
  logic [2:0]            credit_used;

  assign credit_used = {1'b0, in_flight} + {2'b00, wf_valid} + {1'b0, buffered};
  assign issue       = read_busy && (!wf_valid || wf_ready) && credit_used < 3'd2;
  assign wf_col      = fetch_col;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_busy  <= 1'b0;
      read_chunk <= '0;
      wf_valid   <= 1'b0;
      wf_group   <= 4'd0;
      in_flight  <= 2'd0;
    end else begin
      if (token_push) begin
        read_busy  <= 1'b1;
        read_chunk <= '0;
      end else if (issue) begin
        read_chunk <= read_chunk + 1'b1;
        if (read_chunk == CHUNK_BITS'(CHUNKS - 1))
          read_busy <= 1'b0;
      end
      if (issue) begin
        wf_valid <= 1'b1;
        wf_group <= 4'(read_chunk * (LANES / 8));
      end else if (wf_ready) begin
        wf_valid <= 1'b0;
      end
      in_flight <= in_flight + {1'b0, wf_valid & wf_ready} - {1'b0, wf_data_valid};
    end
  end

  // ------------------------------------------------------------------ chunk buffer
  logic                 chunk_valid;
  logic [DATA_BITS-1:0] chunk;
  logic                 chunk_pop;

  search_chunks #(
    .WIDTH (DATA_BITS)
  ) u_chunks (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (wf_data_valid),
    .push_data  (wf_data),
    .pop        (chunk_pop),
    .head_valid (chunk_valid),
    .head       (chunk),
    .count      (buffered)
  );

  // ------------------------------------------------------------------ detection steps
  // A column takes one step for each chunk, each at the phase of its chunk,
  // and a final step at phase 0 that detects bin 127 alone.
  logic [CHUNK_BITS-1:0] phase;
  logic [CHUNK_BITS-1:0] step_chunk;
  logic                  serial_idle;
  logic                  data_step;
  logic                  final_step;
  logic                  first_chunk;
  logic                  last_chunk;
  logic [7:0]            kept_level;
  logic                  kept_greater;
  logic                  final_live;
  logic [7:0]            final_threshold;
  logic [LANES-1:0]      active;
  logic [DATA_BITS-1:0]  step_level;
  logic [LANES-1:0]      detect;
  logic                  last_greater;

  assign first_chunk = step_chunk == '0;
  assign last_chunk  = step_chunk == CHUNK_BITS'(CHUNKS - 1);
  assign final_step  = final_pending & serial_idle & phase == '0;
  assign data_step   = data_steps & ~final_pending & serial_idle & chunk_valid & phase == step_chunk;

  always_comb begin
    active = '0;
    if (data_step)
      active = first_chunk ? {{(LANES - 1){1'b1}}, 1'b0} : '1;
    else if (final_step)
      active[0] = 1'b1;
  end

  assign step_level = {chunk[DATA_BITS-9:8], chunk[7:0] & {8{~final_step}}, kept_level & {8{~first_chunk | final_step}}};

  search_detect #(
    .LANES (LANES)
  ) u_detect (
    .clk          (clk),
    .rst_n        (rst_n),
    .active       (active),
    .preset       (preset_busy),
    .preset_value (cfg_floor_value),
    .update       (final_step ? final_live : column_live),
    .threshold    (final_step ? final_threshold : column_threshold),
    .level        (step_level),
    .right_level  (chunk[DATA_BITS-1 -: 8]),
    .left_greater (kept_greater & (~first_chunk | final_step)),
    .detect       (detect),
    .last_greater (last_greater)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase           <= '0;
      data_steps      <= 1'b0;
      final_pending   <= 1'b0;
      step_chunk      <= '0;
      kept_level      <= 8'd0;
      kept_greater    <= 1'b0;
      final_live      <= 1'b0;
      final_threshold <= 8'd24;
    end else begin
      phase <= phase + 1'b1;
      if (token_push) begin
        data_steps <= 1'b1;
        step_chunk <= '0;
      end else if (data_step) begin
        step_chunk   <= step_chunk + 1'b1;
        kept_level   <= chunk[DATA_BITS-1 -: 8];
        kept_greater <= last_greater;
        if (last_chunk) begin
          data_steps      <= 1'b0;
          final_pending   <= 1'b1;
          final_live      <= column_live;
          final_threshold <= column_threshold;
        end
      end
      if (final_step)
        final_pending <= 1'b0;
    end
  end

  // ------------------------------------------------------------------ detection serializer
  // Lane 0 of a step is the bin before the chunk, whose level is kept here,
  // so the chunk stays at the buffer head only while later lanes are sent.
  logic                 link_ready;
  logic [LANES-1:0]     serial_bits;
  logic [6:0]           serial_base;
  logic [7:0]           serial_first;
  logic                 serial_end;
  logic                 serial_head;
  logic [LANE_BITS-1:0] lane;
  logic [LANE_BITS-1:0] lane_before;
  logic [LANES-1:0]     serial_rest;
  logic                 emit;
  logic [7:0]           serial_level;

  always_comb begin
    lane = '0;
    for (int i = LANES - 1; i >= 0; i--)
      if (serial_bits[i])
        lane = LANE_BITS'(i);
  end

  assign serial_idle  = serial_bits == '0 && !serial_end;
  assign serial_rest  = serial_bits & (serial_bits - 1'b1);
  assign emit         = link_ready & (serial_bits != '0);
  assign chunk_pop    = (data_step & (detect[LANES-1:1] == '0)) | (emit & serial_head & (serial_rest == '0));
  assign lane_before  = lane - 1'b1;
  assign serial_level = (lane == '0) ? serial_first : chunk[8*lane_before +: 8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      serial_bits  <= '0;
      serial_base  <= 7'd0;
      serial_first <= 8'd0;
      serial_end   <= 1'b0;
      serial_head  <= 1'b0;
    end else if (data_step || final_step) begin
      serial_bits  <= detect;
      serial_base  <= 7'({step_chunk, {LANE_BITS{1'b0}}} - 1);
      serial_first <= kept_level;
      serial_end   <= final_step;
      serial_head  <= data_step && detect[LANES-1:1] != '0;
    end else if (emit) begin
      serial_bits  <= serial_rest;
      if (serial_rest == '0)
        serial_head <= 1'b0;
    end else if (link_ready && serial_end) begin
      serial_end   <= 1'b0;
    end
  end

  // ------------------------------------------------------------------ linker and candidate table
  search_link u_link (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      ((serial_bits != '0) | serial_end),
    .in_ready      (link_ready),
    .in_end        (serial_bits == '0),
    .in_bin        (serial_base + 7'(lane)),
    .in_level      (serial_level),
    .col_seq       (head_token_seq),
    .col_live      (head_token_live),
    .col_final     (head_token_final),
    .col_pass      (head_token_pass),
    .col_done      (col_done),
    .live_link     (live_link),
    .rs_active     (rs_active),
    .rs_link       (rs_link),
    .rs_accept     (rs_accept),
    .rs_first      (rs_first_seq),
    .trk_valid     (trk_valid),
    .trk_ready     (trk_ready),
    .trk_first_seq (trk_first_seq),
    .trk_last_seq  (trk_last_seq),
    .trk_bin_first (trk_bin_first),
    .trk_bin_last  (trk_bin_last),
    .trk_pass      (trk_pass),
    .trk_peak      (trk_peak),
    .hold_valid    (hold_valid),
    .hold_seq      (hold_seq),
    .drop_count    (drop_count)
  );

endmodule
