// ============================================================================
// host_arbiter.sv : record arbiter in front of the frame FIFO
// ============================================================================
module host_arbiter (
  input  logic        clk,
  input  logic        rst_n,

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

  output logic        wr_en,
  output logic [32:0] wr_data,
  input  logic        wr_full,
  input  logic        wr_room_two,
  input  logic        wr_up
);

  localparam logic [1:0] SOURCE_FR = 2'd0;
  localparam logic [1:0] SOURCE_PC = 2'd1;
  localparam logic [1:0] SOURCE_RB = 2'd2;
  localparam logic [1:0] SOURCE_TR = 2'd3;

  logic       link_seen;
  logic       link_open;
  logic       busy;
  logic [1:0] grant;
  logic       started;
  logic       discard;
  logic       beat_valid;
  logic       beat_last;
  logic [31:0] beat_data;
  logic       take;
  logic       accept;

  // ------------------------------------------------------------------ FIFO link state
  // wr_up falls at once with a FIFO reset and closes the ports in that cycle.
  // The synchronized copy rises two cycles after wr_up, which settles the
  // discard flag before the first transfer after a reset.
  sync_bit u_link_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (wr_up),
    .q     (link_seen)
  );

  assign link_open = wr_up && link_seen;

  // ------------------------------------------------------------------ granted source
  always_comb begin
    case (grant)
      SOURCE_FR: begin
        beat_valid = fr_valid;
        beat_last  = fr_last;
        beat_data  = fr_data;
      end
      SOURCE_PC: begin
        beat_valid = pc_valid;
        beat_last  = pc_last;
        beat_data  = pc_data;
      end
      SOURCE_RB: begin
        beat_valid = rb_valid;
        beat_last  = rb_last;
        beat_data  = rb_data;
      end
      default: begin
        beat_valid = tr_valid;
        beat_last  = tr_last;
        beat_data  = tr_data;
      end
    endcase
  end

  assign take   = busy && link_open && (discard || !wr_full);
  assign accept = take && beat_valid;

  assign fr_ready = take && (grant == SOURCE_FR);
  assign pc_ready = take && (grant == SOURCE_PC);
  assign rb_ready = take && (grant == SOURCE_RB);
  assign tr_ready = take && (grant == SOURCE_TR);

  assign wr_en   = accept && !discard;
  assign wr_data = {beat_last, beat_data};

  // ------------------------------------------------------------------ record sequencing
  // Fixed priority fr > pc > rb > tr, one idle cycle between records.
  // A record cut by a FIFO reset after its first beat is read to its end and
  // dropped, so the host never receives its tail.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy    <= 1'b0;
      grant   <= SOURCE_FR;
      started <= 1'b0;
      discard <= 1'b0;
    end else begin
      if (!link_seen && busy && started)
        discard <= 1'b1;

      if (accept) begin
        if (beat_last) begin
          busy    <= 1'b0;
          started <= 1'b0;
          discard <= 1'b0;
        end else begin
          started <= 1'b1;
        end
      end

      if (!busy && link_open) begin
        if (fr_valid) begin
          busy  <= 1'b1;
          grant <= SOURCE_FR;
        end else if (pc_valid) begin
          busy  <= 1'b1;
          grant <= SOURCE_PC;
        end else if (rb_valid) begin
          busy  <= 1'b1;
          grant <= SOURCE_RB;
        end else if (tr_valid && wr_room_two) begin
          busy  <= 1'b1;
          grant <= SOURCE_TR;
        end
      end
    end
  end

endmodule
