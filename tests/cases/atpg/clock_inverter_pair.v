// Clock through an inverter pair

module clock_inverter_pair (core_clk, rst_n, scan_en, test_mode, adc_a, data_in, data_out);
  input core_clk;
  input rst_n;
  input scan_en;
  input test_mode;
  input [0:0] adc_a;
  input data_in;
  output data_out;
  wire clk_pad, clk_root_n, clk_leaf;
  wire rst_n_pad, scan_en_pad, test_mode_pad, scan_in, data_pad;
  wire first_q, second_q;

  sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk), .p2c(clk_pad));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_pad));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_pad));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_pad));
  sg13g2_IOPadIn u_pad_adc_a_0 (.pad(adc_a[0]), .p2c(scan_in));
  sg13g2_IOPadIn u_pad_data_in (.pad(data_in), .p2c(data_pad));
  sg13g2_IOPadOut16mA u_pad_data_out (.c2p(second_q), .pad(data_out));

  sg13g2_inv_2 clkbuf_0_clk (.A(clk_pad), .Y(clk_root_n));
  sg13g2_inv_2 clkbuf_1_clk (.A(clk_root_n), .Y(clk_leaf));

  sg13g2_sdfrbpq_1 u_first (.CLK(clk_leaf), .D(data_pad), .RESET_B(rst_n_pad), .SCD(scan_in), .SCE(scan_en_pad),
    .Q(first_q));
  sg13g2_sdfrbpq_1 u_second (.CLK(clk_leaf), .D(first_q), .RESET_B(rst_n_pad), .SCD(first_q), .SCE(scan_en_pad),
    .Q(second_q));
endmodule
