# -----------------------------------------------------------------------------
# placed_doc.tcl  Worst setup into the document port registers, placed top
# -----------------------------------------------------------------------------
# Usage: DB=... openroad -exit scripts/analysis/placed_doc.tcl
# Run from the checkout. An analysis session, not part of the flow.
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
report_wns
report_tns
set ends [get_pins -hierarchical {u_doc_in/port_q*/D}]
puts "RESULT port_q D pins: [llength $ends]"
set worst 1e9; set neg 0
foreach p [find_timing_paths -to $ends -path_delay max -group_path_count 300 -endpoint_path_count 1] {
  set s [get_property $p slack]
  if {$s < $worst} { set worst $s }
  if {$s < 0} { incr neg }
}
puts "RESULT worst slack to port_q/D: $worst ps, negative: $neg"
report_checks -to $ends -path_delay max -fields {fanout cap} -digits 1 -format full
