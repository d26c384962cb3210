// ============================================================================
// pwr_job.sv : cancel job issue, progress and summary record
// ============================================================================
module pwr_job
  import unbrx_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   pop_enable,
  input  logic                   issue_enable,
  input  logic                   abort_request,
  output logic                   column_active,
  output logic                   hold_valid,
  output logic [15:0]            hold_seq,

  input  logic                   jq_valid,
  output logic                   jq_ready,
  input  logic [7:0]             jq_id,
  input  logic [15:0]            jq_first_seq,
  input  logic [6:0]             jq_first_sample,
  input  logic [7:0]             jq_nsym,
  input  logic [MAX_SYMBOLS-1:0] jq_syms,
  input  logic [15:0]            jq_inc,
  input  logic [15:0]            jq_phase,
  input  logic [11:0]            jq_amp,
  input  logic [1:0]             jq_pass,
  input  logic                   jq_dropped,

  input  logic                   col_open_valid,
  input  logic [15:0]            col_open_seq,

  output logic                   job_start,
  output logic [7:0]             job_col,
  output logic [15:0]            job_seq,
  output logic [6:0]             job_mask_first,
  output logic [6:0]             job_mask_last,
  output logic [6:0]             job_sym_split,
  output logic                   job_sym_a,
  output logic                   job_sym_b,
  output logic [15:0]            job_inc,
  output logic [15:0]            job_phase,
  output logic [11:0]            job_amp,
  input  logic                   cx_job_busy,
  input  logic                   cx_job_done,
  input  logic [15:0]            cx_job_inc,
  input  logic [15:0]            cx_job_phase,
  input  logic [11:0]            cx_job_amp,
  input  logic                   cx_ring_req,
  input  logic                   cx_wr_strobe,

  output logic                   column_done,
  output logic [15:0]            column_seq,
  output logic [15:0]            column_cycles,

  output logic                   rs_valid,
  input  logic                   rs_ready,
  output logic [15:0]            rs_first_seq,
  output logic [15:0]            rs_last_seq,
  output logic [1:0]             rs_pass,

  output logic                   pc_valid,
  input  logic                   pc_ready,
  output logic [31:0]            pc_data,
  output logic                   pc_last,
  output logic [7:0]             job_drop_count
);

  typedef enum logic [2:0] {
    IDLE,
    PREPARE,
    ISSUE,
    BUSY,
    SETTLE,
    REPORT
  } state_t;

  // Lease writes can still reach the bank this many cycles after the clamps close.
  localparam logic [1:0] SETTLE_CYCLES = 2'd3;

  state_t                 state;
  logic [7:0]             job_id;
  logic [15:0]            first_seq;
  logic [1:0]             job_pass;
  logic [MAX_SYMBOLS-2:0] later_syms;
  logic [7:0]             columns_left;
  logic [6:0]             prepare_count;
  logic                   dropped;
  logic [3:0]             status;
  logic [7:0]             columns_done;
  logic [15:0]            last_seq;
  logic [15:0]            max_cycles;
  logic [15:0]            cycles;
  logic                   ring_req_seen;
  logic [5:0]             words;
  logic [1:0]             settle_count;
  logic [1:0]             summary_beat;
  logic                   rescan_sent;

  logic                   take_job;
  logic                   start_column;
  logic                   finish_column;
  logic                   abort_column;
  logic                   next_is_last;
  logic [15:0]            open_reference;
  logic [15:0]            open_distance;
  logic                   overwritten;
  logic [7:0]             drop_count_next;
  logic                   summary_sent;
  logic                   rescan_free;
  logic [7:0]             reported_words;

  assign job_seq = column_seq;
  assign job_col = column_seq[7:0];

  // ------------------------------------------------------------------ events
  assign jq_ready      = (state == IDLE) && pop_enable;
  assign take_job      = jq_valid && jq_ready;
  assign start_column  = (state == ISSUE) && issue_enable && !dropped && !cx_job_busy;
  assign finish_column = (state == BUSY) && cx_job_done;
  assign abort_column  = (state == BUSY) && !cx_job_done && abort_request;
  assign next_is_last  = (columns_left == 8'd2);
  assign column_active = (state == BUSY) || (state == SETTLE);
  assign column_done   = finish_column;

  // ------------------------------------------------------------------ overwrite check
  // A column opened 256 to 32767 sequence numbers after the oldest column still
  // needed has overwritten it. Checking every opening keeps a long power-off
  // from hiding the overwrite behind a sequence number wrap.
  assign open_reference = (state == IDLE) ? jq_first_seq : column_seq;
  assign open_distance  = col_open_seq - open_reference;
  assign overwritten    = col_open_valid && (open_distance >= 16'd256) && (open_distance < 16'h8000);

  assign drop_count_next = (job_drop_count == 8'hff) ? 8'hff : job_drop_count + 8'd1;

  // ------------------------------------------------------------------ job state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      job_id         <= '0;
      first_seq      <= '0;
      job_pass       <= '0;
      later_syms     <= '0;
      columns_left   <= '0;
      prepare_count  <= '0;
      dropped        <= 1'b0;
      status         <= JOB_COMPLETE;
      columns_done   <= '0;
      last_seq       <= '0;
      column_seq     <= '0;
      job_start      <= 1'b0;
      job_mask_first <= '0;
      job_mask_last  <= '0;
      job_sym_split  <= '0;
      job_sym_a      <= 1'b0;
      job_sym_b      <= 1'b0;
      job_inc        <= '0;
      job_phase      <= '0;
      job_amp        <= '0;
      settle_count   <= '0;
      job_drop_count <= '0;
    end else begin
      job_start <= start_column;

      if (overwritten && (state == PREPARE || state == ISSUE || state == BUSY))
        dropped <= 1'b1;

      case (state)
        IDLE: begin
          if (take_job) begin
            job_id         <= jq_id;
            first_seq      <= jq_first_seq;
            column_seq     <= jq_first_seq;
            last_seq       <= jq_first_seq;
            job_pass       <= jq_pass;
            later_syms     <= jq_syms[MAX_SYMBOLS-1:1];
            job_sym_a      <= 1'b0;
            job_sym_b      <= jq_syms[0];
            job_sym_split  <= jq_first_sample;
            job_mask_first <= jq_first_sample;
            job_mask_last  <= 7'd127;
            job_inc        <= jq_inc;
            job_phase      <= jq_phase;
            job_amp        <= jq_amp;
            columns_left   <= jq_nsym + {7'd0, (jq_first_sample != 7'd0)};
            prepare_count  <= jq_first_sample;
            columns_done   <= '0;
            dropped        <= jq_dropped || overwritten;
            if (jq_dropped || overwritten) begin
              status         <= JOB_DROPPED;
              job_drop_count <= drop_count_next;
              state          <= REPORT;
            end else begin
              status <= JOB_COMPLETE;
              state  <= PREPARE;
            end
          end
        end

        // Step the phase back from the reference symbol to sample 0.
        PREPARE: begin
          if (prepare_count != 7'd0) begin
            job_phase     <= job_phase - job_inc;
            prepare_count <= prepare_count - 7'd1;
          end else begin
            state <= ISSUE;
          end
        end

        ISSUE: begin
          if (issue_enable && dropped) begin
            status         <= JOB_DROPPED;
            job_drop_count <= drop_count_next;
            state          <= REPORT;
          end else if (start_column) begin
            last_seq <= column_seq;
            state    <= BUSY;
          end
        end

        BUSY: begin
          if (finish_column) begin
            job_inc        <= cx_job_inc;
            job_phase      <= cx_job_phase;
            job_amp        <= cx_job_amp;
            columns_done   <= columns_done + 8'd1;
            column_seq     <= column_seq + 16'd1;
            columns_left   <= columns_left - 8'd1;
            later_syms     <= later_syms >> 1;
            job_sym_a      <= job_sym_b;
            job_sym_b      <= later_syms[0] && !(next_is_last && job_sym_split != 7'd0);
            job_mask_first <= 7'd0;
            job_mask_last  <= (next_is_last && job_sym_split != 7'd0) ? job_sym_split - 7'd1 : 7'd127;
            state          <= (columns_left == 8'd1) ? REPORT : ISSUE;
          end else if (abort_column) begin
            status       <= JOB_ABORTED;
            settle_count <= SETTLE_CYCLES;
            state        <= SETTLE;
          end
        end

        SETTLE: begin
          if (settle_count != 2'd0)
            settle_count <= settle_count - 2'd1;
          else
            state <= REPORT;
        end

        REPORT: begin
          if (summary_sent && (status != JOB_COMPLETE || rescan_sent))
            state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // ------------------------------------------------------------------ column cycle count and lease writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_req_seen <= 1'b0;
      cycles        <= '0;
      max_cycles    <= '0;
      words         <= '0;
    end else begin
      ring_req_seen <= cx_ring_req;

      if (start_column)
        cycles <= '0;
      else if (state == BUSY && cx_ring_req && !ring_req_seen)
        cycles <= 16'd1;
      else if (state == BUSY && cycles != 16'd0 && cycles != 16'hffff)
        cycles <= cycles + 16'd1;

      if (take_job)
        max_cycles <= '0;
      else if (finish_column && cycles > max_cycles)
        max_cycles <= cycles;

      if (start_column)
        words <= '0;
      else if (column_active && cx_wr_strobe)
        words <= words + 6'd1;
    end
  end

  assign column_cycles = cycles;

  // ------------------------------------------------------------------ summary record
  assign summary_sent   = (summary_beat == 2'd3);
  assign reported_words = (status == JOB_ABORTED) ? {2'd0, words} : 8'd0;

  assign pc_valid = (state == REPORT) && !summary_sent;
  assign pc_last  = (summary_beat == 2'd2);

  always_comb begin
    case (summary_beat)
      2'd0:    pc_data = {REC_SUMMARY, status, job_id, 8'd0, columns_done};
      2'd1:    pc_data = {max_cycles, last_seq};
      default: pc_data = {8'd0, reported_words, 8'd0, job_drop_count};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      summary_beat <= '0;
    else if (state != REPORT)
      summary_beat <= '0;
    else if (pc_valid && pc_ready)
      summary_beat <= summary_beat + 2'd1;
  end

  // ------------------------------------------------------------------ rescan request
  assign rescan_free = !rs_valid || rs_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rs_valid     <= 1'b0;
      rs_first_seq <= '0;
      rs_last_seq  <= '0;
      rs_pass      <= '0;
      rescan_sent  <= 1'b0;
    end else begin
      if (rs_valid && rs_ready)
        rs_valid <= 1'b0;

      if (state != REPORT) begin
        rescan_sent <= 1'b0;
      end else if (status == JOB_COMPLETE && !rescan_sent && rescan_free) begin
        rs_valid     <= 1'b1;
        rs_first_seq <= first_seq;
        rs_last_seq  <= last_seq;
        rs_pass      <= (job_pass == 2'd3) ? 2'd3 : job_pass + 2'd1;
        rescan_sent  <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------ overwrite guard hold
  assign hold_valid = (state == PREPARE || state == ISSUE || state == BUSY) && !dropped;
  assign hold_seq   = column_seq;

endmodule
