/* =============================================================================
   seq_slvt_tt.lib : SLVT flop with a reset pin at TT
   ============================================================================= */

library (asap7sc7p5t_SEQ_SLVT_reset) {
  delay_model : table_lookup;
  time_unit : "1ps";
  cell (DFFHQNx1_ASAP7_75t_SL) {
    area : 0.2916;
    pin (QN) {
      direction : output;
      function : "IQN";
    }
    pin (CLK) {
      direction : input;
      clock : true;
    }
    pin (D) {
      direction : input;
    }
    pin (RESETN) {
      direction : input;
    }
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      clear : "!RESETN";
      next_state : "!D";
    }
  }
}
