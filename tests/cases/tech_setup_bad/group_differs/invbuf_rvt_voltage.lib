/* =============================================================================
   invbuf_rvt_voltage.lib : RVT INVBUF library with a 0.9 V input high
   ============================================================================= */

library (asap7sc7p5t_INVBUF_RVT_voltage) {
  delay_model : table_lookup;
  time_unit : "1ps";
  input_voltage (default_VDD_VSS_input) {
    vil : 0;
    vih : 0.9;
    vimin : 0;
    vimax : 0.9;
  }
}
