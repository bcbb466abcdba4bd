# ==============================================================================
# clock_trim.tcl : mean clock arrivals trimmed to the hand-off figures
# ==============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/report.tcl
source $flow_dir/clock_report.tcl
source $flow_dir/reroute.tcl
source $flow_dir/clock_mix.tcl
set ::clock_tree_built 1
load_stage $results_dir/5_2_eco.odb

set block   [ord::get_db_block]
set started [clock seconds]

set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

# The hand-off SDC adds the mean clock arrival at the slow corner to every
# port delay, in ps. These are the arrivals of the hand-off of release 1.0,
# which the top holds, so a rebuilt tree must land on them to the ps. The
# stage changes buffer masters alone, so that no cell moves and only the
# nets of the changed buffers are routed again. Moves of the root and stages
# at the clock pin, tried here first, made the router reroute trunk nets
# that they did not touch, and did not converge (design specification,
# section 2.6).
set arrival_targets {core_clk 3.053 reg_clk 2.965}
if {[info exists ::env(TRIM_TARGETS)]} {
    set arrival_targets $::env(TRIM_TARGETS)
}
set arrival_window  0.0004
set max_trials      4

# In the core_clk tree the branch buffers reach about 50 ps up: on build
# D10's database, sg13g2_buf_4 in place of sg13g2_buf_8 on the 437 branch
# nets of up to 60 fF moved the mean by +23.5 ps, on the other 124 by
# +24.2 ps, and sg13g2_buf_2 on the 294 nets of up to 45 fF by +7.3 ps more.
# A branch drives leaf buffers, not registers, so its slew does not reach a
# clock pin. A leaf from sg13g2_buf_4 to sg13g2_buf_2 moves it by about
# -0.0055 ps on a net of up to 20 fF, and the 1,310 such leaves of build D10
# by -7.3 ps in all; on heavier nets the change slows the tree. The 68
# registers of reg_clk sit on a handful of leaves, each worth some ps, behind
# a chain of 20 buffers whose masters move the mean by -6 to +48 ps each, so
# that tree takes the best mix of leaf and chain masters. On light nets
# sg13g2_buf_1 and sg13g2_buf_2 are faster than sg13g2_buf_4, and the
# upstream load counts as much as the cell, so the timer weighs each cell
# alone. A cell takes sg13g2_buf_1 on a net of up to 20 fF and sg13g2_buf_2
# on one of up to 45 fF, and never a master wider than its own at the start
# of the stage: a wider leaf that the legalizer had moved missed the timer's
# figure by 10 ps.
set branch_load_max 0.045e-12
set light_leaf_max  0.020e-12
set leaf_limits     {sg13g2_buf_1 0.020e-12 sg13g2_buf_2 0.045e-12 sg13g2_buf_4 1.0 sg13g2_buf_8 1.0}
set fine_reach      {-0.006 0.050}
set small_tree      40
set first_masters   [dict create]

set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_args [list \
    -output_drc $reports_dir/5_3_trim_drc.rpt \
    -drc_report_iter_step 10 \
    -verbose 1]

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

proc measure_arrivals {tag} {
    global work_dir arrival_targets
    set spef [extract_routed 5_3_trim_$tag]
    read_parasitics $spef
    set ::trim_spef $spef
    set means [dict create]
    foreach clock [dict keys $arrival_targets] {
        dict set means $clock [mean_clock_arrival $clock slow]
    }
    puts "clock trim $tag: $means"
    return $means
}

proc settled {means} {
    foreach {clock target} $::arrival_targets {
        if {abs([dict get $means $clock] - $target) > $::arrival_window} { return 0 }
    }
    return 1
}

proc output_load {name} {
    set net [clock_cell_output $name]
    [sta::find_net [$net getName]] capacitance [sta::find_scene slow] max
}

# Masters that a cell may take on its load, none wider than its master at
# the start of the stage, so that no neighbour moves and the timer's figure
# holds after routing
proc cell_choices {name} {
    global leaf_limits first_masters
    set db [ord::get_db]
    if {![dict exists $first_masters $name]} {
        dict set first_masters $name [clock_cell_master $name]
    }
    set width [[$db findMaster [dict get $first_masters $name]] getWidth]
    set load [output_load $name]
    set choices {}
    foreach {master limit} $leaf_limits {
        if {$load <= $limit && [[$db findMaster $master] getWidth] <= $width} { lappend choices $master }
    }
    return $choices
}

