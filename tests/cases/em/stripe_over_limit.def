VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN em_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
VIAS 1 ;
    - via5_6_2200_4000_4_2_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 530 470 420  + ROWCOL 4 2  ;
END VIAS
COMPONENTS 0 ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal5 4000 + SHAPE STRIPE ( 20000 100000 ) ( 180000 100000 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 100000 20000 ) ( 100000 180000 )
      NEW Metal5 0 + SHAPE STRIPE ( 100000 100000 ) via5_6_2200_4000_4_2_840_840 ;
END SPECIALNETS
END DESIGN
