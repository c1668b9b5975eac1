/* =============================================================================
   library_open.lib : RVT INVBUF library with a cell left open
   ============================================================================= */

library (asap7sc7p5t_INVBUF_RVT_open) {
  delay_model : table_lookup;
  time_unit : "1ps";
  cell (INVx1_ASAP7_75t_R) {
    area : 0.04374;
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "(!A)";
    }
}
