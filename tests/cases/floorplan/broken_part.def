# Deliberately broken bfc_part: square outline, macro pins to the core edge, pins off their edge, a pin on M7, loose supplies, a plain flop and no scan chains
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bfc_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 98650 N DO 1800 BY 1 STEP 54 0 ;

COMPONENTS 2 ;
- u_win0 fakeram_256x128 + FIXED ( 2000 8000 ) N ;
- u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 50000 1080 ) FS ;
END COMPONENTS

PINS 2 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 192 )
    + PLACED ( 50000 99808 ) N ;
- lnk_valid + NET lnk_valid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( 0 -12 ) ( 192 12 )
    + PLACED ( 99808 50000 ) N ;
END PINS

NETS 2 ;
- clk ( PIN clk ) ( u_flop CLK ) ( u_win0 clk ) + USE SIGNAL ;
- lnk_valid ( PIN lnk_valid ) ( u_flop D ) + USE SIGNAL ;
END NETS

END DESIGN
