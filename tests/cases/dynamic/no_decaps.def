# Test input of the project: one buffer and one fill cell, no decap cell
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dynamic_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 20000 ) ;
ROW ROW_0 CoreSite 10000 5000 N DO 80 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - u_buffer sg13g2_buf_1 + PLACED ( 23920 5000 ) N ;
    - FILLER_0 sg13g2_fill_8 + SOURCE DIST + PLACED ( 10000 5000 ) N ;
END COMPONENTS
END DESIGN
