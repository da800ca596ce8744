# The ECO adds a buffer between the near pair, and the far net, which the
# ECO does not touch, is rerouted 140 um away: the check must reject it.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bfc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 40000 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 3000 BY 1 STEP 54 0 ;

COMPONENTS 5 ;
- u_near_a INVx1_ASAP7_75t_R + PLACED ( 2000 1080 ) FS ;
- u_near_b INVx1_ASAP7_75t_R + PLACED ( 8000 1080 ) FS ;
- eco_buf BUFx2_ASAP7_75t_R + PLACED ( 5000 1080 ) FS ;
- u_far_a INVx1_ASAP7_75t_R + PLACED ( 150000 1080 ) FS ;
- u_far_b INVx1_ASAP7_75t_R + PLACED ( 160000 1080 ) FS ;
END COMPONENTS

NETS 3 ;
- near ( u_near_a Y ) ( eco_buf A )
  + ROUTED M2 ( 2100 1200 ) ( 5100 * ) ;
- eco_buf_Y ( eco_buf Y ) ( u_near_b A )
  + ROUTED M2 ( 5300 1300 ) ( 8100 * ) ;
- far ( u_far_a Y ) ( u_far_b A )
  + ROUTED M3 ( 150100 1200 ) ( * 3000 ) ( 160100 * ) ;
END NETS

END DESIGN
