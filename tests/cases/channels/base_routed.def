VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 24000 ) ;

TRACKS Y 18 DO 666 STEP 36 LAYER M2 ;
TRACKS X 18 DO 833 STEP 36 LAYER M3 ;
TRACKS Y 24 DO 500 STEP 48 LAYER M4 ;
TRACKS X 24 DO 625 STEP 48 LAYER M5 ;

VIAS 1 ;
    - via4_5_strap + VIARULE M5_M4 + CUTSIZE 24 24  + LAYERS M4 V4 M5  + CUTSPACING 24 24  + ENCLOSURE 0 0 12 12  + ROWCOL 1 4  ;
END VIAS

COMPONENTS 3 ;
    - u_a blk + FIXED ( 1000 2000 ) N ;
    - u_b blk + FIXED ( 16000 2000 ) N ;
    - u_buf BUFx2 + PLACED ( 12000 1000 ) N ;
END COMPONENTS

SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M2 18 + SHAPE FOLLOWPIN ( 0 1000 ) ( 30000 1000 ) ;
END SPECIALNETS

NETS 47 ;
    - bus[0] ( u_a out[0] ) ( u_b in[0] ) + USE SIGNAL
      + ROUTED M3 ( 11500 1000 ) ( * 12000 )
      NEW M4 ( 11500 12000 ) ( 11550 * )
      NEW M5 ( 11550 12000 ) ( * 23000 ) ;
    - bus[1] ( u_a out[1] ) ( u_b in[1] ) + USE SIGNAL
      + ROUTED M5 ( 11600 1000 ) ( * 23000 ) ;
    - bus[2] ( u_a out[2] ) ( u_b in[2] ) + USE SIGNAL
      + ROUTED M3 ( 11700 1000 ) ( * 23000 ) ;
    - bus[3] ( u_a out[3] ) ( u_b in[3] ) + USE SIGNAL
      + ROUTED M5 ( 11800 1000 ) ( * 23000 ) ;
    - bus[4] ( u_a out[4] ) ( u_b in[4] ) + USE SIGNAL
      + ROUTED M3 ( 11900 1000 ) ( * 23000 ) ;
    - bus[5] ( u_a out[5] ) ( u_b in[5] ) + USE SIGNAL
      + ROUTED M5 ( 12000 1000 ) ( * 12000 )
      NEW M4 ( 12000 12000 ) ( 12050 * )
      NEW M5 ( 12050 12000 ) ( * 23000 ) ;
    - bus[6] ( u_a out[6] ) ( u_b in[6] ) + USE SIGNAL
      + ROUTED M3 ( 12100 1000 ) ( * 23000 ) ;
    - bus[7] ( u_a out[7] ) ( u_b in[7] ) + USE SIGNAL
      + ROUTED M5 ( 12200 1000 ) ( * 23000 ) ;
    - bus[8] ( u_a out[8] ) ( u_b in[8] ) + USE SIGNAL
      + ROUTED M3 ( 12300 1000 ) ( * 23000 ) ;
    - bus[9] ( u_a out[9] ) ( u_b in[9] ) + USE SIGNAL
      + ROUTED M5 ( 12400 1000 ) ( * 23000 ) ;
    - bus[10] ( u_a out[10] ) ( u_b in[10] ) + USE SIGNAL
      + ROUTED M3 ( 12500 1000 ) ( * 12000 )
      NEW M4 ( 12500 12000 ) ( 12550 * )
      NEW M5 ( 12550 12000 ) ( * 23000 ) ;
    - bus[11] ( u_a out[11] ) ( u_b in[11] ) + USE SIGNAL
      + ROUTED M5 ( 12600 1000 ) ( * 23000 ) ;
    - bus[12] ( u_a out[12] ) ( u_b in[12] ) + USE SIGNAL
      + ROUTED M3 ( 12700 1000 ) ( * 23000 ) ;
    - bus[13] ( u_a out[13] ) ( u_b in[13] ) + USE SIGNAL
      + ROUTED M5 ( 12800 1000 ) ( * 23000 ) ;
    - bus[14] ( u_a out[14] ) ( u_b in[14] ) + USE SIGNAL
      + ROUTED M3 ( 12900 1000 ) ( * 23000 ) ;
    - bus[15] ( u_a out[15] ) ( u_b in[15] ) + USE SIGNAL
      + ROUTED M5 ( 13000 1000 ) ( * 12000 )
      NEW M4 ( 13000 12000 ) ( 13050 * )
      NEW M5 ( 13050 12000 ) ( * 23000 ) ;
    - bus[16] ( u_a out[16] ) ( u_b in[16] ) + USE SIGNAL
      + ROUTED M3 ( 13100 1000 ) ( * 23000 ) ;
    - bus[17] ( u_a out[17] ) ( u_b in[17] ) + USE SIGNAL
      + ROUTED M5 ( 13200 1000 ) ( * 23000 ) ;
    - bus[18] ( u_a out[18] ) ( u_b in[18] ) + USE SIGNAL
      + ROUTED M3 ( 13300 1000 ) ( * 23000 ) ;
    - bus[19] ( u_a out[19] ) ( u_b in[19] ) + USE SIGNAL
      + ROUTED M5 ( 13400 1000 ) ( * 23000 ) ;
    - bus[20] ( u_a out[20] ) ( u_b in[20] ) + USE SIGNAL
      + ROUTED M3 ( 13500 1000 ) ( * 12000 )
      NEW M4 ( 13500 12000 ) ( 13550 * )
      NEW M5 ( 13550 12000 ) ( * 23000 ) ;
    - bus[21] ( u_a out[21] ) ( u_b in[21] ) + USE SIGNAL
      + ROUTED M5 ( 13600 1000 ) ( * 23000 ) ;
    - bus[22] ( u_a out[22] ) ( u_b in[22] ) + USE SIGNAL
      + ROUTED M3 ( 13700 1000 ) ( * 23000 ) ;
    - bus[23] ( u_a out[23] ) ( u_b in[23] ) + USE SIGNAL
      + ROUTED M5 ( 13800 1000 ) ( * 23000 ) ;
    - bus[24] ( u_a out[24] ) ( u_b in[24] ) + USE SIGNAL
      + ROUTED M3 ( 13900 1000 ) ( * 23000 ) ;
    - bus[25] ( u_a out[25] ) ( u_b in[25] ) + USE SIGNAL
      + ROUTED M5 ( 14000 1000 ) ( * 12000 )
      NEW M4 ( 14000 12000 ) ( 14050 * )
      NEW M5 ( 14050 12000 ) ( * 23000 ) ;
    - bus[26] ( u_a out[26] ) ( u_b in[26] ) + USE SIGNAL
      + ROUTED M3 ( 14100 1000 ) ( * 23000 ) ;
    - bus[27] ( u_a out[27] ) ( u_b in[27] ) + USE SIGNAL
      + ROUTED M5 ( 14200 1000 ) ( * 23000 ) ;
    - bus[28] ( u_a out[28] ) ( u_b in[28] ) + USE SIGNAL
      + ROUTED M3 ( 14300 1000 ) ( * 23000 ) ;
    - bus[29] ( u_a out[29] ) ( u_b in[29] ) + USE SIGNAL
      + ROUTED M5 ( 14400 1000 ) ( * 23000 ) ;
    - bus[30] ( u_a out[30] ) ( u_b in[30] ) + USE SIGNAL
      + ROUTED M3 ( 14500 1000 ) ( * 12000 )
      NEW M4 ( 14500 12000 ) ( 14550 * )
      NEW M5 ( 14550 12000 ) ( * 23000 ) ;
    - bus[31] ( u_a out[31] ) ( u_b in[31] ) + USE SIGNAL
      + ROUTED M5 ( 14600 1000 ) ( * 23000 ) ;
    - bus[32] ( u_a out[32] ) ( u_b in[32] ) + USE SIGNAL
      + ROUTED M3 ( 14700 1000 ) ( * 23000 ) ;
    - bus[33] ( u_a out[33] ) ( u_b in[33] ) + USE SIGNAL
      + ROUTED M5 ( 14800 1000 ) ( * 23000 ) ;
    - bus[34] ( u_a out[34] ) ( u_b in[34] ) + USE SIGNAL
      + ROUTED M3 ( 14900 1000 ) ( * 23000 ) ;
    - bus[35] ( u_a out[35] ) ( u_b in[35] ) + USE SIGNAL
      + ROUTED M5 ( 15000 1000 ) ( * 12000 )
      NEW M4 ( 15000 12000 ) ( 15050 * )
      NEW M5 ( 15050 12000 ) ( * 23000 ) ;
    - bus[36] ( u_a out[36] ) ( u_b in[36] ) + USE SIGNAL
      + ROUTED M3 ( 15100 1000 ) ( * 23000 ) ;
    - bus[37] ( u_a out[37] ) ( u_b in[37] ) + USE SIGNAL
      + ROUTED M5 ( 15200 1000 ) ( * 23000 ) ;
    - bus[38] ( u_a out[38] ) ( u_b in[38] ) + USE SIGNAL
      + ROUTED M3 ( 15300 1000 ) ( * 23000 ) ;
    - bus[39] ( u_a out[39] ) ( u_b in[39] ) + USE SIGNAL
      + ROUTED M5 ( 15400 1000 ) ( * 23000 ) ;
    - result[0] ( PIN result[0] ) ( u_b res[0] ) + USE SIGNAL
      + ROUTED M3 ( 27000 1000 ) ( * 4000 )
      NEW M4 ( 27000 4000 ) ( 30000 * ) ;
    - result[1] ( PIN result[1] ) ( u_b res[1] ) + USE SIGNAL
      + ROUTED M3 ( 27000 1000 ) ( * 5000 )
      NEW M4 ( 27000 5000 ) ( 30000 * ) ;
    - result[2] ( PIN result[2] ) ( u_b res[2] ) + USE SIGNAL
      + ROUTED M3 ( 27000 1000 ) ( * 6000 )
      NEW M4 ( 27000 6000 ) ( 30000 * ) ;
    - result[3] ( PIN result[3] ) ( u_b res[3] ) + USE SIGNAL
      + ROUTED M3 ( 27000 1000 ) ( * 7000 )
      NEW M4 ( 27000 7000 ) ( 30000 * ) ;
    - result[4] ( PIN result[4] ) ( u_b res[4] ) + USE SIGNAL
      + ROUTED M3 ( 27000 1000 ) ( * 8000 )
      NEW M4 ( 27000 8000 ) ( 30000 * ) ;
    - result[5] ( PIN result[5] ) ( u_b res[5] ) + USE SIGNAL
      + ROUTED M3 ( 27000 1000 ) ( * 9000 )
      NEW M4 ( 27000 9000 ) ( 30000 * ) ;
    - local ( u_buf A ) ( u_a x ) + USE SIGNAL
      + ROUTED M2 ( 12000 1000 ) ( 12500 * )
      NEW M1 ( 12000 1000 ) VIA12 ;
END NETS

END DESIGN
