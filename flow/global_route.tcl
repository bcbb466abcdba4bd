# ==============================================================================
# global_route.tcl : global routing, repair, antenna diodes
# ==============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/report.tcl
source $flow_dir/trunk_layers.tcl
source $flow_dir/clock_report.tcl
source $flow_dir/clock_balance.tcl
source $flow_dir/macro_diodes.tcl
set ::clock_tree_built 1
load_stage $results_dir/4_cts.odb
set_fitted_parasitics
set gates_before [register_gates]

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

set held_clock_nets [hold_trunk_layers]

# Metal2 carries most pin access and is reserved most heavily, which also
# shortens detailed routing. With 0.5 on Metal3 and 0.15 on Metal5 the east
# mouths of the pair channels kept 16 overflow and the router did not
# converge, so those two layers keep less in reserve.
set layer_adjustments {
    Metal2 0.65
    Metal3 0.40
    Metal4 0.15
    Metal5 0.10
}
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------------------
# Diodes at the SRAMs
# ------------------------------------------------------------------------------

# The diodes of the SRAM inputs, reserved at placement, join their pins'
# nets. Those of the gates that an SRAM drives (see flow/macro_diodes.tcl),
# and any SRAM input still without one, are placed before the first route
# and repair, so that they take their sites beside the pins before repair
# fills the rows.
puts "macro diodes: [attach_macro_diodes] reserved at placement joined and removed"
set new_diodes [place_macro_diodes]
lassign [legalise_macro_diodes $new_diodes 0] kept moved
puts "macro diodes: [llength $kept] of [llength $new_diodes] placed before routing,\
    moved up to $moved um in legalisation"
global_connect

# The timer counts a diode as a load, and repair_design would buffer nets for
# the fanout of their diodes, which sign-off does not count. The diodes stay
# off their nets until repair_design is done, and then join the nets that
# their pins are on (flow/macro_diodes.tcl), so that timing repair and the
# repair stage see their load.
puts "macro diodes: [detach_macro_diodes] taken off their nets until repair_design is done"

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

# Routes and returns the total overflow from the router's congestion table.
proc route_globally {args} {
    utl::teeStringBegin
    global_route -verbose {*}$args
    set log [utl::teeStringEnd]
    if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> overflow]} {
        error "no overflow total in the global router's report"
    }
    return $overflow
}

set overflow [route_globally -congestion_iterations 50 \
    -congestion_report_file $reports_dir/5_1_grt_congestion.rpt]
puts "global route overflow: $overflow"
if {$overflow > 0} {
    error "global routing left $overflow overflow, see $reports_dir/5_1_grt_congestion.rpt"
}

estimate_parasitics -global_routing
report_stage 5_1_grt_before_repair
report_sram_advance 5_1_grt_before_repair
report_tree_figures 5_1_grt_before_repair

# The clock tree is not edited from here on. Taps balanced again on this
# estimate took the skew from 0.53 to 0.68 ns, because the delay stages added
# here come out longer than the estimate that chose them.
detailed_placement

# ------------------------------------------------------------------------------
# Repair with routed parasitics
# ------------------------------------------------------------------------------

# As after the tree, scan_en is left free during repair so that shift paths
# keep their hold fixes.
unset_case_analysis [get_ports scan_en]

# Long read-data nets on weak drivers reached 2.7 ns of slew after
# extraction, just under the library's limit, and cost 1 ns of setup. The
# flow holds every net to 1.5 ns here, tighter than the library.
set_max_transition 1.5 [current_design]
repair_design -slew_margin 10
global_route -start_incremental
puts "macro diodes: [attach_macro_diodes] joined and removed after repair_design"
detailed_placement
set overflow [route_globally -end_incremental]

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -setup_margin 0.1
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 15
global_route -start_incremental
detailed_placement
set overflow [route_globally -end_incremental]

set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# Each diode joins the net that its pin is on after the repairs, which may be
# a new one. The diodes stand FIRM from their first legalisation on, so that
# the repairs' legalisation leaves them beside their pins. A diode out of
# reach of its pin, whose gate a repair moved, goes; a gate that repair put
# behind an SRAM output, and a pin without a diode, gets one, which may move
# standard cells aside and is removed again if it finds no site within reach.
proc add_macro_diodes {tag} {
    global overflow
    global_route -start_incremental
    puts "macro diodes: [attach_macro_diodes] joined and removed $tag"
    puts "macro diodes: [prune_macro_diodes] out of reach removed $tag"
    set new_diodes [place_macro_diodes]
    lassign [legalise_macro_diodes $new_diodes 0] kept moved
    puts "macro diodes: [llength $kept] of [llength $new_diodes] placed $tag,\
        moved up to $moved um in legalisation"
    set overflow [route_globally -end_incremental]
}
add_macro_diodes "after repair"

# Diodes go in at global route with a margin on the ratio, because each
# repair after detailed routing costs another routing pass.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
add_macro_diodes "after antenna repair"
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_stage 5_1_grt
report_sram_advance 5_1_grt
report_tree_figures 5_1_grt
report_clock_buffers 5_1_grt
set handle [open $reports_dir/5_1_grt_overflow.txt w]
puts $handle "overflow $overflow"
close $handle

# A pin left without a diode within reach is reported here and fails the
# project's check of the final database (scripts/check_macro_diodes.tcl).
set misses [macro_diode_misses]
puts "macro diodes: [llength $misses] pins without a diode within reach"
foreach miss $misses {
    puts "macro diodes: no diode within reach: $miss"
}

check_register_gates $gates_before
release_trunk_layers $held_clock_nets
write_db $results_dir/5_1_grt.odb
