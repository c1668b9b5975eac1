/* =============================================================================
   invbuf_rvt_twice.lib : RVT INVBUF library holding an AO cell
   ============================================================================= */

library (asap7sc7p5t_INVBUF_RVT_twice) {
  delay_model : table_lookup;
  time_unit : "1ps";
  cell (A2O1A1Ixp33_ASAP7_75t_R) {
    area : 0.08748;
    pin (A1) {
      direction : input;
    }
    pin (A2) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (C) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "(!(((A1 * A2) + B) * C))";
    }
  }
}
