# -----------------------------------------------------------------------------
# flat_timing.tcl  Flat timing of the top with its four lanes
# -----------------------------------------------------------------------------

# Usage: MODE=func|shift CORNER=slow|fast sta -no_splash -exit scripts/flat_timing.tcl
# Optional: TOP_OUT, LANE_OUT (sign-off run folders), TOP_NETLIST, LANE_NETLIST,
# REPORT_DIR, CELL_LIBRARY_DIR (the updated kit's cell Liberty for the ECO
# pair), and PARASITICS=none to time netlists that have no extraction yet.
# Each corner needs a session of its own. Setup is judged at slow, hold at fast.

set repo [file normalize [file join [file dirname [info script]] ..]]
set kit  /opt/orfs/flow/platforms/asap7

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "flat_timing $::mode $::corner: FAIL, $message"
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

set mode   [setting MODE ""]
set corner [setting CORNER ""]
if {$mode ni {func shift} || $corner ni {slow fast}} {
    fail "MODE must be func or shift and CORNER slow or fast"
}

set top_out      [setting TOP_OUT  $repo/build/signoff/mvs_top]
set lane_out     [setting LANE_OUT $repo/build/signoff/mvs_lane]
set top_netlist  [setting TOP_NETLIST  $top_out/layout/final.v]
set lane_netlist [setting LANE_NETLIST $lane_out/layout/final.v]
set report_dir   [setting REPORT_DIR $repo/build/flat_timing]
set parasitics   [expr {[setting PARASITICS spef] ne "none"}]

# Sign-off names its SPEF files after the kit's corners.
array set process {slow SS fast FF}
set spef_name $process($corner).spef

foreach path [list $top_netlist $lane_netlist] {
    if {![file readable $path]} {
        fail "no netlist $path"
    }
}
if {$parasitics} {
    foreach path [list $top_out/parasitics/$spef_name $lane_out/parasitics/$spef_name] {
        if {![file readable $path]} {
            fail "no parasitics $path"
        }
    }
}

# =============================================================================
# Libraries
# =============================================================================

# The RVT buffer is read only for the SDC's boundary driver. Message 1212 is
# the kit's own Liberty form of output-port timing groups.
suppress_msg 1212
set library_dir [setting CELL_LIBRARY_DIR $kit/lib/NLDM]
foreach vt {LVT SLVT} {
    read_liberty $library_dir/asap7sc7p5t_AO_${vt}_$process($corner)_nldm_211120.lib.gz
    read_liberty $library_dir/asap7sc7p5t_OA_${vt}_$process($corner)_nldm_211120.lib.gz
    read_liberty $library_dir/asap7sc7p5t_SIMPLE_${vt}_$process($corner)_nldm_211120.lib.gz
    read_liberty $library_dir/asap7sc7p5t_INVBUF_${vt}_$process($corner)_nldm_220122.lib.gz
    read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_$process($corner)_nldm_220123.lib
}
read_liberty $library_dir/asap7sc7p5t_INVBUF_RVT_$process($corner)_nldm_220122.lib.gz

# The SRAMs have a typical view only.
foreach sram {fakeram7_64x256 fakeram7_256x256 fakeram_256x128 fakeram7_256x34} {
    read_liberty $kit/lib/NLDM/$sram.lib
}

# =============================================================================
# Netlists and parasitics
# =============================================================================

# No lane Liberty is read, so every mvs_lane instance links to the lane netlist.
# A port whose width differs from its connection is linked bit by bit from the
# right, which joins the wrong nets, so the warning fails the run.
read_verilog $top_netlist
read_verilog $lane_netlist
set link_log [captured { link_design -no_black_boxes mvs_top }]
puts -nonewline $link_log
if {![sta::network_is_linked] || [regexp {Warning (199|200):[^\n]*} $link_log mismatch]} {
    fail "the netlists do not link cleanly[expr {[info exists mismatch] ? ": $mismatch" : ""}]"
}

