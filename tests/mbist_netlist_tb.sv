`timescale 1ns/1ps
// ============================================================================
// mbist_netlist_tb.sv : memory BIST of all macros in the netlist
// ============================================================================
module mbist_netlist_tb;

  localparam int MACROS       = 15;
  localparam int RESET_CYCLES = 40;
  localparam int SETTLE       = 20;
  localparam int DONE_MIN     = 10150;
  localparam int DONE_MAX     = 10650;
  localparam int HOLD_CYCLES  = 200;

  // ------------------------------------------------------------------ clocks and resets
  logic clk_core   = 1'b0;
  logic clk_host   = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_host_n = 1'b0;
  logic rst_sw_n   = 1'b0;
  logic mbist_run  = 1'b0;

  always #4.883 clk_core = ~clk_core;

  initial begin
    #3.7;
    forever #10 clk_host = ~clk_host;
  end

  // ------------------------------------------------------------------ design
  logic        s_axis_tready;
  logic        m_axis_tvalid;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        pwr_ack;
  logic [25:0] scan_out;
  logic        mbist_done;
  logic [14:0] mbist_fail;

  unbrx_slice dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (16'd0),
    .s_axis_tuser  (1'b0),
    .clk_host      (clk_host),
    .rst_host_n    (rst_host_n),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .pwr_req       (1'b0),
    .pwr_ack       (pwr_ack),
    .pwr_iso_en    (1'b0),
    .pwr_sw_rst_n  (rst_sw_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (26'd0),
    .scan_out      (scan_out),
    .mbist_run     (mbist_run),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // ------------------------------------------------------------------ macros by fail bit
  string macro_names [MACROS] = '{
    "u_ring.g_bank[0].u_bank.u_sram.u_macro",
    "u_ring.g_bank[1].u_bank.u_sram.u_macro",
    "u_ring.g_bank[2].u_bank.u_sram.u_macro",
    "u_ring.g_bank[3].u_bank.u_sram.u_macro",
    "u_ring.g_bank[4].u_bank.u_sram.u_macro",
    "u_ring.g_bank[5].u_bank.u_sram.u_macro",
    "u_ring.g_bank[6].u_bank.u_sram.u_macro",
    "u_ring.g_bank[7].u_bank.u_sram.u_macro",
    "u_waterfall.g_bank[0].u_macro.u_macro",
    "u_waterfall.g_bank[1].u_macro.u_macro",
    "u_waterfall.g_bank[2].u_macro.u_macro",
    "u_waterfall.g_bank[3].u_macro.u_macro",
    "u_live_fft.u_buffer.u_macro",
    "u_cancel.u_buffers.g_buffer[0].u_sram.u_macro",
    "u_cancel.u_buffers.g_buffer[1].u_sram.u_macro"
  };

  // ------------------------------------------------------------------ stuck data output
  // FAULT_MACRO holds read data bit FAULT_BIT of one macro at FAULT_VALUE.
  // The paths are the flattened instance names of the netlist, so this block
  // does not compile against the RTL.
`ifdef FAULT_MACRO
`ifndef FAULT_BIT
  `define FAULT_BIT 37
