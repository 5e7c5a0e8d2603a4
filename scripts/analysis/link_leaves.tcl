# -----------------------------------------------------------------------------
# link_leaves.tcl  Clock leaves below the lane links' clock gates
# -----------------------------------------------------------------------------
# Usage: DB=... GATES='REGEXP ...' openroad -exit scripts/analysis/link_leaves.tcl
# GATES are patterns of the gated clock nets' names, such as
# '^g_link\\\[\d\\\]\.up_clock$'.
# An analysis session, not part of the flow. For each link gate's tree, every
# net that drives registers: its driver's place, its loads' span and the
# distance from the driver to the farthest load.
read_db $::env(DB)
set block [ord::get_db_block]
proc at {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} { set b [[$iterm getInst] getBBox]; set x [$b xMin]; set y [$b yMin] }
    return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
proc walk {net depth} {
    set driver ""
    set regs {}
    set bufs {}
    foreach it [$net getITerms] {
        if {[$it isOutputSignal]} { set driver $it; continue }
        set m [[$it getInst] getMaster]
        if {[$m isSequential] || [string match SDF* [$m getName]] || [string match DFF* [$m getName]]} {
            lappend regs $it
        } elseif {[string match *BUF* [$m getName]] || [string match HB* [$m getName]] || [string match INV* [$m getName]]} {
            lappend bufs $it
        }
    }
    if {[llength $regs] > 0} {
        lassign [at $driver] dx dy
        set far 0.0; set xs {}; set ys {}
        foreach r $regs {
            lassign [at $r] x y
            lappend xs $x; lappend ys $y
            set d [expr {abs($x - $dx) + abs($y - $dy)}]
            if {$d > $far} { set far $d }
        }
        puts [format "  %-48s %-28s driver (%.1f, %.1f)  %2d regs x %.1f..%.1f y %.1f..%.1f  farthest %.1f um" \
            [$net getName] [[[$driver getInst] getMaster] getName] $dx $dy [llength $regs] \
            [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] $far]
    }
    foreach b $bufs {
        foreach o [[$b getInst] getITerms] {
            if {[$o isOutputSignal] && [$o getNet] ne "NULL"} { walk [$o getNet] [expr {$depth + 1}] }
        }
    }
}
foreach pattern [split $::env(GATES)] {
    foreach net [$block getNets] {
        if {![regexp $pattern [$net getName]]} continue
        puts "[$net getName]"
        walk $net 0
    }
}
