# -----------------------------------------------------------------------------
# extract.tcl  Parasitics of a routed database with the updated rules
# -----------------------------------------------------------------------------

# Usage: ECO_KIT_DIR=... ECO_DATABASE=... ECO_SPEF=... openroad -exit extract.tcl
# Extraction rewrites the routed wires that the detailed router reads (on the
# lane, check_drc found 512 markers before and 80,013 after), so it runs in a
# session of its own and only its SPEF is kept.
set kit $::env(ECO_KIT_DIR)
read_db $::env(ECO_DATABASE)

# The extraction rules hold no via resistance, so the cuts take the values of
# setRC.tcl, as sign-off does.
set stream [open $kit/setRC.tcl]
set rc_text [read $stream]
close $stream
set tech [ord::get_db_tech]
foreach {line via resistance} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} $rc_text] {
    set cut [$tech findLayer $via]
    if {$cut ne "NULL"} {
        $cut setResistance [expr {1000.0 * $resistance}]
    }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
puts "eco: extracted [file tail $::env(ECO_DATABASE)] to $::env(ECO_SPEF)"
