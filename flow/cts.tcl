# ==============================================================================
# cts.tcl : clock trees, SRAM clock advance, timing repair
# ==============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/report.tcl
source $flow_dir/clock_report.tcl
source $flow_dir/clock_balance.tcl
source $flow_dir/clock_tree.tcl
source $flow_dir/mirror.tcl
load_stage $results_dir/3_place.odb
set_fitted_parasitics

set block [ord::get_db_block]
set gates_before [register_gates]

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# The SRAM clock pins stay out of the tree builder, which would balance them
# with the registers. They go back on an earlier tap once the tree is built.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram} continue
    set iterm [$inst findITerm A_CLK]
    lappend sram_clocks [$inst getName]
    $iterm disconnect
}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# Both clocks are built by flow/clock_tree.tcl: leaves of eight registers,
# a clock gate or its stand-in with a branch buffer, region and tap buffers,
# and a junction tree with repeaters from the port to the taps.
set tree_keepout_boxes [tree_keepouts]
set trunk_nets {}
build_clock_tree core_clk
build_clock_tree reg_clk

# The trunk gets twice the width and spacing on Metal4 and Metal5, which
# halves its resistance there. The router still puts most of it on Metal2
# and Metal3, where the rule sets nothing.
create_ndr -name $trunk_rule -width {Metal4 0.4 Metal5 0.4} -spacing {Metal4 0.42 Metal5 0.42}
foreach net $trunk_nets {
    assign_ndr -ndr $trunk_rule -net [$net getName]
}
puts "clock trunk: [llength $trunk_nets] nets on $trunk_rule"
detailed_placement

# Clock nets get wire parasitics only once their clocks are propagated.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The gate clones load the enable and scan enable nets of their gates.
repair_design -slew_margin 10

# ------------------------------------------------------------------------------
# SRAM clock taps
# ------------------------------------------------------------------------------

# Each SRAM gets two buffers of its own in front of its pin, fed from the trunk net
# whose arrival plus the measured branch delay comes nearest the target.
for {set round 0} {$round < 3} {incr round} {
    tap_srams
    estimate_parasitics -placement
    if {[sram_advance_error] < 0.1} break
}

# ------------------------------------------------------------------------------
# Tap balance
# ------------------------------------------------------------------------------

# The SRAM taps load the trunk, so the taps are balanced after them. The
# balance raises the mean register arrival by about 0.15 ns, which adds to the
# SRAM clock advance. Choosing the SRAM taps again after it took the skew
# from 0.26 to 0.47 ns.
for {set round 0} {$round < 3} {incr round} {
    if {![balance_taps 0.09]} break
    detailed_placement
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# reg_clk latency
# ------------------------------------------------------------------------------

# reg_clk reaches the block aligned with core_clk, and paths between the two
# are timed over one core period. Its small tree is delayed at the root by a
# buffer chain until its mean latency matches that of core_clk at the slow
# corner.
set reg_root_net [[$block findBTerm reg_clk] getNet]
set chain_buffer sg13g2_buf_2
set core_mean    [mean_clock_arrival core_clk slow]
set reg_mean     [mean_clock_arrival reg_clk slow]
set stage_delay  0.0
set chain_count  0

# The chain stands in a row beside the root buffer, so that legalization
# moves it little and its wires stay short.
lassign [[[lindex [$reg_root_net getITerms] 0] getInst] getLocation] x y
set chain_x [ord::dbu_to_microns $x]
set chain_y [ord::dbu_to_microns $y]
while {$chain_count < 40 && $core_mean - $reg_mean > $stage_delay / 2} {
    insert_buffer -buffer_cell $chain_buffer -net [$reg_root_net getName] \
        -buffer_name reg_clk_delay_$chain_count -net_name reg_clk_delay_net_$chain_count \
        -location [list [expr {$chain_x - 2.4 * $chain_count}] $chain_y]
    set before $reg_mean
    set reg_mean [mean_clock_arrival reg_clk slow]
    set stage_delay [expr {$reg_mean - $before}]
    incr chain_count
}
puts [format "reg_clk delay chain: %d x %s, remaining gap %.3f ns" $chain_count $chain_buffer \
    [expr {$core_mean - $reg_mean}]]

detailed_placement

# ------------------------------------------------------------------------------
# Constraints after the tree
# ------------------------------------------------------------------------------

# The port delays follow the tree from here on: the SDC is read again and
# finds the register nearest the mean arrival as its reference.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_sram_advance 4_cts_before_repair

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Both corners are loaded, so setup is repaired at the slow one and hold at
# the fast one in one pass. scan_en is left free, as in placement, so that
# shift paths get their hold repaired too.
unset_case_analysis [get_ports scan_en]

repair_timing -setup -repair_tns 100 -setup_margin 0.2
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 20

set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

detailed_placement
# The placer's optimize_mirroring tries cells in an order that follows memory
# addresses (flow/mirror.tcl); mirror_cells applies its rule in a fixed order.
mirror_cells
check_placement -verbose

global_connect
check_supplies

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_stage 4_cts
report_sram_advance 4_cts
report_tree_figures 4_cts
report_clock_buffers 4_cts

check_register_gates $gates_before
write_db $results_dir/4_cts.odb
