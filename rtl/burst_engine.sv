// ============================================================================
// burst_engine.sv : burst decode, frame records and cancel jobs
// ============================================================================
module burst_engine
  import unbrx_pkg::*;
#(
  parameter int ACQ_COLUMNS = 24
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [1:0]             cfg_iter_limit,
  input  logic                   jobs_enable,
  input  logic                   trk_valid,
  output logic                   trk_ready,
  input  logic [15:0]            trk_first_seq,
  input  logic [15:0]            trk_last_seq,
  input  logic [6:0]             trk_bin_first,
  input  logic [6:0]             trk_bin_last,
  input  logic [1:0]             trk_pass,
  input  logic [7:0]             trk_peak,
  output logic                   rd_valid,
  input  logic                   rd_ready,
  output logic [7:0]             rd_col,
  output logic [4:0]             rd_word,
  input  logic                   rd_data_valid,
  input  logic [63:0]            rd_data,
  input  logic                   col_open_valid,
  input  logic [15:0]            col_open_seq,
  output logic                   fr_valid,
  input  logic                   fr_ready,
  output logic [31:0]            fr_data,
  output logic                   fr_last,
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
  output logic                   hold_valid,
  output logic [15:0]            hold_seq,
  output logic                   jq_hold_valid,
  output logic [15:0]            jq_hold_seq,
  output logic [7:0]             dup_count,
  output logic [7:0]             jq_full_count
);

  localparam int DRAIN_CYCLES = 40;
  localparam int FIT_SAMPLES  = 1024;

  // ------------------------------------------------------------------ track FIFO, window one column wider each side
  logic        fifo_valid [2];
  logic [15:0] fifo_first [2];
  logic [15:0] fifo_last  [2];
  logic [6:0]  fifo_bin   [2];
  logic [1:0]  fifo_pass  [2];
  logic [7:0]  fifo_peak  [2];
  logic        fifo_take;
  logic        fifo_load;

  assign trk_ready = ~fifo_valid[1];
  assign fifo_load = trk_valid & trk_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 2; k++) begin
        fifo_valid[k] <= 1'b0;
        fifo_first[k] <= '0;
        fifo_last[k]  <= '0;
        fifo_bin[k]   <= '0;
        fifo_pass[k]  <= '0;
        fifo_peak[k]  <= '0;
      end
    end else begin
      if (fifo_take) begin
        fifo_valid[0] <= fifo_valid[1];
        fifo_first[0] <= fifo_first[1];
        fifo_last[0]  <= fifo_last[1];
        fifo_bin[0]   <= fifo_bin[1];
        fifo_pass[0]  <= fifo_pass[1];
        fifo_peak[0]  <= fifo_peak[1];
        fifo_valid[1] <= 1'b0;
      end
      if (fifo_load) begin
        if (fifo_take ? !fifo_valid[1] : !fifo_valid[0]) begin
          fifo_valid[0] <= 1'b1;
          fifo_first[0] <= trk_first_seq - 16'd1;
          fifo_last[0]  <= trk_last_seq + 16'd1;
          fifo_bin[0]   <= trk_bin_first;
          fifo_pass[0]  <= trk_pass;
          fifo_peak[0]  <= trk_peak;
        end else begin
          fifo_valid[1] <= 1'b1;
          fifo_first[1] <= trk_first_seq - 16'd1;
          fifo_last[1]  <= trk_last_seq + 16'd1;
          fifo_bin[1]   <= trk_bin_first;
          fifo_pass[1]  <= trk_pass;
          fifo_peak[1]  <= trk_peak;
        end
      end
    end
  end

  // ------------------------------------------------------------------ sequencer
  typedef enum logic [4:0] {
    IDLE, LOAD, ACQ_START, ACQ_RUN, ACQ_SOLVE, DEC_START, DEC_RUN, DEC_DRAIN, DEC_SOLVE,
    FIT_START, FIT_RUN, FIT_SUM, FIT_SCALE, DUP_START, DUP_WAIT, SEND, FINISH
  } state_t;

  state_t      state;
  logic        busy;
  logic [15:0] track_first;
  logic [7:0]  track_columns;
  logic [6:0]  track_bin;
  logic [1:0]  track_pass;
  logic [4:0]  gate_shift;
  logic [6:0]  start_sample;
  logic [15:0] ref_seq;
  logic [15:0] sync_inc;
  logic [5:0]  quiet;
  logic        drained;
  logic        fit_second;
  logic [15:0] fit_angle;
  logic [25:0] fit_magnitude;

  logic        reader_start;
  logic [15:0] reader_seq;
  logic [6:0]  reader_sample;
  logic [14:0] reader_count;
  logic        reader_abort;
  logic        reader_busy;

  logic        framer_found;
  logic        framer_good;
  logic        framer_ready;
  logic [4:0]  framer_length;
  logic [15:0] framer_crc;
  logic [168:0] framer_syms;
  logic [7:0]  demod_symbol;

  logic        timing_done;
  logic [6:0]  timing_sample;
  logic        cordic_done;
  logic [15:0] cordic_angle;
  logic [25:0] cordic_magnitude;
  logic [15:0] loop_inc;

  logic        dedup_done;
  logic        dedup_hit;

  logic [15:0] job_inc;
  logic [15:0] job_phase;
  logic [11:0] job_amp;
  logic [6:0]  job_bin;
  logic [26:0] amp_sum;
  logic [26:0] amp_part_high;
  logic [26:0] amp_part_low;
  logic [14:0] amp_scaled;

  logic [4:0]  beat;
  logic [4:0]  beat_last;
  logic        job_push;

  logic [7:0]  acq_columns;
  logic [14:0] dec_count;

  logic [15:0] fit_delta;
  logic [8:0]  refined;

  // The decode pass measures the timing again over the whole frame, relative
  // to its own grid, and a position past 64 is read as a negative shift.
  assign refined     = {2'b00, start_sample} + {{2{timing_sample[6]}}, timing_sample};

  assign fit_delta   = cordic_angle - fit_angle;
  assign busy        = state != IDLE;
  assign fifo_take   = state == LOAD;
  assign drained     = !reader_busy && quiet == 6'(DRAIN_CYCLES);
  assign acq_columns = track_columns < 8'(ACQ_COLUMNS) ? track_columns : 8'(ACQ_COLUMNS);
  assign dec_count   = {track_columns, 7'd0} - {8'd0, start_sample};
  assign beat_last   = 5'd2 + 5'((framer_length + 5'd3) >> 2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet <= '0;
    end else if (reader_busy || reader_start) begin
      quiet <= '0;
    end else if (quiet != 6'(DRAIN_CYCLES)) begin
      quiet <= quiet + 6'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      track_first   <= '0;
      track_columns <= '0;
      track_bin     <= '0;
      track_pass    <= '0;
      gate_shift    <= '0;
      start_sample  <= '0;
      ref_seq       <= '0;
      sync_inc      <= '0;
      fit_second    <= 1'b0;
      fit_angle     <= '0;
      fit_magnitude <= '0;
      job_inc       <= '0;
      job_phase     <= '0;
      job_amp       <= '0;
      job_bin       <= '0;
      amp_sum       <= '0;
      amp_part_high <= '0;
      amp_part_low  <= '0;
      dup_count     <= '0;
    end else begin
      case (state)
        IDLE : begin
          if (fifo_valid[0]) begin
            state <= LOAD;
          end
        end
        // The loop gate is 2^(peak/16 + 6), about half the window magnitude
        // that the track's peak log power predicts.
        LOAD : begin
          track_first   <= fifo_first[0];
          track_columns <= 8'(fifo_last[0] - fifo_first[0] + 16'd1);
          track_bin     <= fifo_bin[0];
          track_pass    <= fifo_pass[0];
          gate_shift    <= 5'(fifo_peak[0][7:4]) + 5'd6;
          state         <= ACQ_START;
        end

        // frequency and timing acquisition
        ACQ_START : begin
          state <= ACQ_RUN;
        end
        ACQ_RUN : begin
          if (drained) begin
            state <= ACQ_SOLVE;
          end
        end
        ACQ_SOLVE : begin
          if (timing_done) begin
            start_sample <= timing_sample;
            state        <= DEC_START;
          end
        end

        // decode on the chosen symbol timing
        DEC_START : begin
          state <= DEC_RUN;
        end
        DEC_RUN : begin
          if (framer_found) begin
            ref_seq  <= track_first + {8'd0, demod_symbol} - 16'd16;
            sync_inc <= loop_inc;
          end
          if (framer_good) begin
            state <= DEC_DRAIN;
          end else if (drained) begin
            state <= FINISH;
          end
        end
        DEC_DRAIN : begin
          if (drained) begin
            state <= DEC_SOLVE;
          end
        end
        DEC_SOLVE : begin
          if (timing_done) begin
            start_sample <= refined[6:0];
            ref_seq      <= ref_seq + {{14{refined[8]}}, refined[8:7]};
            state        <= FIT_START;
          end
        end

        // phase, frequency and amplitude fit over the first eight symbols
        FIT_START : begin
          fit_second <= 1'b0;
          state      <= FIT_RUN;
        end
        FIT_RUN : begin
          if (cordic_done) begin
            fit_second <= 1'b1;
            if (!fit_second) begin
              fit_angle     <= cordic_angle;
              fit_magnitude <= cordic_magnitude;
            end else begin
              job_phase <= fit_angle - 16'($signed(fit_delta) >>> 1);
              job_inc   <= sync_inc + 16'($signed(fit_delta + 16'd256) >>> 9);
              amp_sum   <= {1'b0, fit_magnitude} + {1'b0, cordic_magnitude};
              state     <= FIT_SUM;
            end
          end
        end
        // 16 A = (M1 + M2) x 0.6072 / 4096, from the CORDIC gain of 1.647 and
        // 2^15 per unit of amplitude in a 512-sample sum.
        FIT_SUM : begin
          amp_part_high <= (amp_sum >> 1) + (amp_sum >> 4) + (amp_sum >> 5);
          amp_part_low  <= (amp_sum >> 7) + (amp_sum >> 8) + (amp_sum >> 10);
          job_bin       <= 7'((job_inc + 16'd256) >> 9);
          state         <= FIT_SCALE;
        end
        FIT_SCALE : begin
          job_amp <= amp_scaled[14:12] != 3'd0 ? 12'hFFF : amp_scaled[11:0];
          if (framer_ready) begin
            state <= DUP_START;
          end
        end

        // duplicate filter, record and job
        DUP_START : begin
          state <= DUP_WAIT;
        end
        DUP_WAIT : begin
          if (dedup_done) begin
            if (dedup_hit) begin
              if (dup_count != 8'hFF) begin
                dup_count <= dup_count + 8'd1;
              end
              state <= FINISH;
            end else begin
              state <= SEND;
            end
          end
        end
        SEND : begin
          if (fr_valid && fr_ready && fr_last) begin
            state <= FINISH;
          end
        end
        default : begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign amp_scaled = 15'((amp_part_high + amp_part_low) >> 12);

  // ------------------------------------------------------------------ pass set-up
  always_comb begin
    reader_start  = 1'b0;
    reader_seq    = track_first;
    reader_sample = '0;
    reader_count  = '0;
    case (state)
      ACQ_START : begin
        reader_start = 1'b1;
        reader_count = {acq_columns, 7'd0};
      end
      DEC_START : begin
        reader_start  = 1'b1;
        reader_sample = start_sample;
        reader_count  = dec_count;
      end
      FIT_START : begin
        reader_start  = 1'b1;
        reader_seq    = ref_seq;
        reader_sample = start_sample;
        reader_count  = 15'(FIT_SAMPLES);
      end
      default : begin
      end
    endcase
  end

  assign reader_abort = state == DEC_RUN && framer_good;

  // ------------------------------------------------------------------ ring reader
  logic              sample_valid;
  logic signed [7:0] sample_i;
  logic signed [7:0] sample_q;

  burst_reader u_reader (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (reader_start),
    .start_seq     (reader_seq),
    .start_sample  (reader_sample),
    .count         (reader_count),
    .abort         (reader_abort),
    .busy          (reader_busy),
    .rd_valid      (rd_valid),
    .rd_ready      (rd_ready),
    .rd_col        (rd_col),
    .rd_word       (rd_word),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data),
    .sample_valid  (sample_valid),
    .sample_i      (sample_i),
    .sample_q      (sample_q)
  );

  // ------------------------------------------------------------------ mixer and decimator
  logic               kick_valid;
  logic [15:0]        kick;
  logic               y_valid;
  logic signed [14:0] y_re;
  logic signed [14:0] y_im;
  logic               fit_mode;

  assign fit_mode = state == FIT_START || state == FIT_RUN;

  burst_mixer u_mixer (
    .clk          (clk),
    .rst_n        (rst_n),
    .phase_clear  (reader_start),
    .inc          (loop_inc),
    .kick_valid   (kick_valid),
    .kick         (kick),
    .sample_valid (sample_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .y_valid      (y_valid),
    .y_re         (y_re),
    .y_im         (y_im)
  );

  logic               window_valid;
  logic [9:0]         window_block;
  logic signed [23:0] window_re;
  logic signed [23:0] window_im;

  burst_decimator u_decimator (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (reader_start),
    .fit_mode  (fit_mode),
    .y_valid   (y_valid),
    .y_re      (y_re),
    .y_im      (y_im),
    .sym_valid (window_valid),
    .sym_block (window_block),
    .sym_re    (window_re),
    .sym_im    (window_im)
  );

  // ------------------------------------------------------------------ angle and magnitude
  logic [9:0] meas_block;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meas_block <= '0;
    end else if (window_valid) begin
      meas_block <= window_block;
    end
  end

  burst_cordic u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (window_valid),
    .x_in      (window_re),
    .y_in      (window_im),
    .done      (cordic_done),
    .angle     (cordic_angle),
    .magnitude (cordic_magnitude)
  );

  // ------------------------------------------------------------------ carrier loop
  logic loop_preset;
  logic loop_enable;
  logic window_full;

  assign window_full = meas_block >= 10'd3;
  assign loop_preset = state == ACQ_START || state == FIT_START;
  assign loop_enable = (state == ACQ_RUN || state == DEC_RUN) && window_full;

  burst_pll u_pll (
    .clk            (clk),
    .rst_n          (rst_n),
    .preset         (loop_preset),
    .preset_inc     (state == FIT_START ? sync_inc : {track_bin, 9'd0}),
    .restart        (reader_start),
    .enable         (loop_enable),
    .acquire        (state == ACQ_RUN),
    .gate_shift     (gate_shift),
    .meas_valid     (cordic_done),
    .meas_angle     (cordic_angle[14:0]),
    .meas_magnitude (cordic_magnitude),
    .inc            (loop_inc),
    .kick_valid     (kick_valid),
    .kick           (kick)
  );

  // ------------------------------------------------------------------ symbol timing
  burst_timing u_timing (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (state == ACQ_START || state == DEC_START),
    .meas_valid     (cordic_done && (state == ACQ_RUN || state == DEC_RUN) && window_full),
    .meas_phase     (meas_block[1:0] + 2'd1),
    .meas_magnitude (cordic_magnitude[22:8]),
    .estimate       ((state == ACQ_RUN || state == DEC_DRAIN) && drained),
    .done           (timing_done),
    .start_sample   (timing_sample)
  );

  // ------------------------------------------------------------------ bits and frame
  logic demod_valid;
  logic demod_bit;

  burst_demod u_demod (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (state == DEC_START),
    .meas_valid (cordic_done && state == DEC_RUN),
    .meas_block (meas_block),
    .meas_angle (cordic_angle[15:8]),
    .bit_valid  (demod_valid),
    .bit_out    (demod_bit),
    .symbol     (demod_symbol)
  );

  burst_framer u_framer (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (state == DEC_START),
    .bit_valid  (demod_valid && state == DEC_RUN),
    .bit_in     (demod_bit),
    .found      (framer_found),
    .good       (framer_good),
    .syms_ready (framer_ready),
    .length     (framer_length),
    .crc_rx     (framer_crc),
    .syms       (framer_syms)
  );

  // ------------------------------------------------------------------ duplicate filter
  burst_dedup u_dedup (
    .clk       (clk),
    .rst_n     (rst_n),
    .check     (state == DUP_START),
    .insert    (state == SEND && fr_valid && fr_ready && fr_last),
    .crc       (framer_crc),
    .seq       (ref_seq),
    .bin       (job_bin),
    .done      (dedup_done),
    .duplicate (dedup_hit)
  );

  // ------------------------------------------------------------------ frame record
  logic [167:0] bits;
  logic [7:0]   payload_byte [16];
  logic [31:0]  payload_word;
  logic [4:0]   beat_next;
  logic [1:0]   word_index;

  assign bits       = framer_syms[168:1] ^ framer_syms[167:0];
  assign beat_next  = (fr_valid && fr_ready) ? beat + 5'd1 : beat;
  assign word_index = beat_next[1:0] - 2'd2;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      for (int t = 0; t < 8; t++) begin
        payload_byte[j][7 - t] = bits[24 + 8 * j + t];
      end
    end
    for (int i = 0; i < 4; i++) begin
      payload_word[8*i +: 8] = ({1'b0, word_index, 2'(i)} < framer_length)
                               ? payload_byte[{word_index, 2'(i)}] : 8'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat     <= '0;
      fr_valid <= 1'b0;
      fr_data  <= '0;
      fr_last  <= 1'b0;
    end else if (state == DUP_WAIT && dedup_done && !dedup_hit) begin
      beat     <= '0;
      fr_valid <= 1'b1;
      fr_data  <= {REC_FRAME, track_pass, 2'b00, 3'b000, framer_length, ref_seq};
      fr_last  <= 1'b0;
    end else if (fr_valid && fr_ready) begin
      beat <= beat_next;
      if (fr_last) begin
        fr_valid <= 1'b0;
        fr_last  <= 1'b0;
      end else if (beat_next == 5'd1) begin
        fr_data <= {job_inc, 7'd0, job_bin, 2'b00};
      end else if (beat_next == beat_last) begin
        fr_data <= {16'd0, framer_crc};
        fr_last <= 1'b1;
      end else begin
        fr_data <= payload_word;
      end
    end
  end

  // ------------------------------------------------------------------ job queue
  assign job_push = state == SEND && fr_valid && fr_ready && fr_last
                    && track_pass < cfg_iter_limit && jobs_enable;

  burst_job_queue u_jobs (
    .clk               (clk),
    .rst_n             (rst_n),
    .push              (job_push),
    .push_first_seq    (ref_seq),
    .push_first_sample (start_sample),
    .push_nsym         ({framer_length, 3'd0} + 8'd41),
    .push_syms         (framer_syms),
    .push_inc          (job_inc),
    .push_phase        (job_phase),
    .push_amp          (job_amp),
    .push_pass         (track_pass),
    .col_open_valid    (col_open_valid),
    .col_open_seq      (col_open_seq),
    .jq_valid          (jq_valid),
    .jq_ready          (jq_ready),
    .jq_id             (jq_id),
    .jq_first_seq      (jq_first_seq),
    .jq_first_sample   (jq_first_sample),
    .jq_nsym           (jq_nsym),
    .jq_syms           (jq_syms),
    .jq_inc            (jq_inc),
    .jq_phase          (jq_phase),
    .jq_amp            (jq_amp),
    .jq_pass           (jq_pass),
    .jq_dropped        (jq_dropped),
    .jq_hold_valid     (jq_hold_valid),
    .jq_hold_seq       (jq_hold_seq),
    .jq_full_count     (jq_full_count)
  );

  // ------------------------------------------------------------------ oldest column held
  logic        older_valid;
  logic [15:0] older_seq;

  function automatic logic precedes(input logic [15:0] first, input logic [15:0] second);
    return 16'(second - first) < 16'h8000;
  endfunction

  always_comb begin
    older_valid = fifo_valid[0] | fifo_valid[1];
    older_seq   = (!fifo_valid[1] || precedes(fifo_first[0], fifo_first[1])) ? fifo_first[0] : fifo_first[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_seq   <= '0;
    end else begin
      hold_valid <= busy | older_valid;
      hold_seq   <= (!older_valid || (busy && precedes(track_first, older_seq))) ? track_first : older_seq;
    end
  end

endmodule
