# -----------------------------------------------------------------------------
# post_cts.tcl  Blocks, port registers and gates hung, then repair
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
if {[info exists ::env(CTS_TRIAL)] && $::env(CTS_TRIAL)} {
    write_db $::env(RESULTS_DIR)/4_1_tree.odb
}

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

set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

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
        if {$gate ne "" && [[$gate findITerm CLK] getNet] ne "NULL"} {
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
    if {[dict exists $::trunk_ends $port]} {
        set net [$block findNet [dict get $::trunk_ends $port]]
        return [concat [list $net] [pin_location [net_driver $net]]]
    }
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
    lassign [port_first_load $block $port] net root_x root_y
    set start [dict get $means $port]
    set added 0
    while {[dict get $means $port] < $need - $buffer_ps / 2 && $added < 12} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        set buffer [odb::dbInst_create $block $buffer_master "clkbuf_root_${port}_$added"]
        $buffer setLocation $root_x $root_y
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

# Feed from a tap to a clock buffer or gate
# Repeaters every repeater_um along the shortest path around the macros
# (legal_path.tcl), made again each time the tap moves, so that every aim is
# measured with the feed it keeps: a macro feed aimed again from a tap 155 um
# away kept the chain of its first tap, none, and the SRAM's clock came 150 ps
# late behind 237 ps of wire, and the gates' and port groups' repeaters, added
# after their aim, put the north skid window 33 ps past it (top runs 19b and
# 20). Repeaters laid on the straight L, first along x, then along y, fell on
# the lanes, and legalization pushed them to a lane's edge: each of the
# document port's long feeds kept one hop of 155 to 249 um, which came up to
# 146 ps late once routed (top run 22).
source [file join [file dirname $::env(POST_CTS_TCL)] .. common legal_path.tcl]
legal_path_grid $block 2.0 1.0 60.0
set ::feed_chains [dict create]
proc feed_chain {block tap input from_x from_y pin_x pin_y stem master repeater_um} {
    if {[dict exists $::feed_chains $stem]} {
        foreach {inst net} [dict get $::feed_chains $stem] {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
    }
    set made {}
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    set path    [legal_path $from_x $from_y $pin_x $pin_y]
    set span    [ord::dbu_to_microns [legal_path_length $path]]
    set repeats [expr {int($span / $repeater_um)}]
    set feed    [[$tap findITerm Y] getNet]
    set step 0
    foreach point [legal_path_spread $path $repeats] {
        incr step
        set repeater [odb::dbInst_create $block $master "clkbuf_${stem}_$step"]
        $repeater setLocation {*}$point
        $repeater setPlacementStatus PLACED
        [$repeater findITerm A] connect $feed
        set feed [odb::dbNet_create $block "clknet_${stem}_$step"]
        $feed setSigType CLOCK
        [$repeater findITerm Y] connect $feed
        lappend made $repeater $feed
    }
    dict set ::feed_chains $stem $made
    $input connect $feed
    return $repeats
}

# Hardened blocks are aimed a little before the registers at SS: their trees
# carry more wire than the top's and scale less toward FF, where they came
# about 30 ps later relative to the top's registers (tree trial of top run
# 18).
set lane_early_ps 15.0
set ::trim_groups {}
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

    set buffer [odb::dbInst_create $block $buffer_master "clkbuf_macro_$name"]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    set repeats [feed_chain $block $tap [$buffer findITerm A] $from_x $from_y $pin_x $pin_y "macro_$name" $buffer_master $repeater_um]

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
        set repeats [feed_chain $block $tap [$buffer findITerm A] {*}$best_at $pin_x $pin_y "macro_$name" $buffer_master $repeater_um]
    }
    for {set count 0} {$count < 8} {incr count} {
        estimate_parasitics -placement
        if {[get_property [get_pins $pin_name] arrival_max_rise] > $target - 15.0} break
        insert_ahead $block [$buffer findITerm A] $delay_master "macro_trim_${name}_$count"
    }
    if {[string match fakeram* $master]} {
        lappend ::trim_groups [list $port [list $pin] [$buffer findITerm A] 0.0 $lead $name]
    } else {
        lappend ::trim_groups [list $port [list $pin] [$buffer findITerm A] $lead $lane_early_ps $name]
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


# Subtree by bisection
# As the shared port subtree, but a leaf wider than a tile is split once
# more: one south skid register placed 110 um from its group got a 300 ps
# clock slew on its leaf's wire (tree stage of top run 18).
proc subtree_by_bisection {block points prefix levels master span_limit} {
    set count [llength $points]
    set xs {}
    set ys {}
    foreach point $points {
        lappend xs [lindex $point 1]
        lappend ys [lindex $point 2]
    }
    set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$xs]] / $count)}]
    set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$ys]] / $count)}]

    set index [incr ::port_subtree_count]
    set buffer [odb::dbInst_create $block $master "clkbuf_port_${prefix}_$index"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "clknet_port_${prefix}_$index"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net

    if {$count == 1 || ($levels <= 0 && $x_span + $y_span <= $span_limit)} {
        foreach point $points {
            [lindex $point 0] connect $net
        }
        return $buffer
    }

    set axis [expr {$x_span >= $y_span ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {$count / 2}]
    foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
        set child [subtree_by_bisection $block $part $prefix [expr {$levels - 1}] $master $span_limit]
        [$child findITerm A] connect $net
    }
    return $buffer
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
    set root [subtree_by_bisection $block $points "g$group_index" $levels $buffer_master \
        [ord::microns_to_dbu [expr {2 * $port_tile_um}]]]
    set root_pin [$root findITerm A]
    set aim [expr {[dict exists $aims $port] ? [dict get $aims $port] : ""}]

    # A gated group hangs below its own gate, which is fed with the other
    # gates further down. A gate that clocks port registers alone is moved
    # beside them.
    if {$tile eq "gate"} {
        $root_pin connect $source
        if {[llength [$source getITerms]] <= 2} {
            set gate [[net_driver $source] getInst]
            lassign [pin_location $root_pin] root_x root_y
            $gate setLocation $root_x $root_y
            $gate setPlacementStatus PLACED
        }
        # The gate's other registers hang deeper, and one or two port
        # registers under one buffer came 85 ps before the mean (tree stage
        # of top run 20), so the group joins the final trim.
        # The gate is off the tree here, so its clock port is read from the
        # list taken before the tree.
        set gate_port ""
        set gate_inst [[net_driver $source] getInst]
        foreach gate_entry $::gate_clock_pins {
            if {[[lindex $gate_entry 0] getInst] eq $gate_inst} {
                set gate_port [lindex $gate_entry 1]
            }
        }
        if {$gate_port ne ""} {
            lappend ::trim_groups [list $gate_port $pins $root_pin 0.0 0.0 "$net_name gate"]
        }
        utl::info FLW 932 "$net_name: [llength $pins] port registers under\
            [expr {$levels + 1}] buffer levels below their gate."
        continue
    }
    set feed_pin $root_pin
    set extra 1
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
                set tap [tap_feed $block $best {*}$best_at "port_$group_index" $buffer_master]
            } else {
                [$tap findITerm A] disconnect
                [$tap findITerm A] connect $best
                $tap setLocation {*}$best_at
            }
            # A tap far from its group drives the group through repeaters, as
            # a gate's does (top run 19b: 682.8 ps of slew at a group's root).
            set repeats [feed_chain $block $tap $feed_pin {*}$best_at $root_x $root_y \
                "port_feed_$group_index" $buffer_master $repeater_um]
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
        lappend ::trim_groups [list $port $pins $trim_pin 0.0 0.0 "$net_name $tile"]
        utl::info FLW 931 "$net_name $tile: [llength $pins] port registers under\
            [expr {$levels + 1}] buffer levels, at [format %.0f $start] ps, now\
            [format %.0f [pin_arrivals_mean $pins]] ps, aim [format %.0f $aim] ps."
    } else {
        utl::info FLW 932 "$net_name $tile: [llength $pins] port registers under\
            [expr {$levels + 1}] buffer levels, at [format %.0f $start] ps, not trimmed."
    }
}
global_connect

