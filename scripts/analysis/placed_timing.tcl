# -----------------------------------------------------------------------------
# placed_timing.tcl  Setup at SS on a placed top database, ideal clocks
# -----------------------------------------------------------------------------
# Usage: DB=... OUT=report.rpt openroad -exit scripts/analysis/placed_timing.tcl
# Run from the checkout. An analysis session, not part of the flow: placement
# parasitics, the top's SDC, the lane's slow view from build/mvs_top/lane.
set kit $::env(FLOW_HOME)/platforms/asap7
set lib $kit/lib/NLDM
foreach f [glob $lib/asap7sc7p5t_*_LVT_SS_nldm_*] { read_liberty $f }
read_liberty $lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
foreach s {fakeram7_256x256 fakeram_256x128 fakeram7_256x34} { read_liberty $lib/$s.lib }
read_liberty build/mvs_top/lane/mvs_lane_slow.lib
read_db $::env(DB)
source $kit/setRC.tcl
read_sdc constraints/mvs_top.sdc
estimate_parasitics -placement
report_tns
report_wns
set paths [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -sort_by_slack]
set n 0; set doc 0
foreach p $paths {
  if {[get_property $p slack] >= 0} break
  incr n
  set e [get_full_name [get_property $p endpoint]]
  if {[string match "u_doc_in/port_q*" $e] || [string match "u_doc_in/skid*" $e]} { incr doc }
}
puts "RESULT negative endpoints (of 400 read): $n, doc port registers: $doc"
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $::env(OUT)
proc loc {name} {
  set i [[ord::get_db_block] findInst $name]
  if {$i eq "NULL"} { return "" }
  set l [$i getLocation]; return "([expr [lindex $l 0]/1000.0],[expr [lindex $l 1]/1000.0])"
}
set p [lindex $paths 0]
foreach pt [get_property $p points] {
  set pin [get_property $pt pin]
  set inst [get_property $pin full_name]
  regsub {/[^/]+$} $inst {} iname
  puts "PATH [format %7.1f [expr [get_property $pt arrival]]] $inst [loc $iname]"
}
