# -----------------------------------------------------------------------------
# slvt_share.tcl  SLVT share of the standard cells of one level
# -----------------------------------------------------------------------------

# Usage: DATABASE=path.odb [LIMIT_PCT=35] openroad -exit -no_splash scripts/slvt_share.tcl
# Macros and hardened blocks are not cells of the level. Fill, decap (LEF class
# CORE SPACER), tap and endcap cells carry no logic and are left out of both
# counts, because the fill list of the lane holds SLVT fillers and decaps.

set limit_pct 35.0
if {[info exists ::env(LIMIT_PCT)]} {
    set limit_pct $::env(LIMIT_PCT)
}
if {![string is double -strict $limit_pct]} {
    puts "slvt_share: FAIL, LIMIT_PCT=$limit_pct is not a number"
    exit 1
}

if {![info exists ::env(DATABASE)] || ![file readable $::env(DATABASE)]} {
    puts "slvt_share: FAIL, no readable database (DATABASE=[expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : {}}])"
    exit 1
}
if {[catch {read_db $::env(DATABASE)} message]} {
    puts "slvt_share: FAIL, $::env(DATABASE) cannot be read: $message"
    exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
    puts "slvt_share: FAIL, $::env(DATABASE) holds no block"
    exit 1
}

# Count
set cells 0
set slvt  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    if {[$master isBlock] || [$master isEndCap] || ![string match CORE* $type]
        || $type in {CORE_WELLTAP CORE_SPACER}} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}

if {$cells == 0} {
    puts "slvt_share [$block getName]: FAIL, no standard cells in $::env(DATABASE)"
    exit 1
}

# Verdict
proc grouped {count} {
    regsub -all {\d(?=(\d{3})+$)} $count {&,}
}

set share [expr {100.0 * $slvt / $cells}]
puts [format "slvt_share %s: %.1f%% (%s of %s cells, no fill, decap or tap), limit %g%%" \
    [$block getName] $share [grouped $slvt] [grouped $cells] $limit_pct]
if {$share > $limit_pct} {
    puts "slvt_share [$block getName]: FAIL, over the limit"
    exit 1
}
