# -----------------------------------------------------------------------------
# pre_cts.tcl  Clock wire estimate and macro clock pins off the tree
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_wire.tcl]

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
