# ==============================================================================
# wire_estimates.tcl : no crowding factor on fitted layers (layout tool)
# ==============================================================================
# The fitted layer table already holds each layer's average coupling. The
# tool's global-route estimate scales a wire by the crowding of its gcells
# (0.68 empty to 1.64 full) unless told otherwise, which counted that coupling
# twice: +20.7 % of net capacitance in the median at the top.
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        set_layer_rc -layer [$layer getName] -crowding {1 1}
    }
}
