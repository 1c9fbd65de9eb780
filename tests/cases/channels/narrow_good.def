VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 28000 24000 ) ;

TRACKS Y 18 DO 666 STEP 36 LAYER M2 ;
TRACKS X 18 DO 777 STEP 36 LAYER M3 ;
TRACKS Y 24 DO 500 STEP 48 LAYER M4 ;
TRACKS X 24 DO 583 STEP 48 LAYER M5 ;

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
      + ROUTED M2 18 + SHAPE FOLLOWPIN ( 0 1000 ) ( 28000 1000 )
      NEW M5 544 + SHAPE STRIPE ( 12500 1000 ) ( 12500 23000 )
      NEW M4 0 + SHAPE STRIPE ( 500 12000 ) via4_5_strap ;
END SPECIALNETS

END DESIGN
