# ==============================================================================
# place.tcl : global placement, scan stitching, repair, legalization
# ==============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/mirror.tcl
source $flow_dir/macro_diodes.tcl
load_stage $results_dir/2_floorplan.odb

set_routing_layers -signal [join $signal_layers -]

# ------------------------------------------------------------------------------
# East strip
# ------------------------------------------------------------------------------

# The strip between the SRAM block and the east edge of the lower leg holds
# the output registers and receives the read data from the pair channels.
# The tree, hold and repair buffers added after placement took it from 54.5%
# to 61.4% in the first passes, over the floorplan's bound of 60%. A partial
# blockage holds global placement there to 50% (the option takes percent),
# and leaves room for them.
set east_strip_density 50
set block_right  0
set block_bottom 1e9
set block_top    0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set block_right  [expr {max($block_right, [ord::dbu_to_microns [$box xMax]])}]
    set block_bottom [expr {min($block_bottom, [ord::dbu_to_microns [$box yMin]])}]
    set block_top    [expr {max($block_top, [ord::dbu_to_microns [$box yMax]])}]
}
set core_box [[ord::get_db_block] getCoreArea]
set core_right [ord::dbu_to_microns [$core_box xMax]]
set halo 20.0
create_blockage -region [list [expr {$block_right + $halo}] [expr {$block_bottom - $halo}] \
    $core_right [expr {$block_top + $halo}]] -max_density $east_strip_density

# ------------------------------------------------------------------------------
# South strip
# ------------------------------------------------------------------------------

# The strip under the SRAM block, along the whole south edge, holds the link
# aligners and their deskew registers. Placed at 53.3%, it gained 6.8 points
# from the tree, repair, hold buffers and diodes, and ended at 60.11% routed
# in build D10, over the floorplan's bound of 60%. A partial blockage of 90
# caps global placement there at 0.9 of the placer's density, 54% in place
# of 60%, which takes the fullest bins down and leaves room for the cells
# added after placement.
set south_strip_density 90
set core_left   [ord::dbu_to_microns [$core_box xMin]]
set core_bottom [ord::dbu_to_microns [$core_box yMin]]
create_blockage -region [list $core_left $core_bottom $core_right [expr {$block_bottom - $halo}]] \
    -max_density $south_strip_density

# ------------------------------------------------------------------------------
# Diodes at the SRAM inputs
# ------------------------------------------------------------------------------

# Each SRAM input gets its antenna diode (flow/macro_diodes.tcl) here, before
# any standard cell is placed, so that global placement spreads the logic of
# the pin channels around the diodes. Added at global route instead, the
# diodes took a quarter of those channels' rows after the placer had filled
# them to 60%, and the repair stage's legalisation then moved resized and new
# cells up to 187 um, across an SRAM into the next channel. The diodes stay
# off their nets until global route.
lassign [reserve_macro_diodes] reserved worst
puts "macro diodes: $reserved reserved beside the SRAM inputs, up to $worst um from their places"

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# One site of padding on each side of every cell leaves pin access room.
# Global routing of this placement leaves Metal2 and Metal3 under half full,
# so the placer's own congestion mode, which inflates cells, is left off.
global_placement -density 0.60 -pad_left 1 -pad_right 1 -timing_driven

# The detailed placer takes a partial blockage for a full one, and fails to
# legalize the strip's cells (DPL-0036), so it goes once the cells are spread.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

source $flow_dir/scan.tcl

# ------------------------------------------------------------------------------
# Ties
# ------------------------------------------------------------------------------

# Synthesis leaves one tie cell for each value. Its loads, mostly the reset
# pins of resetless flops and the SRAMs' BIST pins, are split into groups of
# eight along columns of 40 um, each group with its own tie cell at its centre.
# repair_tie_fanout would give every load a tie cell of its own.
proc split_ties {cell pin} {
    set block [ord::get_db_block]
    set column [ord::microns_to_dbu 40.0]
    set master [[ord::get_db] findMaster $cell]
    set count 0
    foreach tie [$block getInsts] {
        if {[[$tie getMaster] getName] ne $cell} continue
        set net [[$tie findITerm $pin] getNet]
        if {$net eq "NULL"} continue

        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $tie} continue
            lassign [$iterm getAvgXY] valid x y
            set index [expr {$x / $column}]
            lappend loads [list $iterm $index [expr {$index % 2 ? -$y : $y}] $x $y]
        }
        set loads [lsort -integer -index 1 [lsort -integer -index 2 $loads]]
        set ports [$net getBTerms]

        for {set first 0} {$first < [llength $loads]} {incr first 8} {
            set group [lrange $loads $first [expr {$first + 7}]]
            set name ${cell}_split_$count
            set new_tie [odb::dbInst_create $block $master $name]
            set new_net [odb::dbNet_create $block ${name}_net]
            [$new_tie findITerm $pin] connect $new_net
            set sum_x 0
            set sum_y 0
            foreach load $group {
                [lindex $load 0] disconnect
                [lindex $load 0] connect $new_net
                set sum_x [expr {$sum_x + [lindex $load 3]}]
                set sum_y [expr {$sum_y + [lindex $load 4]}]
            }
            foreach port $ports {
                $port disconnect
                $port connect $new_net
            }
            set ports {}
            $new_tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $new_tie setPlacementStatus PLACED
            incr count
        }
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
    puts "split_ties: $count $cell cells"
}

split_ties {*}$tie_low
split_ties {*}$tie_high

# ------------------------------------------------------------------------------
# Electrical and timing repair
# ------------------------------------------------------------------------------

# Every switching port gets a buffer of its own, then the kit's fanout limit
# of eight is met on every net, and setup is repaired at the slow corner. The
# 10% slew margin keeps the SRAM inputs, whose limit is 0.6 ns, clear of it.
buffer_ports
estimate_parasitics -placement

# The functional SDC holds scan_en at 0, and repair_design leaves a constant
# net unbuffered. Shift mode needs the same tree for all flip-flops, so the
# case analysis is lifted while the nets are repaired.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]

repair_timing -setup -repair_tns 100

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

detailed_placement
# The placer's optimize_mirroring tries cells in an order that follows memory
# addresses (flow/mirror.tcl); mirror_cells applies its rule in a fixed order.
mirror_cells
check_placement -verbose

# ------------------------------------------------------------------------------
# Supplies of the new cells
# ------------------------------------------------------------------------------

global_connect
check_supplies

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
source $flow_dir/report.tcl
report_stage 3_place

write_db $results_dir/3_place.odb
write_def $work_dir/3_place.def
