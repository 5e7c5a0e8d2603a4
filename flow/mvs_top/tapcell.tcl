# -----------------------------------------------------------------------------
# tapcell.tcl  Row cutting for channels, then well taps
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] geometry.tcl]

proc clear_rows {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set left  [ord::microns_to_dbu $x1]
  set right [ord::microns_to_dbu $x2]
  set low   [ord::microns_to_dbu $y1]
  set high  [ord::microns_to_dbu $y2]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $low || [$box yMin] >= $high || [$box xMax] <= $left || [$box xMin] >= $right} {
      continue
    }
    set site      [$row getSite]
    set pitch     [$site getWidth]
    set name      [$row getName]
    set origin_y  [$box yMin]
    set orient    [$row getOrient]
    set row_left  [$box xMin]
    set row_right [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($left - $row_left) / $pitch}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $row_left $origin_y $orient HORIZONTAL $west_sites $pitch
    }
    set east_start [expr {$row_left + (($right - $row_left + $pitch - 1) / $pitch) * $pitch}]
    set east_sites [expr {($row_right - $east_start) / $pitch}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_start $origin_y $orient HORIZONTAL $east_sites $pitch
    }
  }
}

# Lane channels
# The channel between the north and south lanes of each side carries only
# wires, the west one the ports of the middle window.
set channel_low  [expr {$mid_height - $lane_channel / 2}]
set channel_high [expr {$mid_height + $lane_channel / 2}]
clear_rows 0 $channel_low $spine_west $channel_high
clear_rows $spine_east $channel_low $die_width $channel_high

# Via channels
# Staging pins rise to M5 and M6 between staging and banks, so no cell may
# take the channel.
clear_rows [expr {$bank_west - $via_channel}] $inner_bottom $bank_west $inner_top
clear_rows [expr {$bank_east + $bank_width}] $inner_bottom $staging_east $inner_top

# Taps
tapcell \
  -distance       25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME) \
  -halo_width_x   $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y   $::env(MACRO_ROWS_HALO_Y)