# Clock gates hung at their registers' aim
# Each gate taken off before the tree is fed from the tree net whose
# estimated arrival puts its registers at the mean of the free registers,
# picked again, aimed by the miss, while they miss it, and trimmed with delay
# buffers if they still arrive early.
set gate_depth_ps 75.0
# The skid registers read the document pins a few micrometres away, with no
# wire to delay their inputs, so their windows are aimed early: at the mean,
# the tree stage's hold repair put 315 buffers at their inputs that the full
# west corners could not legalize (DPL-0036, top run 23c). Their setup paths
# have over 400 ps to spare.
set skid_lead_ps 30.0
set gate_sinks {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {[$clock_pin getNet] eq "NULL"} continue
    set gate [gate_of [$clock_pin getNet]]
    if {$gate ne ""} {
        dict lappend gate_sinks [$gate getName] $clock_pin
    }
}
foreach entry $::gate_clock_pins {
    lassign $entry pin port
    if {[$pin getNet] ne "NULL"} continue
    set gate [$pin getInst]
    set name [string map {/ _} [$gate getName]]
    set lead [expr {[string match "u_doc_in/u_skid_gate_*" [$gate getName]] ? $skid_lead_ps : 0.0}]
    set aim  [expr {[dict get $aims $port] - $lead}]
    if {![dict exists $gate_sinks [$gate getName]]} {
        utl::warn FLW 936 "[$gate getName] clocks no register; fed at the aim less [format %.0f $gate_depth_ps] ps."
        set pins [list $pin]
        set aim [expr {$aim - $gate_depth_ps}]
    } else {
        set pins [dict get $gate_sinks [$gate getName]]
    }
    lassign [pin_location $pin] gate_x gate_y

    set target [expr {$aim - $gate_depth_ps}]
    set tap ""
    set tried {}
    set kept_miss Inf
    for {set attempt 0} {$attempt < 6} {incr attempt} {
        set best ""
        set best_error Inf
        foreach reach [list $port_reach_um Inf] {
            foreach candidate $tree_drivers {
                lassign $candidate net driver_port arrival x y
                if {$driver_port ne $port || $arrival eq "" || $net in $tried} continue
                set span [ord::dbu_to_microns [expr {abs($x - $gate_x) + abs($y - $gate_y)}]]
                if {$span > $reach} continue
                set estimate [expr {$arrival + $span * $wire_ps_per_um + (2 + int($span / $repeater_um)) * $buffer_ps}]
                if {abs($target - $estimate) < $best_error} {
                    set best $net
                    set best_error [expr {abs($target - $estimate)}]
                    set best_at [list $x $y]
                }
            }
            if {$best_error < 2 * $port_step_ps} break
        }
        if {$best eq ""} break
        lappend tried $best
        if {$tap eq ""} {
            set tap [tap_feed $block $best {*}$best_at "gate_$name" $buffer_master]
        } else {
            [$tap findITerm A] disconnect
            [$tap findITerm A] connect $best
            $tap setLocation {*}$best_at
        }
        # A tap far from its gate drives the gate through repeaters.
        set repeats [feed_chain $block $tap $pin {*}$best_at $gate_x $gate_y "gate_$name" \
            $buffer_master $repeater_um]
        estimate_parasitics -placement
        set miss [expr {[pin_arrivals_mean $pins] - $aim}]
        if {abs($miss) < abs($kept_miss)} {
            set kept_miss $miss
            set kept [list $best $best_at]
        }
        if {abs($miss) <= $port_step_ps || ($miss < 0 && $attempt >= 3)} break
        set target [expr {$target - $miss}]
    }
    if {$tap ne "" && [lindex $kept 0] ne [[$tap findITerm A] getNet]} {
        lassign $kept best best_at
        [$tap findITerm A] disconnect
        [$tap findITerm A] connect $best
        $tap setLocation {*}$best_at
        set repeats [feed_chain $block $tap $pin {*}$best_at $gate_x $gate_y "gate_$name" \
            $buffer_master $repeater_um]
        estimate_parasitics -placement
    }

    set start [pin_arrivals_mean $pins]
    for {set count 0} {$count < 16} {incr count} {
        if {[pin_arrivals_mean $pins] > $aim - $port_step_ps} break
        insert_ahead $block $pin $delay_master "gate_trim_${name}_$count"
        estimate_parasitics -placement
    }
    lappend ::trim_groups [list $port $pins $pin 0.0 $lead [$gate getName]]
    utl::info FLW 937 "[$gate getName]: [llength $pins] registers from [[[$tap findITerm A] getNet] getName]\
        through $repeats repeaters, at [format %.0f $start] ps, now\
        [format %.0f [pin_arrivals_mean $pins]] ps, aim [format %.0f $aim] ps."
}
global_connect

