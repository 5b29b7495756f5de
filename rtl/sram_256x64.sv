// 256x64 single-port SRAM wrapper
module sram_256x64
  import srx_pkg::*;
(
  input  logic          clk,
  input  logic          test_mode,
  input  logic          enable,
  input  logic          write,
  input  logic [7:0]    address,
  input  logic [63:0]   write_data,
  output logic [63:0]   read_data,
  input  logic          read_due,
  input  logic          bist_rst_n,
  input  bist_request_t bist,
  output logic          bist_fail
);

  logic [63:0] macro_read_data;
  logic        bist_selected;
  logic        read_clk;
  logic [1:0]  check_due;
  logic [1:0]  check_background;

  // take BIST operations only in the lower half of the BIST address space
  assign bist_selected = ~bist.address[8];

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (enable & write),
    .A_REN       (enable & ~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_read_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist.enable),
    .A_BIST_MEN  (bist.memory_enable & bist_selected),
    .A_BIST_WEN  (bist.write_enable & bist_selected),
    .A_BIST_REN  (bist.read_enable & bist_selected),
    .A_BIST_ADDR (bist.address[7:0]),
    .A_BIST_DIN  ({64{bist.background}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  // register the read data at the macro pins; the macro output leaves too little of the period to go further
  // Clock the register only in the cycle after a read, a functional one (read_due) or a self-test one.
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_due | check_due[0]),
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk)
    read_data <= macro_read_data;

  // compare a BIST read with its background when it reaches read_data
  // The check runs on bist_rst_n, not on the datapath reset, which the self-test holds for its whole run.
  always_ff @(posedge clk or negedge bist_rst_n)
    if (!bist_rst_n) begin
      check_due        <= '0;
      check_background <= '0;
      bist_fail        <= 1'b0;
    end else begin
      check_due        <= {check_due[0], bist.read_enable & bist_selected};
      check_background <= {check_background[0], bist.background};
      if (bist.clear)
        bist_fail <= 1'b0;
      else if (check_due[1] && read_data != {64{check_background[1]}})
        bist_fail <= 1'b1;
    end

endmodule
