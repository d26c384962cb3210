// ============================================================================
// wf_readback.sv : column and status records for the host
// ============================================================================
module wf_readback (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_wf_read,
  input  logic [7:0]  cfg_wf_col,
  input  logic        cfg_status_read,
  output logic        cfg_read_ready,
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

  // ------------------------------------------------------------------ request queue
  // Requests of both kinds share one queue, served in arrival order from
  // entry 0. A status entry holds the counters seen at its request, a column
  // entry the column in its low byte.
  localparam int QUEUE_DEPTH = 3;

  logic [QUEUE_DEPTH-1:0] entry_status;
  logic [39:0]            entry_payload [QUEUE_DEPTH];
  logic [1:0]             queued;
  logic [1:0]             queued_next;
  logic                   request;
  logic                   queue_full;
  logic [39:0]            request_payload;
  logic                   record_done;
  logic                   reads_waiting;
  logic                   head_status;
  logic [7:0]             head_col;
  logic [39:0]            head_counts;

  assign queue_full      = (queued == 2'(QUEUE_DEPTH)) && !record_done;
  assign request         = (cfg_wf_read || cfg_status_read) && !queue_full;
  assign request_payload = cfg_status_read ? {ts_drop_count, be_dup_count, jq_full_count, tr_drop_count, job_drop_count}
                                           : {32'd0, cfg_wf_col};
  assign queued_next     = queued + 2'(request) - 2'(record_done);
  assign head_status     = entry_status[0];
  assign head_col        = entry_payload[0][7:0];
  assign head_counts     = entry_payload[0];

  // Ingest takes a read beat while cfg_read_ready is high and the request
  // arrives one cycle later, so one more request can follow the one that
  // lowers it. The queue has room for the record being served and two more,
  // and a request beyond that (ingest ignoring cfg_read_ready) is dropped.
  assign cfg_read_ready = !reads_waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_status  <= '0;
      for (int entry = 0; entry < QUEUE_DEPTH; entry++)
        entry_payload[entry] <= '0;
      queued        <= '0;
      reads_waiting <= 1'b0;
    end else begin
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        if (request && (2'(entry) == queued - 2'(record_done))) begin
          entry_status[entry]  <= cfg_status_read;
          entry_payload[entry] <= request_payload;
        end else if (record_done && (entry < QUEUE_DEPTH - 1)) begin
          entry_status[entry]  <= entry_status[entry + 1];
          entry_payload[entry] <= entry_payload[entry + 1];
        end
      end
      queued        <= queued_next;
      reads_waiting <= (queued_next > 2'd1);
    end
  end

  // ------------------------------------------------------------------ record sequencer
  record_state_t state;
  logic [3:0]    group;
  logic [63:0]   group_data;
  logic          can_push;
  logic          push;
  logic [31:0]   push_data;
  logic          push_last;

  assign can_push    = !rec_valid || rec_ready;
  assign record_done = can_push && (((state == REC_COL_HIGH) && (group == 4'd15)) || (state == REC_STAT_JOBS));

  always_comb begin
    push      = 1'b0;
    push_data = '0;
    push_last = 1'b0;
    case (state)
      REC_COL_HEADER: begin
        push      = 1'b1;
        push_data = {4'h4, 20'h0, head_col};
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
        push_data = head_counts[39:8];
      end
      REC_STAT_JOBS: begin
        push      = 1'b1;
        push_data = {24'h0, head_counts[7:0]};
        push_last = 1'b1;
      end
      default: begin
        push = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= REC_IDLE;
      group      <= '0;
      group_data <= '0;
      wf_valid   <= 1'b0;
      wf_col     <= '0;
      wf_group   <= '0;
    end else begin
      case (state)
        REC_IDLE: begin
          if (queued != 2'd0)
            state <= head_status ? REC_STAT_HEADER : REC_COL_HEADER;
        end
        REC_COL_HEADER: begin
          if (can_push) begin
            state    <= REC_COL_READ;
            group    <= '0;
            wf_valid <= 1'b1;
            wf_col   <= head_col;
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
