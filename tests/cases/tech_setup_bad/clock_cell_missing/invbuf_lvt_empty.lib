/* =============================================================================
   invbuf_lvt_empty.lib : LVT INVBUF library without cells
   ============================================================================= */

library (asap7sc7p5t_INVBUF_LVT_empty) {
  delay_model : table_lookup;
  time_unit : "1ps";
}
