// ============================================================================
// host_if.sv : record arbiter, frame FIFO and host stream
// ============================================================================
module host_if (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        clk_host,
  input  logic        host_rst_n,
  input  logic        test_mode,

  input  logic        fr_valid,
  output logic        fr_ready,
  input  logic [31:0] fr_data,
  input  logic        fr_last,
  input  logic        pc_valid,
  output logic        pc_ready,
  input  logic [31:0] pc_data,
  input  logic        pc_last,
  input  logic        tr_valid,
  output logic        tr_ready,
  input  logic [31:0] tr_data,
  input  logic        tr_last,
  input  logic        rb_valid,
  output logic        rb_ready,
  input  logic [31:0] rb_data,
  input  logic        rb_last,

  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tlast
);

  logic        host_rst_core_n;
  logic        core_rst_host_n;
  logic        wr_rst_n;
  logic        rd_rst_n;

  logic        wr_en;
  logic [32:0] wr_data;
  logic        wr_full;
  logic        wr_room_two;
  logic        wr_up;

  logic        rd_en;
  logic [32:0] rd_data;
  logic        rd_empty;
  logic        rd_up;

  // ------------------------------------------------------------------ FIFO resets
  // Each reset also clears the other half, so both pointers restart together.
  reset_sync u_host_into_core (
    .clk       (clk_core),
    .rst_in_n  (host_rst_n),
    .test_mode (test_mode),
    .rst_out_n (host_rst_core_n)
  );

  reset_sync u_core_into_host (
    .clk       (clk_host),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_host_n)
  );

  assign wr_rst_n = core_rst_n & host_rst_core_n;
  assign rd_rst_n = host_rst_n & core_rst_host_n;

  // ------------------------------------------------------------------ core side
  host_arbiter u_arbiter (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .fr_valid    (fr_valid),
    .fr_ready    (fr_ready),
    .fr_data     (fr_data),
    .fr_last     (fr_last),
    .pc_valid    (pc_valid),
    .pc_ready    (pc_ready),
    .pc_data     (pc_data),
    .pc_last     (pc_last),
    .tr_valid    (tr_valid),
    .tr_ready    (tr_ready),
    .tr_data     (tr_data),
    .tr_last     (tr_last),
    .rb_valid    (rb_valid),
    .rb_ready    (rb_ready),
    .rb_data     (rb_data),
    .rb_last     (rb_last),
    .wr_en       (wr_en),
    .wr_data     (wr_data),
    .wr_full     (wr_full),
    .wr_room_two (wr_room_two),
    .wr_up       (wr_up)
  );

  // ------------------------------------------------------------------ frame FIFO
  host_fifo u_fifo (
    .clk_core    (clk_core),
    .wr_rst_n    (wr_rst_n),
    .wr_en       (wr_en),
    .wr_data     (wr_data),
    .wr_full     (wr_full),
    .wr_room_two (wr_room_two),
    .wr_up       (wr_up),
    .clk_host    (clk_host),
    .rd_rst_n    (rd_rst_n),
    .rd_en       (rd_en),
    .rd_data     (rd_data),
    .rd_empty    (rd_empty),
    .rd_up       (rd_up)
  );

  // ------------------------------------------------------------------ host side
  host_stream u_stream (
    .clk           (clk_host),
    .rst_n         (host_rst_n),
    .rd_en         (rd_en),
    .rd_data       (rd_data),
    .rd_empty      (rd_empty),
    .rd_up         (rd_up),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast)
  );

endmodule
