# Two SRAMs 15 um apart, facing over y 100 to 134 um only: u_in stands in that channel, u_out beside u_win0 below u_win1
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bfc_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;


COMPONENTS 4 ;
- u_win0 fakeram_256x128 + FIXED ( 100000 50000 ) N ;
- u_win1 fakeram_256x128 + FIXED ( 68280 100000 ) N ;
- u_in DFFHQNx1_ASAP7_75t_R + PLACED ( 90000 110160 ) N ;
- u_out DFFHQNx1_ASAP7_75t_R + PLACED ( 90000 60480 ) N ;
END COMPONENTS

END DESIGN
