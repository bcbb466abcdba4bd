# ==============================================================================
# floorplan.tcl : L-shaped outline, scan cells, pins, macros and grid
# ==============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_libraries
read_verilog $results_dir/1_synth.v
link_design $design
set_dont_use $dont_use
read_constraints
set_parasitics

# ------------------------------------------------------------------------------
# Scan cells
# ------------------------------------------------------------------------------

# Scan cells go in before the grid, since scan_replace fails on a block that
# already has one, and before sizing, since they are part of the 52%.
scan_replace
set block [ord::get_db_block]
set cell_area 0
set macro_area 0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master isSequential] && ![string match sg13g2_sdf* [$master getName]] \
        && [$master getName] ni [list $clock_gate_cell $lockup_cell]} {
        error "[$inst getName] ([$master getName]) has no scan equivalent"
    }
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set site_width   0.48
set row_height   3.78
set margin_x    10.08
set margin_y    11.34
set target      52.0

# The outline is fixed at the frozen netlist's figures: a core of 4,406 sites
# by 384 rows, and a notch of 1,779 sites by 176 rows at its north-east
# corner, with the margin kept from every edge of the L. The die's bounding
# box is 2135.04 x 1474.20 um (3,147,476 um2). The notch is 40% of the die
# width and 45% of its height, which the uplink serializer needs.
set core_sites   4406
set core_rows    384
set notch_sites  1779
set notch_rows   176

set core_width   [expr {$core_sites * $site_width}]
set core_height  [expr {$core_rows * $row_height}]
set die_width    [expr {$core_width + 2 * $margin_x}]
set die_height   [expr {$core_height + 2 * $margin_y}]
set notch_width  [expr {$notch_sites * $site_width}]
set notch_height [expr {$notch_rows * $row_height}]
set core_area    [expr {$core_width * $core_height - $notch_width * $notch_height}]

set core_left    $margin_x
set core_bottom  $margin_y
set core_right   [expr {$core_left + $core_width}]
set core_top     [expr {$core_bottom + $core_height}]
set notch_left   [expr {$core_right - $notch_width}]
set notch_bottom [expr {$core_top - $notch_height}]

set die_polygon [list 0 0  $die_width 0  $die_width [expr {$notch_bottom + $margin_y}] \
    [expr {$notch_left + $margin_x}] [expr {$notch_bottom + $margin_y}] \
    [expr {$notch_left + $margin_x}] $die_height  0 $die_height]
set core_polygon [list $core_left $core_bottom  $core_right $core_bottom \
    $core_right $notch_bottom  $notch_left $notch_bottom  $notch_left $core_top \
    $core_left $core_top]

initialize_floorplan -site $site -die_area $die_polygon -core_area $core_polygon

# ------------------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------------------

# The cells sit on a 0.48 x 0.42 um grid, so every signal layer takes those
# pitches, whatever the LEF's preferred direction says.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28

# ------------------------------------------------------------------------------
# Notch
# ------------------------------------------------------------------------------

# The uplink serializer owns the notch. Obstructions on every layer keep the
# router and the grid out of it, and a placement blockage keeps global
# placement out, which spreads over the core's bounding box.
create_blockage -region [list $notch_left $notch_bottom $core_right $core_top]
set notch_box [list [ord::microns_to_dbu [expr {$notch_left + $margin_x}]] \
    [ord::microns_to_dbu [expr {$notch_bottom + $margin_y}]] \
    [ord::microns_to_dbu $die_width] [ord::microns_to_dbu $die_height]]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    odb::dbObstruction_create $block $layer {*}$notch_box
}

# ------------------------------------------------------------------------------
# Macros, pins, grid
# ------------------------------------------------------------------------------

source $flow_dir/macro_place.tcl
source $flow_dir/io_place.tcl
source $flow_dir/pdn.tcl

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

set handle [open $reports_dir/2_floorplan.txt w]
puts $handle [format "%-28s %12.2f x %.2f um" "die bounding box" $die_width $die_height]
puts $handle [format "%-28s %12.2f x %.2f um" "core bounding box" $core_width $core_height]
puts $handle [format "%-28s %12.2f x %.2f um" "notch" $notch_width $notch_height]
puts $handle [format "%-28s %12.0f um2" "core area (L)" $core_area]
puts $handle [format "%-28s %12d" "standard cells" $cell_count]
puts $handle [format "%-28s %12.0f um2" "standard cell area" $cell_area]
puts $handle [format "%-28s %12.0f um2" "macro area" $macro_area]
puts $handle [format "%-28s %12.1f %% (target %.1f %%)" "utilization" $utilization $target]
close $handle
puts [exec cat $reports_dir/2_floorplan.txt]

write_db $results_dir/2_floorplan.odb
