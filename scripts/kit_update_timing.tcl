# -----------------------------------------------------------------------------
# kit_update_timing.tcl  Setup at SS before and after the capacitance update
# -----------------------------------------------------------------------------

# Usage: DATABASE=6_final.odb SDC=constraints/mvs_lane.sdc SIGNOFF_MODE=func
#        openroad -exit -no_splash scripts/kit_update_timing.tcl
# Optional: PARASITICS=extraction|global_route|placement (default extraction on
# a routed database, else the stored global routes, else placement),
# CLOCKS=ideal before the clock tree, EXTRA_LIBS (slow views of hardened
# blocks), REPORT_DIR, and MIN_ROUTING_LAYER, MAX_ROUTING_LAYER for a
# global route of a placed database.

set repo  [file normalize [file join [file dirname [info script]] ..]]
set kit   /opt/orfs/flow/platforms/asap7
set scale 1.12
set updated_layers {M1 M2 M3 M4 M5}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "kit_update_timing: FAIL, $message"
    exit 1
}

# OpenSTA's with_output_to_variable hides errors, so this one fails on them.
proc captured {script} {
    sta::redirect_string_begin
    set code [catch {uplevel 1 $script} result]
    set output [sta::redirect_string_end]
    if {$code} {
        fail [string trim "$output $result"]
    }
    return $output
}

foreach name {DATABASE SDC SIGNOFF_MODE} {
    if {[setting $name ""] eq ""} {
        fail "$name is not set"
    }
}
foreach path [list $::env(DATABASE) $::env(SDC)] {
    if {![file readable $path]} {
        fail "no file $path"
    }
}
set report_dir [setting REPORT_DIR $repo/build/kit_update]
file mkdir $report_dir

# =============================================================================
# Libraries and design
# =============================================================================

# Message 1212 is the kit's own Liberty form of output-port timing groups.
suppress_message STA 1212
set library_dir $kit/lib/NLDM
foreach vt {LVT SLVT} {
    read_liberty $library_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $library_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $library_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $library_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $library_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
foreach sram {fakeram7_64x256 fakeram7_256x256 fakeram_256x128 fakeram7_256x34} {
    read_liberty $library_dir/$sram.lib
}
foreach library [setting EXTRA_LIBS ""] {
    if {![file readable $library]} {
        fail "no Liberty file $library"
    }
    read_liberty $library
}

if {[catch {read_db $::env(DATABASE)} message]} {
    fail "$::env(DATABASE) cannot be read: $message"
}
set block  [ord::get_db_block]
set design [$block getName]

# A master without a timing view would drop out of every path unseen.
set untimed {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [$master isEndCap]} {
        continue
    }
    if {[sta::find_liberty_cell [$master getName]] eq "NULL"} {
        lappend untimed [$master getName]
    }
}
if {[llength $untimed]} {
    fail "no Liberty cell for [join [lsort -unique $untimed] {, }]"
}

set ::clock_tree_built [expr {[setting CLOCKS propagated] ne "ideal"}]
read_sdc $::env(SDC)

# =============================================================================
# Layer RC of the kit and of the update
# =============================================================================

# Clock wires are estimated on M5, as in the flow, where the tree's long wires run.
source $kit/setRC.tcl
set_wire_rc -clock -layer M5

# The update is applied to the values that setRC.tcl gives, read from its text.
set rc_text [read [open $kit/setRC.tcl]]
array set layer_resistance {}
array set layer_capacitance {}
foreach {line layer resistance capacitance} [regexp -all -inline -line \
        {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $rc_text] {
    set layer_resistance($layer)  $resistance
    set layer_capacitance($layer) $capacitance
}
array set via_resistance {}
foreach {line via resistance} [regexp -all -inline -line \
        {^set_layer_rc -via (\S+) -resistance (\S+)} $rc_text] {
    set via_resistance($via) $resistance
}
foreach layer $updated_layers {
    if {![info exists layer_capacitance($layer)]} {
        fail "setRC.tcl gives no capacitance for $layer"
    }
}
if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $rc_text \
        -> signal_resistance signal_capacitance]} {
    fail "setRC.tcl gives no signal wire RC"
}

# =============================================================================
# Parasitics
# =============================================================================

set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set parasitics [setting PARASITICS extraction]
} elseif {[grt::have_routes]} {
    set parasitics [setting PARASITICS global_route]
} else {
    set parasitics [setting PARASITICS placement]
}
if {$parasitics ni {extraction global_route placement}} {
    fail "PARASITICS=$parasitics is none of extraction, global_route, placement"
}
if {$parasitics eq "extraction" && !$routed} {
    fail "$::env(DATABASE) has no routed wires to extract"
}

