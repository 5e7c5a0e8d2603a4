# -----------------------------------------------------------------------------
# fanout_trees.tcl  Deep buffer trees of wide data nets rebuilt
# -----------------------------------------------------------------------------

# The document port's load enable reaches 288 register muxes in three
# windows 270 um apart. Placement and timing repair grew its buffer tree one
# buffer at a time, to 139 buffers with sinks 3 to 22 buffers deep and about
# 600 ps from the enable's gate to the muxes (global route of top run 18).
# Such a tree is taken down here and built again: the sinks are split into
# clusters (one for each window), each cluster gets a tree by bisection with
# its nodes on sinks, and the branches are repeated along the L-shaped path
# that keeps more repeaters on rows. repair_design -buffer_gain, tried
# first, crashed in its early sizing round.

# The flow sources this hook inside a procedure.
global fanout_leaf_size fanout_repeater_um fanout_cluster_gap_um fanout_master fanout_block \
    fanout_rows fanout_row_height fanout_row_base fanout_count

set fanout_min_sinks   100
set fanout_min_depth   8
set fanout_leaf_size   12
set fanout_repeater_um 70.0
set fanout_cluster_gap_um 25.0
set fanout_master      [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set fanout_block       [ord::get_db_block]

proc fanout_walk {net depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
            lappend ::fanout_buffers $inst
            fanout_walk [[$inst findITerm Y] getNet] [expr {$depth + 1}]
        } else {
            lappend ::fanout_sinks $iterm
            set ::fanout_depth [expr {max($::fanout_depth, $depth)}]
        }
    }
    if {[llength [$net getBTerms]] > 0} {
        set ::fanout_port 1
    }
}

proc fanout_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

proc fanout_buffer {x y} {
    set index [incr ::fanout_count]
    set buffer [odb::dbInst_create $::fanout_block $::fanout_master "fanout_buffer_$index"]
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $::fanout_block "fanout_net_$index"]
    [$buffer findITerm Y] connect $net
    return $buffer
}

# Rows, to keep repeaters off the lanes and macros
set fanout_rows {}
foreach row [$fanout_block getRows] {
    set box [$row getBBox]
    dict lappend fanout_rows [$box yMin] [list [$box xMin] [$box xMax]]
    set fanout_row_height [expr {[$box yMax] - [$box yMin]}]
}
set fanout_row_base [tcl::mathfunc::min {*}[dict keys $fanout_rows]]

proc fanout_legal {x y} {
    set key [expr {$::fanout_row_base + int(($y - $::fanout_row_base) / $::fanout_row_height) * $::fanout_row_height}]
    if {![dict exists $::fanout_rows $key]} {
        return 0
    }
    foreach span [dict get $::fanout_rows $key] {
        if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
            return 1
        }
    }
    return 0
}

