# Final layout cut down to the west supply pads, the adc_clk and out_valid pads and one buffer between them
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN srx_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2798000 2798000 ) ;
COMPONENTS 13 ;
    - IO_BOND_u_pad_adc_clk bondpad_70x70 + FIXED ( 70000 1364000 ) FW ;
    - IO_BOND_u_pad_iovdd_west bondpad_70x70 + FIXED ( 70000 1939000 ) FW ;
    - IO_BOND_u_pad_iovss_west bondpad_70x70 + FIXED ( 70000 789000 ) FW ;
    - IO_BOND_u_pad_out_valid bondpad_70x70 + FIXED ( 2658000 983000 ) W ;
    - IO_BOND_u_pad_vdd_west bondpad_70x70 + FIXED ( 70000 1508000 ) FW ;
    - IO_BOND_u_pad_vss_west bondpad_70x70 + FIXED ( 70000 1220000 ) FW ;
    - u_out_buffer sg13g2_buf_4 + PLACED ( 2433600 1016820 ) FS ;
    - u_pad_adc_clk sg13g2_IOPadIn + FIXED ( 140000 1359000 ) FW ;
    - u_pad_iovdd_west sg13g2_IOPadIOVdd + FIXED ( 140000 1934000 ) FW ;
    - u_pad_iovss_west sg13g2_IOPadIOVss + FIXED ( 140000 784000 ) FW ;
    - u_pad_out_valid sg13g2_IOPadOut16mA + FIXED ( 2478000 978000 ) W ;
    - u_pad_vdd_west sg13g2_IOPadVdd + FIXED ( 140000 1503000 ) FW ;
    - u_pad_vss_west sg13g2_IOPadVss + FIXED ( 140000 1215000 ) FW ;
END COMPONENTS
PINS 6 ;
    - IOVDD + NET IOVDD + SPECIAL + DIRECTION INPUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 1974000 ) N ;
    - IOVSS + NET IOVSS + SPECIAL + DIRECTION INPUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 824000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INPUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -1049760 -1100 ) ( 1049760 1100 )
        + FIXED ( 1399000 1399000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INPUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -1049760 -1100 ) ( 1049760 1100 )
        + FIXED ( 1399000 1474600 ) N ;
    - adc_clk + NET adc_clk + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 141500 1399000 ) N ;
    - out_valid + NET out_valid + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2656500 1018000 ) N ;
END PINS
SPECIALNETS 6 ;
    - IOVDD ( PIN IOVDD ) ( * iovdd ) ( IO_BOND_u_pad_iovdd_west pad ) + USE POWER ;
    - IOVSS ( PIN IOVSS ) ( * iovss ) ( IO_BOND_u_pad_iovss_west pad ) + USE GROUND ;
    - VDD ( PIN VDD ) ( * vdd ) ( IO_BOND_u_pad_vdd_west pad ) ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 2380800 1020600 ) ( 2440800 * ) ;
    - VSS ( PIN VSS ) ( * vss ) ( IO_BOND_u_pad_vss_west pad ) ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 2380800 1016820 ) ( 2440800 * ) ;
    - adc_clk ( PIN adc_clk ) ( u_pad_adc_clk pad ) ( IO_BOND_u_pad_adc_clk pad ) + USE CLOCK ;
    - out_valid ( PIN out_valid ) ( u_pad_out_valid pad ) ( IO_BOND_u_pad_out_valid pad ) + USE SIGNAL ;
END SPECIALNETS
NETS 2 ;
    - clock_in ( u_pad_adc_clk p2c ) ( u_out_buffer A ) + USE SIGNAL
      + ROUTED Metal3 ( 320000 1399000 ) ( 2434080 * )
      NEW Metal2 ( 2434080 1399000 ) ( * 1018710 ) ;
    - valid_out ( u_out_buffer X ) ( u_pad_out_valid c2p ) + USE SIGNAL
      + ROUTED Metal3 ( 2436000 1018000 ) ( 2478000 * ) ;
END NETS
END DESIGN
