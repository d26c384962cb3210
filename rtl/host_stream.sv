// ============================================================================
// host_stream.sv : AXI4-Stream master with abort beat
// ============================================================================
module host_stream (
  input  logic        clk,
  input  logic        rst_n,

  output logic        rd_en,
  input  logic [32:0] rd_data,
  input  logic        rd_empty,
  input  logic        rd_up,

  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tlast
);

  localparam logic [31:0] ABORT_BEAT = {4'h5, 28'h0};

  logic link_seen;
  logic in_record;
  logic abort_due;
  logic taken;
  logic free;
  logic open_after;
  logic send_abort;
  logic load;

  // ------------------------------------------------------------------ FIFO link state
  sync_bit u_link_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rd_up),
    .q     (link_seen)
  );

  // ------------------------------------------------------------------ output register
  // This stage is cleared by the host reset alone. When a core reset empties the
  // FIFO, a beat on offer is held until taken, and a record left open is closed
  // with the abort beat before anything else is sent.
  assign taken      = m_axis_tvalid && m_axis_tready;
  assign free       = !m_axis_tvalid || m_axis_tready;
  assign open_after = taken ? !m_axis_tlast : in_record;
  assign send_abort = free && abort_due && open_after;
  assign load       = free && !abort_due && link_seen && rd_up && !rd_empty;
  assign rd_en      = load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata  <= '0;
      m_axis_tlast  <= 1'b0;
      in_record     <= 1'b0;
      abort_due     <= 1'b0;
    end else begin
      in_record <= open_after;

      if (!link_seen)
        abort_due <= 1'b1;
      else if (free)
        abort_due <= 1'b0;

      if (send_abort) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tdata  <= ABORT_BEAT;
        m_axis_tlast  <= 1'b1;
      end else if (load) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tdata  <= rd_data[31:0];
        m_axis_tlast  <= rd_data[32];
      end else if (taken) begin
        m_axis_tvalid <= 1'b0;
      end
    end
  end

endmodule
