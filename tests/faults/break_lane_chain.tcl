# -----------------------------------------------------------------------------
# break_lane_chain.tcl  Deliberate test bug: one scan flop off its chain
# -----------------------------------------------------------------------------

# Usage: DATABASE=in.odb BAD_DATABASE=out.odb openroad -exit tests/faults/break_lane_chain.tcl
# The copy ties the scan input of one scan flop to its own data input, which
# cuts the chain behind it, and the lane target check must reject it.
read_db $::env(DATABASE)
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set scan_input [$inst findITerm SI]
        set data_net   [[$inst findITerm D] getNet]
        $scan_input disconnect
        $scan_input connect $data_net
        puts "Cut the chain at [$inst getName]."
        break
    }
}
write_db $::env(BAD_DATABASE)
