# ==============================================================================
# layer_rc.tcl : M2 capacitance 7.7 % below extraction
# ==============================================================================

# Routing layers
set_layer_rc -layer M2  -resistance 4.62311e-02 -capacitance 1.84542e-01
set_layer_rc -layer M3  -resistance 3.63251e-02 -capacitance 1.53955e-01
