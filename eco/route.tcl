# -----------------------------------------------------------------------------
# route.tcl  Detailed route, fill and results after the ECO repair
# -----------------------------------------------------------------------------

# Run by eco/eco.sh in the ORFS environment of the level on the database that
# eco/eco.tcl wrote. ECO_CLEARED lists pins (kind pin) and instances (kind
# instance) whose nets lose their wires before the route, after DRT-1231.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl

set corners {SS TT FF}
set results $::env(RESULTS_DIR)
source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(ECO_DATABASE)
set block [ord::get_db_block]

proc clear_wire {net reason} {
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        return
    }
    odb::dbWire_destroy [$net getWire]
    puts "eco: wires of [$net getName] taken off ($reason)"
}

# Nets cleared after DRT-1231
set stream [open $::env(ECO_CLEARED)]
gets $stream
while {[gets $stream line] >= 0} {
    lassign [split $line \t] kind name
    if {$kind eq "pin"} {
        set slash    [string last / $name]
        set instance [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        set iterm    "NULL"
        if {$instance ne "NULL"} {
            set iterm [$instance findITerm [string range $name [expr {$slash + 1}] end]]
        }
        if {$iterm eq "NULL"} {
            puts "eco: FAIL, no pin $name"
            exit 1
        }
        clear_wire [$iterm getNet] "pin $name"
        # At a macro, the access points of a pin lie between its neighbours'
        # wires: top run 23h's first repair round met DRT-1231 at an SRAM
        # read pin. Clearing the nets of the pins within 1 um, top run 29's
        # first round then met it at another pin of the same SRAMs on each
        # retry (u_score_table/u_bank1 ce_in, u_bank0 rd_out[0] and
        # rd_out[10]), 23 minutes apiece. The nets of all the macro's pins go.
        if {[[$instance getMaster] isBlock]} {
            foreach other [$instance getITerms] {
                if {$other eq $iterm || [$other getNet] eq "NULL"} continue
                clear_wire [$other getNet] "on the macro of pin $name"
            }
        }
    } else {
        set instance [$block findInst $name]
        if {$instance eq "NULL"} {
            puts "eco: FAIL, no instance $name"
            exit 1
        }
        foreach iterm [$instance getITerms] {
            clear_wire [$iterm getNet] "instance $name"
        }
    }
}
close $stream

# The last retry of eco/eco.sh routes every signal net again on its guides.
if {[info exists ::env(ECO_CLEAR_ALL)] && $::env(ECO_CLEAR_ALL)} {
    set cleared_all 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr cleared_all
    }
    puts "eco: wires of all $cleared_all routed signal nets taken off for the last retry"
}

# Only nets without wires are routed in the router's first passes. Every
# other net keeps its wires as long as no violation lies near it.
set routed 0
set open 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        incr open
    } else {
        incr routed
    }
}
puts "eco: $open signal nets to route, $routed keep their wires"

# Detailed route
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1]
foreach {name flag} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
                     DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        lappend route_args $flag $::env($name)
    }
}

# The router keeps its own copy of the design after an error, and a second
# route in the same session left about 12,000 violations that no pass
# removed. eco/eco.sh therefore starts a new session for each retry.
set route_start [clock seconds]
if {[catch {detailed_route {*}$route_args} message]} {
    if {[string match *DRT-1231* $message]} {
        puts "eco: detailed route stopped on a pin without an access point"
        exit 2
    }
    puts "eco: FAIL, detailed route: $message"
    exit 1
}
puts [format "eco: detailed route in %d min, %d violations left" \
    [expr {([clock seconds] - $route_start) / 60}] [detailed_route_num_drvs]]

# Fill and results
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $results/6_final.odb
deleteRoutingObstructions
write_def $results/6_final.def
write_verilog $results/6_final.v -remove_cells [find_physical_only_masters]
puts "eco: routed database written to $results"
