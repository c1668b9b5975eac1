# ==============================================================================
# pdn_rae_slice.tcl : SRAM supply connections
# ==============================================================================

# The SRAMs carry VDD and VSS as M4 bars across their full width, which the
# core grid's M5 straps cross.
set sram_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_masters [[$inst getMaster] getName]
    }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $sram_masters] \
    -voltage_domains CORE -halo [list $macro_row_halo $macro_row_halo $macro_row_halo $macro_row_halo]
add_pdn_connect -grid sram -layers {M4 M5}
