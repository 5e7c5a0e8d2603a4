# -----------------------------------------------------------------------------
# hold_delay_cells.tcl  Hold of the inputs left out of hold repair, by delay cells in place
# -----------------------------------------------------------------------------

# Sourced by eco/eco.tcl after the hold repair, with the ports of
# ECO_HOLD_SKIP_PORTS in $skipped and their hold exception still set. The
# repair leaves those inputs out, since its buffers were legalized up to 130
# um away from the full west windows. Their misses stay: on top run 26, 140
# endpoints at FF, up to -24.0 ps (doc_data[209] to skid_south_q[81]), whose
# south window is clocked 32 ps later against the mean at FF than at SS: its
# gate feed runs 130 um, and wire delay does not shrink with the cells.
#
# Here each buffer between such a pin and its loads, up to three buffers
# deep, that stood before this round on nets whose pins are unchanged, and
# that lies on a path that misses hold, takes the delay cell (HB1xp67 to
# HB4xp67 of its own Vt) that brings the worst hold slack through it nearest
# to zero from below, or the first that reaches zero, while setup through it
# keeps hold_cell_setup_ps and the slew at its loads stays within
# hold_cell_slew_ps at every corner. Only a cell no wider than the buffer is
# taken, so that it keeps its place and legalization moves nothing, or a
# wider one where the sites beside it in its row are free (found before any
# change, and taken as used once given). A buffer with no such cell stays as
# it was. Two passes are made, since a buffer
# nearer the pin also serves the paths behind the ones after it.

set hold_cell_setup_ps 10.0
set hold_cell_slew_ps 260.0

unset_path_exceptions -hold -from $skipped

proc hold_cell_load_slew {inst} {
    set worst 0.0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [eco_sta_pin $iterm]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# Placed cells of each row, as intervals of x, for the room beside a buffer
set hold_cell_rows_used {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} continue
    set box [$inst getBBox]
    dict lappend hold_cell_rows_used [$box yMin] [list [$box xMin] [$box xMax]]
}

proc hold_cell_free {y x0 x1} {
    if {![dict exists $::hold_cell_rows_used $y]} {
        return 1
    }
    foreach interval [dict get $::hold_cell_rows_used $y] {
        lassign $interval a b
        if {$a < $x1 && $b > $x0} {
            return 0
        }
    }
    return 1
}

# The x at which a cell of width on the row at y, now from x0 to x1, can lie,
# or "" where no room is free beside it
proc hold_cell_room {x0 x1 y width} {
    set extra [expr {$width - ($x1 - $x0)}]
    if {$extra <= 0} {
        return $x0
    }
    set core [[ord::get_db_block] getCoreArea]
    if {$x1 + $extra <= [$core xMax] && [hold_cell_free $y $x1 [expr {$x1 + $extra}]]} {
        return $x0
    }
    if {$x0 - $extra >= [$core xMin] && [hold_cell_free $y [expr {$x0 - $extra}] $x0]} {
        return [expr {$x0 - $extra}]
    }
    return ""
}

# The terminals of the named nets, as eco.tcl's net_terminals gives them
proc net_terminals_of {names} {
    set nets {}
    foreach name $names {
        set net [$::block findNet $name]
        set terminals {}
        foreach iterm [$net getITerms] {
            lappend terminals "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend terminals [$bterm getName]
        }
        dict set nets $name [lsort $terminals]
    }
    return $nets
}

proc hold_cell_slacks {inst} {
    set pin [get_pins "[$inst getName]/Y"]
    return [list [get_property $pin slack_min] [get_property $pin slack_max]]
}

