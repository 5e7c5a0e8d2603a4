# -----------------------------------------------------------------------------
# cts_skew.tcl  Port-register clock arrivals against the mean of clk's registers
# -----------------------------------------------------------------------------
# Usage: CORNER=SS|TT|FF DB=... [SPEF=...] openroad -exit scripts/analysis/cts_skew.tcl
# Run from the checkout. One corner a session; placement parasitics unless a
# SPEF is given. The port registers are those within 4 gates of a pin
# and every register of the document port. An analysis session, not part of
# the flow, and no stand-in for sign-off's port skew check.
set corner $::env(CORNER)
set kit $::env(FLOW_HOME)/platforms/asap7
array set lanecorner {SS slow FF fast TT typical}
foreach f [glob $kit/lib/NLDM/*_LVT_${corner}_nldm_*.lib*] { read_liberty $f }
foreach f [glob -nocomplain $kit/lib/NLDM/*_SLVT_${corner}_nldm_*.lib*] { read_liberty $f }
read_liberty $kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
foreach s {fakeram7_256x256 fakeram_256x128 fakeram7_256x34} { read_liberty $kit/lib/NLDM/$s.lib }
read_liberty build/mvs_lane/views/mvs_lane_$lanecorner($corner).lib
read_db $::env(DB)
source $kit/setRC.tcl
source flow/common/clock_wire.tcl
set ::clock_tree_built 1
read_sdc constraints/mvs_top.sdc
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} { read_spef $::env(SPEF) } else { estimate_parasitics -placement }
set block [ord::get_db_block]
source flow/common/port_registers.tcl
set sum 0.0; set n 0
set clk_regs {}
foreach c [all_registers -clock clk -cells] { set isclk([string map {\\ {}} [get_full_name $c]]) 1 }
foreach inst [$block getInsts] {
  if {![port_is_register $inst]} continue
  if {![info exists isclk([string map {\\ {}} [$inst getName]])]} continue
  set cp [$inst findITerm CLK]
  if {[$cp getNet] eq "NULL"} continue
  set a [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
  if {$a eq ""} continue
  set arr([$inst getName]) $a
  set sum [expr {$sum + $a}]; incr n
}
set mean [expr {$sum / $n}]
set ports [port_registers $block]
foreach inst [$block getInsts] {
  if {[regexp {^u_doc_in/(skid_(north|mid|south)_q|port_q)} [$inst getName]]} { lappend ports $inst }
}
set ports [lsort -unique $ports]
set devs {}
foreach inst $ports {
  set nm [$inst getName]
  if {![info exists arr($nm)]} continue
  lappend devs [list [expr {$arr($nm) - $mean}] $nm]
}
set devs [lsort -real -index 0 $devs]
set over 0
foreach d $devs { if {abs([lindex $d 0]) > 45.45} { incr over } }
puts [format "RESULT %s: %d registers, mean %.1f ps; %d port registers, %.1f .. %+.1f ps from the mean, %d over 45.45" $corner $n $mean [llength $devs] [lindex $devs 0 0] [lindex $devs end 0] $over]
foreach d [lrange $devs 0 5] { puts [format "EARLY %+7.1f %s" {*}$d] }
foreach d [lrange $devs end-5 end] { puts [format "LATE  %+7.1f %s" {*}$d] }
# by group
foreach d $devs {
  lassign $d v nm
  set g other
  regexp {^u_doc_in/(skid_\w+?_q|port_q)} $nm -> g
  lappend grp($g) $v
}
foreach g [lsort [array names grp]] {
  set l [lsort -real $grp($g)]
  puts [format "GROUP %-16s %4d  %+7.1f .. %+7.1f" $g [llength $l] [lindex $l 0] [lindex $l end]]
}
