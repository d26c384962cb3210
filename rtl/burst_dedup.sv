// ============================================================================
// burst_dedup.sv : duplicate filter over the last eight frames
// ============================================================================
module burst_dedup (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        check,
  input  logic        insert,
  input  logic [15:0] crc,
  input  logic [15:0] seq,
  input  logic [6:0]  bin,
  output logic        done,
  output logic        duplicate
);

  localparam int ENTRIES = 8;

  // ------------------------------------------------------------------ kept frames
  // The list rotates once round during a check, so one comparator serves all
  // entries and the order is unchanged afterwards. The valid bits are a packed
  // vector, because readers disagree on the bit order of a one-bit unpacked
  // array, which breaks the register-by-register comparison with the netlist.
  logic [ENTRIES-1:0] kept_valid;
  logic [15:0] kept_crc   [ENTRIES];
  logic [15:0] kept_seq   [ENTRIES];
  logic [6:0]  kept_bin   [ENTRIES];
  logic [3:0]  turns;
  logic        checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < ENTRIES; k++) begin
        kept_valid[k] <= 1'b0;
        kept_crc[k]   <= '0;
        kept_seq[k]   <= '0;
        kept_bin[k]   <= '0;
      end
    end else if (insert || checking) begin
      for (int k = 1; k < ENTRIES; k++) begin
        kept_valid[k] <= kept_valid[k-1];
        kept_crc[k]   <= kept_crc[k-1];
        kept_seq[k]   <= kept_seq[k-1];
        kept_bin[k]   <= kept_bin[k-1];
      end
      kept_valid[0] <= insert ? 1'b1 : kept_valid[ENTRIES-1];
      kept_crc[0]   <= insert ? crc  : kept_crc[ENTRIES-1];
      kept_seq[0]   <= insert ? seq  : kept_seq[ENTRIES-1];
      kept_bin[0]   <= insert ? bin  : kept_bin[ENTRIES-1];
    end
  end

  // ------------------------------------------------------------------ comparison at the last entry
  logic [15:0] seq_diff;
  logic [6:0]  bin_diff;
  logic        seq_near;
  logic        bin_near;
  logic        match;

  assign seq_diff = seq - kept_seq[ENTRIES-1];
  assign bin_diff = bin - kept_bin[ENTRIES-1];
  assign seq_near = seq_diff <= 16'd2 || seq_diff >= 16'hFFFE;
  assign bin_near = bin_diff <= 7'd2 || bin_diff >= 7'h7E;
  assign match    = kept_valid[ENTRIES-1] && kept_crc[ENTRIES-1] == crc && seq_near && bin_near;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turns     <= '0;
      checking  <= 1'b0;
      done      <= 1'b0;
      duplicate <= 1'b0;
    end else begin
      done <= 1'b0;
      if (check) begin
        turns     <= '0;
        checking  <= 1'b1;
        duplicate <= 1'b0;
      end else if (checking) begin
        duplicate <= duplicate | match;
        turns     <= turns + 4'd1;
        if (turns == 4'(ENTRIES - 1)) begin
          checking <= 1'b0;
          done     <= 1'b1;
        end
      end
    end
  end

endmodule
