# ==============================================================================
# groute_estimates.tcl : top estimates without crowding factor (layout tool)
# ==============================================================================
# The fitted table already holds each layer's mean coupling, and the global
# route estimate scales it again by the crowding of each gcell (0.68 for an
# empty one to 1.64 for a full one), which read the top's nets 24 % high in
# the median. The factor is set to one after global routing and only in
# sessions that do not route in detail, because the detailed-routing stage
# left about 800 M7 shorts when it ran with that setting.
if {$::level eq "rae"} {
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING"} {
            set_layer_rc -layer [$layer getName] -crowding {1 1}
        }
    }
}
