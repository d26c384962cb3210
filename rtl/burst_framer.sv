// ============================================================================
// burst_framer.sv : sync search, length, CRC check, symbol phases
// ============================================================================
module burst_framer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         bit_valid,
  input  logic         bit_in,
  output logic         found,
  output logic         good,
  output logic         syms_ready,
  output logic [4:0]   length,
  output logic [15:0]  crc_rx,
  output logic [168:0] syms
);

  localparam logic [15:0] SYNC      = 16'h1ACF;
  // Phase states of the reference symbol and the sixteen sync symbols, the
  // reference in the lowest bit.
  localparam logic [16:0] SYNC_SYMS = 17'b1_0101_1101_1001_0000;

  typedef enum logic [2:0] {SEARCH, LENGTH, BODY, CHECK, DONE} state_t;

  state_t      state;
  logic [15:0] shift;
  logic [15:0] shift_next;
  logic [3:0]  length_bits;
  logic [7:0]  body_bits;
  logic        phase_state;
  logic [7:0]  filled;
  logic        crc_init;
  logic        crc_step;
  logic [15:0] crc;
  logic [7:0]  length_byte;

  assign shift_next  = {shift[14:0], bit_in};
  assign length_byte = shift_next[7:0];
  assign crc_init    = clear | (state == SEARCH);
  assign crc_step    = bit_valid & (state == LENGTH || state == BODY);

  burst_crc u_crc (
    .clk       (clk),
    .rst_n     (rst_n),
    .init      (crc_init),
    .bit_valid (crc_step),
    .bit_in    (bit_in),
    .crc       (crc)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= SEARCH;
      shift       <= '0;
      length_bits <= '0;
      body_bits   <= '0;
      phase_state <= 1'b0;
      filled      <= '0;
      found       <= 1'b0;
      length      <= '0;
      syms        <= '0;
    end else if (clear) begin
      state <= SEARCH;
      shift <= '0;
      found <= 1'b0;
    end else begin
      found <= 1'b0;
      if (bit_valid && state != DONE && state != CHECK) begin
        shift <= shift_next;
      end
      case (state)
        SEARCH : begin
          if (bit_valid && shift_next == SYNC) begin
            found         <= 1'b1;
            state         <= LENGTH;
            length_bits   <= '0;
            phase_state   <= SYNC_SYMS[16];
            filled        <= 8'd17;
            syms[168:152] <= SYNC_SYMS;
          end
        end
        LENGTH : begin
          if (bit_valid) begin
            phase_state <= phase_state ^ bit_in;
            syms        <= {phase_state ^ bit_in, syms[168:1]};
            filled      <= filled + 8'd1;
            length_bits <= length_bits + 4'd1;
            if (length_bits == 4'd7) begin
              if (length_byte >= 8'd1 && length_byte <= 8'd16) begin
                length    <= length_byte[4:0];
                body_bits <= {length_byte[4:0], 3'd0} + 8'd16;
                state     <= BODY;
              end else begin
                state <= SEARCH;
              end
            end
          end
        end
        BODY : begin
          if (bit_valid) begin
            phase_state <= phase_state ^ bit_in;
            syms        <= {phase_state ^ bit_in, syms[168:1]};
            filled      <= filled + 8'd1;
            body_bits   <= body_bits - 8'd1;
            if (body_bits == 8'd1) begin
              state <= CHECK;
            end
          end
        end
        CHECK : begin
          state <= crc == 16'd0 ? DONE : SEARCH;
        end
        default : begin
          if (filled != 8'd169) begin
            syms   <= {1'b0, syms[168:1]};
            filled <= filled + 8'd1;
          end
        end
      endcase
    end
  end

  assign good       = state == DONE;
  assign syms_ready = good && filled == 8'd169;
  assign crc_rx     = shift;

endmodule
