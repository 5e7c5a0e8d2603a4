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

# Macro clock pins on the register tree
# Each macro gets a clock buffer of its own beside its clock pin, fed from the
# tree net whose arrival puts the macro ahead of the mean register by its
# lead. An SRAM leads by SRAM_CLOCK_LEAD_PS, because its inputs need 50 ps of
# hold and write paths have time to spare. A hardened block leads by its own
# insertion delay, the largest clock tree path of its slow timing view, so
# that its registers meet the top's.
set wire_ps_per_um 0.25
set buffer_ps      25.0
set buffer_master  [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

proc insertion_delay {master_name} {
    foreach library [split $::env(SLOW_LIB_FILES)] {
        if {![string match "*${master_name}*" [file tail $library]]} continue
        set channel [open $library]
        set text [read $channel]
        close $channel
        if {[regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> value]} {
            return $value
        }
    }
    utl::error FLW 927 "No insertion delay for $master_name in SLOW_LIB_FILES."
}

set total 0.0
set count 0
foreach sink [get_pins -hierarchical */CLK] {
    if {[string match SDFH* [get_property [get_cells -of_objects $sink] ref_name]]} {
        set total [expr {$total + [get_property $sink arrival_max_rise]}]
        incr count
    }
}
set register_mean [expr {$total / $count}]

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
# A port's arrival is read at the first load of its net.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
            lassign [$bterm getFirstPinLocation] found x y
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
    set target [expr {$register_mean - $lead}]
    lassign [pin_location $pin] pin_x pin_y

    set best       ""
    set best_error Inf
    foreach candidate $tree_drivers {
        lassign $candidate net driver_port arrival x y
        if {$driver_port ne $port || $arrival eq ""} continue
        set span     [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
        set estimate [expr {$arrival + $span * $wire_ps_per_um + $buffer_ps}]
        set error    [expr {abs($estimate - $target)}]
        if {$error < $best_error} {
            set best       $net
            set best_error $error
            set best_estimate $estimate
        }
    }
    if {$best eq ""} {
        utl::error FLW 921 "No clock tree net for [[$pin getInst] getName]."
    }

    set name   [string map {/ _} [[$pin getInst] getName]]
    set buffer [odb::dbInst_create $block $buffer_master "clkbuf_macro_$name"]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $best

    set macro_net [odb::dbNet_create $block "clknet_macro_$name"]
    $macro_net setSigType CLOCK
    [$buffer findITerm Y] connect $macro_net
    $pin connect $macro_net
    utl::info FLW 922 "[[$pin getInst] getName] clocked from [$best getName]\
        (estimate [format %.0f $best_estimate] ps, aim [format %.0f $target] ps,\
        register mean [format %.0f $register_mean] ps)."
}
global_connect

# Timing repair
estimate_parasitics -placement
report_clock_skew
repair_timing_helper

detailed_placement
check_placement -verbose

# Supplies of tree and repair buffers
global_connect
