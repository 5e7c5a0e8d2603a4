# -----------------------------------------------------------------------------
# post_cts.tcl  Gates balanced, macros on the tree, then repair
# -----------------------------------------------------------------------------

set block [ord::get_db_block]

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Clock port that reaches a net through buffers alone
proc ungated_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL" ||
            ![regexp {^(BUF|CKINV|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# Port budgets against the built tree
# The constraints are read again once the tree exists, so that the port delays
# count from the mean arrival of the registers' clock.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

# Gated subtrees balanced to the free tree
# The tree builder gives each clock gate a tree of its own and balances them
# against the free registers only coarsely (about 90 ps apart at SS in the
# lane). Buffers ahead of an early gate's clock pin bring its registers to
# the mean of the free registers, which saves hold repair on the paths
# between them.
proc gate_of {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return ""
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

set gated {}
set free   {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {[$clock_pin getNet] eq "NULL"} continue
    set gate [gate_of [$clock_pin getNet]]
    set name "[$inst getName]/CLK"
    if {$gate eq ""} {
        dict lappend free [ungated_port [$clock_pin getNet]] $name
    } else {
        dict lappend gated [$gate getName] $name
    }
}

set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set balance_ps   12.0
set inserted     0
foreach gate_name [dict keys $gated] {
    set gate  [$block findInst $gate_name]
    set port  [ungated_port [[$gate findITerm CLK] getNet]]
    if {![dict exists $free $port]} continue
    set aim   [mean_arrival [dict get $free $port]]
    set pins  [dict get $gated $gate_name]
    set start [mean_arrival $pins]
    lassign [pin_location [$gate findITerm CLK]] gate_x gate_y
    for {set count 0} {$count < 8} {incr count} {
        if {[mean_arrival $pins] > $aim - $balance_ps} break
        set clock_pin [$gate findITerm CLK]
        set feed [$clock_pin getNet]
        set buffer [odb::dbInst_create $block $delay_master "clkbuf_gate_${count}_[$gate getId]"]
        $buffer setLocation $gate_x $gate_y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block "clknet_gate_${count}_[$gate getId]"]
        $net setSigType CLOCK
        $clock_pin disconnect
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        $clock_pin connect $net
        incr inserted
        estimate_parasitics -placement
    }
    utl::info FLW 924 "$gate_name: registers at [format %.0f $start] ps, now\
        [format %.0f [mean_arrival $pins]] ps, free registers at [format %.0f $aim] ps."
}
global_connect
utl::info FLW 925 "Inserted $inserted buffers ahead of clock gates."

proc insert_ahead {block pin master name} {
    set feed [$pin getNet]
    lassign [pin_location $pin] x y
    set buffer [odb::dbInst_create $block $master "clkbuf_${name}"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "clknet_${name}"]
    $net setSigType CLOCK
    $pin disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin connect $net
}

# Tap buffer beside a feed's driver
# A tree net that feeds a distant macro or subtree carries only this
# buffer's input, so that the long wire does not slow the registers below it.
proc tap_feed {block feed x y name master} {
    set tap [odb::dbInst_create $block $master "clkbuf_tap_$name"]
    $tap setLocation $x $y
    $tap setPlacementStatus PLACED
    [$tap findITerm A] connect $feed
    set net [odb::dbNet_create $block "clknet_tap_$name"]
    $net setSigType CLOCK
    [$tap findITerm Y] connect $net
    return $tap
}

# Macro clock pins on the register tree
# Each macro gets a clock buffer of its own beside its clock pin, fed from the
# tree net whose arrival puts the macro ahead of the mean register by its
# lead. An SRAM leads by SRAM_CLOCK_LEAD_PS, because its inputs need 50 ps of
# hold and write paths have time to spare. A hardened block leads by the
# mean arrival of its registers below its clock pin (the .clock file beside
# its slow view, else the view's largest clock tree path), so that its port
# registers meet the top's.
set wire_ps_per_um 0.25
set buffer_ps      25.0
set repeater_um    70.0
set buffer_master  [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

proc insertion_delay {master_name} {
    foreach library [split $::env(SLOW_LIB_FILES)] {
        if {![string match "*${master_name}*" [file tail $library]]} continue
        set clock_file [file rootname $library].clock
        if {[file exists $clock_file]} {
            set channel [open $clock_file]
            set text [read $channel]
            close $channel
            if {[regexp -line {^mean_register_arrival\s+([0-9.]+)} $text -> value]} {
                return $value
            }
        }
        set channel [open $library]
        set text [read $channel]
        close $channel
        if {[regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> value]} {
            return $value
        }
    }
    utl::error FLW 927 "No insertion delay for $master_name in SLOW_LIB_FILES."
}

proc root_port {net} {
    set port [ungated_port $net]
    if {$port eq ""} {
        set gate [gate_of $net]
        if {$gate ne ""} {
            set port [ungated_port [[$gate findITerm CLK] getNet]]
        }
    }
    return $port
}

# Mean register arrival of each clock port
proc port_means {block} {
    set sums {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set clock_pin [$inst findITerm CLK]
        if {[$clock_pin getNet] eq "NULL"} continue
        set port [root_port [$clock_pin getNet]]
        set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
        if {$port eq "" || $arrival eq ""} continue
        dict lappend sums $port $arrival
    }
    set means {}
    foreach port [dict keys $sums] {
        set values [dict get $sums $port]
        dict set means $port [expr {[::tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    return $means
}

# Register tree held back for hardened blocks
# A hardened block's registers sit its own insertion delay below its clock
# pin. Where the top's registers would arrive before the block's, the
# register tree is delayed at its root, and the block is fed from the port
# ahead of that delay. What the block needs is measured on a trial feed from
# the port's first load, since an estimate from the span fell 116 and 125 ps
# short for the east lanes (top run 16).
proc port_first_load {block port} {
    set net [[$block findBTerm $port] getNet]
    foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
            return [concat [list $net] [pin_location $load]]
        }
    }
    return [concat [list $net] [lrange [[$block findBTerm $port] getFirstPinLocation] 1 2]]
}

proc trial_arrival {block pin port master repeater_um} {
    lassign [port_first_load $block $port] feed from_x from_y
    lassign [pin_location $pin] pin_x pin_y
    set span    [ord::dbu_to_microns [expr {abs($pin_x - $from_x) + abs($pin_y - $from_y)}]]
    set repeats [expr {int($span / $repeater_um)}]
    set insts {}
    set nets  {}
    for {set step 0} {$step <= $repeats + 1} {incr step} {
        set along  [expr {double($step) / ($repeats + 1) * (abs($pin_x - $from_x) + abs($pin_y - $from_y))}]
        set x_move [expr {min($along, abs($pin_x - $from_x))}]
        set y_move [expr {$along - $x_move}]
        set x [expr {round($from_x + ($pin_x >= $from_x ? 1 : -1) * $x_move)}]
        set y [expr {round($from_y + ($pin_y >= $from_y ? 1 : -1) * $y_move)}]
        set buffer [odb::dbInst_create $block $master "clkbuf_trial_$step"]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $feed
        set feed [odb::dbNet_create $block "clknet_trial_$step"]
        $feed setSigType CLOCK
        [$buffer findITerm Y] connect $feed
        lappend insts $buffer
        lappend nets $feed
    }
    $pin connect $feed
    estimate_parasitics -placement
    set arrival [get_property [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"] arrival_max_rise]
    $pin disconnect
    foreach inst $insts {
        odb::dbInst_destroy $inst
    }
    foreach net $nets {
        odb::dbNet_destroy $net
    }
    return $arrival
}

set needs {}
foreach entry $::macro_clock_pins {
    lassign $entry pin port
    set master [[[$pin getInst] getMaster] getName]
    if {[string match fakeram* $master]} continue
    set arrival [trial_arrival $block $pin $port $buffer_master $repeater_um]
    set need [expr {$arrival + [insertion_delay $master]}]
    utl::info FLW 929 "[[$pin getInst] getName]: clock pin reached at [format %.0f $arrival] ps\
        from $port, registers at [format %.0f $need] ps."
    if {![dict exists $needs $port] || [dict get $needs $port] < $need} {
        dict set needs $port $need
    }
}
estimate_parasitics -placement
set means [port_means $block]
foreach port [dict keys $needs] {
    set need  [dict get $needs $port]
    set net   [[$block findBTerm $port] getNet]
    set start [dict get $means $port]
    set added 0
    while {[dict get $means $port] < $need - $buffer_ps / 2 && $added < 12} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        lassign [pin_location [lindex $loads 0]] x y
        set buffer [odb::dbInst_create $block $buffer_master "clkbuf_root_${port}_$added"]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set root_net [odb::dbNet_create $block "clknet_root_${port}_$added"]
        $root_net setSigType CLOCK
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $root_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $root_net
        incr added
        estimate_parasitics -placement
        set means [port_means $block]
    }
    utl::info FLW 928 "$port: registers at [format %.0f $start] ps, now\
        [format %.0f [dict get $means $port]] ps after $added root buffers, blocks need\
        [format %.0f $need] ps."
}

# Candidate feeds are the port net and every buffered tree net.
set tree_drivers {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
            lassign [pin_location $output] x y
            lappend tree_drivers [list [$output getNet] [ungated_port [$output getNet]] \
                [get_property [get_pins [$inst getName]/Y] arrival_max_rise] $x $y]
        }
    }
}
# A port's arrival and place are read at the first load of its net. A tap
# at the pin itself finds no free row in the windows, and the legalizer moved
# two to the die's corner (top run 16).
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
            lassign [pin_location $load] x y
            set load_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"
            lappend tree_drivers [list $net [$bterm getName] \
                [get_property [get_pins $load_pin] arrival_max_rise] $x $y]
            break
        }
    }
}

foreach entry $::macro_clock_pins {
    lassign $entry pin port
    set master [[[$pin getInst] getMaster] getName]
    if {[string match fakeram* $master]} {
        set lead $::env(SRAM_CLOCK_LEAD_PS)
    } else {
        set lead [insertion_delay $master]
    }
    set register_mean [dict get $means $port]
    set target [expr {$register_mean - $lead}]
    lassign [pin_location $pin] pin_x pin_y

    set best       ""
    set best_error Inf
    foreach candidate $tree_drivers {
        lassign $candidate net driver_port arrival x y
        if {$driver_port ne $port || $arrival eq ""} continue
        set span     [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
        set repeats  [expr {int($span / $repeater_um)}]
        set estimate [expr {$arrival + $span * $wire_ps_per_um + (2 + $repeats) * $buffer_ps}]
        set error    [expr {abs($estimate - $target)}]
        if {$error < $best_error} {
            set best       $net
            set best_error $error
            set best_estimate $estimate
            set best_from  [list $x $y $repeats]
        }
    }
    if {$best eq ""} {
        utl::error FLW 921 "No clock tree net for [[$pin getInst] getName]."
    }

    # Repeaters along a long feed, first along x, then along y
    set name   [string map {/ _} [[$pin getInst] getName]]
    lassign $best_from from_x from_y repeats
    set tap  [tap_feed $block $best $from_x $from_y "macro_$name" $buffer_master]
    set feed [[$tap findITerm Y] getNet]
    for {set step 1} {$step <= $repeats} {incr step} {
        set along  [expr {double($step) / ($repeats + 1) * (abs($pin_x - $from_x) + abs($pin_y - $from_y))}]
        set x_move [expr {min($along, abs($pin_x - $from_x))}]
        set y_move [expr {$along - $x_move}]
        set x [expr {round($from_x + ($pin_x >= $from_x ? 1 : -1) * $x_move)}]
        set y [expr {round($from_y + ($pin_y >= $from_y ? 1 : -1) * $y_move)}]
        set repeater [odb::dbInst_create $block $buffer_master "clkbuf_macro_${name}_$step"]
        $repeater setLocation $x $y
        $repeater setPlacementStatus PLACED
        [$repeater findITerm A] connect $feed
        set feed [odb::dbNet_create $block "clknet_macro_${name}_$step"]
        $feed setSigType CLOCK
        [$repeater findITerm Y] connect $feed
    }

    set buffer [odb::dbInst_create $block $buffer_master "clkbuf_macro_$name"]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed

    set macro_net [odb::dbNet_create $block "clknet_macro_$name"]
    $macro_net setSigType CLOCK
    [$buffer findITerm Y] connect $macro_net
    $pin connect $macro_net

    # Measured against the aim: a late macro takes a feed aimed earlier by
    # the miss, an early one delay buffers ahead of its clock buffer.
    set first [$tap findITerm A]
    set pin_name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    set aim $target
    for {set attempt 0} {$attempt < 4} {incr attempt} {
        estimate_parasitics -placement
        set late [expr {[get_property [get_pins $pin_name] arrival_max_rise] - $target}]
        if {$late <= 15.0} break
        set aim [expr {$aim - $late}]
        set best_error Inf
        set best ""
        foreach candidate $tree_drivers {
            lassign $candidate net driver_port arrival x y
            if {$driver_port ne $port || $arrival eq ""} continue
            set span     [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
            set estimate [expr {$arrival + $span * $wire_ps_per_um + (2 + $repeats) * $buffer_ps}]
            if {abs($estimate - $aim) < $best_error} {
                set best $net
                set best_error [expr {abs($estimate - $aim)}]
                set best_at [list $x $y]
            }
        }
        if {$best eq "" || $best eq [$first getNet]} break
        $first disconnect
        $first connect $best
        $tap setLocation {*}$best_at
    }
    for {set count 0} {$count < 8} {incr count} {
        estimate_parasitics -placement
        if {[get_property [get_pins $pin_name] arrival_max_rise] > $target - 15.0} break
        insert_ahead $block [$buffer findITerm A] $delay_master "macro_trim_${name}_$count"
    }
    estimate_parasitics -placement
    set best_estimate [get_property [get_pins $pin_name] arrival_max_rise]
    utl::info FLW 922 "[[$pin getInst] getName] clocked from [[$first getNet] getName]\
        through $repeats repeaters (at [format %.0f $best_estimate] ps, aim [format %.0f $target] ps,\
        register mean [format %.0f $register_mean] ps)."
}
global_connect

# Port registers on balanced subtrees
# The port registers on one clock net are split into 40 um tiles. Each tile
# gets a subtree of its own by bisection, fed from the nearby tree net whose
# estimated arrival puts the registers at the mean of the clock's other
# registers, then trimmed with delay buffers ahead of its root. A gated group
# hangs from its own gate in one subtree, and the gate is delayed instead.
set port_leaf_size 16
set port_tile_um   40.0
set port_reach_um  60.0
set port_step_ps   12.0
set ::port_subtree_count 0

proc pin_arrivals_mean {pins} {
    set total 0.0
    foreach pin $pins {
        set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
        set total [expr {$total + [get_property [get_pins $name] arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}


# Mean arrival of each clock's registers outside the port groups
set others {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {[$clock_pin getNet] eq "NULL"} continue
    dict lappend others [root_port [$clock_pin getNet]] "[$inst getName]/CLK"
}
set aims {}
foreach port [dict keys $others] {
    dict set aims $port [mean_arrival [dict get $others $port]]
}

# Groups: one for each gate, one for each tile of an ungated clock
set port_groups {}
foreach entry $::port_clock_pins {
    lassign $entry pin net_name
    set source [$block findNet $net_name]
    set driver [net_driver $source]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        dict lappend port_groups [list $net_name gate] $pin
    } else {
        lassign [pin_location $pin] x y
        set tile "[expr {int([ord::dbu_to_microns $x] / $port_tile_um)}]_[expr {int([ord::dbu_to_microns $y] / $port_tile_um)}]"
        dict lappend port_groups [list $net_name $tile] $pin
    }
}

set group_index 0
foreach key [dict keys $port_groups] {
    lassign $key net_name tile
    set pins   [dict get $port_groups $key]
    set source [$block findNet $net_name]
    set port   [root_port $source]
    incr group_index

    set points {}
    foreach pin $pins {
        lassign [pin_location $pin] x y
        lappend points [list $pin $x $y]
    }
    set levels [expr {max(0, int(ceil(log(double([llength $pins]) / $port_leaf_size) / log(2))))}]
    set root [port_subtree $block $points "g$group_index" $levels $buffer_master]
    set root_pin [$root findITerm A]
    set aim [expr {[dict exists $aims $port] ? [dict get $aims $port] : ""}]

    # A gate that clocks port registers alone is moved beside them and fed
    # like an ungated tile, one buffer level deeper. A gate that also clocks
    # other registers stays on its own tree.
    set feed_pin $root_pin
    set extra 1
    if {$tile eq "gate"} {
        set gate [[net_driver $source] getInst]
        $root_pin connect $source
        set feed_pin [expr {[llength [$source getITerms]] > 2 ? "" : [$gate findITerm CLK]}]
        if {$feed_pin ne ""} {
            lassign [pin_location $root_pin] root_x root_y
            $gate setLocation $root_x $root_y
            $gate setPlacementStatus PLACED
            set extra 2
        }
    }
    if {$feed_pin ne "" && $aim ne ""} {
        # The feed is picked by estimate and picked again, aimed earlier by
        # the miss, while the registers arrive late.
        set depth_ps [expr {($levels + $extra + 1) * $buffer_ps}]
        lassign [pin_location $feed_pin] root_x root_y
        set target $aim
        for {set attempt 0} {$attempt < 4} {incr attempt} {
            set best ""
            set best_error Inf
            foreach reach [list $port_reach_um Inf] {
                foreach candidate $tree_drivers {
                    lassign $candidate net driver_port arrival x y
                    if {$driver_port ne $port || $arrival eq ""} continue
                    set span [ord::dbu_to_microns [expr {abs($x - $root_x) + abs($y - $root_y)}]]
                    if {$span > $reach} continue
                    set estimate [expr {$arrival + $span * $wire_ps_per_um + $depth_ps}]
                    if {$estimate > $target} continue
                    if {$target - $estimate < $best_error} {
                        set best $net
                        set best_error [expr {$target - $estimate}]
                        set best_at [list $x $y]
                    }
                }
                if {$best_error < Inf} break
            }
            if {$best eq ""} {
                set best [[$block findBTerm $port] getNet]
                foreach candidate $tree_drivers {
                    if {[lindex $candidate 0] eq $best} {
                        set best_at [lrange $candidate 3 4]
                    }
                }
            }
            if {$attempt == 0} {
                if {[$feed_pin getNet] ne "NULL"} {
                    $feed_pin disconnect
                }
                set tap [tap_feed $block $best {*}$best_at "port_$group_index" $buffer_master]
                $feed_pin connect [[$tap findITerm Y] getNet]
            } else {
                [$tap findITerm A] disconnect
                [$tap findITerm A] connect $best
                $tap setLocation {*}$best_at
            }
            estimate_parasitics -placement
            set late [expr {[pin_arrivals_mean $pins] - $aim}]
            if {$late <= $port_step_ps || [llength [$best getBTerms]] > 0} break
            set target [expr {$target - $late}]
        }
        set trim_pin $feed_pin
    } else {
        if {$tile ne "gate"} {
            $root_pin connect $source
        }
        set trim_pin ""
    }
    estimate_parasitics -placement

    set start [pin_arrivals_mean $pins]
    if {$aim ne "" && $trim_pin ne ""} {
        for {set count 0} {$count < 16} {incr count} {
            if {[pin_arrivals_mean $pins] > $aim - $port_step_ps} break
            insert_ahead $block $trim_pin $delay_master "port_trim_${group_index}_$count"
            estimate_parasitics -placement
        }
        utl::info FLW 931 "$net_name $tile: [llength $pins] port registers under\
            [expr {$levels + 1}] buffer levels, at [format %.0f $start] ps, now\
            [format %.0f [pin_arrivals_mean $pins]] ps, aim [format %.0f $aim] ps."
    } else {
        utl::info FLW 932 "$net_name $tile: [llength $pins] port registers under\
            [expr {$levels + 1}] buffer levels, at [format %.0f $start] ps, not trimmed."
    }
}
global_connect

# Timing repair
estimate_parasitics -placement
report_clock_skew
report_checks -path_delay min -format full_clock_expanded -fields {slew cap} -digits 1
report_checks -path_delay max -format full_clock_expanded -fields {slew cap} -digits 1

# The platform bars every *xp* cell, its delay cells too, so hold repair
# strings plain buffers where one delay cell would do. The delay cells named
# in HOLD_DELAY_CELLS are freed for this repair alone.
set hold_cells {}
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
    set hold_cells [get_lib_cells [lmap cell $::env(HOLD_DELAY_CELLS) {string cat */ $cell}]]
    unset_dont_use $hold_cells
}
repair_timing_helper
if {[llength $hold_cells]} {
    set_dont_use $hold_cells
}

detailed_placement
check_placement -verbose

# Supplies of tree and repair buffers
global_connect
