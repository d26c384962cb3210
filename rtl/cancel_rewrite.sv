// ============================================================================
// cancel_rewrite.sv : log power, bin groups and waterfall rewrite
// ============================================================================
module cancel_rewrite (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               start,
  input  logic [7:0]         column,

  input  logic               last_valid,
  input  logic [5:0]         last_index,
  input  logic signed [15:0] last_x_re,
  input  logic signed [15:0] last_x_im,
  input  logic signed [15:0] last_y_re,
  input  logic signed [15:0] last_y_im,

  output logic               group_write,
  output logic [5:0]         group_address,
  output logic [63:0]        group_data,
  output logic               group_read,
  output logic [5:0]         group_read_address,
  input  logic               read_busy,
  input  logic [63:0]        capture_1,

  output logic               wf_valid,
  output logic [7:0]         wf_col,
  output logic [3:0]         wf_group,
  output logic [63:0]        wf_data,
  input  logic               wf_ready,
  output logic               last_accept
);

  // ------------------------------------------------------------------ log power
  // Last-stage read k = bitreverse6(n) gives bin n from its x output and bin n + 64 from its y
  // output. The butterfly runs every second cycle, and y follows x into the one log power unit.
  logic               high_waiting;
  logic [5:0]         high_index;
  logic signed [15:0] high_re;
  logic signed [15:0] high_im;
  logic               power_in_valid;
  logic signed [15:0] power_in_re;
  logic signed [15:0] power_in_im;
  logic [6:0]         power_in_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_waiting <= 1'b0;
      high_index   <= '0;
      high_re      <= '0;
      high_im      <= '0;
    end else begin
      high_waiting <= last_valid;
      if (last_valid) begin
        high_index <= last_index;
        high_re    <= last_y_re;
        high_im    <= last_y_im;
      end
    end
  end

  assign power_in_valid = last_valid || high_waiting;
  assign power_in_re    = high_waiting ? high_re : last_x_re;
  assign power_in_im    = high_waiting ? high_im : last_x_im;
  assign power_in_tag   = high_waiting ? {1'b1, high_index} : {1'b0, last_index};

  logic       power_valid;
  logic [7:0] power;
  logic [6:0] tag_delay [3];
  logic [1:0] valid_delay;

  log_power u_power (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (power_in_valid),
    .re        (power_in_re),
    .im        (power_in_im),
    .out_valid (power_valid),
    .power     (power)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= '0;
      for (int stage = 0; stage < 3; stage++)
        tag_delay[stage] <= '0;
    end else begin
      valid_delay  <= {valid_delay[0], power_in_valid};
      tag_delay[0] <= power_in_tag;
      tag_delay[1] <= tag_delay[0];
      tag_delay[2] <= tag_delay[1];
    end
  end

  // ------------------------------------------------------------------ bin groups into buffer 1
  // Groups g and g + 8 fill together and are written as their last byte arrives,
  // in the order 0, 8, 1, 9 and so on.
  logic [6:0]  power_tag;
  logic        power_high;
  logic [2:0]  power_byte;
  logic [55:0] pack_low;
  logic [55:0] pack_high;
  logic [4:0]  staged;

  assign power_tag  = tag_delay[2];
  assign power_high = power_tag[6];
  assign power_byte = power_tag[2:0];

  logic group_write_next;

  assign group_write      = power_valid && (power_byte == 3'd7);
  assign group_write_next = valid_delay[1] && (tag_delay[1][2:0] == 3'd7);
  assign group_address = {2'b00, power_high, power_tag[5:3]};
  assign group_data    = power_high ? {power, pack_high} : {power, pack_low};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_low  <= '0;
      pack_high <= '0;
      staged    <= '0;
    end else begin
      if (start)
        staged <= '0;
      else if (group_write)
        staged <= staged + 5'd1;
      // Constant byte positions, so that every reader of the RTL sees the
      // same byte lanes as written.
      for (int lane = 0; lane < 7; lane++) begin
        if (power_valid && power_byte == 3'(lane) && !power_high)
          pack_low[8*lane +: 8] <= power;
        if (power_valid && power_byte == 3'(lane) && power_high)
          pack_high[8*lane +: 8] <= power;
      end
    end
  end

  // ------------------------------------------------------------------ readout
  // Groups are read back in the order they were written. A read reaches the macro one cycle
  // after it is issued and a group write in its own cycle, so a read is held back in the cycle
  // before a group write, and while the last stage holds the read port.
  // One group is in flight at a time, from its read until it is taken into the waterfall
  // register, because the capture register is the only place that holds it.
  logic [4:0] next_group;
  logic [3:0] flight_group;
  logic [1:0] flight;
  logic       held;
  logic       wf_free;
  logic       move;

  assign wf_free = !wf_valid || wf_ready;
  assign move    = held && wf_free;

  assign group_read         = (next_group < staged) && !group_write_next && !read_busy && (flight == 2'd0) && (!held || move);
  assign group_read_address = {2'b00, next_group[0], next_group[3:1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_group   <= '0;
      flight_group <= '0;
      flight       <= '0;
      held         <= 1'b0;
    end else begin
      if (start)
        next_group <= '0;
      else if (group_read)
        next_group <= next_group + 5'd1;
      if (group_read) begin
        flight       <= 2'd2;
        flight_group <= {next_group[0], next_group[3:1]};
      end else if (flight != 2'd0) begin
        flight <= flight - 2'd1;
      end
      if (flight == 2'd1)
        held <= 1'b1;
      else if (move)
        held <= 1'b0;
    end
  end

  // ------------------------------------------------------------------ waterfall port
  assign last_accept = wf_valid && wf_ready && (wf_group == 4'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wf_valid <= 1'b0;
      wf_col   <= '0;
      wf_group <= '0;
      wf_data  <= '0;
    end else begin
      if (start)
        wf_col <= column;
      if (move) begin
        wf_valid <= 1'b1;
        wf_group <= flight_group;
        wf_data  <= capture_1;
      end else if (wf_ready) begin
        wf_valid <= 1'b0;
      end
    end
  end

endmodule
