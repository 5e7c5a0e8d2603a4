# -----------------------------------------------------------------------------
# worst_setup.tcl  Worst setup paths and slew misses of a routed top at SS
# -----------------------------------------------------------------------------
# Usage: DB=... SPEF=... ECO_KIT_DIR=... ASAP7_USE_VT=LVT ECO_MACRO_LIBS_SS='...'
#        openroad -exit -no_splash scripts/analysis/worst_setup.tcl
# An analysis session, not part of the flow: it loads a routed top at SS with
# the Liberty of eco/libraries.tcl and the lane's slow view in
# ECO_MACRO_LIBS_SS, reads SPEF (an ECO round's eco_before.spef), and reports
# the worst endpoints of each path group, the worst setup path with its clock
# paths in full, and every pin over its slew limit.
set ::corners SS
source [file join [file dirname [info script]] .. .. eco libraries.tcl]
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. .. constraints mvs_top.sdc]
read_spef $::env(SPEF)
report_checks -path_delay max -group_path_count 6 -endpoint_path_count 1 -format end
report_checks -path_delay max -format full_clock_expanded -digits 1 -fields {cap slew}
report_check_types -max_slew -violators
