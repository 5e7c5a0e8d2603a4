# -----------------------------------------------------------------------------
# slvt_swap.tcl  Deliberate test bug: too many SLVT cells
# -----------------------------------------------------------------------------

# Usage: DATABASE=in.odb BAD_DATABASE=out.odb openroad -exit tests/faults/slvt_swap.tcl
# Every second LVT cell with an SLVT twin of the same footprint is swapped, so
# a level that starts near 0% SLVT ends well over the 35% that slvt_share.tcl
# must reject.
read_db $::env(DATABASE)
set db    [ord::get_db]
set count 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $name]} {
        continue
    }
    set twin [$db findMaster [string range $name 0 end-1]SL]
    if {$twin eq "NULL" || [incr index] % 2} {
        continue
    }
    $inst swapMaster $twin
    incr count
}
puts "slvt_swap: $count cells swapped to SLVT"
write_db $::env(BAD_DATABASE)