# Puts the first COUNT candidates of a list on their new masters and the
# rest on their old ones, from the COUNT applied now
proc apply_count {list_name applied_name count} {
    upvar 1 $list_name candidates $applied_name applied
    while {$applied < $count} {
        replace_cell [lindex $candidates $applied 0] [lindex $candidates $applied 2]
        incr applied
    }
    while {$applied > $count} {
        incr applied -1
        replace_cell [lindex $candidates $applied 0] [lindex $candidates $applied 1]
    }
}

# Large tree: branch buffers go to sg13g2_buf_4 in batches, or back to
# sg13g2_buf_8, until the timer puts the mean within a tenth of the window.
# To go down further, leaves go from sg13g2_buf_4 to sg13g2_buf_2.
proc batch_trim {clock target} {
    global branch_load_max light_leaf_max
    set start [mean_clock_arrival $clock slow]
    set need [expr {$target - $start}]
    set candidates {}
    if {$need > 0} {
        # Lightest branch nets first: sg13g2_buf_4 on every branch, then
        # sg13g2_buf_2 where its load allows
        set branches [lsort -real -index 1 [lmap name [clock_tree_cells $clock clock_branch_*] {
            list $name [output_load $name]}]]
        foreach pair $branches {
            lassign $pair name load
            if {[clock_cell_master $name] eq "sg13g2_buf_8"} {
                lappend candidates [list $name sg13g2_buf_8 sg13g2_buf_4]
            }
        }
        foreach pair $branches {
            lassign $pair name load
            if {$load <= $branch_load_max && [clock_cell_master $name] in {sg13g2_buf_8 sg13g2_buf_4}} {
                lappend candidates [list $name sg13g2_buf_4 sg13g2_buf_2]
            }
        }
    }
    if {$need < 0} {
        foreach name [clock_tree_cells $clock clock_leaf_*] {
            if {[clock_cell_master $name] eq "sg13g2_buf_4" && [output_load $name] <= $light_leaf_max
                && "sg13g2_buf_2" in [cell_choices $name]} {
                lappend candidates [list $name sg13g2_buf_4 sg13g2_buf_2]
            }
        }
    }
    # The mean moves one way as more candidates change, so the count that
    # meets the target is found by bisection, each step on the timer.
    set applied 0
    set sign [expr {$need > 0 ? 1 : -1}]
    set low 0
    set low_mean $start
    set high [llength $candidates]
    apply_count candidates applied $high
    set high_mean [mean_clock_arrival $clock slow]
    if {$sign * ($high_mean - $target) < 0} {
        return [lmap pick $candidates {list [lindex $pick 0] [lindex $pick 2]}]
    }
    while {$high - $low > 1} {
        set middle [expr {($low + $high) / 2}]
        apply_count candidates applied $middle
        set mean [mean_clock_arrival $clock slow]
        puts [format "clock trim: %s %d of %d candidates, timer mean %.4f ns" $clock $middle \
            [llength $candidates] $mean]
        if {$sign * ($mean - $target) < 0} {
            set low $middle
            set low_mean $mean
        } else {
            set high $middle
            set high_mean $mean
        }
    }
    set changed [expr {abs($low_mean - $target) <= abs($high_mean - $target) ? $low : $high}]
    apply_count candidates applied $changed
    return [lmap pick [lrange $candidates 0 [expr {$changed - 1}]] {list [lindex $pick 0] [lindex $pick 2]}]
}

# Buffers that carry every sink of a tree: the root buffer, the buffers in a
# line behind it, and the first that fans out
proc trunk_top {clock} {
    set names [list ${clock}_root]
    while {1} {
        set loads {}
        foreach iterm [[clock_cell_output [lindex $names end]] getITerms] {
            if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
        }
        if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]]} break
        lappend names [[lindex $loads 0] getName]
    }
    return $names
}

# Masters that put the mean on its target by the timer, as {name master}
# pairs of the buffers that changed, which are left changed. The buffers
# that carry every sink give the coarse steps: where the branch and leaf
# masters cannot reach the target, they take the mix that puts the mean
# at the middle of what those can reach, without changing the skew. The
# 68 registers of reg_clk take one mix of every choice.
proc trim_plan {clock target} {
    global small_tree arrival_window fine_reach
    set leaves [clock_tree_cells $clock clock_leaf_*]
    set names [concat [trunk_top $clock] [clock_tree_cells $clock ${clock}_delay_*] $leaves \
                      [clock_tree_cells $clock clock_branch_*]]
    set masters [dict create]
    foreach name $names { dict set masters $name [clock_cell_master $name] }
    if {[llength $leaves] <= $small_tree} {
        set choices [dict create]
        foreach name [concat [trunk_top $clock] [clock_tree_cells $clock ${clock}_delay_*] $leaves] {
            dict set choices $name [cell_choices $name]
        }
        mix_masters $clock $target $choices 0.00001
    } else {
        lassign $fine_reach down up
        set need [expr {$target - [mean_clock_arrival $clock slow]}]
        if {$need < $down || $need > $up} {
            set choices [dict create]
            foreach name [trunk_top $clock] { dict set choices $name [cell_choices $name] }
            mix_masters $clock [expr {$target - ($down + $up) / 2}] $choices 0.0001
        }
        batch_trim $clock $target
    }
    set plan {}
    dict for {name master} $masters {
        if {[clock_cell_master $name] ne $master} { lappend plan [list $name [clock_cell_master $name]] }
    }
    return $plan
}

