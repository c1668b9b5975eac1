# ==============================================================================
# rae_slice.def : nine logic cells, four of them SLVT
# ==============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rae_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 12 ;
- u_tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- u_fill_0 FILLER_ASAP7_75t_SL + PLACED ( 5000 0 ) N ;
- u_tag.u_macro fakeram7_64x256 + PLACED ( 10000 10000 ) N ;
- u_a INVx1_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
- u_b INVx1_ASAP7_75t_L + PLACED ( 1500 0 ) N ;
- u_c NAND2xp5_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
- u_d NAND2xp5_ASAP7_75t_SL + PLACED ( 2500 0 ) N ;
- u_e DFFHQNx1_ASAP7_75t_L + PLACED ( 3000 0 ) N ;
- u_f BUFx2_ASAP7_75t_SL + PLACED ( 3500 0 ) N ;
- u_g BUFx2_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
- u_h XOR2xp5_ASAP7_75t_SL
      + PLACED ( 4500 0 ) N ;
- u_i AND2x2_ASAP7_75t_L + PLACED ( 4800 0 ) N ;
END COMPONENTS
END DESIGN
