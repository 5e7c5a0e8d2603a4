# -----------------------------------------------------------------------------
# flat_paths.tcl  Paths of a flat timing session between named cells
# -----------------------------------------------------------------------------
# Usage: MODE=... CORNER=... TOP_OUT=... LANE_OUT=... FROM='PATTERN ...'
#        TO='PATTERN ...' [COUNT=N] sta -no_splash -exit scripts/analysis/flat_paths.tcl
# An analysis session, not part of the flow: it loads the design as
# scripts/flat_timing.tcl does, then reports the COUNT worst paths from the
# cells FROM to the cells TO, with the clock paths in full. A failure before
# the link figures stops it; the slack verdict after them is printed and
# ignored.
rename exit flat_exit
proc exit {args} {
    if {![info exists ::up_links]} {
        flat_exit 1
    }
}
source [file join [file dirname [info script]] .. flat_timing.tcl]
rename exit {}
rename flat_exit exit
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 5}]
report_checks -path_delay $side -from [get_cells [split $::env(FROM)]] -to [get_cells [split $::env(TO)]] \
    -group_path_count $count -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1
