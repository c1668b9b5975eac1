# ==============================================================================
# rae_slice.def : four nets routed on M2 and M3
# ==============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rae_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
NETS 4 ;
- net_a ( u_1 Y ) ( u_2 A )
  + ROUTED M2 ( 0 1000 ) ( 30000 * ) ;
- net_b ( u_3 Y ) ( u_4 A )
  + ROUTED M3 ( 5000 0 ) ( * 40000 ) ;
- net_c ( u_5 Y ) ( u_6 A )
  + ROUTED M2 ( 0 2000 ) ( 20000 * )
  NEW M3 ( 20000 2000 ) ( * 22000 ) ;
- net_d ( u_7 Y ) ( u_8 A )
  + ROUTED M2 ( 0 3000 ) ( 10000 * )
  NEW M3 ( 10000 3000 ) ( * 33000 ) ;
END NETS
END DESIGN
