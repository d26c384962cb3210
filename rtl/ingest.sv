// ============================================================================
// ingest.sv : sample stream slave, configuration beats, word packing
// ============================================================================
module ingest
  import unbrx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [15:0] s_axis_tdata,
  input  logic        s_axis_tuser,

  output logic        wr_valid,
  input  logic        wr_ready,
  output logic [7:0]  wr_col,
  output logic [4:0]  wr_word,
  output logic [63:0] wr_data,
  output logic [15:0] wr_seq,
  input  logic        guard,

  output logic        done_valid,
  output logic [15:0] done_seq,
  output logic        open_valid,
  output logic [15:0] open_seq,

  output logic [7:0]  cfg_threshold,
  output logic        cfg_floor_load,
  output logic [7:0]  cfg_floor_value,
  output logic [1:0]  cfg_iter_limit,
  output logic        cfg_trace,
  output logic        cfg_wf_read,
  output logic [7:0]  cfg_wf_col,
  output logic        cfg_status_read,
  input  logic        cfg_read_ready
);

  // ------------------------------------------------------------------ beats
  logic        beat;
  logic        sample_beat;
  logic        config_beat;
  logic [3:0]  opcode;
  logic [7:0]  value;

  assign beat        = s_axis_tvalid & s_axis_tready;
  assign sample_beat = beat & ~s_axis_tuser;
  assign config_beat = beat & s_axis_tuser;
  assign opcode      = s_axis_tdata[15:12];
  assign value       = s_axis_tdata[7:0];

  // ------------------------------------------------------------------ configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_threshold   <= 8'd24;
      cfg_floor_value <= 8'd64;
      cfg_iter_limit  <= 2'd1;
      cfg_trace       <= 1'b0;
      cfg_wf_col      <= 8'd0;
    end else if (config_beat) begin
      if (opcode == CFG_THRESHOLD)
        cfg_threshold <= value;
      if (opcode == CFG_FLOOR)
        cfg_floor_value <= value;
      if (opcode == CFG_ITER)
        cfg_iter_limit <= value[1:0];
      if (opcode == CFG_TRACE)
        cfg_trace <= value[0];
      if (opcode == CFG_WF_READ)
        cfg_wf_col <= value;
    end
  end

  // ------------------------------------------------------------------ read requests
  // A read beat that meets a busy readback waits here, and tready stays low
  // until it has been passed on, so no read is lost.
  logic read_beat;
  logic read_pending;
  logic read_is_status;
  logic read_issue;
  logic read_wait_next;

  assign read_beat      = config_beat && (opcode == CFG_WF_READ || opcode == CFG_STATUS);
  assign read_issue     = cfg_read_ready && (read_pending || read_beat);
  assign read_wait_next = (read_pending || read_beat) && !cfg_read_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending   <= 1'b0;
      read_is_status <= 1'b0;
    end else begin
      read_pending <= read_wait_next;
      if (read_beat)
        read_is_status <= opcode == CFG_STATUS;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_floor_load  <= 1'b0;
      cfg_wf_read     <= 1'b0;
      cfg_status_read <= 1'b0;
    end else begin
      cfg_floor_load  <= config_beat && opcode == CFG_FLOOR;
      cfg_wf_read     <= read_issue && (read_pending ? !read_is_status : opcode == CFG_WF_READ);
      cfg_status_read <= read_issue && (read_pending ? read_is_status : opcode == CFG_STATUS);
    end
  end

  // ------------------------------------------------------------------ packer
  logic [1:0]  pack_count;
  logic [47:0] pack_data;
  logic [63:0] pack_word;
  logic        push;
  logic [4:0]  pack_word_index;

  assign push      = sample_beat && pack_count == 2'd3;
  assign pack_word = {s_axis_tdata, pack_data};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_count <= 2'd0;
      pack_data  <= '0;
    end else if (sample_beat) begin
      pack_count <= pack_count + 2'd1;
      pack_data  <= {s_axis_tdata, pack_data[47:16]};
    end
  end

  // column of the next word to be packed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_word_index <= 5'd0;
      wr_seq          <= 16'd0;
    end else if (push) begin
      pack_word_index <= pack_word_index + 5'd1;
      if (pack_word_index == 5'd31)
        wr_seq <= wr_seq + 16'd1;
    end
  end

  // ------------------------------------------------------------------ staging, two words
  logic        pop;
  logic        head_free;
  logic        spare_valid;
  logic [63:0] spare_data;
  logic        spare_load;
  logic [1:0]  staged;
  logic [1:0]  staged_next;
  logic [15:0] write_seq;

  assign pop         = wr_valid & wr_ready;
  assign head_free   = ~wr_valid | pop;
  assign spare_load  = push & wr_valid & (spare_valid | ~pop);
  assign staged      = {1'b0, wr_valid} + {1'b0, spare_valid};
  assign staged_next = staged + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid    <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      wr_valid    <= staged_next != 2'd0;
      spare_valid <= staged_next == 2'd2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      wr_data <= '0;
    else if (head_free)
      wr_data <= spare_valid ? spare_data : pack_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      spare_data <= '0;
    else if (spare_load)
      spare_data <= pack_word;
  end

  // position of the word at the head of the staging
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_word   <= 5'd0;
      write_seq <= 16'd0;
    end else if (pop) begin
      wr_word <= wr_word + 5'd1;
      if (wr_word == 5'd31)
        write_seq <= write_seq + 16'd1;
    end
  end

  assign wr_col = write_seq[7:0];

  // ------------------------------------------------------------------ column open and done
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
      open_seq   <= 16'd0;
    end else begin
      open_valid <= pop && wr_word == 5'd0;
      if (pop && wr_word == 5'd0)
        open_seq <= write_seq;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      done_seq   <= 16'd0;
    end else if (pop && wr_word == 5'd31) begin
      done_valid <= 1'b1;
      done_seq   <= write_seq;
    end
  end

  // ------------------------------------------------------------------ ready
  // tready is a register for the port budget. A beat that completes a word
  // needs a free staging slot without counting on a write in the same cycle.
  logic [1:0] start;
  logic [1:0] pack_count_next;
  logic       room_next;

  assign pack_count_next = sample_beat ? pack_count + 2'd1 : pack_count;
  assign room_next       = staged_next != 2'd2 || pack_count_next != 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start         <= 2'b00;
      s_axis_tready <= 1'b0;
    end else begin
      start         <= {start[0], 1'b1};
      s_axis_tready <= start[1] & ~guard & room_next & ~read_wait_next;
    end
  end

endmodule
