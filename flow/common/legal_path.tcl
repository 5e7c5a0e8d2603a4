# -----------------------------------------------------------------------------
# legal_path.tcl  Shortest path between two points around the hard macros
# -----------------------------------------------------------------------------

# A repeater chain laid on the straight L between its ends puts repeaters over
# the lanes, which hold no rows, and legalization then pushes them to the
# lane's edge: on top run 22 each of the document port's long feeds kept one
# hop of 155 to 249 um, and the routed hop took up to 146 ps at SS. These
# procedures find the shortest path on a grid of STEP_UM squares that keeps
# HALO_UM clear of every block and SRAM, and spread points evenly along it.

# Grid of free squares: ::legal_path(step), (nx), (ny), (x0), (y0) and
# ::legal_path_blocked(i,j) for each square that a macro covers. Macros no
# larger than MIN_BLOCK_UM on either side are left free when it is given: a
# wire crosses an SRAM above M4, and a repeater that lands on one is
# legalized to its edge. Blocking the staging SRAMs too, which stand 0.54 um
# apart in a column beside the west lanes, closes the lanes' clock pins in a
# pocket with no way to the spine at this grid's 2 um.
proc ::legal_path_grid {block {step_um 2.0} {halo_um 1.0} {min_block_um 0.0}} {
    global legal_path legal_path_blocked
    array unset legal_path_blocked
    set die  [$block getDieArea]
    set step [ord::microns_to_dbu $step_um]
    set halo [ord::microns_to_dbu $halo_um]
    set legal_path(step) $step
    set legal_path(x0)   [$die xMin]
    set legal_path(y0)   [$die yMin]
    set legal_path(nx)   [expr {([$die xMax] - [$die xMin]) / $step}]
    set legal_path(ny)   [expr {([$die yMax] - [$die yMin]) / $step}]
    set least [ord::microns_to_dbu $min_block_um]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box getDX] <= $least || [$box getDY] <= $least} continue
        set i0 [expr {max(0, ([$box xMin] - $halo - $legal_path(x0)) / $step)}]
        set i1 [expr {min($legal_path(nx) - 1, ([$box xMax] + $halo - $legal_path(x0)) / $step)}]
        set j0 [expr {max(0, ([$box yMin] - $halo - $legal_path(y0)) / $step)}]
        set j1 [expr {min($legal_path(ny) - 1, ([$box yMax] + $halo - $legal_path(y0)) / $step)}]
        for {set i $i0} {$i <= $i1} {incr i} {
            for {set j $j0} {$j <= $j1} {incr j} {
                set legal_path_blocked($i,$j) 1
            }
        }
    }
}

proc ::legal_path_square {x y} {
    global legal_path
    set i [expr {min($legal_path(nx) - 1, max(0, ($x - $legal_path(x0)) / $legal_path(step)))}]
    set j [expr {min($legal_path(ny) - 1, max(0, ($y - $legal_path(y0)) / $legal_path(step)))}]
    return [list $i $j]
}

# Nearest free square to a square, by breadth-first search
proc ::legal_path_free {i j} {
    global legal_path legal_path_blocked
    if {![info exists legal_path_blocked($i,$j)]} {
        return [list $i $j]
    }
    set seen($i,$j) 1
    set front [list [list $i $j]]
    while {[llength $front]} {
        set next {}
        foreach square $front {
            lassign $square a b
            foreach {da db} {1 0 -1 0 0 1 0 -1} {
                set u [expr {$a + $da}]
                set v [expr {$b + $db}]
                if {$u < 0 || $v < 0 || $u >= $legal_path(nx) || $v >= $legal_path(ny) || [info exists seen($u,$v)]} continue
                if {![info exists legal_path_blocked($u,$v)]} {
                    return [list $u $v]
                }
                set seen($u,$v) 1
                lappend next [list $u $v]
            }
        }
        set front $next
    }
    error "legal_path: no free square"
}

# Shortest free path from (x0, y0) to (x1, y1), in dbu, as a list of square
# centres from start to end. Ties keep the current direction, so that the
# path turns as little as the search allows.
proc ::legal_path {x0 y0 x1 y1} {
    global legal_path legal_path_blocked
    lassign [legal_path_free {*}[legal_path_square $x0 $y0]] si sj
    lassign [legal_path_free {*}[legal_path_square $x1 $y1]] ti tj
    set parent($si,$sj) ""
    set front [list [list $si $sj]]
    set found [expr {$si == $ti && $sj == $tj}]
    while {!$found && [llength $front]} {
        set next {}
        foreach square $front {
            lassign $square a b
            foreach {da db} {1 0 -1 0 0 1 0 -1} {
                set u [expr {$a + $da}]
                set v [expr {$b + $db}]
                if {$u < 0 || $v < 0 || $u >= $legal_path(nx) || $v >= $legal_path(ny)} continue
                if {[info exists parent($u,$v)] || [info exists legal_path_blocked($u,$v)]} continue
                set parent($u,$v) [list $a $b]
                lappend next [list $u $v]
                if {$u == $ti && $v == $tj} {
                    set found 1
                }
            }
        }
        set front $next
    }
    if {!$found} {
        error "legal_path: no path from ($x0, $y0) to ($x1, $y1)"
    }
    set squares {}
    set square [list $ti $tj]
    while {$square ne ""} {
        set squares [linsert $squares 0 $square]
        set square $parent([join $square ,])
    }
    set half [expr {$legal_path(step) / 2}]
    set points [list [list $x0 $y0]]
    foreach square $squares {
        lassign $square i j
        lappend points [list [expr {$legal_path(x0) + $i * $legal_path(step) + $half}] \
                             [expr {$legal_path(y0) + $j * $legal_path(step) + $half}]]
    }
    lappend points [list $x1 $y1]
    return $points
}

# Manhattan length of a path, in dbu
proc ::legal_path_length {points} {
    set length 0
    for {set k 1} {$k < [llength $points]} {incr k} {
        lassign [lindex $points [expr {$k - 1}]] xa ya
        lassign [lindex $points $k] xb yb
        set length [expr {$length + abs($xb - $xa) + abs($yb - $ya)}]
    }
    return $length
}

# COUNT points spread evenly along a path, the ends left out
proc ::legal_path_spread {points count} {
    set total [legal_path_length $points]
    set placed {}
    set walked 0
    set k 1
    for {set n 1} {$n <= $count} {incr n} {
        set want [expr {double($n) / ($count + 1) * $total}]
        while {$k < [llength $points]} {
            lassign [lindex $points [expr {$k - 1}]] xa ya
            lassign [lindex $points $k] xb yb
            set hop [expr {abs($xb - $xa) + abs($yb - $ya)}]
            if {$walked + $hop >= $want} break
            set walked [expr {$walked + $hop}]
            incr k
        }
        lassign [lindex $points [expr {$k - 1}]] xa ya
        lassign [lindex $points [expr {min($k, [llength $points] - 1)}]] xb yb
        set hop [expr {abs($xb - $xa) + abs($yb - $ya)}]
        set part [expr {$hop > 0 ? ($want - $walked) / double($hop) : 0.0}]
        lappend placed [list [expr {round($xa + $part * ($xb - $xa))}] [expr {round($ya + $part * ($yb - $ya))}]]
    }
    return $placed
}