set hold_cell_candidates {}
foreach port $skipped {
    set bterm [$block findBTerm [get_full_name $port]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
    set frontier [list [$bterm getNet]]
    for {set depth 0} {$depth < 3 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![regexp {^(BUF|HB[0-9])x[0-9p]+f?_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> family vt]} continue
                set output [$inst findITerm Y]
                if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
                lappend next [$output getNet]
                # Only a buffer that stood before this round, on nets whose
                # pins are unchanged, is priced on extracted wires: top run
                # 29's second round swapped a repeater that its own design
                # repair had just added (wire18604) for an HB4xp67, priced
                # without wire, and routed it drove 25.9 fF with 500.8 ps of
                # slew (-161.8 ps of setup at SS through it).
                set output_net [[$output getNet] getName]
                set input_net  [[[$inst findITerm A] getNet] getName]
                set current_nets [net_terminals_of [list $output_net $input_net]]
                if {![dict exists $before [$inst getName]] ||
                    ![dict exists $before_nets $output_net] || ![dict exists $before_nets $input_net] ||
                    [dict get $before_nets $output_net] ne [dict get $current_nets $output_net] ||
                    [dict get $before_nets $input_net] ne [dict get $current_nets $input_net]} continue
                dict set hold_cell_candidates [$inst getName] $vt
            }
        }
        set frontier $next
    }
}

set hold_cells 0
set hold_cell_rows {}
set hold_cell_worst_before Inf
set hold_cell_worst_after  Inf
dict for {name vt} $hold_cell_candidates {
    lassign [hold_cell_slacks [$block findInst $name]] hold setup
    if {$hold ne ""} {
        set hold_cell_worst_before [expr {min($hold_cell_worst_before, $hold)}]
    }
}
set hold_cell_original {}
for {set pass 0} {$pass < 2} {incr pass} {
    dict for {name vt} $hold_cell_candidates {
        set inst [$block findInst $name]
        lassign [hold_cell_slacks $inst] hold setup
        if {$hold eq "" || $setup eq ""} continue
        if {$hold >= 0 || $setup < $hold_cell_setup_ps} continue
        set current [$inst getMaster]
        if {![dict exists $hold_cell_original $name]} {
            dict set hold_cell_original $name $current
        }
        set best ""
        set best_hold $hold
        set best_x ""
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box xMax] [$box yMin]] x0 x1 y
        foreach size {1 2 3 4} {
            set master [[ord::get_db] findMaster "HB${size}xp67_ASAP7_75t_$vt"]
            if {$master eq "NULL" || $master eq $current} continue
            if {[get_lib_cells -quiet */[$master getName]] eq ""} continue
            set x [hold_cell_room $x0 $x1 $y [$master getWidth]]
            if {$x eq ""} continue
            if {![$inst swapMaster $master]} continue
            lassign [hold_cell_slacks $inst] new_hold new_setup
            if {$new_setup >= $hold_cell_setup_ps && $new_hold > $best_hold &&
                [hold_cell_load_slew $inst] <= $hold_cell_slew_ps} {
                set best $master
                set best_hold $new_hold
                set best_x $x
            }
            if {$new_hold >= 0} break
        }
        $inst swapMaster [expr {$best eq "" ? $current : $best}]
        if {$best eq ""} continue
        if {$best_x != $x0} {
            # Every cell is locked in a repair round; a resized one is
            # unlocked for legalization anyway (eco.tcl).
            $inst setPlacementStatus PLACED
            $inst setLocation $best_x $y
        }
        if {[$best getWidth] > $x1 - $x0} {
            dict lappend hold_cell_rows_used $y [list $best_x [expr {$best_x + [$best getWidth]}]]
        }
        if {$current eq [dict get $hold_cell_original $name]} {
            incr hold_cells
        }
        lappend hold_cell_rows [format "%s %s to %s, hold %+.1f to %+.1f ps" $name \
            [$current getName] [$best getName] $hold $best_hold]
    }
}
foreach name [dict keys $hold_cell_candidates] {
    lassign [hold_cell_slacks [$block findInst $name]] hold setup
    if {$hold ne ""} {
        set hold_cell_worst_after [expr {min($hold_cell_worst_after, $hold)}]
    }
}
foreach row [lrange $hold_cell_rows 0 9] {
    step "hold delay cell: $row"
}
step [format "hold delay cells: %d of %d buffers behind the skipped inputs, worst hold through them %+.1f ps before, %+.1f ps after" \
    $hold_cells [dict size $hold_cell_candidates] $hold_cell_worst_before $hold_cell_worst_after]
