# -----------------------------------------------------------------------------
# ready_paths.tcl  Paths into the document port's ready logic on a routed top
# -----------------------------------------------------------------------------
# Usage: DB=... [SPEF=...] [ENDS=patterns] LANE_VIEWS=... openroad -exit scripts/analysis/ready_paths.tcl
# Run from the checkout. An analysis session, not part of the flow: SS only,
# propagated clocks, the routed database's extracted parasitics from SPEF or,
# without it, placement parasitics (a database after the tree stage). For each
# register that the ready logic feeds, the worst path from an input port and
# the worst from a register, with the place of every cell on them.
set kit $::env(FLOW_HOME)/platforms/asap7
set lib $kit/lib/NLDM
foreach f [glob $lib/asap7sc7p5t_*_LVT_SS_nldm_*] { read_liberty $f }
read_liberty $lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
foreach s {fakeram7_256x256 fakeram_256x128 fakeram7_256x34} { read_liberty $lib/$s.lib }
read_liberty $::env(LANE_VIEWS)/mvs_lane_slow.lib
read_db $::env(DB)
source $kit/setRC.tcl
set ::clock_tree_built 1
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  read_sdc constraints/mvs_top.sdc
  read_spef $::env(SPEF)
} else {
  source flow/common/clock_wire.tcl
  read_sdc constraints/mvs_top.sdc
  estimate_parasitics -placement
}

proc loc {name} {
  set i [[ord::get_db_block] findInst $name]
  if {$i eq "NULL"} {
    set b [[ord::get_db_block] findBTerm $name]
    if {$b eq "NULL"} { return "" }
    set bb [$b getBBox]
    return "([expr [$bb xMin]/1000.0],[expr [$bb yMin]/1000.0])"
  }
  set l [$i getLocation]; return "([expr [lindex $l 0]/1000.0],[expr [lindex $l 1]/1000.0])"
}
proc show {label paths} {
  foreach p $paths {
    puts [format "RESULT %s %s -> %s slack %.1f" $label [get_full_name [get_property $p startpoint]] \
      [get_full_name [get_property $p endpoint]] [get_property $p slack]]
    foreach pt [get_property $p points] {
      set pin [get_property $pt pin]
      set name [get_full_name $pin]
      regsub {/[^/]+$} $name {} iname
      puts "PATH [format %7.1f [get_property $pt arrival]] $name [loc $iname]"
    }
  }
}
set ends {}
set patterns {u_doc_in/skid_enable_* u_doc_in/ready_q* u_doc_in/hold_q* u_doc_in/skid_select_*}
if {[info exists ::env(ENDS)]} {
  set patterns $::env(ENDS)
}
foreach pattern $patterns {
  foreach inst [get_cells $pattern] { lappend ends [get_pins [get_full_name $inst]/D] }
}
foreach end $ends {
  show input    [find_timing_paths -path_delay max -from [all_inputs] -to $end]
  show register [find_timing_paths -path_delay max -from [all_registers -clock_pins] -to $end]
}
foreach port {doc_valid doc_data[268] doc_data[269] doc_data[270] doc_ready} {
  puts "PIN $port [loc $port]"
}
