# -----------------------------------------------------------------------------
# geometry.tcl  Floorplan dimensions derived from the macro masters
# -----------------------------------------------------------------------------

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "master $name is not loaded"
  }
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc instances_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# Masters
lassign [master_size mvs_lane]         lane_width    lane_height
lassign [master_size fakeram7_256x256] bank_width    bank_height
lassign [master_size fakeram_256x128]  codes_width   codes_height
lassign [master_size fakeram7_256x34]  info_width    info_height

# Margins
# The logic column between the score banks takes the banks' read and write
# pins from both sides, and the lane links over them. At 30 um its global
# route overflowed in the horizontal layers along both bank edges (top runs 7
# and 8), so it is 50 um wide.
set edge_margin    6.0
set lane_channel   12.0
set lane_gap       3.5
set via_channel    6.0
set bank_halo      2.0
set logic_width    50.0
set passthru_band  10.0
# Stacked SRAMs keep two rows apart. The first read pin lies 48 nm above a
# macro's lower corner, and its wire broke M4 spacing to the obstruction of
# an abutting macro below (six markers in top run 16).
set macro_gap      0.54

# Spine
set side_width   [expr {$codes_width + $via_channel + $bank_width + $bank_halo}]
set spine_width  [expr {2 * $side_width + $logic_width}]
set outer_height [expr {2 * $codes_height + $info_height + 2 * $macro_gap}]
set inner_height [expr {2 * $bank_height + $macro_gap}]

# Die
set site_width  0.054
set row_height  0.27
set die_width   [expr {2 * $lane_width + 2 * $lane_gap + $spine_width}]
set die_height  [expr {max(2 * $edge_margin + 2 * $lane_height + $lane_channel,
                           $outer_height + 2 * $passthru_band)}]
set die_width   [expr {ceil($die_width / $site_width) * $site_width}]
set die_height  [expr {ceil($die_height / $row_height) * $row_height}]
set mid_height  [expr {$die_height / 2}]

# Spine columns, west to east
set spine_west    [expr {$lane_width + $lane_gap}]
set bank_west     [expr {$spine_west + $codes_width + $via_channel}]
set logic_west    [expr {$bank_west + $bank_width + $bank_halo}]
set logic_east    [expr {$logic_west + $logic_width}]
set bank_east     [expr {$logic_east + $bank_halo}]
set staging_east  [expr {$bank_east + $bank_width + $via_channel}]
set spine_east    [expr {$staging_east + $codes_width}]

# Tiers
set outer_bottom  [expr {$mid_height - $outer_height / 2}]
set outer_top     [expr {$mid_height + $outer_height / 2}]
set inner_bottom  [expr {$mid_height - $bank_height - $macro_gap / 2}]
set inner_top     [expr {$mid_height + $bank_height + $macro_gap / 2}]
