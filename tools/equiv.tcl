# =============================================================================
# equiv.tcl : placed netlists for the equivalence check
# =============================================================================

read_db $::env(EQUIV_ODB)
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Placed netlist
# -----------------------------------------------------------------------------
# Tap and fill cells have no Liberty view, so they are left out of both files.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    set signals 0
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} { incr signals }
    }
    if {!$signals} { lappend physical $master }
}

write_verilog -remove_cells $physical $::env(EQUIV_OUT)/place.v

# -----------------------------------------------------------------------------
# Compared copy
# -----------------------------------------------------------------------------
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
    }
}

# The RTL feeds every slice from the top's scan_in, while the layout threads
# the chains through lockup latches. The slice pins are put back on the port
# nets, because a box pin is compared like an output.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rae_slice"} continue
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match {scan_in*} $pin]} continue
        $iterm disconnect
        $iterm connect [[$block findBTerm $pin] getNet]
    }
}

write_verilog -remove_cells $physical $::env(EQUIV_OUT)/place_compared.v
