# -----------------------------------------------------------------------------
# pre_cts.tcl  Clock wire estimate and macro clock pins off the tree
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
set registers [port_registers [ord::get_db_block]]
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
