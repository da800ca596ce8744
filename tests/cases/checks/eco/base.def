# Base of a small top: a pair of inverters and an untouched net far east
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bfc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 40000 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 3000 BY 1 STEP 54 0 ;

COMPONENTS 4 ;
- u_near_a INVx1_ASAP7_75t_R + PLACED ( 2000 1080 ) FS ;
- u_near_b INVx1_ASAP7_75t_R + PLACED ( 8000 1080 ) FS ;
- u_far_a INVx1_ASAP7_75t_R + PLACED ( 150000 1080 ) FS ;
- u_far_b INVx1_ASAP7_75t_R + PLACED ( 160000 1080 ) FS ;
END COMPONENTS

NETS 2 ;
- near ( u_near_a Y ) ( u_near_b A )
  + ROUTED M2 ( 2100 1200 ) ( 8100 * ) ;
- far ( u_far_a Y ) ( u_far_b A )
  + ROUTED M2 ( 150100 1200 ) ( 160100 * ) ;
END NETS

END DESIGN
