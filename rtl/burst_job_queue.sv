// ============================================================================
// burst_job_queue.sv : cancel job descriptors for the partition
// ============================================================================
module burst_job_queue
  import unbrx_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   push,
  input  logic [15:0]            push_first_seq,
  input  logic [6:0]             push_first_sample,
  input  logic [7:0]             push_nsym,
  input  logic [MAX_SYMBOLS-1:0] push_syms,
  input  logic [15:0]            push_inc,
  input  logic [15:0]            push_phase,
  input  logic [11:0]            push_amp,
  input  logic [1:0]             push_pass,
  input  logic                   col_open_valid,
  input  logic [15:0]            col_open_seq,
  output logic                   jq_valid,
  input  logic                   jq_ready,
  output logic [7:0]             jq_id,
  output logic [15:0]            jq_first_seq,
  output logic [6:0]             jq_first_sample,
  output logic [7:0]             jq_nsym,
  output logic [MAX_SYMBOLS-1:0] jq_syms,
  output logic [15:0]            jq_inc,
  output logic [15:0]            jq_phase,
  output logic [11:0]            jq_amp,
  output logic [1:0]             jq_pass,
  output logic                   jq_dropped,
  output logic                   jq_hold_valid,
  output logic [15:0]            jq_hold_seq,
  output logic [7:0]             jq_full_count
);

  // ------------------------------------------------------------------ slots, a ring with the head at read_slot
  logic                   slot_valid        [JOB_SLOTS];
  logic [7:0]             slot_id           [JOB_SLOTS];
  logic [15:0]            slot_first_seq    [JOB_SLOTS];
  logic [6:0]             slot_first_sample [JOB_SLOTS];
  logic [7:0]             slot_nsym         [JOB_SLOTS];
  logic [MAX_SYMBOLS-1:0] slot_syms         [JOB_SLOTS];
  logic [15:0]            slot_inc          [JOB_SLOTS];
  logic [15:0]            slot_phase        [JOB_SLOTS];
  logic [11:0]            slot_amp          [JOB_SLOTS];
  logic [1:0]             slot_pass         [JOB_SLOTS];
  logic                   slot_dropped      [JOB_SLOTS];

  logic [2:0]  count;
  logic [1:0]  read_slot;
  logic [1:0]  write_slot;
  logic        pop;
  logic        full;
  logic        accept;
  logic [7:0]  next_id;

  assign pop    = jq_valid & jq_ready;
  assign full   = count == 3'(JOB_SLOTS);
  assign accept = push & (~full | pop);

  // ------------------------------------------------------------------ overwrite check
  // Column first_seq is overwritten when ingest opens first_seq + 256; the upper
  // bound keeps an opened sequence that is still behind the job from matching.
  logic [15:0] age     [JOB_SLOTS];
  logic        overrun [JOB_SLOTS];

  always_comb begin
    for (int k = 0; k < JOB_SLOTS; k++) begin
      age[k]     = col_open_seq - slot_first_seq[k];
      overrun[k] = col_open_valid && slot_valid[k] && !age[k][15] && age[k][14:8] != 7'd0;
    end
  end

  // ------------------------------------------------------------------ slot write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < JOB_SLOTS; k++) begin
        slot_id[k]           <= '0;
        slot_first_seq[k]    <= '0;
        slot_first_sample[k] <= '0;
        slot_nsym[k]         <= '0;
        slot_syms[k]         <= '0;
        slot_inc[k]          <= '0;
        slot_phase[k]        <= '0;
        slot_amp[k]          <= '0;
        slot_pass[k]         <= '0;
      end
    end else begin
      for (int k = 0; k < JOB_SLOTS; k++) begin
        if (accept && 2'(k) == write_slot) begin
          slot_id[k]           <= next_id;
          slot_first_seq[k]    <= push_first_seq;
          slot_first_sample[k] <= push_first_sample;
          slot_nsym[k]         <= push_nsym;
          slot_syms[k]         <= push_syms;
          slot_inc[k]          <= push_inc;
          slot_phase[k]        <= push_phase;
          slot_amp[k]          <= push_amp;
          slot_pass[k]         <= push_pass;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < JOB_SLOTS; k++) begin
        slot_valid[k]   <= 1'b0;
        slot_dropped[k] <= 1'b0;
      end
    end else begin
      for (int k = 0; k < JOB_SLOTS; k++) begin
        if (accept && 2'(k) == write_slot) begin
          slot_valid[k]   <= 1'b1;
          slot_dropped[k] <= 1'b0;
        end else begin
          if (pop && 2'(k) == read_slot) begin
            slot_valid[k] <= 1'b0;
          end
          if (overrun[k]) begin
            slot_dropped[k] <= 1'b1;
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------ pointers and counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count         <= '0;
      read_slot     <= '0;
      write_slot    <= '0;
      next_id       <= '0;
      jq_full_count <= '0;
    end else begin
      count <= count + {2'd0, accept} - {2'd0, pop};
      if (pop) begin
        read_slot <= read_slot + 2'd1;
      end
      if (accept) begin
        write_slot <= write_slot + 2'd1;
        next_id    <= next_id + 8'd1;
      end
      if (push && !accept && jq_full_count != 8'hFF) begin
        jq_full_count <= jq_full_count + 8'd1;
      end
    end
  end

  // ------------------------------------------------------------------ head
  assign jq_valid        = slot_valid[read_slot];
  assign jq_id           = slot_id[read_slot];
  assign jq_first_seq    = slot_first_seq[read_slot];
  assign jq_first_sample = slot_first_sample[read_slot];
  assign jq_nsym         = slot_nsym[read_slot];
  assign jq_syms         = slot_syms[read_slot];
  assign jq_inc          = slot_inc[read_slot];
  assign jq_phase        = slot_phase[read_slot];
  assign jq_amp          = slot_amp[read_slot];
  assign jq_pass         = slot_pass[read_slot];
  assign jq_dropped      = slot_dropped[read_slot];

  // ------------------------------------------------------------------ oldest column still needed
  logic        pair_valid [2];
  logic [15:0] pair_seq   [2];
  logic        live       [JOB_SLOTS];
  function automatic logic precedes(input logic [15:0] first, input logic [15:0] second);
    return 16'(second - first) < 16'h8000;
  endfunction

  always_comb begin
    for (int k = 0; k < JOB_SLOTS; k++) begin
      live[k] = slot_valid[k] & ~slot_dropped[k];
    end
    pair_valid[0] = live[0] | live[1];
    pair_seq[0]   = (!live[1] || (live[0] && precedes(slot_first_seq[0], slot_first_seq[1]))) ? slot_first_seq[0] : slot_first_seq[1];
    pair_valid[1] = live[2] | live[3];
    pair_seq[1]   = (!live[3] || (live[2] && precedes(slot_first_seq[2], slot_first_seq[3]))) ? slot_first_seq[2] : slot_first_seq[3];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      jq_hold_valid <= 1'b0;
      jq_hold_seq   <= '0;
    end else begin
      jq_hold_valid <= pair_valid[0] | pair_valid[1];
      jq_hold_seq   <= (!pair_valid[1] || (pair_valid[0] && precedes(pair_seq[0], pair_seq[1]))) ? pair_seq[0] : pair_seq[1];
    end
  end

endmodule
