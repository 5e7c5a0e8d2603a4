# -----------------------------------------------------------------------------
# swap.tcl  Banned cells of a database to their LVT twins
# -----------------------------------------------------------------------------

# Usage: ECO_KIT_DIR=... ECO_DATABASE=in.odb ECO_SWAPPED=out.odb ECO_SWAP_LIST=list.tsv
#        openroad -exit swap.tcl
# Twins share footprint and pins, so the wires stay as they are.
set kit $::env(ECO_KIT_DIR)

set twin_of {}
set stream [open $kit/banned_cells.tsv]
while {[gets $stream line] >= 0} {
    if {$line eq "" || [string match "#*" $line] || [string match "cell\t*" $line]} {
        continue
    }
    lassign [split $line \t] cell kind reason twin
    dict set twin_of $cell $twin
}
close $stream
if {[dict size $twin_of] == 0} {
    puts "eco: FAIL, $kit/banned_cells.tsv names no cell"
    exit 1
}

read_db $::env(ECO_DATABASE)
set block [ord::get_db_block]
set swapped {}
foreach inst [$block getInsts] {
    set banned [[$inst getMaster] getName]
    if {![dict exists $twin_of $banned]} {
        continue
    }
    set twin [[ord::get_db] findMaster [dict get $twin_of $banned]]
    if {$twin eq "NULL" || ![$inst swapMaster $twin]} {
        puts "eco: FAIL, [$inst getName] cannot take [dict get $twin_of $banned]"
        exit 1
    }
    lappend swapped [list [$inst getName] $banned [$twin getName]]
}

set stream [open $::env(ECO_SWAP_LIST) w]
puts $stream "instance\tbanned\ttwin"
foreach entry $swapped {
    puts $stream [join $entry \t]
}
close $stream
write_db $::env(ECO_SWAPPED)
puts "eco: [llength $swapped] banned instances of [$block getName] swapped for their LVT twins"
