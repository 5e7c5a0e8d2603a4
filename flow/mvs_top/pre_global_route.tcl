# -----------------------------------------------------------------------------
# pre_global_route.tcl  Wide trees rebuilt, then layer adjustments
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] fanout_trees.tcl]
source [file join [file dirname [info script]] ../common/route_congestion.tcl]
