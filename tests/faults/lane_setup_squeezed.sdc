# -----------------------------------------------------------------------------
# lane_setup_squeezed.sdc  Deliberate test bug: setup uncertainty of 500 ps
# -----------------------------------------------------------------------------

# Usage: SDC=tests/faults/lane_setup_squeezed.sdc with scripts/kit_update_timing.tcl
# The lane constraints with 500 ps of setup uncertainty leave negative slack
# after the update, which the script must report as a miss.
source [file join [file dirname [info script]] ../../constraints/mvs_lane.sdc]
set_clock_uncertainty -setup 500 [get_clocks clk]
