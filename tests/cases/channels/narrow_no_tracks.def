VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 28000 24000 ) ;

VIAS 1 ;
    - via4_5_strap + VIARULE M5_M4 + CUTSIZE 24 24  + LAYERS M4 V4 M5  + CUTSPACING 24 24  + ENCLOSURE 0 0 12 12  + ROWCOL 1 4  ;
END VIAS

COMPONENTS 3 ;
    - u_a blk + FIXED ( 1000 2000 ) N ;
    - u_b blk + FIXED ( 14000 2000 ) N ;
    - u_buf BUFx2 + PLACED ( 12000 1000 ) N ;
END COMPONENTS

SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M2 18 + SHAPE FOLLOWPIN ( 0 1000 ) ( 28000 1000 ) ;
END SPECIALNETS

END DESIGN
