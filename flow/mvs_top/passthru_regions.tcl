# -----------------------------------------------------------------------------
# passthru_regions.tcl  Pass-through stages fenced to the spine's edge bands
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] geometry.tcl]

# The first stage sits in the north band beside the pt_in pins and the second
# in the south band beside pt_out, so the bus crosses the die once, on M5 and
# M7 between the stages. Left to the placer, the 1,024 stage registers landed
# in the logic column between the score banks, where they took a third of the
# overflowed edges of the first global route. Synthesis names the second
# stage after the pt_out port that it drives.
set block [ord::get_db_block]

set spine_top    0.0
set spine_bottom $die_height
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set spine_top    [expr {max($spine_top, [ord::dbu_to_microns [$box yMax]])}]
    set spine_bottom [expr {min($spine_bottom, [ord::dbu_to_microns [$box yMin]])}]
  }
}
set band_gap 2.0

proc fence {block name x0 y0 x1 y1 pattern} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
                            [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $region addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 930 "No instance matches $pattern for region $name."
  }
  utl::info FLW 931 [format "Region %s: %d cells in %.1f x %.1f um." $name $count \
    [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}

fence $block passthru_north $spine_west [expr {$spine_top + $band_gap}] \
  $spine_east [expr {$die_height - $row_height}] {u_passthru/stage1_q*}
fence $block passthru_south $spine_west $row_height \
  $spine_east [expr {$spine_bottom - $band_gap}] {u_passthru/pt_out*}
