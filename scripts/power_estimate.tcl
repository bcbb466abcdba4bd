# ==============================================================================
# power_estimate.tcl : typical-corner power from workload activity
# ==============================================================================

proc fail {message} {
    puts "power: FAIL $message"
    exit 1
}

set out   $::env(POWER_OUT)
set stage $::env(POWER_STAGE)
set_thread_count $::env(POWER_THREADS)

# The flow's setup gives the constraint reader and the fitted wire figures.
# Its result folders are sent to the output folder and its cell list is not
# needed here.
set ::env(RESULTS_DIR)   $out/flow
set ::env(WORK_DIR)      $out/flow
set ::env(DONT_USE_FILE) /dev/null
source flow/setup.tcl

# ------------------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------------------

read_liberty $::env(POWER_CELL_LIB)
read_liberty $::env(POWER_SRAM_LIB)
read_db $::env(POWER_DB)

set ::clock_tree_built [expr {![regexp {^[123]_} $stage]}]
if {[catch {read_constraints} message]} { fail $message }
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Without a SPEF file the wires are estimated from placement. The global
# route guides read back from a database leave pins without a route
# (EST-0026), so they are not used.
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    set parasitics "read from [file tail $::env(POWER_SPEF)]"
} else {
    set_parasitics
    foreach {layer resistance capacitance} $fitted_rc {
        set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
    set_wire_rc -signal -layers {Metal3 Metal2}
    set_wire_rc -clock -layers {Metal5 Metal4}
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------

read_saif -scope power_estimate_trace/bench/dut $::env(POWER_SAIF)

utl::teeStringBegin
report_activity_annotation
set log [utl::teeStringEnd]
set origins [dict create]
foreach {all origin count} [regexp -all -inline -line {^(\w+)\s+(\d+)$} $log] {
    dict set origins $origin $count
}
if {![dict exists $origins saif]} { fail "no pin took its activity from the trace" }
set pins 0
dict for {origin count} $origins { incr pins $count }
set annotated [dict get $origins saif]
set share [expr {100.0 * $annotated / $pins}]
puts [format "power: %d of %d pins annotated (%.1f%%)" $annotated $pins $share]
if {$share < 95.0} { fail "under 95% of the pins annotated" }

# ------------------------------------------------------------------------------
# Design power
# ------------------------------------------------------------------------------

report_power > $out/report_power.txt
set channel [open $out/report_power.txt]
set text [read $channel]
close $channel
foreach row {Sequential Combinational Clock Macro Total} {
    if {![regexp -line "^$row\\s+\\S+\\s+\\S+\\s+\\S+\\s+\\S+" $text]} {
        fail "no $row row in $out/report_power.txt"
    }
}
set scene [sta::cmd_scene]
set design [sta::design_power $scene]
set groups {total sequential combinational clock macro}
foreach group $groups {
    set figures [lrange $design 0 3]
    set design [lrange $design 4 end]
    dict set by_group $group $figures
}
set total [lindex [dict get $by_group total] 3]
if {!($total > 0)} { fail "no design power" }

# ------------------------------------------------------------------------------
# Instances
# ------------------------------------------------------------------------------

# Groups follow the power report: a macro, then a driver of a clock net,
# then a register, then the rest.
set registers [dict create]
foreach inst [all_registers -cells] { dict set registers [get_full_name $inst] 1 }

# Clock stages by instance name, first match wins
set patterns {
    clock_gate        {}
    clock_leaf        {^clock_leaf_\d+$}
    clock_branch      {^clock_branch_\d+$}
    clock_region      {^clock_region_\d+$}
    clock_tap         {^clock_tap_\d+$}
    clock_stand_in    {^clock_stand_in_\d+$}
    clock_delay       {^clock_delay_\d+$}
    core_clk_junction {^core_clk_junction_\d+$}
    core_clk_edge     {^core_clk_edge_}
    core_clk_feed     {^core_clk_feed_}
    core_clk_root     {^core_clk_root$}
    reg_clk           {^reg_clk_}
    sram_clock        {sram_clock_(tap|drive)$}
    other             {}
}
set stages [dict create]
dict for {name pattern} $patterns { dict set stages $name {0 0 0 0 0} }

set channel [open $out/instances.tsv w]
puts $channel "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set sums [dict create]
foreach group [lrange $groups 1 end] { dict set sums $group {0 0 0 0} }
foreach inst [get_cells *] {
    set name [get_full_name $inst]
    set cell [get_property $inst ref_name]
    set figures [sta::instance_power $inst $scene]

    set group combinational
    set master [[sta::sta_to_db_inst $inst] getMaster]
    if {[$master isBlock]} {
        set group macro
    } elseif {[llength [lmap pin [get_pins -of_objects $inst -filter "direction == output"] \
                            {if {[sta::is_clock $pin]} {set pin} else continue}]]} {
        set group clock
    } elseif {[dict exists $registers $name]} {
        set group sequential
    }
    dict set sums $group [lmap sum [dict get $sums $group] value $figures {expr {$sum + $value}}]
    puts $channel [join [concat [list $name $cell $group] $figures] "\t"]

    if {$group ne "clock"} continue
    set stage_name other
    if {$cell eq $clock_gate_cell || [regexp {_clone_\d+$} $name]} {
        set stage_name clock_gate
    } else {
        dict for {candidate pattern} $patterns {
            if {$pattern ne "" && [regexp $pattern $name]} {
                set stage_name $candidate
                break
            }
        }
    }
    dict set stages $stage_name [lmap sum [dict get $stages $stage_name] value [concat 1 $figures] \
                                     {expr {$sum + $value}}]
}
close $channel

# The instance groups must add up to the tool's own groups.
foreach group [lrange $groups 1 end] {
    set tool [lindex [dict get $by_group $group] 3]
    set own  [lindex [dict get $sums $group] 3]
    if {abs($tool - $own) > 1e-3 * $total} {
        fail [format "%s: instances give %.3f mW, the report %.3f mW" $group [expr {$own * 1e3}] [expr {$tool * 1e3}]]
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

proc milliwatts {figures} {
    join [lmap value $figures {format %10.3f [expr {$value * 1e3}]}] ""
}

set channel [open $out/power.txt w]
puts $channel "Power of $stage at the typical corner (1.20 V, 25 C), workload activity"
puts $channel "Parasitics $parasitics"
puts $channel [format "Annotated pins %d of %d (%.1f%%)" $annotated $pins $share]
puts $channel ""
puts $channel [format "%-18s %9s %9s %9s %9s" group internal switching leakage total]
foreach group [concat [lrange $groups 1 end] total] {
    puts $channel [format "%-18s%s" $group [milliwatts [dict get $by_group $group]]]
}
puts $channel ""
puts $channel [format "%-18s %9s %9s %9s %9s %9s" "clock stage" instances internal switching leakage total]
dict for {stage_name figures} $stages {
    puts $channel [format "%-18s %9d%s" $stage_name [lindex $figures 0] [milliwatts [lrange $figures 1 end]]]
}
puts $channel "(mW)"
close $channel
puts "power: report in $out/power.txt"
