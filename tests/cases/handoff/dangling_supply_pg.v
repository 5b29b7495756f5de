// Netlist with supplies of layout.def, with the VSS pin of the output buffer left open
module srx_chip (adc_clk,
    out_valid,
    IOVDD,
    IOVSS,
    VDD,
    VSS);
 input adc_clk;
 output out_valid;
 inout IOVDD;
 inout IOVSS;
 inout VDD;
 inout VSS;

 wire clock_in;
 wire valid_out;

 bondpad_70x70 IO_BOND_u_pad_adc_clk (.pad(adc_clk));
 bondpad_70x70 IO_BOND_u_pad_iovdd_west (.pad(IOVDD));
 bondpad_70x70 IO_BOND_u_pad_iovss_west (.pad(IOVSS));
 bondpad_70x70 IO_BOND_u_pad_out_valid (.pad(out_valid));
 bondpad_70x70 IO_BOND_u_pad_vdd_west (.pad(VDD));
 bondpad_70x70 IO_BOND_u_pad_vss_west (.pad(VSS));
 sg13g2_buf_4 u_out_buffer (.A(clock_in),
    .X(valid_out),
    .VDD(VDD),
    .VSS());
 sg13g2_IOPadIn u_pad_adc_clk (.p2c(clock_in),
    .pad(adc_clk),
    .iovdd(IOVDD),
    .iovss(IOVSS),
    .vdd(VDD),
    .vss(VSS));
 sg13g2_IOPadIOVdd u_pad_iovdd_west (.iovdd(IOVDD),
    .iovss(IOVSS),
    .vdd(VDD),
    .vss(VSS));
 sg13g2_IOPadIOVss u_pad_iovss_west (.iovdd(IOVDD),
    .iovss(IOVSS),
    .vdd(VDD),
    .vss(VSS));
 sg13g2_IOPadOut16mA u_pad_out_valid (.c2p(valid_out),
    .pad(out_valid),
    .iovdd(IOVDD),
    .iovss(IOVSS),
    .vdd(VDD),
    .vss(VSS));
 sg13g2_IOPadVdd u_pad_vdd_west (.iovdd(IOVDD),
    .iovss(IOVSS),
    .vdd(VDD),
    .vss(VSS));
 sg13g2_IOPadVss u_pad_vss_west (.iovdd(IOVDD),
    .iovss(IOVSS),
    .vdd(VDD),
    .vss(VSS));
endmodule
