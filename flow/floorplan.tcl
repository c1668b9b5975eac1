# ==============================================================================
# floorplan.tcl : outline, macros, rows, taps and ports
# ==============================================================================

source [file dirname [info script]]/common.tcl

read_technology
read_verilog $::env(NETLIST)
link_design $design_top
read_constraints flow

set block [ord::get_db_block]
set site  asap7sc7p5t
set row_height  0.27
set site_width  0.054

# Die corners stay on a 0.432 um grid in x (sites, M3 and M5 tracks) and on a
# 2.16 um grid in y (rows and M4 tracks), so that macros and a parent level
# can snap without losing alignment.
set grid_x  0.432
set grid_y  2.16

# ------------------------------------------------------------------------------
# Outline, macros and ports
# ------------------------------------------------------------------------------
source [file dirname [info script]]/floorplan_$level.tcl

# ------------------------------------------------------------------------------
# Taps and end caps
# ------------------------------------------------------------------------------
tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master  $tap_cell \
    -halo_width_x   $macro_row_halo \
    -halo_width_y   $macro_row_halo

# ------------------------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

report_design_area
save_stage 1_floorplan
