# ==============================================================================
# released_netlist.tcl : netlist of the released final top
# ==============================================================================

source [file dirname [info script]]/../flow/common.tcl

read_technology
read_db $build_dir/8_finish.odb
write_verilog $::env(ECO_LAYOUT_DIR)/released.v
