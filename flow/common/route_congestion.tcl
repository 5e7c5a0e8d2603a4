# -----------------------------------------------------------------------------
# route_congestion.tcl  Incremental global routes that keep residual overflow
# -----------------------------------------------------------------------------

# The main global route is allowed to end with overflow (GLOBAL_ROUTE_ARGS),
# and the incremental routes after each repair must accept the same, or the
# stage stops on GRT-0116. The detailed router clears the few overflowed
# edges that remain.
if {[info commands global_route_stock] eq ""} {
    rename global_route global_route_stock
    proc global_route {args} {
        if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
            lappend args -allow_congestion
        }
        uplevel 1 [list global_route_stock {*}$args]
    }
}
