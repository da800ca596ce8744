# A bfc_part of six placed cells, four of them SLVT, far below the planned size
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bfc_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 40000 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 300 BY 1 STEP 54 0 ;

COMPONENTS 6 ;
- u_flop SDFHx1_ASAP7_75t_R + PLACED ( 2000 1080 ) FS ;
- u_nand NAND2xp5_ASAP7_75t_SL + PLACED ( 6000 1080 ) FS ;
- u_inv INVx1_ASAP7_75t_SL + PLACED ( 7000 1080 ) FS ;
- u_xor XOR2xp5_ASAP7_75t_SL + PLACED ( 8000 1080 ) FS ;
- u_buf BUFx2_ASAP7_75t_SL + PLACED ( 10000 1080 ) FS ;
- u_tie TIELOx1_ASAP7_75t_R + PLACED ( 12000 1080 ) FS ;
END COMPONENTS

END DESIGN
