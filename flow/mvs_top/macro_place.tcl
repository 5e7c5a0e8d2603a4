# -----------------------------------------------------------------------------
# macro_place.tcl  Lane and spine SRAM placement
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] geometry.tcl]

proc place_fixed {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

proc macro_named {master pattern} {
  set found [lsearch -all -inline -glob [instances_of $master] $pattern]
  if {[llength $found] != 1} {
    error "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# Lanes
# place_macro puts each copy's pins on track. A copy mirrored in y manages it
# only when all its pins share one layer, since the M4 and M6 tracks cannot
# both line up after the flip.
set lane_north [expr {$mid_height + $lane_channel / 2}]
set lane_south [expr {$mid_height - $lane_channel / 2 - $lane_height}]
set lane_east  [expr {$die_width - $lane_width}]

place_fixed [macro_named mvs_lane u_lane0] 0          $lane_north R0
place_fixed [macro_named mvs_lane u_lane1] 0          $lane_south MX
place_fixed [macro_named mvs_lane u_lane2] $lane_east $lane_north MY
place_fixed [macro_named mvs_lane u_lane3] $lane_east $lane_south R180

# Score banks, inner tier
set inner_north [expr {$mid_height + $macro_gap / 2}]
place_fixed [macro_named fakeram7_256x256 *u_bank0/*] $bank_west $inner_north  MY
place_fixed [macro_named fakeram7_256x256 *u_bank1/*] $bank_west $inner_bottom MY
place_fixed [macro_named fakeram7_256x256 *u_bank2/*] $bank_east $inner_north  R0
place_fixed [macro_named fakeram7_256x256 *u_bank3/*] $bank_east $inner_bottom R0

# Staging, outer tier
# The 256x34 sits at mid-height, pin edge flush with the 256x128 column, so
# the gap between lane and spine widens where the lane links arrive.
set codes_north [expr {$outer_top - $codes_height}]
set info_south  [expr {$mid_height - $info_height / 2}]
set info_west   [expr {$spine_west + $codes_width - $info_width}]

place_fixed [macro_named fakeram_256x128 *u_low_a/*]  $spine_west   $codes_north  MY
place_fixed [macro_named fakeram7_256x34 *u_info_a/*] $info_west    $info_south   MY
place_fixed [macro_named fakeram_256x128 *u_high_a/*] $spine_west   $outer_bottom MY
place_fixed [macro_named fakeram_256x128 *u_low_b/*]  $staging_east $codes_north  R0
place_fixed [macro_named fakeram7_256x34 *u_info_b/*] $staging_east $info_south   R0
place_fixed [macro_named fakeram_256x128 *u_high_b/*] $staging_east $outer_bottom R0

# Pass-through stages
source [file join [file dirname [info script]] passthru_regions.tcl]