if {$parasitics eq "extraction"} {
    # The rules hold no via resistance, so the cuts take the values of setRC.tcl.
    set tech [ord::get_db_tech]
    foreach via [array names via_resistance] {
        set cut [$tech findLayer $via]
        if {$cut ne "NULL"} {
            $cut setResistance [expr {1000.0 * $via_resistance($via)}]
        }
    }

    # Updated rules
    # Every capacitance row (coupling and fringe columns) of a wire on M1 to M5
    # is scaled. Resistance rows are kept.
    set kit_rules     $kit/rcx_patterns.rules
    set updated_rules $report_dir/rcx_patterns_m1_m5_x$scale.rules
    set source [open $kit_rules]
    set target [open $updated_rules w]
    set scaled 0
    set section ""
    while {[gets $source line] >= 0} {
        if {[regexp {^Metal (\d+) (\S+)} $line -> metal section_type]} {
            set section [expr {$metal <= [llength $updated_layers] && $section_type ne "RESOVER" ? "scaled" : ""}]
        }
        if {$section eq "scaled" && [llength $line] == 4 && [string is double -strict [lindex $line 0]]} {
            lassign $line distance coupling fringe resistance
            set line [format "%s %g %g %s" $distance [expr {$coupling * $scale}] [expr {$fringe * $scale}] $resistance]
            incr scaled
        }
        puts $target $line
    }
    close $source
    close $target
    if {$scaled == 0} {
        fail "no capacitance row of M1 to M5 found in $kit_rules"
    }
    define_process_corner -ext_model_index 0 X
}

proc global_routes {} {
    if {[grt::have_routes]} {
        return
    }
    foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
        if {[setting $name ""] eq ""} {
            fail "a global route of a placed database needs $name"
        }
    }
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_routing_layers -clock  $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    global_route -allow_congestion
}

# A driver without parasitics counts only where its net has a load, because
# dangling outputs (unused QN, tree dummy loads) are never extracted.
proc check_annotation {} {
    set listing [captured { report_parasitic_annotation -report_unannotated }]
    set missing {}
    foreach name [split $listing \n] {
        set name [string trim $name]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            lappend missing $name
            continue
        }
        if {[$pin net] eq "NULL"} {
            continue
        }
        set pins [[$pin net] pin_iterator]
        while {[$pins has_next]} {
            if {[[$pins next] is_load]} {
                lappend missing $name
                break
            }
        }
        $pins finish
    }
    if {[llength $missing]} {
        fail "[llength $missing] loaded drivers without parasitics, such as [lindex $missing 0]"
    }
}

# The extractor annotates nothing in the session, so its SPEF is read back.
proc annotate {label rules} {
    switch $::parasitics {
        extraction {
            set spef $::report_dir/${::design}_$label.spef
            extract_parasitics -ext_model_file $rules
            write_spef $spef
            read_spef $spef
            check_annotation
        }
        global_route {
            global_routes
            estimate_parasitics -global_routing
        }
        placement {
            estimate_parasitics -placement
        }
    }
}

proc total_wire_capacitance {} {
    array set none {}
    set scene [sta::parse_scene_or_default none]
    set total 0.0
    foreach net [get_nets *] {
        set total [expr {$total + [$net wire_capacitance $scene max]}]
    }
    return $total
}

proc slack {label} {
    set worst [sta::worst_slack -max]
    if {abs($worst) > 1e20} {
        fail "no constrained setup path"
    }
    report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
        > $::report_dir/${::design}_$label.rpt
    return [list $worst [sta::total_negative_slack -max]]
}

# =============================================================================
# Timing before and after
# =============================================================================

annotate kit $kit/rcx_patterns.rules
set before_capacitance [total_wire_capacitance]
lassign [slack kit] before_worst before_total

foreach layer $updated_layers {
    set_layer_rc -layer $layer -resistance $layer_resistance($layer) \
        -capacitance [expr {$layer_capacitance($layer) * $scale}]
}

# A placement estimate knows no layers, so the signal wire capacitance is
# scaled whole, as if every signal wire ran on M1 to M5. That is an upper bound.
set_wire_rc -signal -resistance $signal_resistance -capacitance [expr {$signal_capacitance * $scale}]
set_wire_rc -clock -layer M5

if {$parasitics eq "extraction"} {
    annotate updated $updated_rules
} else {
    annotate updated {}
}
set after_capacitance [total_wire_capacitance]
lassign [slack updated] after_worst after_total

if {$before_capacitance <= 0 || $after_capacitance <= $before_capacitance} {
    fail "the update did not raise the wire capacitance ($before_capacitance F to $after_capacitance F)"
}

# =============================================================================
# Verdict
# =============================================================================

set method [dict get {extraction "extracted" global_route "global-route estimate" placement "placement estimate"} $parasitics]
set clocks [expr {$::clock_tree_built ? "" : ", ideal clocks"}]
puts [format "kit_update_timing %s %s SS, %s%s: WNS %+.1f to %+.1f ps, TNS %.1f to %.1f ps, wire C x%.3f, update needs %.1f ps of setup margin" \
    $design $::env(SIGNOFF_MODE) $method $clocks $before_worst $after_worst $before_total $after_total \
    [expr {$after_capacitance / $before_capacitance}] [expr {$before_worst - $after_worst}]]

if {$after_worst < 0} {
    puts "kit_update_timing $design: FAIL, negative setup slack after the update; paths in $report_dir"
    exit 1
}
