# ==============================================================================
#  fingerprint_faults.tcl   routed database with one cell moved, one wire gone
# ==============================================================================

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# One cell a site to the east
set cells {}
foreach instance [$block getInsts] {
    if {[$instance isCore] && ![$instance isFixed]} {
        lappend cells [list [$instance getName] $instance]
    }
}
set instance [lindex [lsort -index 0 $cells] 0 1]
lassign [$instance getLocation] x y
$instance setLocation [expr {$x + [[lindex [$block getRows] 0] getSpacing]}] $y
puts "moved [$instance getName] by one site"
write_db $::env(BAD_ODB).moved.odb

# One signal net without its wire
$instance setLocation $x $y
set nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        lappend nets [list [$net getName] $net]
    }
}
set net [lindex [lsort -index 0 $nets] 0 1]
odb::dbWire_destroy [$net getWire]
puts "removed the wire of [$net getName]"
write_db $::env(BAD_ODB).unwired.odb
