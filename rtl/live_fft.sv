// ============================================================================
// live_fft.sv : live 128-point FFT of every ring column
// ============================================================================
module live_fft (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ing_done_valid,
  input  logic [15:0] ing_done_seq,
  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [7:0]  rd_col,
  output logic [4:0]  rd_word,
  input  logic        rd_data_valid,
  input  logic [63:0] rd_data,
  output logic        wf_valid,
  input  logic        wf_ready,
  output logic [7:0]  wf_col,
  output logic [3:0]  wf_group,
  output logic [63:0] wf_data,
  output logic        done_valid,
  output logic [15:0] done_seq,
  output logic        hold_valid,
  output logic [15:0] hold_seq,
  input  logic        bist_clear,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [5:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_cmp,
  input  logic        bist_expect,
  output logic        bist_fail
);

  // Buffer word w holds points 2w (bits [31:0]) and 2w+1, each point {im, re}.
  // A pass handles 16 sets of four words, each set two radix-4 groups that
  // share the words, on a fixed 8-cycle schedule (see the slot table below).
  localparam int PASS_SETS = 48;
  localparam logic [8:0] PASS_END = 9'd397;

  typedef enum logic [1:0] {
    BUF_EMPTY,
    BUF_LOAD,
    BUF_PASS,
    BUF_FINAL
  } buffer_state_t;

  // ------------------------------------------------------------------ helpers
  // Word of a set: the pass picks where the two varying bits (high, low) go.
  function automatic logic [5:0] set_word(input logic [5:0] set_index, input logic high, input logic low);
    logic [3:0] fixed;
    fixed = set_index[3:0];
    case (set_index[5:4])
      2'd0:    set_word = {high, low, fixed};
      2'd1:    set_word = {fixed[1:0], high, low, fixed[3:2]};
      default: set_word = {fixed[2:0], fixed[3], high, low};
    endcase
  endfunction

  // Twiddle of the butterfly whose lower point is p: k = p << (stage - 1), mod 64.
  function automatic logic [5:0] twiddle_of(input logic [1:0] pass, input logic second, input logic [6:0] point);
    case ({pass, second})
      3'b000:  twiddle_of = point[5:0];
      3'b001:  twiddle_of = {point[4:0], 1'b0};
      3'b010:  twiddle_of = {point[3:0], 2'b0};
      3'b011:  twiddle_of = {point[2:0], 3'b0};
      3'b100:  twiddle_of = {point[1:0], 4'b0};
      default: twiddle_of = {point[0], 5'b0};
    endcase
  endfunction

  function automatic logic [31:0] sample_point(input logic [15:0] sample);
    sample_point = {sample[15], sample[15:8], 7'd0, sample[7], sample[7:0], 7'd0};
  endfunction

  // ------------------------------------------------------------------ input registers
  logic        ing_valid_q;
  logic [15:0] ing_seq_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ing_valid_q <= 1'b0;
      ing_seq_q   <= '0;
    end else begin
      ing_valid_q <= ing_done_valid;
      ing_seq_q   <= ing_done_seq;
    end
  end

  // ------------------------------------------------------------------ column control
  buffer_state_t buffer_state;
  logic [15:0]   load_seq;
  logic [15:0]   fft_seq;
  logic [15:0]   seq_ahead;
  logic          column_ready;
  logic [8:0]    pass_time;
  logic          load_last;
  logic          final_last;

  assign seq_ahead    = ing_seq_q - load_seq;
  assign column_ready = ing_valid_q && !seq_ahead[15];
  assign hold_valid   = 1'b1;
  assign hold_seq     = load_seq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_state <= BUF_EMPTY;
      load_seq     <= '0;
      fft_seq      <= '0;
      pass_time    <= '0;
    end else begin
      case (buffer_state)
        BUF_EMPTY: begin
          if (column_ready)
            buffer_state <= BUF_LOAD;
        end
        BUF_LOAD: begin
          if (load_last) begin
            buffer_state <= BUF_PASS;
            fft_seq      <= load_seq;
            load_seq     <= load_seq + 16'd1;
            pass_time    <= '0;
          end
        end
        BUF_PASS: begin
          pass_time <= pass_time + 9'd1;
          if (pass_time == PASS_END)
            buffer_state <= BUF_FINAL;
        end
        default: begin
          if (final_last)
            buffer_state <= BUF_EMPTY;
        end
      endcase
    end
  end

  // ------------------------------------------------------------------ ring reads
  // The ring answers in request order but at no fixed latency, so two words
  // can return in consecutive cycles. Each word takes two buffer writes, so
  // returns wait in a small queue, and a read is raised only while a queue
  // place is free for its answer.
  localparam int RETURN_DEPTH = 4;

  logic        request_done;
  logic        raise;
  logic [2:0]  reserved;
  logic [2:0]  queued;
  logic [63:0] return_queue [RETURN_DEPTH];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [63:0] queue_word;
  logic        load_write;
  logic        write_high;
  logic        word_written;
  logic [4:0]  return_word;

  assign rd_col       = load_seq[7:0];
  assign raise        = !rd_valid && !request_done && (reserved != 3'(RETURN_DEPTH))
                        && ((buffer_state == BUF_LOAD) || ((buffer_state == BUF_EMPTY) && column_ready));
  assign queue_word   = return_queue[queue_head];
  assign load_write   = (queued != 3'd0);
  assign word_written = load_write && write_high;
  assign load_last    = word_written && (return_word == 5'd31);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid     <= 1'b0;
      rd_word      <= '0;
      request_done <= 1'b0;
    end else begin
      if (raise)
        rd_valid <= 1'b1;
      else if (rd_ready)
        rd_valid <= 1'b0;

      if (rd_valid && rd_ready) begin
        rd_word <= rd_word + 5'd1;
        if (rd_word == 5'd31)
          request_done <= 1'b1;
      end else if (load_last) begin
        request_done <= 1'b0;
      end
    end
  end

  // return queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < RETURN_DEPTH; entry++)
        return_queue[entry] <= '0;
      queue_head  <= '0;
      queue_tail  <= '0;
      queued      <= '0;
      reserved    <= '0;
      write_high  <= 1'b0;
      return_word <= '0;
    end else begin
      if (rd_data_valid) begin
        return_queue[queue_tail] <= rd_data;
        queue_tail               <= queue_tail + 2'd1;
      end

      if (load_write)
        write_high <= !write_high;
      if (word_written) begin
        queue_head  <= queue_head + 2'd1;
        return_word <= return_word + 5'd1;
      end

      queued   <= queued + 3'(rd_data_valid) - 3'(word_written);
      reserved <= reserved + 3'(raise) - 3'(word_written);
    end
  end

  // ------------------------------------------------------------------ pass schedule
  // Set m starts at pass time 8m. Slot s = time mod 8 serves set n = time/8
  // (age 0) and the two sets before it (ages 1 and 2):
  //   slot  port            butterfly                      registers
  //   0     read A (n)      B.o, D.o      stage 1 (n-1)    G2 <= out
  //   1     read C (n)      x1, x3        stage 2 (n-1)    G3 <= out.y
  //   2     read B (n)      y1, y3        stage 2 (n-1)    W4 <= out
  //   3     read D (n)      x2, x4        stage 2 (n-1)    H1 <= rdata, G4 <= out.y
  //   4     write C' (n-2)  A.e, C.e      stage 1 (n)      H2 <= rdata, W1 <= out
  //   5     write D' (n-2)  A.o, C.o      stage 1 (n)      H1 <= rdata, W3 <= out
  //   6     write A' (n-1)  B.e, D.e      stage 1 (n)      H2 <= rdata, W2 <= out.y
  //   7     write B' (n-1)  y2, y4        stage 2 (n-1)    G1 <= out
  // Stage 1 and 2 here mean the first and second radix-2 stage of the pass.
  logic [5:0] set_now;
  logic [5:0] set_prev;
  logic [5:0] set_old;
  logic [2:0] slot;
  logic       in_pass;
  logic       now_valid;
  logic       prev_valid;
  logic       old_valid;

  assign set_now    = pass_time[8:3];
  assign set_prev   = set_now - 6'd1;
  assign set_old    = set_now - 6'd2;
  assign slot       = pass_time[2:0];
  assign in_pass    = (buffer_state == BUF_PASS);
  assign now_valid  = in_pass && (set_now < 6'(PASS_SETS));
  assign prev_valid = in_pass && (set_now >= 6'd1) && (set_prev < 6'(PASS_SETS));
  assign old_valid  = in_pass && (set_now >= 6'd2) && (set_old < 6'(PASS_SETS));

  logic [63:0] rdata;
  logic [63:0] hold_1;
  logic [31:0] hold_2;
  logic [63:0] first_1;
  logic [63:0] first_2;
  logic [31:0] first_3;
  logic [31:0] first_4;
  logic [63:0] second_1;
  logic [31:0] second_2;
  logic [63:0] second_3;
  logic [63:0] second_4;

  logic               bf_out_valid;
  logic signed [15:0] bf_x_re;
  logic signed [15:0] bf_x_im;
  logic signed [15:0] bf_y_re;
  logic signed [15:0] bf_y_im;
  logic [31:0]        out_x;
  logic [31:0]        out_y;

  assign out_x = {bf_x_im, bf_x_re};
  assign out_y = {bf_y_im, bf_y_re};

  // pass port access
  logic        pass_read;
  logic        pass_write;
  logic [5:0]  pass_addr;
  logic [63:0] pass_din;

  always_comb begin
    pass_read  = 1'b0;
    pass_write = 1'b0;
    pass_addr  = '0;
    pass_din   = '0;
    case (slot)
      3'd0: begin
        pass_read = now_valid;
        pass_addr = set_word(set_now, 1'b0, 1'b0);
      end
      3'd1: begin
        pass_read = now_valid;
        pass_addr = set_word(set_now, 1'b1, 1'b0);
      end
      3'd2: begin
        pass_read = now_valid;
        pass_addr = set_word(set_now, 1'b0, 1'b1);
      end
      3'd3: begin
        pass_read = now_valid;
        pass_addr = set_word(set_now, 1'b1, 1'b1);
      end
      3'd4: begin
        pass_write = old_valid;
        pass_addr  = set_word(set_old, 1'b1, 1'b0);
        pass_din   = {second_4[31:0], second_3[31:0]};
      end
      3'd5: begin
        pass_write = old_valid;
        pass_addr  = set_word(set_old, 1'b1, 1'b1);
        pass_din   = {second_4[63:32], second_3[63:32]};
      end
      3'd6: begin
        pass_write = prev_valid;
        pass_addr  = set_word(set_prev, 1'b0, 1'b0);
        pass_din   = {out_x, second_1[31:0]};
      end
      default: begin
        pass_write = prev_valid;
        pass_addr  = set_word(set_prev, 1'b0, 1'b1);
        pass_din   = {second_2, second_1[63:32]};
      end
    endcase
  end

  // pass butterfly operands
  logic        pass_bf_valid;
  logic [31:0] pass_a;
  logic [31:0] pass_b;
  logic [1:0]  pass_bf_pass;
  logic [6:0]  pass_point;
  logic        pass_second;

  always_comb begin
    pass_bf_valid = 1'b0;
    pass_a        = '0;
    pass_b        = '0;
    pass_bf_pass  = set_prev[5:4];
    pass_point    = '0;
    pass_second   = 1'b0;
    case (slot)
      3'd0: begin
        pass_bf_valid = prev_valid;
        pass_a        = hold_1[63:32];
        pass_b        = hold_2;
        pass_point    = {set_word(set_prev, 1'b0, 1'b1), 1'b1};
      end
      3'd1: begin
        pass_bf_valid = prev_valid;
        pass_a        = first_1[31:0];
        pass_b        = out_x;
        pass_point    = {set_word(set_prev, 1'b0, 1'b0), 1'b0};
        pass_second   = 1'b1;
      end
      3'd2: begin
        pass_bf_valid = prev_valid;
        pass_a        = first_1[63:32];
        pass_b        = first_3;
        pass_point    = {set_word(set_prev, 1'b1, 1'b0), 1'b0};
        pass_second   = 1'b1;
      end
      3'd3: begin
        pass_bf_valid = prev_valid;
        pass_a        = first_2[31:0];
        pass_b        = out_x;
        pass_point    = {set_word(set_prev, 1'b0, 1'b0), 1'b1};
        pass_second   = 1'b1;
      end
      3'd4: begin
        pass_bf_valid = now_valid;
        pass_a        = hold_1[31:0];
        pass_b        = rdata[31:0];
        pass_bf_pass  = set_now[5:4];
        pass_point    = {set_word(set_now, 1'b0, 1'b0), 1'b0};
      end
      3'd5: begin
        pass_bf_valid = now_valid;
        pass_a        = hold_1[63:32];
        pass_b        = hold_2;
        pass_bf_pass  = set_now[5:4];
        pass_point    = {set_word(set_now, 1'b0, 1'b0), 1'b1};
      end
      3'd6: begin
        pass_bf_valid = now_valid;
        pass_a        = hold_1[31:0];
        pass_b        = rdata[31:0];
        pass_bf_pass  = set_now[5:4];
        pass_point    = {set_word(set_now, 1'b0, 1'b1), 1'b0};
      end
      default: begin
        pass_bf_valid = prev_valid;
        pass_a        = first_2[63:32];
        pass_b        = first_4;
        pass_point    = {set_word(set_prev, 1'b1, 1'b0), 1'b1};
        pass_second   = 1'b1;
      end
    endcase
  end

  // operand and result holding registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_1   <= '0;
      hold_2   <= '0;
      first_1  <= '0;
      first_2  <= '0;
      first_3  <= '0;
      first_4  <= '0;
      second_1 <= '0;
      second_2 <= '0;
      second_3 <= '0;
      second_4 <= '0;
    end else if (in_pass) begin
      case (slot)
        3'd0: first_2 <= {out_y, out_x};
        3'd1: first_3 <= out_y;
        3'd2: second_4 <= {out_y, out_x};
        3'd3: begin
          hold_1  <= rdata;
          first_4 <= out_y;
        end
        3'd4: begin
          hold_2   <= rdata[63:32];
          second_1 <= {out_y, out_x};
        end
        3'd5: begin
          hold_1   <= rdata;
          second_3 <= {out_y, out_x};
        end
        3'd6: begin
          hold_2   <= rdata[63:32];
          second_2 <= out_y;
        end
        default: first_1 <= {out_y, out_x};
      endcase
    end
  end

  // ------------------------------------------------------------------ final pass
  // Set r of the last stage reads words 8j + r (j = 0..7). Word w gives bins
  // reverse6(w) and 64 + reverse6(w), so a set fills groups reverse3(r) and
  // reverse3(r) + 8. The result goes straight to log power.
  logic [5:0]  final_count;
  logic        final_read;
  logic        set_start;
  logic        column_begin;
  logic        groups_can_start;
  logic        groups_idle;
  logic [2:0]  final_pipe;
  logic [2:0]  final_out_pipe;

  assign set_start    = (buffer_state == BUF_FINAL) && (final_count[2:0] == 3'd0) && groups_can_start
                        && ((final_count != 6'd0) || groups_idle);
  assign final_read   = (buffer_state == BUF_FINAL) && ((final_count[2:0] != 3'd0) || set_start);
  assign column_begin = set_start && (final_count == 6'd0);
  assign final_last   = final_read && (final_count == 6'd63);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_count    <= '0;
      final_pipe     <= '0;
      final_out_pipe <= '0;
    end else begin
      if (final_read)
        final_count <= final_count + 6'd1;
      final_pipe     <= {final_pipe[1:0], final_read};
      final_out_pipe <= {final_out_pipe[1:0], final_pipe[2]};
    end
  end

  // ------------------------------------------------------------------ butterfly
  logic               bf_in_valid;
  logic signed [15:0] bf_a_re;
  logic signed [15:0] bf_a_im;
  logic signed [15:0] bf_b_re;
  logic signed [15:0] bf_b_im;
  logic [5:0]         bf_twiddle;

  assign bf_in_valid = pass_bf_valid || final_pipe[2];
  assign bf_a_re     = final_pipe[2] ? rdata[15:0]  : pass_a[15:0];
  assign bf_a_im     = final_pipe[2] ? rdata[31:16] : pass_a[31:16];
  assign bf_b_re     = final_pipe[2] ? rdata[47:32] : pass_b[15:0];
  assign bf_b_im     = final_pipe[2] ? rdata[63:48] : pass_b[31:16];
  assign bf_twiddle  = twiddle_of(pass_bf_pass, pass_second, pass_point);

  fft_butterfly u_butterfly (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (bf_in_valid),
    .a_re      (bf_a_re),
    .a_im      (bf_a_im),
    .b_re      (bf_b_re),
    .b_im      (bf_b_im),
    .twiddle   (bf_twiddle),
    .bypass    (final_pipe[2]),
    .out_valid (bf_out_valid),
    .x_re      (bf_x_re),
    .x_im      (bf_x_im),
    .y_re      (bf_y_re),
    .y_im      (bf_y_im)
  );

  // ------------------------------------------------------------------ log power
  logic       level_valid;
  logic       level_high_valid;
  logic [7:0] level_low;
  logic [7:0] level_high;

  log_power u_power_low (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (bf_out_valid && final_out_pipe[2]),
    .re        (bf_x_re),
    .im        (bf_x_im),
    .out_valid (level_valid),
    .power     (level_low)
  );

  log_power u_power_high (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (bf_out_valid && final_out_pipe[2]),
    .re        (bf_y_re),
    .im        (bf_y_im),
    .out_valid (level_high_valid),
    .power     (level_high)
  );

  live_fft_groups u_groups (
    .clk          (clk),
    .rst_n        (rst_n),
    .begin_column (column_begin),
    .column_seq   (fft_seq),
    .start_set    (set_start),
    .can_start    (groups_can_start),
    .idle         (groups_idle),
    .level_valid  (level_valid && level_high_valid),
    .level_low    (level_low),
    .level_high   (level_high),
    .wf_valid     (wf_valid),
    .wf_ready     (wf_ready),
    .wf_col       (wf_col),
    .wf_group     (wf_group),
    .wf_data      (wf_data),
    .done_valid   (done_valid),
    .done_seq     (done_seq)
  );

  // ------------------------------------------------------------------ buffer port
  logic        port_men;
  logic        port_wen;
  logic        port_ren;
  logic [5:0]  port_addr;
  logic [63:0] port_din;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_men  <= 1'b0;
      port_wen  <= 1'b0;
      port_ren  <= 1'b0;
      port_addr <= '0;
      port_din  <= '0;
    end else if (load_write) begin
      port_men  <= 1'b1;
      port_wen  <= 1'b1;
      port_ren  <= 1'b0;
      port_addr <= {return_word, write_high};
      port_din  <= write_high ? {sample_point(queue_word[63:48]), sample_point(queue_word[47:32])}
                              : {sample_point(queue_word[31:16]), sample_point(queue_word[15:0])};
    end else if (final_read) begin
      port_men  <= 1'b1;
      port_wen  <= 1'b0;
      port_ren  <= 1'b1;
      port_addr <= {final_count[2:0], final_count[5:3]};
    end else begin
      port_men  <= pass_read || pass_write;
      port_wen  <= pass_write;
      port_ren  <= pass_read;
      port_addr <= pass_addr;
      port_din  <= pass_din;
    end
  end

  // ------------------------------------------------------------------ memory BIST
  logic        bist_en_q;
  logic        bist_men_q;
  logic        bist_wen_q;
  logic        bist_ren_q;
  logic [5:0]  bist_addr_q;
  logic        bist_data_q;
  logic        bist_clear_q;
  logic [1:0]  bist_cmp_q;
  logic [1:0]  bist_expect_q;
  logic [63:0] buffer_dout;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q     <= 1'b0;
      bist_men_q    <= 1'b0;
      bist_wen_q    <= 1'b0;
      bist_ren_q    <= 1'b0;
      bist_addr_q   <= '0;
      bist_data_q   <= 1'b0;
      bist_clear_q  <= 1'b0;
      bist_cmp_q    <= '0;
      bist_expect_q <= '0;
    end else begin
      bist_en_q     <= bist_en;
      bist_men_q    <= bist_men;
      bist_wen_q    <= bist_wen;
      bist_ren_q    <= bist_ren;
      bist_addr_q   <= bist_addr;
      bist_data_q   <= bist_data;
      bist_clear_q  <= bist_clear;
      bist_cmp_q    <= {bist_cmp_q[0], bist_cmp};
      bist_expect_q <= {bist_expect_q[0], bist_expect};
    end
  end

  sram_64x64 u_buffer (
    .clk       (clk),
    .men       (port_men),
    .wen       (port_wen),
    .ren       (port_ren),
    .addr      (port_addr),
    .din       (port_din),
    .dout      (buffer_dout),
    .bist_en   (bist_en_q),
    .bist_men  (bist_men_q),
    .bist_wen  (bist_wen_q),
    .bist_ren  (bist_ren_q),
    .bist_addr (bist_addr_q),
    .bist_data (bist_data_q)
  );

  mbist_cmp u_buffer_check (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (bist_clear_q),
    .compare    (bist_cmp_q[1]),
    .expect_bit (bist_expect_q[1]),
    .dout       (buffer_dout),
    .fail       (bist_fail)
  );

  // read data is captured at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      rdata <= '0;
    else
      rdata <= buffer_dout;
  end

endmodule
