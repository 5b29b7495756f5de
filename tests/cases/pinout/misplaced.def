# Pad ring with adc_a[5] and adc_a[6] swapped, out_data[3] on the south side and adc_clk left out
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN srx_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
COMPONENTS 16 ;
    - u_pad_adc_a_4 sg13g2_IOPadIn + FIXED ( 140000 600000 ) FW ;
    - IO_BOND_u_pad_adc_a_4 bondpad_70x70 + FIXED ( 70000 605000 ) FW ;
    - u_pad_adc_a_6 sg13g2_IOPadIn + FIXED ( 300000 680000 ) FS ;
    - IO_BOND_u_pad_adc_a_6 bondpad_70x70 + FIXED ( 305000 860000 ) FS ;
    - u_pad_adc_a_5 sg13g2_IOPadIn + FIXED ( 460000 680000 ) FS ;
    - IO_BOND_u_pad_adc_a_5 bondpad_70x70 + FIXED ( 465000 860000 ) FS ;
    - u_pad_vdd_north_0 sg13g2_IOPadVdd + FIXED ( 620000 680000 ) FS ;
    - IO_BOND_u_pad_vdd_north_0 bondpad_70x70 + FIXED ( 625000 860000 ) FS ;
    - u_pad_adc_b_5 sg13g2_IOPadIn + FIXED ( 300000 140000 ) N ;
    - IO_BOND_u_pad_adc_b_5 bondpad_70x70 + FIXED ( 305000 70000 ) N ;
    - u_pad_core_clk sg13g2_IOPadIn + FIXED ( 460000 140000 ) N ;
    - IO_BOND_u_pad_core_clk bondpad_70x70 + FIXED ( 465000 70000 ) N ;
    - u_pad_out_data_3 sg13g2_IOPadOut16mA + FIXED ( 620000 140000 ) N ;
    - IO_BOND_u_pad_out_data_3 bondpad_70x70 + FIXED ( 625000 70000 ) N ;
    - u_pad_out_clk sg13g2_IOPadOut16mA + FIXED ( 680000 300000 ) W ;
    - IO_BOND_u_pad_out_clk bondpad_70x70 + FIXED ( 860000 305000 ) W ;
END COMPONENTS
SPECIALNETS 8 ;
    - adc_a[4] ( PIN adc_a[4] ) ( u_pad_adc_a_4 pad ) ( IO_BOND_u_pad_adc_a_4 pad ) + USE SIGNAL ;
    - adc_a[5] ( PIN adc_a[5] ) ( u_pad_adc_a_5 pad ) ( IO_BOND_u_pad_adc_a_5 pad ) + USE SIGNAL ;
    - adc_a[6] ( PIN adc_a[6] ) ( u_pad_adc_a_6 pad ) ( IO_BOND_u_pad_adc_a_6 pad ) + USE SIGNAL ;
    - adc_b[5] ( PIN adc_b[5] ) ( u_pad_adc_b_5 pad ) ( IO_BOND_u_pad_adc_b_5 pad ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( u_pad_core_clk pad ) ( IO_BOND_u_pad_core_clk pad ) + USE SIGNAL ;
    - out_clk ( PIN out_clk ) ( u_pad_out_clk pad ) ( IO_BOND_u_pad_out_clk pad ) + USE SIGNAL ;
    - out_data[3] ( PIN out_data[3] ) ( u_pad_out_data_3 pad ) ( IO_BOND_u_pad_out_data_3 pad ) + USE SIGNAL ;
    - adc_clk ( PIN adc_clk ) + USE SIGNAL ;
END SPECIALNETS
END DESIGN
