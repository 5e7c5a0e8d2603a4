# -----------------------------------------------------------------------------
# timing.tcl  Slack and electrical checks on extracted parasitics
# -----------------------------------------------------------------------------

# Usage: ECO_DATABASE=... ECO_SPEF=... ECO_LABEL=before|after with the variables of
# libraries.tcl. Writes eco_LABEL.tsv and path reports to REPORTS_DIR.
set corners {SS TT FF}
set label   $::env(ECO_LABEL)
set reports $::env(REPORTS_DIR)
source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(ECO_DATABASE)

# The SDC asks for mean clock arrivals, after which a later load is timed
# wrongly until the SPEF is read again. Each corner reads it on its own, as
# in eco/eco.tcl.
foreach corner $corners {
    read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
foreach corner $corners {
    read_spef -corner $corner $::env(ECO_SPEF)
}

# Figures, in ps
set figures {}
foreach corner $corners {
    set scene [sta::find_scene $corner]
    dict set figures setup_${corner}_ps     [expr {1e12 * [sta::worst_slack_scene $scene max]}]
    dict set figures setup_tns_${corner}_ps [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]
    dict set figures hold_${corner}_ps      [expr {1e12 * [sta::worst_slack_scene $scene min]}]
    dict set figures hold_tns_${corner}_ps  [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]
}
dict set figures setup_endpoints [sta::endpoint_violation_count max]
dict set figures hold_endpoints  [sta::endpoint_violation_count min]
dict set figures slew_pins       [sta::max_slew_violation_count]
dict set figures capacitance_pins [sta::max_capacitance_violation_count]

set stream [open $reports/eco_$label.tsv w]
dict for {figure value} $figures {
    puts $stream [format "%s\t%.1f" $figure $value]
}
close $stream

report_checks -path_delay max -scenes SS -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $reports/eco_${label}_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $reports/eco_${label}_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/eco_${label}_electrical.rpt

puts [format "eco: %-6s setup SS %+7.1f ps (TNS %.1f), TT %+7.1f, FF %+7.1f, %d endpoints" $label \
    [dict get $figures setup_SS_ps] [dict get $figures setup_tns_SS_ps] [dict get $figures setup_TT_ps] \
    [dict get $figures setup_FF_ps] [dict get $figures setup_endpoints]]
puts [format "eco: %-6s hold SS %+7.1f ps, TT %+7.1f, FF %+7.1f (TNS %.1f), %d endpoints" $label \
    [dict get $figures hold_SS_ps] [dict get $figures hold_TT_ps] [dict get $figures hold_FF_ps] \
    [dict get $figures hold_tns_FF_ps] [dict get $figures hold_endpoints]]
puts [format "eco: %-6s %d slew and %d capacitance violations" $label \
    [dict get $figures slew_pins] [dict get $figures capacitance_pins]]
