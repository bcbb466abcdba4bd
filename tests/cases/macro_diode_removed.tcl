# ==============================================================================
#  macro_diode_removed.tcl  a copy of the final database with one diode at an
#                           SRAM pin removed
# ==============================================================================
#
#   GOOD_ODB=... BAD_ODB=... openroad -no_init -no_splash -exit tests/cases/macro_diode_removed.tcl
#
# Removes the first diode whose property names an SRAM input and prints the
# pin, which scripts/check_macro_diodes.tcl must then name.
read_db $::env(GOOD_ODB)
foreach inst [[ord::get_db_block] getInsts] {
    set property [odb::dbStringProperty_find $inst macro_diode_pin]
    if {$property eq "NULL" || ![string match *u_sram/* [$property getValue]]} continue
    puts "macro_diode_removed: [$inst getName] of [$property getValue]"
    odb::dbInst_destroy $inst
    write_db $::env(BAD_ODB)
    exit 0
}
puts stderr "macro_diode_removed: no diode at an SRAM pin in $::env(GOOD_ODB)"
exit 1
