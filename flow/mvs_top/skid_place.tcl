# -----------------------------------------------------------------------------
# skid_place.tcl  Skid registers in compact windows beside the document pins
# -----------------------------------------------------------------------------

# Sourced before global placement, once the pins are placed. The placer drew
# each skid register along the wire from its pin to the port register, so a
# window's registers lay along 114 to 244 um of the margins and up to 160 um
# into the spine (top repair 2). Each window's gated subtree then spanned
# that length, and the port registers' clock arrivals spread past the port
# skew limit and late registers missed hold at their inputs (R25). Each
# window's registers are put on legal sites in a compact block beside its
# pins, with room between them for the input and hold buffers and muxes, and held
# FIRM through global placement (global_place.tcl sets them PLACED again).

# Only when SKID_BLOCKS is 1 (see the configuration).
if {![info exists ::env(SKID_BLOCKS)] || !$::env(SKID_BLOCKS)} {
  utl::info FLW 966 "Skid registers left to the placer (SKID_BLOCKS is 0)."
  return
}

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc skid_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Fixed cells (taps, macros) that a slot must not overlap, as microns.
proc skid_fixed_boxes {xlo ylo xhi yhi} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
    set box [$inst getBBox]
    set bx0 [skid_um [$box xMin]]
    set by0 [skid_um [$box yMin]]
    set bx1 [skid_um [$box xMax]]
    set by1 [skid_um [$box yMax]]
    if {$bx1 <= $xlo || $bx0 >= $xhi || $by1 <= $ylo || $by0 >= $yhi} continue
    lappend boxes [list $bx0 $by0 $bx1 $by1]
  }
  return $boxes
}

# Slots of one window: rows whose lower edge lies in [ylo, yhi), sites from
# xlo to xhi at the given pitch, nearest rows to row_aim first within each
# column, columns from west to east.
proc skid_slots {ylo yhi xlo xhi pitch width row_aim} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set ry [skid_um [$box yMin]]
    if {$ry < $ylo || $ry >= $yhi} continue
    set rx0 [skid_um [$box xMin]]
    set rx1 [skid_um [$box xMax]]
    if {$rx1 <= $xlo || $rx0 >= $xhi} continue
    lappend rows [list [expr {abs($ry - $row_aim)}] $row $ry $rx0 $rx1]
  }
  set rows [lsort -real -index 0 $rows]
  set fixed [skid_fixed_boxes $xlo $ylo $xhi [expr {$yhi + 1.0}]]
  set site [skid_um [[[lindex $rows 0 1] getSite] getWidth]]
  set columns {}
  for {set x $xlo} {$x + $width <= $xhi} {set x [expr {$x + $pitch}]} {
    set column {}
    foreach entry $rows {
      lassign $entry distance row ry rx0 rx1
      # on the row's site grid
      set sx [expr {$rx0 + ceil(($x - $rx0) / $site - 1e-6) * $site}]
      if {$sx < $rx0 || $sx + $width > $rx1} continue
      set height [skid_um [[$row getSite] getHeight]]
      set clear 1
      foreach box $fixed {
        lassign $box bx0 by0 bx1 by1
        if {$sx < $bx1 && $sx + $width > $bx0 && $ry < $by1 && $ry + $height > $by0} {
          set clear 0
          break
        }
      }
      if {$clear} {
        lappend column [list $row $sx $ry]
      }
    }
    lappend columns $column
  }
  set slots {}
  foreach column $columns {
    lappend slots {*}$column
  }
  return $slots
}

# The registers of a window, in the order of their pins' height, top first.
proc skid_registers {window} {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    if {![string match "u_doc_in/skid_${window}_q*" [$inst getName]]} continue
    set net [[$inst findITerm D] getNet]
    set pin_y 0.0
    if {$net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set pin_y [skid_um [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    lappend found [list $pin_y $inst]
  }
  return [lsort -real -decreasing -index 0 $found]
}

set skid_width [skid_um [[[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] getWidth]]
set skid_pitch [expr {2 * $skid_width}]

# window: rows from ylo to yhi, sites from xlo to xhi at a pitch, rows
# nearest aim first
# The margins hold 13 and 14 rows west of the spine. At a pitch of two
# registers the north and south blocks ended 30 um from the edge, and the
# tree stage could not legalize the input and hold buffers of the corner
# around them (DPL-0036 on 472 instances, top run 23c): they take a fifth of
# the rows over 60 um. The middle window's column at the channel's mouth is
# 5.8 um wide, and its inputs come 150 um through the channel.
set margin_pitch 6.0
set windows [list \
  north [list [expr {$die_height - $edge_margin}] $die_height 2.0 70.0 [expr {$die_height - $edge_margin / 2}] $margin_pitch] \
  mid   [list [expr {$mid_height - 8.0}] [expr {$mid_height + 8.0}] $spine_west [expr {$spine_west + 8.0}] $mid_height $skid_pitch] \
  south [list 0.0 $edge_margin 2.0 70.0 [expr {$edge_margin / 2}] $margin_pitch]]

foreach {window area} $windows {
  lassign $area ylo yhi xlo xhi aim pitch
  set registers [skid_registers $window]
  set slots [skid_slots $ylo $yhi $xlo $xhi $pitch $skid_width $aim]
  if {[llength $registers] == 0} {
    utl::error FLW 961 "No skid registers of the $window window."
  }
  if {[llength $slots] < [llength $registers]} {
    utl::error FLW 962 "The $window window has [llength $slots] slots for [llength $registers] skid registers."
  }
  # Fill column by column, each column top row first, so that the pins'
  # order from north to south is kept within a column.
  set used {}
  set index 0
  set xs {}
  foreach entry $registers {
    lassign $entry pin_y inst
    lassign [lindex $slots $index] row sx sy
    incr index
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {round($sx * $dbu)}] [expr {round($sy * $dbu)}]
    $inst setPlacementStatus FIRM
    lappend xs $sx
  }
  set xs [lsort -real $xs]
  utl::info FLW 963 [format "%d skid registers of the %s window placed from x = %.2f to %.2f um." \
    [llength $registers] $window [lindex $xs 0] [expr {[lindex $xs end] + $skid_width}]]
}
