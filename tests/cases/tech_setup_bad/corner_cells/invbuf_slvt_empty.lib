/* =============================================================================
   invbuf_slvt_empty.lib : SLVT INVBUF library without cells
   ============================================================================= */

library (asap7sc7p5t_INVBUF_SLVT_empty) {
  delay_model : table_lookup;
  time_unit : "1ps";
}
