# -----------------------------------------------------------------------------
# write_views.tcl  Lane abstract and timing view after the ECO
# -----------------------------------------------------------------------------

# Usage: VIEW_CORNER=slow|fast|typical ECO_DATABASE=... ECO_SPEF=... VIEWS_DIR=...
# with the variables of libraries.tcl. One corner a session: with several
# loaded, every view gets the slow corner's clock-to-output, which hides hold
# at the top.
set view_corner $::env(VIEW_CORNER)
set corners     [list [dict get {slow SS fast FF typical TT} $view_corner]]
source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(ECO_DATABASE)
read_spef $::env(ECO_SPEF)

# The view leaves the clock port undriven, since write_timing_model would
# count the boundary buffer into every arc.
set ::clock_tree_built 1
set ::lane_views 1
read_sdc $::env(ECO_SDC)
read_spef $::env(ECO_SPEF)

# The top applies its own variation to the model's arcs, so the lane's derates
# are taken off here to avoid counting them twice.
unset_timing_derate

write_timing_model -library_name mvs_lane_$view_corner -cell_name mvs_lane \
    $::env(VIEWS_DIR)/mvs_lane_$view_corner.lib
if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/mvs_lane.lef
}
puts "eco: view $view_corner written to $::env(VIEWS_DIR)"
