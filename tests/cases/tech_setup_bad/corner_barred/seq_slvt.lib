/* =============================================================================
   seq_slvt.lib : SLVT flop with a scan twin
   ============================================================================= */

library (asap7sc7p5t_SEQ_SLVT_plain) {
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
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "!D";
    }
  }
}