proc fanout_path {from_x from_y to_x to_y repeats x_first} {
    set span [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set points {}
    for {set step 1} {$step <= $repeats} {incr step} {
        set along [expr {double($step) / ($repeats + 1) * $span}]
        if {$x_first} {
            set x_move [expr {min($along, abs($to_x - $from_x))}]
            set y_move [expr {$along - $x_move}]
        } else {
            set y_move [expr {min($along, abs($to_y - $from_y))}]
            set x_move [expr {$along - $y_move}]
        }
        lappend points [list [expr {$from_x + ($to_x >= $from_x ? 1 : -1) * $x_move}] \
            [expr {$from_y + ($to_y >= $from_y ? 1 : -1) * $y_move}]]
    }
    return $points
}

# Branch from a parent net to a buffer, repeated along whichever L-shaped
# path has more of its repeaters on rows
proc fanout_join {parent from_x from_y buffer} {
    lassign [fanout_place [$buffer findITerm A]] to_x to_y
    set span [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set repeats [expr {int([ord::dbu_to_microns [expr {round($span)}]] / $::fanout_repeater_um)}]
    set best {}
    set best_legal -1
    foreach x_first {1 0} {
        set points [fanout_path $from_x $from_y $to_x $to_y $repeats $x_first]
        set legal 0
        foreach point $points {
            incr legal [fanout_legal {*}$point]
        }
        if {$legal > $best_legal} {
            set best $points
            set best_legal $legal
        }
    }
    set feed $parent
    foreach point $best {
        set repeater [fanout_buffer {*}$point]
        [$repeater findITerm A] connect $feed
        set feed [[$repeater findITerm Y] getNet]
    }
    [$buffer findITerm A] connect $feed
}

proc fanout_tree {points levels} {
    set count [llength $points]
    set xs {}
    set ys {}
    foreach point $points {
        lappend xs [lindex $point 1]
        lappend ys [lindex $point 2]
    }
    # Each node sits at the sink nearest its sinks' centre, which is on a row.
    set centre_x [expr {[tcl::mathop::+ {*}$xs] / double($count)}]
    set centre_y [expr {[tcl::mathop::+ {*}$ys] / double($count)}]
    set nearest Inf
    foreach point $points {
        set distance [expr {abs([lindex $point 1] - $centre_x) + abs([lindex $point 2] - $centre_y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set x [lindex $point 1]
            set y [lindex $point 2]
        }
    }
    set buffer [fanout_buffer $x $y]
    set net [[$buffer findITerm Y] getNet]
    if {$levels <= 0 || $count <= $::fanout_leaf_size} {
        foreach point $points {
            [lindex $point 0] connect $net
        }
        return $buffer
    }
    set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$x_span >= $y_span ? 1 : 2}]
    set sorted [lsort -real -index $axis $points]
    set half [expr {$count / 2}]
    foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
        set child [fanout_tree $part [expr {$levels - 1}]]
        fanout_join $net $x $y $child
    }
    return $buffer
}

# Clusters of sinks no more than a gap apart
proc fanout_clusters {points} {
    set gap [ord::microns_to_dbu $::fanout_cluster_gap_um]
    set count [llength $points]
    for {set index 0} {$index < $count} {incr index} {
        set label($index) $index
    }
    proc fanout_root {index} {
        upvar 1 label label
        while {$label($index) != $index} {
            set index $label($index)
        }
        return $index
    }
    for {set first 0} {$first < $count} {incr first} {
        lassign [lrange [lindex $points $first] 1 2] first_x first_y
        for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
            lassign [lrange [lindex $points $second] 1 2] second_x second_y
            if {abs($first_x - $second_x) + abs($first_y - $second_y) <= $gap} {
                set label([fanout_root $first]) [fanout_root $second]
            }
        }
    }
    set groups {}
    for {set index 0} {$index < $count} {incr index} {
        dict lappend groups [fanout_root $index] [lindex $points $index]
    }
    return [dict values $groups]
}

# Drivers of wide trees
set rebuilt 0
foreach inst [$fanout_block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^BUF} [$master getName]] || [$master isBlock]} continue
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal]} continue
        set net [$output getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
        set ::fanout_buffers {}
        set ::fanout_sinks   {}
        set ::fanout_depth   0
        set ::fanout_port    0
        fanout_walk $net 0
        if {$::fanout_port || [llength $::fanout_sinks] < $fanout_min_sinks ||
            $::fanout_depth < $fanout_min_depth} continue

        set points {}
        foreach sink $::fanout_sinks {
            lappend points [concat [list $sink] [fanout_place $sink]]
        }
        foreach sink $::fanout_sinks {
            $sink disconnect
        }
        set buffer_nets {}
        foreach buffer $::fanout_buffers {
            lappend buffer_nets [[$buffer findITerm Y] getNet]
            odb::dbInst_destroy $buffer
        }
        foreach buffer_net $buffer_nets {
            if {$buffer_net ne "NULL" && [llength [$buffer_net getITerms]] == 0} {
                odb::dbNet_destroy $buffer_net
            }
        }

        # The first buffer sits at the driver, so the driver sees one load.
        # Each cluster of sinks gets a subtree of its own, joined to it.
        lassign [fanout_place $output] driver_x driver_y
        set first [fanout_buffer $driver_x $driver_y]
        [$first findITerm A] connect $net
        set clusters [fanout_clusters $points]
        foreach cluster $clusters {
            set levels [expr {max(0, int(ceil(log(double([llength $cluster]) / $fanout_leaf_size) / log(2))))}]
            set top [fanout_tree $cluster $levels]
            fanout_join [[$first findITerm Y] getNet] $driver_x $driver_y $top
        }
        utl::info FLW 944 "[$inst getName]: [llength $::fanout_sinks] sinks up to\
            $::fanout_depth buffers deep through [llength $::fanout_buffers] buffers,\
            now in [llength $clusters] clusters of [lmap cluster $clusters {llength $cluster}] sinks."
        incr rebuilt
    }
}
utl::info FLW 945 "Rebuilt $rebuilt wide buffer trees."

if {$rebuilt > 0} {
    global_connect
    detailed_placement
}
