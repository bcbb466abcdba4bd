# ==============================================================================
#  clock_tree_late_branch.tcl   clock tree with one gated branch made late
# ==============================================================================

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_2]

# The clock input of the first clock gate gets a chain of twelve buffers,
# about 1.5 ns at the slow corner, which breaks the skew budget.
set gate ""
foreach instance [$block getInsts] {
    if {[string match sg13g2_slgcp_* [[$instance getMaster] getName]]} {
        set gate $instance
        break
    }
}
if {$gate eq ""} {
    error "no clock gate in $::env(GOOD_ODB)"
}
set pin [$gate findITerm CLK]
set feed [$pin getNet]
$pin disconnect
lassign [$gate getLocation] x y
for {set index 0} {$index < 12} {incr index} {
    set buffer [odb::dbInst_create $block $master late_branch_$index]
    set net [odb::dbNet_create $block late_branch_net_$index]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set feed $net
}
$pin connect $feed
puts "[$gate getName] delayed by 12 x sg13g2_buf_2"

write_db $::env(BAD_ODB)
