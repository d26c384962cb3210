// ============================================================================
// pwr_trace.sv : one-record trace buffer with drop count
// ============================================================================
module pwr_trace
  import unbrx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_trace,
  input  logic        column_done,
  input  logic [15:0] column_seq,
  input  logic [15:0] column_cycles,

  output logic        tr_valid,
  input  logic        tr_ready,
  output logic [31:0] tr_data,
  output logic        tr_last,
  output logic [7:0]  tr_drop_count
);

  logic [11:0] trace_seq;
  logic [11:0] record_seq;
  logic [15:0] record_column;
  logic [15:0] record_cycles;
  logic        second_beat;
  logic        buffer_free;
  logic        trace_due;

  assign trace_due   = column_done && cfg_trace;
  assign buffer_free = !tr_valid || (tr_ready && second_beat);

  assign tr_last = second_beat;
  assign tr_data = second_beat ? {16'd0, record_cycles} : {REC_TRACE, record_seq, record_column};

  // The sequence number advances on every traced column, so a dropped record
  // shows up at the host as a gap.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_seq     <= '0;
      record_seq    <= '0;
      record_column <= '0;
      record_cycles <= '0;
      tr_valid      <= 1'b0;
      second_beat   <= 1'b0;
      tr_drop_count <= '0;
    end else begin
      if (tr_valid && tr_ready) begin
        tr_valid    <= !second_beat;
        second_beat <= !second_beat;
      end

      if (trace_due) begin
        trace_seq <= trace_seq + 12'd1;
        if (buffer_free) begin
          record_seq    <= trace_seq;
          record_column <= column_seq;
          record_cycles <= column_cycles;
          tr_valid      <= 1'b1;
          second_beat   <= 1'b0;
        end else if (tr_drop_count != 8'hff) begin
          tr_drop_count <= tr_drop_count + 8'd1;
        end
      end
    end
  end

endmodule
