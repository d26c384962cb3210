// ============================================================================
// host_fifo.sv : asynchronous frame FIFO, 16 x 33 bits
// ============================================================================
module host_fifo (
  input  logic        clk_core,
  input  logic        wr_rst_n,
  input  logic        wr_en,
  input  logic [32:0] wr_data,
  output logic        wr_full,
  output logic        wr_room_two,
  output logic        wr_up,

  input  logic        clk_host,
  input  logic        rd_rst_n,
  input  logic        rd_en,
  output logic [32:0] rd_data,
  output logic        rd_empty,
  output logic        rd_up
);

  logic [32:0] entries [16];

  logic [4:0]  wr_bin;
  logic [4:0]  wr_gray;
  logic [4:0]  wr_bin_next;
  logic [4:0]  wr_gray_next;
  logic [4:0]  rd_gray_core;
  logic [4:0]  rd_bin_core;
  logic [4:0]  wr_count;
  logic        push;
  logic        wr_alive;

  logic [4:0]  rd_bin;
  logic [4:0]  rd_gray;
  logic [4:0]  rd_bin_next;
  logic [4:0]  rd_gray_next;
  logic [4:0]  wr_gray_host;
  logic        pop;
  logic        rd_alive;

  // ------------------------------------------------------------------ write pointer

  assign push         = wr_en && !wr_full;
  assign wr_bin_next  = wr_bin + {4'd0, push};
  assign wr_gray_next = wr_bin_next ^ (wr_bin_next >> 1);

  always_ff @(posedge clk_core or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin   <= '0;
      wr_gray  <= '0;
      wr_full  <= 1'b0;
      wr_alive <= 1'b0;
    end else begin
      wr_bin   <= wr_bin_next;
      wr_gray  <= wr_gray_next;
      wr_full  <= (wr_gray_next == {~rd_gray_core[4:3], rd_gray_core[2:0]});
      wr_alive <= 1'b1;
    end
  end

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_rd_gray_sync
    sync_bit u_sync (
      .clk   (clk_core),
      .rst_n (wr_rst_n),
      .d     (rd_gray[bit_index]),
      .q     (rd_gray_core[bit_index])
    );
  end

  // fill level seen from the write side
  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_rd_bin
    assign rd_bin_core[bit_index] = ^rd_gray_core[4:bit_index];
  end

  // A trace record is granted only when both of its beats fit. It then never
  // waits mid-record.
  assign wr_count    = wr_bin - rd_bin_core;
  assign wr_room_two = (wr_count <= 5'd14);

  // ------------------------------------------------------------------ storage
  always_ff @(posedge clk_core or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      for (int entry = 0; entry < 16; entry++)
        entries[entry] <= '0;
    end else if (push) begin
      entries[wr_bin[3:0]] <= wr_data;
    end
  end

  // ------------------------------------------------------------------ read pointer
  assign pop          = rd_en && !rd_empty;
  assign rd_bin_next  = rd_bin + {4'd0, pop};
  assign rd_gray_next = rd_bin_next ^ (rd_bin_next >> 1);

  always_ff @(posedge clk_host or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin   <= '0;
      rd_gray  <= '0;
      rd_empty <= 1'b1;
      rd_alive <= 1'b0;
    end else begin
      rd_bin   <= rd_bin_next;
      rd_gray  <= rd_gray_next;
      rd_empty <= (rd_gray_next == wr_gray_host);
      rd_alive <= 1'b1;
    end
  end

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_wr_gray_sync
    sync_bit u_sync (
      .clk   (clk_host),
      .rst_n (rd_rst_n),
      .d     (wr_gray[bit_index]),
      .q     (wr_gray_host[bit_index])
    );
  end

  assign rd_data = entries[rd_bin[3:0]];

  // ------------------------------------------------------------------ both halves out of reset
  sync_bit u_rd_alive_sync (
    .clk   (clk_core),
    .rst_n (wr_rst_n),
    .d     (rd_alive),
    .q     (wr_up)
  );

  sync_bit u_wr_alive_sync (
    .clk   (clk_host),
    .rst_n (rd_rst_n),
    .d     (wr_alive),
    .q     (rd_up)
  );

endmodule
