# -----------------------------------------------------------------------------
# doc_port_spine.tcl  Document port bits placed at the spine (DOC_PORT_AT_SPINE)
# -----------------------------------------------------------------------------
# Sourced by global_place.tcl in its own frame, with $block set.

# The placer puts each north and south skid register and the port
# register's input mux beside the west pins, and the port registers along
# the 6 um margins over the west lanes, so the port's load enable runs 330 um
# out to the pins through ten repeaters (380 ps): top run 19b missed setup by
# 126.1 ps on those paths. Here each bit's port register, skid register, the
# cells within four gates that only feed the port register's data input and
# the inverter on its output go together to the spine, in 4 rows of 32
# places along the die edge beside their margin, so that only the pin nets
# cross the margins. The middle window's registers already sit at the spine;
# its skid register and mux go to its port register. Bit k of the port
# register loads from skid_north_q[k] (k < 128), skid_south_q[k - 128]
# (k < 256) or skid_mid_q[k - 256].
#
# What it gave (runs/closure.rst, Section 14): setup at placement -23.6 ps
# (top run 17) -> -20.9 ps, -2.5 ps with the places in an 8 by 16 grid in
# the spine's corner, but a global route of the placed database overflowed
# 3,231 and 3,160 edges against 751, at the north-east corner of the
# north-west lane, so it is off by default.
source [file join [file dirname [info script]] geometry.tcl]
source [file join [file dirname [info script]] ../common/port_registers.tcl]
proc ::port_cone_only {net owned} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![dict exists $owned [[$iterm getInst] getName]]} {
      return 0
    }
  }
  return [expr {[llength [$net getBTerms]] == 0}]
}
set core        [$block getCoreArea]
set corner_x    [ord::microns_to_dbu [expr {$spine_west + 2.0}]]
set north_y     [expr {[$core yMax] - [ord::microns_to_dbu 1.0]}]
set south_y     [expr {[$core yMin] + [ord::microns_to_dbu 1.0]}]
set columns     32
set column_step [ord::microns_to_dbu 5.0]
set row_step    [ord::microns_to_dbu 1.5]
set skid_moved 0
set mux_moved 0
for {set k 0} {$k < 287} {incr k} {
  set port [$block findInst "u_doc_in/port_q\\\[$k\\\]\$_DFFE_PP_"]
  if {$port eq "NULL"} {
    utl::error FLW 948 "No document port register for bit $k."
  }
  if {$k < 128} {
    set skid_name "u_doc_in/skid_north_q\\\[$k\\\]\$_DFF_P_"
    set place [list [expr {$corner_x + ($k % $columns) * $column_step}] \
                    [expr {$north_y - ($k / $columns) * $row_step}]]
  } elseif {$k < 256} {
    set skid_name "u_doc_in/skid_south_q\\\[[expr {$k - 128}]\\\]\$_DFF_P_"
    set place [list [expr {$corner_x + (($k - 128) % $columns) * $column_step}] \
                    [expr {$south_y + (($k - 128) / $columns) * $row_step}]]
  } else {
    set skid_name "u_doc_in/skid_mid_q\\\[[expr {$k - 256}]\\\]\$_DFF_P_"
    set place [$port getLocation]
  }
  set skid [$block findInst $skid_name]
  if {$skid eq "NULL"} {
    utl::error FLW 949 "No skid register for bit $k of the document port."
  }
  $port setLocation {*}$place
  $skid setLocation {*}$place
  incr skid_moved
  # The inverter on the port register's output goes with it: left in the
  # margin, it took each port output back across the margin (top run 21).
  foreach output [port_outputs $port] {
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set inputs 0
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          incr inputs
        }
      }
      if {$inputs == 1 && [$inst findITerm CLK] eq "NULL" && ![[$inst getMaster] isBlock]} {
        $inst setLocation {*}$place
        incr mux_moved
      }
    }
  }
  # Cells within four gates of the data input whose outputs reach only the
  # port register and cells already taken
  set owned [dict create [$port getName] 1]
  set front [list [$port findITerm D]]
  for {set level 0} {$level < 4 && [llength $front]} {incr level} {
    set next {}
    foreach sink $front {
      set net [$sink getNet]
      if {$net eq "NULL"} continue
      set driver [port_driver $net]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$inst findITerm CLK] ne "NULL" || [$inst isFixed]} continue
      if {![port_cone_only $net $owned]} continue
      dict set owned [$inst getName] 1
      $inst setLocation {*}$place
      incr mux_moved
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next $iterm
        }
      }
    }
    set front $next
  }
}
utl::info FLW 950 "Moved 287 document port bits with $skid_moved skid registers and $mux_moved mux and output cells to the spine."
