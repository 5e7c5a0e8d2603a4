# -----------------------------------------------------------------------------
# libraries.tcl  Liberty of the ECO's kit for each session
# -----------------------------------------------------------------------------

# Sourced with ::corners set to SS, TT and FF, or to one of them. Several
# corners get a scene each.
suppress_message STA 1212

set kit $::env(ECO_KIT_DIR)
if {[llength $::corners] > 1} {
    define_corners {*}$::corners
}
foreach corner $::corners {
    set libraries {}
    # The installed kit also holds views of cells without a layout (the FAKE
    # DFFHQN libraries), so only the flow's five families are read.
    foreach vt $::env(ASAP7_USE_VT) {
        foreach family {AO INVBUF OA SEQ SIMPLE} {
            lappend libraries {*}[glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib*]
        }
    }
    if {[llength $libraries] < 5} {
        puts "eco: FAIL, no Liberty of $::env(ASAP7_USE_VT) at $corner under $kit/lib/NLDM"
        exit 1
    }

    # RVT buffers only for the SDC's boundary driver
    lappend libraries {*}[glob $kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*]

    set scene [expr {[llength $::corners] > 1 ? [list -corner $corner] : {}}]
    foreach library [concat [lsort -unique $libraries] $::env(ECO_MACRO_LIBS_$corner)] {
        read_liberty {*}$scene $library
    }
}
