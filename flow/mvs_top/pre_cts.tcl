# -----------------------------------------------------------------------------
# pre_cts.tcl  Top clock trunk, and sinks hung after the tree
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] ../common/clock_wire.tcl]
source [file join [file dirname [info script]] ../common/port_registers.tcl]

# Macro clock pins
# The tree builder puts SRAMs and hardened blocks on a macro tree of its own,
# whose arrival can differ from the registers' by over 100 ps, and it delays
# the whole register tree to match a block's insertion delay. The pins are
# taken off here and hung on the register tree once it is built, each at the
# arrival that it needs (post_cts.tcl).
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
            utl::error FLW 926 "[$inst getName] has no clock pin on a net."
        }
        set ports [[$pin getNet] getBTerms]
        if {[llength $ports] == 0} {
            utl::error FLW 923 "[$inst getName] is not clocked straight from a port."
        }
        lappend ::macro_clock_pins [list $pin [[lindex $ports 0] getName]]
        $pin disconnect
    }
}
utl::info FLW 920 "Took [llength $::macro_clock_pins] macro clock pins off the tree."

# Port registers off the tree
# The tree builder clusters port registers with their neighbours and gives
# them whatever arrival their cluster gets (lane run 7: up to 150 ps from the
# mean). Their clock pins are taken off here and given one balanced subtree
# of their own once the tree is built (post_cts.tcl).
# A clock gate that mostly clocks port registers goes with all its registers,
# so that the gate itself can be placed and fed for them.
# The document port's registers load through the input buffer, the word's
# mux beside the pins and the hold mux's two gates beside the register: at
# a depth of 4 gates only 11 of the 287 were found, and the other 276 stayed
# on the tree builder's clusters along the west margins, up to 85.8 ps after
# the mean at SS (tree stage of top run 23f). A depth of 6 finds all 287.
set registers [port_registers [ord::get_db_block] 6]
set counts {}
foreach inst $registers {
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
        dict incr counts [$net getName]
    }
}
foreach net_name [dict keys $counts] {
    set net    [[ord::get_db_block] findNet $net_name]
    set driver [port_driver $net]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} continue
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [port_is_register [$iterm getInst]]} {
            lappend sinks [$iterm getInst]
        }
    }
    if {2 * [dict get $counts $net_name] >= [llength $sinks]} {
        lappend registers {*}$sinks
    }
}

set ::port_clock_pins {}
foreach inst [lsort -unique $registers] {
    set pin [$inst findITerm CLK]
    set net [$pin getNet]
    if {$net eq "NULL" || [port_clock $net] ni $::env(PORT_SUBTREE_CLOCKS)} continue
    lappend ::port_clock_pins [list $pin [$net getName]]
    $pin disconnect
}
utl::info FLW 930 "Took [llength $::port_clock_pins] port register clock pins off the tree."

# Clock gates off the tree
# The tree builder balances each gate's subtree against the free registers by
# delay chains ahead of the gate, which overshot by up to 500 ps where the
# gate's registers were off the tree (top run 17b). Gates are taken off here,
# their own nets get a tree each, and each gate is hung after the tree at the
# arrival that puts its registers at the free registers' mean.
set ::gate_clock_pins {}
set gated_nets {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm CLK]
    set net [$pin getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} continue
    lappend ::gate_clock_pins [list $pin [[lindex [$net getBTerms] 0] getName]]
    $pin disconnect
    set gated [[$inst findITerm GCLK] getNet]
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lappend gated_nets [$gated getName]
            break
        }
    }
}
utl::info FLW 933 "Took [llength $::gate_clock_pins] clock gates off the tree."

# Trunk from the clock port
# The port sits on the west edge and the registers in the spine. Left to the
# tree builder, the trunk was one resistive wire up to the spine's centre,
# shared by the registers alone, whose delay scales far less from SS to FF
# than the lanes' buffered feeds (top run 17). The trunk is repeated every
# 60 um instead, and the tree and the lanes' feeds start at its end.
set trunk_step_um 60.0
set trunk_master  [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set ::trunk_ends  {}
foreach port $::env(TRUNK_CLOCKS) {
    set bterm [[ord::get_db_block] findBTerm $port]
    set net   [$bterm getNet]
    set loads {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend loads $iterm
        set box [[$iterm getInst] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    if {[llength $loads] == 0} continue
    set end_x [expr {round($sum_x / [llength $loads])}]
    set end_y [expr {round($sum_y / [llength $loads])}]
    lassign [$bterm getFirstPinLocation] found port_x port_y

    # The channel between the west lanes has no rows, so the chain starts at
    # the first row on the way.
    set from_x Inf
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] <= $port_y && [$box yMax] >= $port_y && [$box xMin] >= $port_x} {
            set from_x [expr {min($from_x, [$box xMin] + [ord::microns_to_dbu 1.0])}]
        }
    }
    if {$from_x == Inf} {
        set from_x $port_x
    }
    set from_x [expr {round($from_x)}]
    set from_y $port_y

    set span    [expr {abs($end_x - $from_x) + abs($end_y - $from_y)}]
    set repeats [expr {max(1, int(ceil([ord::dbu_to_microns $span] / $trunk_step_um)))}]
    set feed $net
    for {set step 0} {$step <= $repeats} {incr step} {
        set along  [expr {double($step) / $repeats * $span}]
        set x_move [expr {min($along, abs($end_x - $from_x))}]
        set y_move [expr {$along - $x_move}]
        set x [expr {round($from_x + ($end_x >= $from_x ? 1 : -1) * $x_move)}]
        set y [expr {round($from_y + ($end_y >= $from_y ? 1 : -1) * $y_move)}]
        set buffer [odb::dbInst_create [ord::get_db_block] $trunk_master "clkbuf_trunk_${port}_$step"]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $feed
        set feed [odb::dbNet_create [ord::get_db_block] "clknet_trunk_${port}_$step"]
        $feed setSigType CLOCK
        [$buffer findITerm Y] connect $feed
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $feed
    }
    dict set ::trunk_ends $port [$feed getName]
    utl::info FLW 934 "$port: trunk of [expr {$repeats + 1}] buffers over\
        [format %.0f [ord::dbu_to_microns $span]] um to [llength $loads] loads."
}
global_connect

# Nets for the tree builder
# With -clk_nets the builder buffers only the nets named, so the trunk is
# kept, and a gate's net gets a tree only if it is listed.
set tree_nets [concat [dict values $::trunk_ends] $gated_nets]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set name [get_full_name $source]
        if {![dict exists $::trunk_ends $name]} {
            lappend tree_nets [[[[ord::get_db_block] findBTerm $name] getNet] getName]
        }
    }
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) -clk_nets [list [join $tree_nets " "]]]
utl::info FLW 935 "Tree nets: $tree_nets"