# Final trim
# Every tap hung after the aims were taken loads the tree, so the registers
# end later than the aims (about 30 ps in the tree trial). Groups that are
# still early are trimmed once more against the mean of all registers. The
# first delay buffer is measured, and the rest of the trim goes in at once.
proc group_arrival {pins add} {
    return [expr {[pin_arrivals_mean $pins] + $add}]
}
estimate_parasitics -placement
set means [port_means $block]
foreach group $::trim_groups {
    lassign $group port pins feed add lead name
    set aim [expr {[dict get $means $port] - $lead}]
    set start [group_arrival $pins $add]
    if {$start > $aim - $port_step_ps} continue
    set label [string map {/ _ " " _ \\ "" \[ "" \] ""} $name]
    insert_ahead $block $feed $delay_master "final_trim_${label}_0"
    estimate_parasitics -placement
    set step [expr {max(5.0, [group_arrival $pins $add] - $start)}]
    set more [expr {int(($aim - [group_arrival $pins $add]) / $step)}]
    for {set count 1} {$count <= min($more, 12)} {incr count} {
        insert_ahead $block $feed $delay_master "final_trim_${label}_$count"
    }
    estimate_parasitics -placement
    utl::info FLW 939 "$name: at [format %.0f $start] ps, now\
        [format %.0f [group_arrival $pins $add]] ps after [expr {max(1, min($more, 12) + 1)}]\
        delay buffers, aim [format %.0f $aim] ps."
}
global_connect