set lanes [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == mvs_lane" *] {get_full_name $cell}]]
if {[llength $lanes] != 4} {
    fail "[llength $lanes] instances of mvs_lane in $top_netlist, 4 expected"
}
puts "flat_timing: lanes [join $lanes {, }]"

# Sign-off writes the divider of a flat layout as |, because its names hold
# slashes. The netlist reader keeps such a name's slashes escaped, so a copy
# of the file is read with the divider / and every slash of a name escaped
# (the routed top of top run 13 lost u_doc_in/_3030_ otherwise).
proc read_parasitics {path args} {
    set channel [open $path]
    set header [read $channel 2000]
    close $channel
    if {![regexp -line {^\*DIVIDER (\S)} $header -> divider]} {
        fail "no *DIVIDER in $path"
    }
    if {$divider ne "/"} {
        set copy $::report_dir/[file rootname [file tail $path]]_${::mode}_[incr ::spef_copies].spef
        set escape [format {/^\*DIVIDER/!{s#/#\\/#g;s#%s#/#g};s#^\*DIVIDER .*#*DIVIDER /#} $divider]
        if {[catch {exec sed -e $escape $path > $copy} message]} {
            fail "cannot rewrite $path: $message"
        }
        set path $copy
    }
    set log [captured { read_spef {*}$args $path }]
    if {$divider ne "/"} {
        file delete $path
    }
    puts -nonewline $log
    if {[regexp {Warning[^\n]* not found[^\n]*} $log lost]} {
        fail "$path does not fit the netlist: $lost"
    }
}

if {$parasitics} {
    read_parasitics $top_out/parasitics/$spef_name
    foreach lane $lanes {
        read_parasitics $lane_out/parasitics/$spef_name -path $lane
    }

    # A driver without parasitics counts only where its net has a load, because
    # dangling outputs (unused QN, tree dummy loads) are never extracted.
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

# =============================================================================
# Constraints
# =============================================================================

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built  1
read_sdc $repo/constraints/mvs_top.sdc

# On-chip variation
# The lane SDC is not read in a flat session, so the derate of its typical-only
# SRAM is repeated here.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
set typical_only [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x256 */fakeram_256x128 */fakeram7_256x34}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

# =============================================================================
# Slack
# =============================================================================

if {$corner eq "slow"} {
    set check setup
    set side  max
} else {
    set check hold
    set side  min
}

set worst [sta::worst_slack -$side]
set total [sta::total_negative_slack -$side]
if {abs($worst) > 1e20} {
    fail "no constrained $check path"
}

file mkdir $report_dir
set report $report_dir/flat_${mode}_$corner.rpt
report_checks -path_delay $side -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report
report_check_types -max_slew -max_capacitance -violators >> $report

# Link paths between the top's link registers and the lanes' port registers,
# in each direction (design review R14)
proc link_slack {from to} {
    set paths [find_timing_paths -from $from -to $to -path_delay $::side -group_path_count 1]
    if {[llength $paths] == 0} {
        fail "no $::check path for the links"
    }
    return [get_property [lindex $paths 0] slack]
}
# The link words' registers stand in g_link[N] on their own gated clocks.
set down_links [link_slack [get_cells {dn_*_q* g_link*.dn_word_q*}] [get_cells u_lane*/dn_*_q*]]
set up_links   [link_slack [get_cells u_lane*/*up_*] [get_cells {up_*_q* g_link*.up_word_q*}]]
puts [format "flat_timing %s %s: link %s slack, top to lanes %+.1f ps, lanes to top %+.1f ps" \
    $mode $corner $check $down_links $up_links]

set note [expr {$parasitics ? "" : ", no parasitics"}]
puts [format "flat_timing %s %s: %s WNS %+.1f ps, TNS %.1f ps%s" $mode $corner $check $worst $total $note]

if {!$parasitics} {
    puts "flat_timing $mode $corner: FAIL, timed without parasitics, so not a sign-off figure"
    exit 1
}
if {$worst < 0} {
    puts "flat_timing $mode $corner: FAIL, negative $check slack; paths in $report"
    exit 1
}
