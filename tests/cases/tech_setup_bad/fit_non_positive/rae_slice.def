# ==============================================================================
# rae_slice.def : one net on M2, one on M2 and M3
# ==============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rae_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
NETS 2 ;
- net_a ( u_1 Y ) ( u_2 A )
  + ROUTED M2 ( 0 1000 ) ( 30000 * ) ;
- net_b ( u_3 Y ) ( u_4 A )
  + ROUTED M2 ( 0 2000 ) ( 20000 * )
  NEW M3 ( 20000 2000 ) ( * 22000 ) ;
END NETS
END DESIGN
