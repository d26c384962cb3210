// ============================================================================
// live_fft_groups.sv : bin group assembly and waterfall writes
// ============================================================================
module live_fft_groups (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        begin_column,
  input  logic [15:0] column_seq,
  input  logic        start_set,
  output logic        can_start,
  output logic        idle,
  input  logic        level_valid,
  input  logic [7:0]  level_low,
  input  logic [7:0]  level_high,
  output logic        wf_valid,
  input  logic        wf_ready,
  output logic [7:0]  wf_col,
  output logic [3:0]  wf_group,
  output logic [63:0] wf_data,
  output logic        done_valid,
  output logic [15:0] done_seq
);

  // A set is the eight buffer words whose final butterflies fill bin groups
  // g and g+8. Three slots keep the final pass running at one word a cycle
  // while earlier sets are still being written out.
  localparam int SLOTS = 3;

  // Slot pointers are one-hot and rotate through the three slots.
  function automatic logic [SLOTS-1:0] next_slot(input logic [SLOTS-1:0] slot);
    next_slot = {slot[SLOTS-2:0], slot[SLOTS-1]};
  endfunction

  function automatic logic [2:0] reverse3(input logic [2:0] value);
    reverse3 = {value[0], value[1], value[2]};
  endfunction

  logic [63:0]      low_group  [SLOTS];
  logic [63:0]      high_group [SLOTS];
  logic [SLOTS-1:0] busy;
  logic [SLOTS-1:0] full;
  logic [SLOTS-1:0] alloc_slot;
  logic [SLOTS-1:0] write_slot;
  logic [2:0]       write_word;
  logic [SLOTS-1:0] send_slot;
  logic [2:0]       send_set;
  logic             send_high;
  logic             send_last;
  logic [15:0]      send_seq;
  logic             load_output;
  logic             set_written;
  logic             set_sent;
  logic [63:0]      send_data;

  assign can_start   = (busy & alloc_slot) == '0;
  assign idle        = (busy == '0) && !wf_valid;
  assign load_output = ((full & send_slot) != '0) && (!wf_valid || wf_ready);
  assign set_written = level_valid && (write_word == 3'd7);
  assign set_sent    = load_output && send_high;

  always_comb begin
    send_data = '0;
    for (int slot = 0; slot < SLOTS; slot++)
      send_data = send_data | ({64{send_slot[slot]}} & (send_high ? high_group[slot] : low_group[slot]));
  end

  // ------------------------------------------------------------------ slot state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy       <= '0;
      full       <= '0;
      alloc_slot <= SLOTS'(1);
      write_slot <= SLOTS'(1);
      write_word <= '0;
      send_slot  <= SLOTS'(1);
      send_set   <= '0;
      send_high  <= 1'b0;
      send_seq   <= '0;
    end else begin
      if (begin_column)
        send_seq <= column_seq;

      if (start_set)
        alloc_slot <= next_slot(alloc_slot);

      if (level_valid)
        write_word <= write_word + 3'd1;
      if (set_written)
        write_slot <= next_slot(write_slot);

      if (load_output)
        send_high <= !send_high;
      if (set_sent) begin
        send_slot <= next_slot(send_slot);
        send_set  <= send_set + 3'd1;
      end

      busy <= (busy | (start_set ? alloc_slot : '0)) & ~(set_sent ? send_slot : '0);
      full <= (full | (set_written ? write_slot : '0)) & ~(set_sent ? send_slot : '0);
    end
  end

  // ------------------------------------------------------------------ byte assembly
  // Word j of a set gives bin 8g + reverse3(j) of both groups.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        low_group[slot]  <= '0;
        high_group[slot] <= '0;
      end
    end else if (level_valid) begin
      // Constant byte positions, so that every reader of the RTL sees the
      // same byte lanes as written.
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int lane = 0; lane < 8; lane++) begin
          if (write_slot[slot] && reverse3(write_word) == 3'(lane)) begin
            low_group[slot][8*lane +: 8]  <= level_low;
            high_group[slot][8*lane +: 8] <= level_high;
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------ waterfall port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wf_valid   <= 1'b0;
      wf_col     <= '0;
      wf_group   <= '0;
      wf_data    <= '0;
      send_last  <= 1'b0;
      done_valid <= 1'b0;
      done_seq   <= '0;
    end else begin
      if (load_output) begin
        wf_valid  <= 1'b1;
        wf_col    <= send_seq[7:0];
        wf_group  <= {send_high, reverse3(send_set)};
        wf_data   <= send_data;
        send_last <= send_high && (send_set == 3'd7);
      end else if (wf_ready) begin
        wf_valid <= 1'b0;
      end

      if (wf_valid && wf_ready && send_last) begin
        done_valid <= 1'b1;
        done_seq   <= send_seq;
      end
    end
  end

endmodule
