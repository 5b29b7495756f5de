// Netlist of layout.def with the output buffer as sg13g2_buf_3, which the kit does not have
module srx_chip (adc_clk,
    out_valid);
 input adc_clk;
 output out_valid;

 wire clock_in;
 wire valid_out;

 bondpad_70x70 IO_BOND_u_pad_adc_clk (.pad(adc_clk));
 bondpad_70x70 IO_BOND_u_pad_iovdd_west ();
 bondpad_70x70 IO_BOND_u_pad_iovss_west ();
 bondpad_70x70 IO_BOND_u_pad_out_valid (.pad(out_valid));
 bondpad_70x70 IO_BOND_u_pad_vdd_west ();
 bondpad_70x70 IO_BOND_u_pad_vss_west ();
 sg13g2_buf_3 u_out_buffer (.A(clock_in),
    .X(valid_out));
 sg13g2_IOPadIn u_pad_adc_clk (.p2c(clock_in),
    .pad(adc_clk));
 sg13g2_IOPadIOVdd u_pad_iovdd_west ();
 sg13g2_IOPadIOVss u_pad_iovss_west ();
 sg13g2_IOPadOut16mA u_pad_out_valid (.c2p(valid_out),
    .pad(out_valid));
 sg13g2_IOPadVdd u_pad_vdd_west ();
 sg13g2_IOPadVss u_pad_vss_west ();
endmodule
