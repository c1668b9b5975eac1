# ==============================================================================
# write_netlist.tcl : gate-level netlist of a layout database
# ==============================================================================

# The database holds its own technology and cell views, so nothing else is
# read. Physical cells (taps) stay in the netlist with empty models.
set database $::env(NETLIST_DB)
set netlist  $::env(NETLIST_OUT)
if {![file exists $database]} {
    error "no database $database"
}

read_db $database
file mkdir [file dirname $netlist]
write_verilog $netlist
