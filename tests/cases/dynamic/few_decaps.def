# Test input of the project: five decap cells, 142 fF in all, against the tiny power of report.json
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dynamic_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 20000 ) ;
ROW ROW_0 CoreSite 10000 5000 N DO 80 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - DECAP_0 sg13g2_decap_8 + SOURCE DIST + PLACED ( 10000 5000 ) N ;
    - DECAP_1 sg13g2_decap_8 + SOURCE DIST + PLACED ( 13360 5000 ) N ;
    - DECAP_2 sg13g2_decap_8 + SOURCE DIST + PLACED ( 16720 5000 ) N ;
    - DECAP_3 sg13g2_decap_4 + SOURCE DIST + PLACED ( 20080 5000 ) N ;
    - DECAP_4 sg13g2_decap_4
      + SOURCE DIST + PLACED ( 22000 5000 ) N ;
    - u_buffer sg13g2_buf_1 + PLACED ( 23920 5000 ) N ;
END COMPONENTS
END DESIGN
