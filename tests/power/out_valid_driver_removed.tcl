# ==============================================================================
# out_valid_driver_removed.tcl : database without the cell driving out_valid
# ==============================================================================

set block [ord::get_db_block]
set driver ""
foreach iterm [[[$block findBTerm out_valid] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
}
if {$driver eq ""} { error "out_valid has no driving cell" }

puts "case: [$driver getName] ([[$driver getMaster] getName]) removed"
odb::dbInst_destroy $driver