# Registers clocked late
# Each input path is timed against a reference register at the mean, with
# the derates on the whole tree and no reconvergence credit, which costs
# about 80 ps at SS (tree trial of top run 18). The registers named in
# CLOCK_LATE_REGISTERS end the worst input paths and lead to paths with
# hundreds of picoseconds to spare, so their clock is delayed to
# CLOCK_LATE_PS past the mean, inside the port skew limit.
if {[info exists ::env(CLOCK_LATE_REGISTERS)]} {
    estimate_parasitics -placement
    set means [port_means $block]
    foreach inst [$block getInsts] {
        set late_match 0
        foreach pattern $::env(CLOCK_LATE_REGISTERS) {
            if {[string match $pattern [$inst getName]]} {
                set late_match 1
            }
        }
        if {!$late_match} continue
        set pin  [$inst findITerm CLK]
        set aim  [expr {[dict get $means [root_port [$pin getNet]]] + $::env(CLOCK_LATE_PS)}]
        set name "[$inst getName]/CLK"
        set start [get_property [get_pins $name] arrival_max_rise]
        for {set count 0} {$count < 8} {incr count} {
            if {[get_property [get_pins $name] arrival_max_rise] > $aim - $port_step_ps} break
            insert_ahead $block $pin $delay_master "late_[$inst getId]_$count"
            estimate_parasitics -placement
        }
        utl::info FLW 946 "[$inst getName]: clock at [format %.0f $start] ps, now\
            [format %.0f [get_property [get_pins $name] arrival_max_rise]] ps, aim [format %.0f $aim] ps."
    }
    global_connect
}

# Trial of the tree alone
if {[info exists ::env(CTS_TRIAL)] && $::env(CTS_TRIAL)} {
    estimate_parasitics -placement
    detailed_placement
    write_db $::env(RESULTS_DIR)/4_1_trial.odb
    utl::info FLW 938 "Tree trial written; stopping before repair."
    exit
}

# Timing repair
estimate_parasitics -placement
report_clock_skew
report_checks -path_delay min -format full_clock_expanded -fields {slew cap} -digits 1
report_checks -path_delay max -format full_clock_expanded -fields {slew cap} -digits 1
repair_timing_helper

# The stage's hold buffers crowd the west corners around the skid blocks, and
# at the legalizer's default reach of 500 sites and 100 rows (27 um) 144 of
# them found no site (DPL-0036, top run 23e). The reach is the placement
# stage's 60 um (DETAIL_PLACEMENT_ARGS), and twice that once more if needed.
if {[catch {detailed_placement -max_displacement {60 60}} message]} {
    utl::warn FLW 965 "Legalization within 60 um failed ($message); trying 120 um."
    detailed_placement -max_displacement {120 120}
}
check_placement -verbose

# Supplies of tree and repair buffers
global_connect