# ------------------------------------------------------------------------------
# Trials
# ------------------------------------------------------------------------------

set samples [dict create]
set means [measure_arrivals trial0]
foreach clock [dict keys $arrival_targets] {
    dict set samples $clock [list [list 0 [dict get $means $clock] {} 0]]
}

set trial 0
while {$trial < $max_trials && ![settled $means]} {
    incr trial

    # Buffers change master in place, each no wider than it was, so no cell
    # moves and the routes of every other net stay as they are. Only the
    # nets of the changed buffers lose their wires, and the detailed router
    # routes them again on their global routes from the database: no global
    # routing runs here, since an incremental session rerouted trunk nets
    # that the trim had not touched.
    remove_fillers
    set plans [dict create]
    set timers [dict create]
    foreach {clock target} $arrival_targets {
        if {abs([dict get $means $clock] - $target) <= $arrival_window} continue
        set plan [trim_plan $clock $target]
        dict set timers $clock [mean_clock_arrival $clock slow]
        puts [format "clock trim %d: %s %d buffers to re-master, timer mean %.4f ns" $trial $clock \
            [llength $plan] [dict get $timers $clock]]
        if {[llength $plan]} { dict set plans $clock $plan }
    }
    if {![dict size $plans]} {
        filler_placement $filler_cells
        break
    }

    set nets {}
    dict for {clock plan} $plans {
        foreach pick $plan {
            foreach iterm [[$block findInst [lindex $pick 0]] getITerms] {
                if {[$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
            }
        }
    }
    check_placement -verbose
    puts "clock trim $trial: [destroy_wires [lsort -unique $nets]] nets lose their wires"

    filler_placement $filler_cells
    global_connect
    route_in_detail

    # A smaller driver has less output diffusion, so a rerouted branch net
    # can break the antenna rule; diodes then go in as after routing.
    for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
        remove_fillers
        repair_antennas sg13g2_antennanp -iterations 3
        filler_placement $filler_cells
        global_connect
        route_in_detail
    }

    set means [measure_arrivals trial$trial]
    foreach clock [dict keys $arrival_targets] {
        set timer [expr {[dict exists $timers $clock] ? [dict get $timers $clock] : ""}]
        set count [expr {[dict exists $plans $clock] ? [llength [dict get $plans $clock]] : 0}]
        dict lappend samples $clock [list $trial [dict get $means $clock] $timer $count]
    }
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_placement -verbose
check_antennas -report_file $reports_dir/5_3_trim_antennas.txt
if {![design_is_routed]} {
    error "the design has unrouted nets"
}
set markers 0
if {[file exists $reports_dir/5_3_trim_drc.rpt]} {
    set handle [open $reports_dir/5_3_trim_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
if {$markers > 0} {
    error "detailed routing left $markers markers, see $reports_dir/5_3_trim_drc.rpt"
}
global_connect
check_supplies

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_stage 5_3_trim
report_sram_advance 5_3_trim

set handle [open $reports_dir/5_3_trim.txt w]
puts $handle [format "%-10s %8s %6s %10s %10s %10s" clock target trial "timer (ns)" "mean (ns)" "buffers"]
foreach {clock target} $arrival_targets {
    foreach sample [dict get $samples $clock] {
        lassign $sample index mean timer count
        puts $handle [format "%-10s %8.3f %6d %10s %10.4f %10d" $clock $target $index \
            [expr {$timer eq "" ? "-" : [format %.4f $timer]}] $mean $count]
    }
}
puts $handle ""
puts $handle [format "%-28s %s" "arrivals met" [expr {[settled $means] ? "yes" : "no"}]]
puts $handle [format "%-28s %d" "router markers" $markers]
puts $handle [format "%-28s %.1f" "run time (min)" [expr {([clock seconds] - $started) / 60.0}]]
close $handle
puts [exec cat $reports_dir/5_3_trim.txt]

write_db $results_dir/5_3_trim.odb
