# ==============================================================================
#  check_macro_diodes.tcl   every SRAM input and every gate an SRAM drives has
#                           an antenna diode beside it
# ==============================================================================
#
#   ODB=build/rda_ctb/6_final.odb openroad -no_init -no_splash -exit scripts/check_macro_diodes.tcl
#
# Reads the database and counts, with the flow's own reach (flow/macro_diodes.tcl),
# the pins that have no sg13g2_antennanp on their net within reach. Fails on any
# such pin, on a database without SRAMs, and on one it cannot read.

set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir macro_diodes.tcl]

set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/rda_ctb/6_final.odb"}]
if {![file readable $odb]} {
    puts stderr "check_macro_diodes: FAIL: cannot read $odb"
    exit 1
}
read_db $odb

set targets [macro_diode_targets]
set counts [dict create macro 0 gate 0]
foreach target $targets {
    dict incr counts [lindex $target 0]
}
if {[dict get $counts macro] == 0} {
    puts stderr "check_macro_diodes: FAIL: no SRAM input found in $odb"
    exit 1
}

set diodes 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match macro_diode_* [$inst getName]]} { incr diodes }
}

set misses [macro_diode_misses]
puts "check_macro_diodes: $odb"
puts "check_macro_diodes: [dict get $counts macro] SRAM inputs, [dict get $counts gate] gates driven by SRAM outputs, $diodes macro diodes"
foreach miss [lrange $misses 0 19] {
    puts "check_macro_diodes: no diode within reach: $miss"
}
if {[llength $misses] > 0} {
    puts stderr "check_macro_diodes: FAIL: [llength $misses] pins without a diode within reach"
    exit 1
}
puts "check_macro_diodes: PASS"
