# ==============================================================================
# cts.tcl : clock trees, SRAM clock advance, timing repair
# ==============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/report.tcl
source $flow_dir/clock_report.tcl
source $flow_dir/clock_balance.tcl
load_stage $results_dir/3_place.odb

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
# Clock gates
# ------------------------------------------------------------------------------

# The placer puts a clock gate beside its enable logic, which can be far from
# its registers. The packer's word gate stood 600 um from the SRAM write
# registers that it clocks, and that branch came 0.8 ns late. Each gate moves
# to the centre of its registers, so that its branch starts among them. The
# enable, which has most of a cycle, takes the long wire instead.
set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] valid x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {$count == 0} continue
    lassign [$inst getLocation] x y
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    if {abs($centre_x - $x) + abs($centre_y - $y) < [ord::microns_to_dbu 50.0]} continue
    $inst setLocation $centre_x $centre_y
    incr moved
}
puts "clock gates: $moved moved to the centre of their registers"
detailed_placement

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# Leaf clusters of eight keep every clock net within the kit's fanout limit,
# and a repeater every 200 um keeps the trunks from long unbuffered wires.
# The dummy loads are left out because the tree builder finds no layout for
# its choice of inverter.
clock_tree_synthesis \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -root_buf sg13g2_buf_8 \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 100 \
    -distance_between_buffers 200 \
    -balance_levels \
    -repair_clock_nets \
    -dont_use_dummy_load
split_clock_nets

# Clock nets get wire parasitics only once their clocks are propagated.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Branch latency trim
# ------------------------------------------------------------------------------

# The tree builder balances the gated branches against the free one only
# roughly. After extraction the branch means lay from 0.36 ns early to
# 0.67 ns late at the slow corner. Branches are trimmed toward the mean here
# and again at global route, whose wire estimate comes closer to extraction.
for {set round 0} {$round < 2} {incr round} {
    trim_branches
    estimate_parasitics -placement
}

for {set round 0} {$round < 2} {incr round} {
    rehang_late_leaves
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

# ------------------------------------------------------------------------------
# SRAM clock taps
# ------------------------------------------------------------------------------

# Each SRAM gets a buffer of its own in front of its pin, fed from the tap
# whose arrival plus the measured branch delay comes nearest the target.
for {set round 0} {$round < 3} {incr round} {
    tap_srams
    estimate_parasitics -placement
    if {[sram_advance_error] < 0.1} break
}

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
optimize_mirroring
check_placement -verbose

global_connect
check_supplies

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_stage 4_cts
report_sram_advance 4_cts
report_clock_buffers 4_cts
report_cts -out_file $reports_dir/4_cts_tree.txt

check_register_gates $gates_before
write_db $results_dir/4_cts.odb
