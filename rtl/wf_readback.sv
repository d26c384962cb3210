// ============================================================================
// wf_readback.sv : column and status records for the host
// ============================================================================
module wf_readback (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_wf_read,
  input  logic [7:0]  cfg_wf_col,
  input  logic        cfg_status_read,
  input  logic [7:0]  ts_drop_count,
  input  logic [7:0]  be_dup_count,
  input  logic [7:0]  jq_full_count,
  input  logic [7:0]  tr_drop_count,
  input  logic [7:0]  job_drop_count,
  output logic        wf_valid,
  input  logic        wf_ready,
  output logic [7:0]  wf_col,
  output logic [3:0]  wf_group,
  input  logic        wf_data_valid,
  input  logic [63:0] wf_data,
  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [31:0] rec_data,
  output logic        rec_last
);

  typedef enum logic [3:0] {
    REC_IDLE,
    REC_COL_HEADER,
    REC_COL_READ,
    REC_COL_WAIT,
    REC_COL_LOW,
    REC_COL_HIGH,
    REC_STAT_HEADER,
    REC_STAT_COUNTS,
    REC_STAT_JOBS
  } record_state_t;

  // ------------------------------------------------------------------ request queues
  // Each kind holds the request being served and one more. A request of a kind
  // whose two places are both taken is ignored.
  logic        col_active;
  logic [7:0]  col_active_col;
  logic        col_queued;
  logic [7:0]  col_queued_col;
  logic        stat_active;
  logic [39:0] stat_active_counts;
  logic        stat_queued;
  logic [39:0] stat_queued_counts;
  logic        col_finish;
  logic        stat_finish;
  logic [39:0] counts_now;

  assign counts_now = {ts_drop_count, be_dup_count, jq_full_count, tr_drop_count, job_drop_count};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col_active         <= 1'b0;
      col_active_col     <= '0;
      col_queued         <= 1'b0;
      col_queued_col     <= '0;
      stat_active        <= 1'b0;
      stat_active_counts <= '0;
      stat_queued        <= 1'b0;
      stat_queued_counts <= '0;
    end else begin
      if (col_finish) begin
        col_active     <= col_queued || cfg_wf_read;
        col_active_col <= col_queued ? col_queued_col : cfg_wf_col;
        col_queued     <= col_queued && cfg_wf_read;
        col_queued_col <= cfg_wf_col;
      end else if (cfg_wf_read) begin
        if (!col_active) begin
          col_active     <= 1'b1;
          col_active_col <= cfg_wf_col;
        end else if (!col_queued) begin
          col_queued     <= 1'b1;
          col_queued_col <= cfg_wf_col;
        end
      end

      if (stat_finish) begin
        stat_active        <= stat_queued || cfg_status_read;
        stat_active_counts <= stat_queued ? stat_queued_counts : counts_now;
        stat_queued        <= stat_queued && cfg_status_read;
        stat_queued_counts <= counts_now;
      end else if (cfg_status_read) begin
        if (!stat_active) begin
          stat_active        <= 1'b1;
          stat_active_counts <= counts_now;
        end else if (!stat_queued) begin
          stat_queued        <= 1'b1;
          stat_queued_counts <= counts_now;
        end
      end
    end
  end

  // ------------------------------------------------------------------ record sequencer
  // The two kinds take turns when both are waiting.
  record_state_t state;
  logic          last_was_status;
  logic [3:0]    group;
  logic [63:0]   group_data;
  logic          can_push;
  logic          push;
  logic [31:0]   push_data;
  logic          push_last;

  assign can_push    = !rec_valid || rec_ready;
  assign col_finish  = (state == REC_COL_HIGH) && can_push && (group == 4'd15);
  assign stat_finish = (state == REC_STAT_JOBS) && can_push;

  always_comb begin
    push      = 1'b0;
    push_data = '0;
    push_last = 1'b0;
    case (state)
      REC_COL_HEADER: begin
        push      = 1'b1;
        push_data = {4'h4, 20'h0, col_active_col};
      end
      REC_COL_LOW: begin
        push      = 1'b1;
        push_data = group_data[31:0];
      end
      REC_COL_HIGH: begin
        push      = 1'b1;
        push_data = group_data[63:32];
        push_last = (group == 4'd15);
      end
      REC_STAT_HEADER: begin
        push      = 1'b1;
        push_data = {4'h6, 28'h0};
      end
      REC_STAT_COUNTS: begin
        push      = 1'b1;
        push_data = stat_active_counts[39:8];
      end
      REC_STAT_JOBS: begin
        push      = 1'b1;
        push_data = {24'h0, stat_active_counts[7:0]};
        push_last = 1'b1;
      end
      default: begin
        push = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= REC_IDLE;
      last_was_status <= 1'b0;
      group           <= '0;
      group_data      <= '0;
      wf_valid        <= 1'b0;
      wf_col          <= '0;
      wf_group        <= '0;
    end else begin
      case (state)
        REC_IDLE: begin
          if (col_active && (!stat_active || last_was_status)) begin
            state           <= REC_COL_HEADER;
            last_was_status <= 1'b0;
          end else if (stat_active) begin
            state           <= REC_STAT_HEADER;
            last_was_status <= 1'b1;
          end
        end
        REC_COL_HEADER: begin
          if (can_push) begin
            state    <= REC_COL_READ;
            group    <= '0;
            wf_valid <= 1'b1;
            wf_col   <= col_active_col;
            wf_group <= '0;
          end
        end
        REC_COL_READ: begin
          if (wf_ready) begin
            wf_valid <= 1'b0;
            state    <= REC_COL_WAIT;
          end
        end
        REC_COL_WAIT: begin
          if (wf_data_valid) begin
            group_data <= wf_data;
            state      <= REC_COL_LOW;
          end
        end
        REC_COL_LOW: begin
          if (can_push)
            state <= REC_COL_HIGH;
        end
        REC_COL_HIGH: begin
          if (can_push) begin
            if (group == 4'd15) begin
              state <= REC_IDLE;
            end else begin
              state    <= REC_COL_READ;
              group    <= group + 4'd1;
              wf_valid <= 1'b1;
              wf_group <= group + 4'd1;
            end
          end
        end
        REC_STAT_HEADER: begin
          if (can_push)
            state <= REC_STAT_COUNTS;
        end
        REC_STAT_COUNTS: begin
          if (can_push)
            state <= REC_STAT_JOBS;
        end
        default: begin
          if (can_push)
            state <= REC_IDLE;
        end
      endcase
    end
  end

  // ------------------------------------------------------------------ record port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      rec_data  <= '0;
      rec_last  <= 1'b0;
    end else if (can_push) begin
      rec_valid <= push;
      rec_data  <= push_data;
      rec_last  <= push_last;
    end
  end

endmodule
