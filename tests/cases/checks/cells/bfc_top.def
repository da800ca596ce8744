# A bfc_top of four placed cells, three of them SLVT, far below the planned size
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bfc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 300 BY 1 STEP 54 0 ;

COMPONENTS 4 ;
- u_flop SDFHx1_ASAP7_75t_R + PLACED ( 2000 1080 ) FS ;
- u_and AND2x2_ASAP7_75t_SL + PLACED ( 6000 1080 ) FS ;
- u_or OR2x2_ASAP7_75t_SL + PLACED ( 8000 1080 ) FS ;
- u_buf BUFx2_ASAP7_75t_SL + PLACED ( 10000 1080 ) FS ;
END COMPONENTS

END DESIGN
