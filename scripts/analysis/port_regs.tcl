# -----------------------------------------------------------------------------
# port_regs.tcl  Distance of the document port's registers from their pins
# -----------------------------------------------------------------------------
# Usage: DB=... openroad -exit scripts/analysis/port_regs.tcl
# An analysis session, not part of the flow.
read_db $::env(DB)
set block [ord::get_db_block]
proc center {inst} { set b [$inst getBBox]; return [list [expr {([$b xMin]+[$b xMax])/2000.0}] [expr {([$b yMin]+[$b yMax])/2000.0}]] }
array set pin {}
foreach bt [$block getBTerms] {
  set n [$bt getName]
  if {![string match doc_data* $n]} continue
  set bb [$bt getBBox]
  regexp {\[(\d+)\]} $n -> k
  set pin($k) [list [expr {([$bb xMin]+[$bb xMax])/2000.0}] [expr {([$bb yMin]+[$bb yMax])/2000.0}]]
}
set far {}
set hist(skid) {}; set hist(port) {}
foreach inst [$block getInsts] {
  set n [$inst getName]
  set k ""
  if {[regexp {^u_doc_in/skid_north_q\\\[(\d+)\\\]} $n -> b]} { set k $b; set kind skid }
  if {[regexp {^u_doc_in/skid_south_q\\\[(\d+)\\\]} $n -> b]} { set k [expr {$b + 128}]; set kind skid }
  if {[regexp {^u_doc_in/skid_mid_q\\\[(\d+)\\\]} $n -> b]} { set k [expr {$b + 256}]; set kind skid }
  if {[regexp {^u_doc_in/port_q\\\[(\d+)\\\]} $n -> b]} { set k $b; set kind port }
  if {$k eq ""} continue
  lassign [center $inst] x y
  lassign $pin($k) px py
  set d [expr {abs($x-$px)+abs($y-$py)}]
  lappend hist($kind) $d
  if {$kind eq "skid"} { regexp {skid_(\w+)_q} $n -> w; lappend xs($w) $x; lappend ys($w) $y }
  if {$kind eq "skid" && $d > 60} { lappend far [format "%-40s %6.1f um from doc_data\[%d\] at (%.1f,%.1f)" $n $d $k $x $y] }
}
foreach kind {skid port} {
  set l [lsort -real $hist($kind)]
  set c [llength $l]
  puts [format "RESULT %s registers %d: median %.1f um, 90%% %.1f um, max %.1f um" $kind $c [lindex $l [expr {$c/2}]] [lindex $l [expr {int($c*0.9)}]] [lindex $l end]]
}
puts "RESULT skid registers over 60 um from their pin: [llength $far]"
foreach f $far { puts "FAR $f" }
foreach w [array names xs] {
  set xl [lsort -real $xs($w)]; set yl [lsort -real $ys($w)]; set c [llength $xl]
  puts [format "RESULT window %s: %d registers, x %.1f..%.1f (median %.1f), y %.1f..%.1f (median %.1f)" $w $c [lindex $xl 0] [lindex $xl end] [lindex $xl [expr $c/2]] [lindex $yl 0] [lindex $yl end] [lindex $yl [expr $c/2]]]
  set h {}
  foreach x $xl { lappend h [expr {int($x/25)*25}] }
  set hh {}
  foreach b [lsort -integer -unique $h] { lappend hh "$b:[llength [lsearch -all $h $b]]" }
  puts "RESULT   x histogram (25 um bins): $hh"
}
