// Asynchronous sample FIFO
module sample_fifo
  import srx_pkg::*;
(
  input  logic    test_mode,

  input  logic    wr_clk,
  input  logic    wr_rst_n,
  input  logic    wr_valid,
  input  sample_t wr_data,

  input  logic    rd_clk,
  input  logic    rd_rst_n,
  input  logic    rd_pop,
  output logic    rd_valid,
  output sample_t rd_data,
  output logic    rd_overflow
);

  localparam int DEPTH = 8;
  localparam int POINTER_BITS = 4;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  logic                    wr_side_rst_n;
  logic                    rd_side_rst_n;

  sample_t                 entries [DEPTH];

  logic [POINTER_BITS-1:0] wr_binary, wr_gray, wr_gray_synced;
  logic [POINTER_BITS-1:0] rd_binary, rd_gray, rd_gray_synced;
  logic                    wr_full;
  logic                    wr_push;
  logic                    wr_overflow;
  logic                    rd_take;

  // reset both sides when either side is reset
  reset_sync u_wr_side_reset (
    .clk       (wr_clk),
    .rst_in_n  (wr_rst_n & rd_rst_n),
    .test_mode (test_mode),
    .rst_out_n (wr_side_rst_n)
  );

  reset_sync u_rd_side_reset (
    .clk       (rd_clk),
    .rst_in_n  (wr_rst_n & rd_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rd_side_rst_n)
  );

  // write side
  assign wr_full = wr_gray == {~rd_gray_synced[POINTER_BITS-1:POINTER_BITS-2],
                               rd_gray_synced[POINTER_BITS-3:0]};
  assign wr_push = wr_valid & ~wr_full;

  always_ff @(posedge wr_clk or negedge wr_side_rst_n)
    if (!wr_side_rst_n) begin
      wr_binary   <= '0;
      wr_gray     <= '0;
      wr_overflow <= 1'b0;
    end else begin
      if (wr_push) begin
        wr_binary <= wr_binary + 1'b1;
        wr_gray   <= to_gray(wr_binary + 1'b1);
      end
      if (wr_valid && wr_full)
        wr_overflow <= 1'b1;
    end

  always_ff @(posedge wr_clk or negedge wr_side_rst_n)
    if (!wr_side_rst_n) begin
      for (int k = 0; k < DEPTH; k++)
        entries[k] <= '0;
    end else if (wr_push) begin
      entries[wr_binary[POINTER_BITS-2:0]] <= wr_data;
    end

  // pass each pointer's Gray code to the other side
  for (genvar b = 0; b < POINTER_BITS; b++) begin : g_pointer_sync
    sync_bit u_wr_to_rd (
      .clk   (rd_clk),
      .rst_n (rd_side_rst_n),
      .d     (wr_gray[b]),
      .q     (wr_gray_synced[b])
    );

    sync_bit u_rd_to_wr (
      .clk   (wr_clk),
      .rst_n (wr_side_rst_n),
      .d     (rd_gray[b]),
      .q     (rd_gray_synced[b])
    );
  end

  sync_bit u_overflow_sync (
    .clk   (rd_clk),
    .rst_n (rd_side_rst_n),
    .d     (wr_overflow),
    .q     (rd_overflow)
  );

  // read side
  assign rd_valid = rd_gray != wr_gray_synced;
  assign rd_data  = entries[rd_binary[POINTER_BITS-2:0]];
  assign rd_take  = rd_pop & rd_valid;

  always_ff @(posedge rd_clk or negedge rd_side_rst_n)
    if (!rd_side_rst_n) begin
      rd_binary <= '0;
      rd_gray   <= '0;
    end else if (rd_take) begin
      rd_binary <= rd_binary + 1'b1;
      rd_gray   <= to_gray(rd_binary + 1'b1);
    end

endmodule
