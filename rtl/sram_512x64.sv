// 512x64 single-port SRAM wrapper
module sram_512x64
  import srx_pkg::*;
(
  input  logic          clk,
  input  logic          enable,
  input  logic          write,
  input  logic [8:0]    address,
  input  logic [63:0]   write_data,
  output logic [63:0]   read_data,
  input  bist_request_t bist
);

  logic [63:0] macro_read_data;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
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
    .A_BIST_MEN  (bist.memory_enable),
    .A_BIST_WEN  (bist.write_enable),
    .A_BIST_REN  (bist.read_enable),
    .A_BIST_ADDR (bist.address),
    .A_BIST_DIN  (bist.data),
    .A_BIST_BM   ({64{1'b1}})
  );

  // register the read data at the macro pins; the macro output leaves too little of the period to go further
  always_ff @(posedge clk)
    read_data <= macro_read_data;

endmodule
