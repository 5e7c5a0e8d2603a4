# -----------------------------------------------------------------------------
# global_place.tcl  Skid enables and document port placed, supply pins cleared, then scan
# -----------------------------------------------------------------------------

# The placer drew each skid enable copy toward its clock gate in a west
# margin, 135 um from the logic that computes its input, and the input path
# from the document port then missed setup by 125.6 ps (top run 16). Each
# copy is put on the driver of its data input, so that the long wire lies on
# the side toward the gate, which has nearly a whole cycle.
set block [ord::get_db_block]
foreach window {north mid south} {
  set inst [$block findInst "u_doc_in/skid_enable_${window}_q\$_DFF_P_"]
  if {$inst eq "NULL"} {
    utl::error FLW 941 "No skid enable register for the $window window."
  }
  set driver NULL
  foreach iterm [[[$inst findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    utl::error FLW 942 "No driver on the data input of [$inst getName]."
  }
  $inst setLocation {*}[$driver getLocation]
  utl::info FLW 943 "[$inst getName] moved to [$driver getName]."
}

# Supply pins off the signal layers
# The pin placer gave VDD and VSS a pin each on M4 at the south-east corner,
# which nothing joins to the grid, so the final report's drop analysis
# stopped (PSM-0069) and sign-off found both rails in pieces (top run 19b).
# The supplies keep only their M9 pins.
set removed 0
foreach net_name {VDD VSS} {
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set signal_layer 0
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] ne "M9"} {
          set signal_layer 1
        }
      }
      if {$signal_layer} {
        odb::dbBPin_destroy $bpin
        incr removed
      }
    }
  }
}
utl::info FLW 947 "Removed $removed supply pins off M9."

# Document port: skid registers and input mux beside the port register
# The placer put each north and south skid register and the port register's
# input mux beside the west pins, 150 um from the port register at the
# spine's edge, so the port's load enable ran 330 um out to the pins through
# ten repeaters (380 ps) and the mux's output came back; the load-enable
# path missed setup by 126.1 ps (top run 19b). Each skid register, and each
# cell that only feeds the port register's data input, goes to the port
# register, so that only the pin's own net, with the input budget, crosses
# the margin. Bit k of the port register loads from skid_north_q[k] (k < 128),
# skid_south_q[k - 128] (k < 256) or skid_mid_q[k - 256].
source [file join [file dirname [info script]] ../common/port_registers.tcl]
proc ::port_cone_only {net owned} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![dict exists $owned [[$iterm getInst] getName]]} {
      return 0
    }
  }
  return [expr {[llength [$net getBTerms]] == 0}]
}
set skid_moved 0
set mux_moved 0
for {set k 0} {$k < 287} {incr k} {
  set port [$block findInst "u_doc_in/port_q\\\[$k\\\]\$_DFFE_PP_"]
  if {$port eq "NULL"} {
    utl::error FLW 948 "No document port register for bit $k."
  }
  if {$k < 128} {
    set skid_name "u_doc_in/skid_north_q\\\[$k\\\]\$_DFF_P_"
  } elseif {$k < 256} {
    set skid_name "u_doc_in/skid_south_q\\\[[expr {$k - 128}]\\\]\$_DFF_P_"
  } else {
    set skid_name "u_doc_in/skid_mid_q\\\[[expr {$k - 256}]\\\]\$_DFF_P_"
  }
  set skid [$block findInst $skid_name]
  if {$skid eq "NULL"} {
    utl::error FLW 949 "No skid register for bit $k of the document port."
  }
  set location [$port getLocation]
  $skid setLocation {*}$location
  incr skid_moved
  # Cells within three gates of the data input whose outputs reach only the
  # port register and cells already taken
  set owned [dict create [$port getName] 1]
  set front [list [$port findITerm D]]
  for {set level 0} {$level < 3 && [llength $front]} {incr level} {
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
      $inst setLocation {*}$location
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
utl::info FLW 950 "Moved $skid_moved skid registers and $mux_moved input mux cells to their document port registers."

source [file join [file dirname [info script]] ../common/scan_stitch.tcl]
