/* =============================================================================
   invbuf_rvt_ns.lib : RVT INVBUF library timed in nanoseconds
   ============================================================================= */

library (asap7sc7p5t_INVBUF_RVT_ns) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,ff);
}