`endif
`ifndef FAULT_VALUE
  `define FAULT_VALUE 0
`endif
  localparam logic STUCK = `FAULT_VALUE;

  initial begin
    $display("fault: A_DOUT[%0d] of macro %0d stuck at %0d", `FAULT_BIT, `FAULT_MACRO, STUCK);
    case (`FAULT_MACRO)
      0:  force dut.\u_ring.g_bank[0].u_bank.u_sram.u_macro .A_DOUT[`FAULT_BIT] = STUCK;
      1:  force dut.\u_ring.g_bank[1].u_bank.u_sram.u_macro .A_DOUT[`FAULT_BIT] = STUCK;
      2:  force dut.\u_ring.g_bank[2].u_bank.u_sram.u_macro .A_DOUT[`FAULT_BIT] = STUCK;
      3:  force dut.\u_ring.g_bank[3].u_bank.u_sram.u_macro .A_DOUT[`FAULT_BIT] = STUCK;
      4:  force dut.\u_ring.g_bank[4].u_bank.u_sram.u_macro .A_DOUT[`FAULT_BIT] = STUCK;
      5:  force dut.\u_ring.g_bank[5].u_bank.u_sram.u_macro .A_DOUT[`FAULT_BIT] = STUCK;
      6:  force dut.\u_ring.g_bank[6].u_bank.u_sram.u_macro .A_DOUT[`FAULT_BIT] = STUCK;
      7:  force dut.\u_ring.g_bank[7].u_bank.u_sram.u_macro .A_DOUT[`FAULT_BIT] = STUCK;
      8:  force dut.\u_waterfall.g_bank[0].u_macro.u_macro .A_DOUT[`FAULT_BIT] = STUCK;
      9:  force dut.\u_waterfall.g_bank[1].u_macro.u_macro .A_DOUT[`FAULT_BIT] = STUCK;
      10: force dut.\u_waterfall.g_bank[2].u_macro.u_macro .A_DOUT[`FAULT_BIT] = STUCK;
      11: force dut.\u_waterfall.g_bank[3].u_macro.u_macro .A_DOUT[`FAULT_BIT] = STUCK;
      12: force dut.\u_live_fft.u_buffer.u_macro .A_DOUT[`FAULT_BIT] = STUCK;
      13: force dut.u_cancel.\u_buffers.g_buffer[0].u_sram.u_macro .A_DOUT[`FAULT_BIT] = STUCK;
      14: force dut.u_cancel.\u_buffers.g_buffer[1].u_sram.u_macro .A_DOUT[`FAULT_BIT] = STUCK;
      default: report($sformatf("no macro %0d to fault", `FAULT_MACRO));
    endcase
  end
`endif

  // ------------------------------------------------------------------ sequence
  // Outputs are sampled at the falling edge, because the netlist has no
  // delays and its outputs change in the same step as the rising edge.
  int          cycles;
  int          errors = 0;
  logic [14:0] fail_at_done;
  string       verdict;

  function automatic string padded(input string text, input int width);
    string result = text;
    while (result.len() < width)
      result = {result, " "};
    return result;
  endfunction

  task automatic report(input string message);
    if (errors == 0)
      verdict = message;
    errors++;
  endtask

  initial begin
    repeat (RESET_CYCLES) @(posedge clk_core);
    #2.0;
    rst_core_n = 1'b1;
    rst_host_n = 1'b1;
    @(posedge clk_core);
    #2.0;
    rst_sw_n = 1'b1;
    repeat (SETTLE) @(negedge clk_core);

    // reset values
    if (mbist_done !== 1'b0 || mbist_fail !== 15'd0)
      report($sformatf("after reset mbist_done %b mbist_fail %h", mbist_done, mbist_fail));

    // run
    @(posedge clk_core);
    #2.0;
    mbist_run = 1'b1;
    cycles = 0;
    do begin
      @(negedge clk_core);
      cycles++;
    end while (mbist_done !== 1'b1 && cycles < DONE_MAX);
    fail_at_done = mbist_fail;

    if (mbist_done !== 1'b1)
      report($sformatf("mbist_done not seen in %0d cycles", DONE_MAX));
    else if (cycles < DONE_MIN)
      report($sformatf("mbist_done after %0d cycles, below %0d", cycles, DONE_MIN));

    // flags held
    if (mbist_done === 1'b1) begin
      repeat (HOLD_CYCLES) begin
        @(negedge clk_core);
        if (mbist_done !== 1'b1 || mbist_fail !== fail_at_done)
          report($sformatf("flags changed after done: mbist_done %b mbist_fail %h", mbist_done, mbist_fail));
      end
    end

    // result by macro
    for (int macro = 0; macro < MACROS; macro++)
      $display("macro %2d  %s %s", macro, padded(macro_names[macro], 46),
               fail_at_done[macro] === 1'b0 ? "pass" : fail_at_done[macro] === 1'b1 ? "fail" : "unknown");
    if (fail_at_done !== 15'd0)
      report($sformatf("mbist_fail %h", fail_at_done));

    if (errors == 0)
      $display("MBIST PASS: %0d macros, mbist_done after %0d cycles, mbist_fail %h", MACROS, cycles, fail_at_done);
    else
      $error("MBIST FAIL: %s", verdict);
    $finish;
  end

endmodule
