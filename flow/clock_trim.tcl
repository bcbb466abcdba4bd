# ==============================================================================
# clock_trim.tcl : mean clock arrivals trimmed to the hand-off figures
# ==============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/report.tcl
source $flow_dir/clock_report.tcl
source $flow_dir/reroute.tcl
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
# which the top holds, so a rebuilt tree must land on them to the ps.
set arrival_targets {core_clk 3.053 reg_clk 2.965}
if {[info exists ::env(TRIM_TARGETS)]} {
    set arrival_targets $::env(TRIM_TARGETS)
}
set arrival_window  0.0004

# The root buffer of a tree moves away from the clock pin toward its loads,
# which hands wire from its own output to the weaker driver in front of it.
# The first step takes the slope measured on release 1.1's database, 0.25 ps
# a micron behind the core_clk port and 0.57 behind the reg_clk chain, and
# later steps the slope of the last two trials. Where the move cannot reach
# the target, a stage goes in at the clock pin first, the weaker the
# further the target.
set first_slopes  {core_clk 0.00025 reg_clk 0.00057}
set max_trials    8
set reach_share   0.8
set max_reach     400.0
set stage_masters {sg13g2_buf_8 sg13g2_buf_2 sg13g2_buf_4}
set stage_share   0.6
set max_stages    3

# Moves and stages aim short of the target by a margin that the branch
# buffers then make up, since they slow the larger tree far more than the
# leaves can speed it up.
set coarse_margin 0.008

# The last ps comes from the masters of tree buffers, which the timer tries
# on the extracted wires before anything is routed. In the core_clk tree a
# branch buffer changed from sg13g2_buf_8 to sg13g2_buf_4 moves the mean by
# about 0.065 ps, on branch nets of up to 60 fF at the slow corner, where
# the slew stays under 80 ps at the typical corner. The 68 registers of
# reg_clk sit on a handful of leaves, each worth some ps, so that tree takes
# the best mix of leaf masters. On light leaves sg13g2_buf_1 and
# sg13g2_buf_2 are faster than sg13g2_buf_4, and the upstream load counts
# as much as the leaf, so the timer weighs each leaf alone. A leaf takes
# sg13g2_buf_1 on a net of up to 20 fF and sg13g2_buf_2 on one of up to
# 45 fF.
set branch_load_max 0.060e-12
set leaf_limits     {sg13g2_buf_1 0.020e-12 sg13g2_buf_2 0.045e-12 sg13g2_buf_4 1.0 sg13g2_buf_8 1.0}
set leaf_batch      16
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
    rename_nets_apart
    write_db $work_dir/5_3_trim_$tag.odb
    set spef $work_dir/5_3_trim_$tag.spef
    extract_copy $work_dir/5_3_trim_$tag.odb $spef
    read_parasitics $spef
    set ::trim_spef $spef
    set means [dict create]
    foreach clock [dict keys $arrival_targets] {
        dict set means $clock [mean_clock_arrival $clock slow]
    }
    puts "clock trim $tag: $means"
    return $means
}

# The root buffer of each tree, behind the port or behind the reg_clk delay
# chain
proc root_buffer {clock} {
    set inst [[ord::get_db_block] findInst ${clock}_root]
    if {$inst eq "NULL"} {
        error "clock trim: $clock has no root buffer ${clock}_root"
    }
    return $inst
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    error "clock trim: [$inst getName] drives no net"
}

# ------------------------------------------------------------------------------
# Paths of the root buffers
# ------------------------------------------------------------------------------

# Each root buffer moves on the line from where the clock stage put it to the
# centre of its loads, by a distance in um.
set paths [dict create]
foreach clock [dict keys $arrival_targets] {
    set inst [root_buffer $clock]
    lassign [$inst getLocation] x0 y0
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [[output_net $inst] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] valid x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    set dx [expr {double($sum_x) / $count - $x0}]
    set dy [expr {double($sum_y) / $count - $y0}]
    set span [expr {max(hypot($dx, $dy), 1.0)}]
    set reach [expr {min($max_reach, $reach_share * [ord::dbu_to_microns [expr {round($span)}]])}]
    dict set paths $clock [list $inst $x0 $y0 [expr {$dx / $span}] [expr {$dy / $span}] $reach]
    puts [format "clock trim: %s moves %s up to %.1f um toward its loads" $clock [$inst getName] $reach]
}

proc place_on_path {clock distance} {
    lassign [dict get $::paths $clock] inst x0 y0 ux uy reach
    set x [expr {round($x0 + $ux * [ord::microns_to_dbu $distance])}]
    set y [expr {round($y0 + $uy * [ord::microns_to_dbu $distance])}]
    $inst setLocation $x $y
}

# ------------------------------------------------------------------------------
# Trials
# ------------------------------------------------------------------------------

set samples [dict create]
set stages  [dict create]
set means [measure_arrivals trial0]
foreach clock [dict keys $arrival_targets] {
    dict set samples $clock [list [list 0.0 [dict get $means $clock]]]
    dict set stages $clock ""
}

# Stages between a clock pin and its root buffer, from the pin on
proc pin_stages {clock} {
    set block [ord::get_db_block]
    set found {}
    set net [[$block findBTerm $clock] getNet]
    while {1} {
        set next NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { set next [$iterm getInst] }
        }
        if {$next eq "NULL" || ![string match ${clock}_trim_stage* [$next getName]]} break
        lappend found $next
        set net [output_net $next]
    }
    return $found
}

# Masters of the stages that put the timer's mean highest without passing
# the aim, or lowest where every mix passes it. Returns that mean.
proc choose_stage_masters {clock aim} {
    global stage_masters
    set stages [pin_stages $clock]
    set mixes {{}}
    foreach stage $stages {
        set longer {}
        foreach mix $mixes {
            foreach master $stage_masters { lappend longer [concat $mix [list $master]] }
        }
        set mixes $longer
    }
    set best ""
    foreach mix $mixes {
        foreach stage $stages master $mix {
            if {[[$stage getMaster] getName] ne $master} { replace_cell [$stage getName] $master }
        }
        set mean [mean_clock_arrival $clock slow]
        if {$best eq "" || ($mean <= $aim && ([lindex $best 0] > $aim || $mean > [lindex $best 0])) ||
            ($mean > $aim && [lindex $best 0] > $aim && $mean < [lindex $best 0])} {
            set best [list $mean $mix]
        }
    }
    foreach stage $stages master [lindex $best 1] {
        if {[[$stage getMaster] getName] ne $master} { replace_cell [$stage getName] $master }
    }
    return [lindex $best 0]
}

# One more stage at the clock pin
proc add_stage {clock} {
    global stage_masters
    read_parasitics $::trim_spef
    set port [[ord::get_db_block] findBTerm $clock]
    lassign [$port getFirstPinLocation] valid x y
    insert_buffer -buffer_cell [lindex $stage_masters 0] -net [[$port getNet] getName] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name ${clock}_trim_stage -net_name ${clock}_trim_net
}

proc settled {means} {
    foreach {clock target} $::arrival_targets {
        if {abs([dict get $means $clock] - $target) > $::arrival_window} { return 0 }
    }
    return 1
}

# Buffers of a clock's tree named by a pattern, traced from its port, in
# name order
proc tree_cells {clock pattern} {
    set block [ord::get_db_block]
    set leaves {}
    set seen [dict create]
    set pending [list [[$block findBTerm $clock] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_(buf|slgcp)_} [[$inst getMaster] getName]]} continue
            if {[dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            if {[string match $pattern [$inst getName]]} { lappend leaves [$inst getName] }
            set output [output_net $inst]
            lappend pending $output
        }
    }
    return [lsort -dictionary $leaves]
}

proc output_load {name} {
    set net [output_net [[ord::get_db_block] findInst $name]]
    [sta::find_net [$net getName]] capacitance [sta::find_scene slow] max
}

proc leaf_master {name} {
    [[[ord::get_db_block] findInst $name] getMaster] getName
}

# Masters that a leaf may take on its load
# Masters that a leaf may take on its load. None is wider than the leaf's
# master from the clock stage, so that no neighbour moves and the timer's
# figure holds after routing. A wider leaf that the legalizer had moved
# missed its figure by 10 ps.
proc leaf_choices {name} {
    global leaf_limits first_masters
    set db [ord::get_db]
    if {![dict exists $first_masters $name]} {
        dict set first_masters $name [leaf_master $name]
    }
    set width [[$db findMaster [dict get $first_masters $name]] getWidth]
    set load [output_load $name]
    set choices {}
    foreach {master limit} $leaf_limits {
        if {$load <= $limit && [[$db findMaster $master] getWidth] <= $width} { lappend choices $master }
    }
    return $choices
}

# Large tree: branch buffers go to sg13g2_buf_4 in batches, or back to
# sg13g2_buf_8, until the timer puts the mean within a tenth of the window.
# To go down further, leaves go from sg13g2_buf_4 to sg13g2_buf_2, about
# 0.008 ps each.
proc batch_trim {clock target} {
    global leaf_batch arrival_window branch_load_max
    set start [mean_clock_arrival $clock slow]
    set need [expr {$target - $start}]
    set candidates {}
    foreach name [tree_cells $clock clock_branch_*] {
        set master [leaf_master $name]
        if {$need > 0 && $master eq "sg13g2_buf_8" && [output_load $name] <= $branch_load_max} {
            lappend candidates [list $name $master sg13g2_buf_4]
        } elseif {$need < 0 && $master eq "sg13g2_buf_4"} {
            lappend candidates [list $name $master sg13g2_buf_8]
        }
    }
    if {$need < 0} {
        foreach name [tree_cells $clock clock_leaf_*] {
            if {[leaf_master $name] eq "sg13g2_buf_4" && "sg13g2_buf_2" in [leaf_choices $name]} {
                lappend candidates [list $name sg13g2_buf_4 sg13g2_buf_2]
            }
        }
    }
    set changed 0
    set step 0.0
    set mean $start
    while {1} {
        set error [expr {$target - $mean}]
        if {abs($error) <= $arrival_window / 10} break
        set count [expr {$changed == 0 ? $leaf_batch : round($error / $step)}]
        if {$count == 0} break
        if {$count > 0} {
            set picked [lrange $candidates $changed [expr {$changed + $count - 1}]]
            if {![llength $picked]} break
            foreach pick $picked { replace_cell [lindex $pick 0] [lindex $pick 2] }
            incr changed [llength $picked]
        } else {
            set count [expr {min(-$count, $changed)}]
            foreach pick [lrange $candidates [expr {$changed - $count}] [expr {$changed - 1}]] {
                replace_cell [lindex $pick 0] [lindex $pick 1]
            }
            incr changed -$count
        }
        set mean [mean_clock_arrival $clock slow]
        if {$changed == 0} break
        set step [expr {($mean - $start) / $changed}]
        if {$step * $need <= 0} break
    }
    return [lmap pick [lrange $candidates 0 [expr {$changed - 1}]] {lindex $pick 0}]
}

# Small tree: the timer gives each leaf's shift of the mean for each of its
# masters, and the mix nearest the target, counted in steps of 10 fs, is
# taken. The shifts do not quite add up, so the search runs again on what
# the timer then reads.
proc mix_trim {clock target leaves} {
    global arrival_window
    set original [dict create]
    foreach name $leaves { dict set original $name [leaf_master $name] }
    for {set round 0} {$round < 4} {incr round} {
        set base [mean_clock_arrival $clock slow]
        set need [expr {round(($target - $base) * 1e5)}]
        if {abs($need) <= $arrival_window * 1e5 / 10} break
        set shifts [dict create]
        foreach name $leaves {
            set current [leaf_master $name]
            dict set shifts $name $current 0
            foreach master [leaf_choices $name] {
                if {$master eq $current} continue
                replace_cell $name $master
                dict set shifts $name $master [expr {round(([mean_clock_arrival $clock slow] - $base) * 1e5)}]
                replace_cell $name $current
            }
        }
        # Reachable sums, each with the fewest changes
        set reach [dict create 0 {}]
        foreach name $leaves {
            set next [dict create]
            dict for {sum picks} $reach {
                dict for {master shift} [dict get $shifts $name] {
                    set total [expr {$sum + $shift}]
                    set path $picks
                    if {$shift != 0 || $master ne [leaf_master $name]} { lappend path [list $name $master] }
                    if {![dict exists $next $total] || [llength [dict get $next $total]] > [llength $path]} {
                        dict set next $total $path
                    }
                }
            }
            set reach $next
        }
        set best ""
        dict for {sum picks} $reach {
            set miss [expr {abs($sum - $need)}]
            if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $picks] }
        }
        foreach pick [lindex $best 1] { replace_cell {*}$pick }
    }
    set changed {}
    dict for {name master} $original {
        if {[leaf_master $name] ne $master} { lappend changed $name }
    }
    return $changed
}

# Masters that put the mean on its target by the timer, as {name master}
# pairs, or nothing where they cannot reach it. Every buffer is left as it
# was, because the global router reroutes each net of a cell that changes
# master during an incremental session, even when it changes back.
proc fine_trim {clock target} {
    global small_tree arrival_window
    set start [mean_clock_arrival $clock slow]
    if {abs($target - $start) <= $arrival_window / 4} { return {} }
    set leaves [tree_cells $clock clock_leaf_*]
    set masters [dict create]
    foreach name [concat $leaves [tree_cells $clock clock_branch_*]] { dict set masters $name [leaf_master $name] }
    if {[llength $leaves] <= $small_tree} {
        set changed [mix_trim $clock $target $leaves]
    } else {
        set changed [batch_trim $clock $target]
    }
    set mean [mean_clock_arrival $clock slow]
    set plan {}
    foreach name $changed {
        lappend plan [list $name [leaf_master $name]]
        replace_cell $name [dict get $masters $name]
    }
    if {abs($target - $mean) > $arrival_window / 2} {
        puts [format "clock trim: %s buffers cannot reach %.4f ns from %.4f ns (%.4f ns)" $clock $target $start $mean]
        return {}
    }
    puts [format "clock trim: %s %d buffers to re-master, timer mean %.4f ns" $clock [llength $plan] $mean]
    return $plan
}

set trial 0
while {$trial < $max_trials && ![settled $means]} {
    incr trial

    remove_fillers

    # The timer's trials of masters come before the incremental session.
    set plans [dict create]
    foreach {clock target} $arrival_targets {
        lassign [lindex [dict get $samples $clock] end] distance mean
        if {abs($mean - $target) <= $arrival_window} continue
        dict set plans $clock [fine_trim $clock $target]
    }
    read_parasitics $::trim_spef

    global_route -start_incremental
    set moved {}
    set movers {}
    foreach {clock target} $arrival_targets {
        set history [dict get $samples $clock]
        lassign [lindex $history end] distance mean
        if {abs($mean - $target) <= $arrival_window} continue
        set plan [dict get $plans $clock]
        if {[llength $plan]} {
            foreach pick $plan {
                replace_cell {*}$pick
                lappend movers [$block findInst [lindex $pick 0]]
            }
            lappend moved $clock
            dict lappend samples $clock [list $distance {}]
            continue
        }
        set first_slope [dict get $first_slopes $clock]
        set slope $first_slope
        if {[llength $history] > 1} {
            lassign [lindex $history end-1] last_distance last_mean
            if {$distance != $last_distance} {
                set slope [expr {($mean - $last_mean) / ($distance - $last_distance)}]
            }
            if {$slope <= 0} { set slope $first_slope }
        }
        set reach [lindex [dict get $paths $clock] end]
        set aim [expr {$target - $coarse_margin}]

        # The root moves first, on the slope of its last two samples with
        # the same stages. Stages are chosen again only where the move
        # cannot absorb the need, and then the root stays put for a trial,
        # so that the next move has a sample of the new stages to start from.
        set next [expr {$distance + ($aim - $mean) / $slope}]
        set stage_cells {}
        if {$next < 0.0 || $next > $reach} {
            set masters_before [lmap stage [pin_stages $clock] {[$stage getMaster] getName}]
            set room [expr {$stage_share * $reach * $slope}]
            read_parasitics $::trim_spef
            set expected [choose_stage_masters $clock $aim]
            while {$aim - $expected > $room && [llength [pin_stages $clock]] < $max_stages} {
                add_stage $clock
                set expected [choose_stage_masters $clock $aim]
            }
            foreach stage [pin_stages $clock] master_before [concat $masters_before [lrepeat $max_stages ""]] {
                if {$stage eq ""} continue
                if {[[$stage getMaster] getName] ne $master_before} { lappend stage_cells $stage }
            }
        }
        if {[llength $stage_cells]} {
            dict set stages $clock [lmap stage [pin_stages $clock] {[$stage getMaster] getName}]
            puts "clock trim: $clock stages [dict get $stages $clock], timer mean [format %.4f $expected] ns"
            lappend movers {*}$stage_cells
            lappend moved $clock
            dict set samples $clock [list [list $distance {}]]
            continue
        }
        set next [expr {min($reach, max(0.0, $next))}]
        if {abs($next - $distance) < 0.5} {
            puts [format "clock trim: %s cannot move beyond %.1f um" $clock $distance]
            continue
        }
        place_on_path $clock $next
        lappend moved $clock
        lappend movers [lindex [dict get $paths $clock] 0]
        dict lappend samples $clock [list $next {}]
    }
    if {![llength $moved]} {
        global_route -end_incremental
        filler_placement $filler_cells
        break
    }

    # Legalization of the moved and new cells only
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || $inst in $movers} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set nets {}
    foreach inst $movers {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
        }
    }
    puts "clock trim $trial: [destroy_wires $nets] nets lose their wires"
    global_route -end_incremental -verbose

    filler_placement $filler_cells
    global_connect
    route_in_detail
    for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
        remove_fillers
        repair_antennas sg13g2_antennanp -iterations 3
        filler_placement $filler_cells
        global_connect
        route_in_detail
    }

    # A clock that stayed still can move with its neighbour's wires, so its
    # last sample takes the new figure too.
    set means [measure_arrivals trial$trial]
    foreach clock [dict keys $arrival_targets] {
        set history [dict get $samples $clock]
        lset history end 1 [dict get $means $clock]
        dict set samples $clock $history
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
puts $handle [format "%-10s %8s %12s %12s %10s" clock target "trial" "moved (um)" "mean (ns)"]
foreach {clock target} $arrival_targets {
    set index 0
    foreach sample [dict get $samples $clock] {
        lassign $sample distance mean
        puts $handle [format "%-10s %8.3f %12d %12.1f %10.4f" $clock $target $index $distance $mean]
        incr index
    }
}
puts $handle ""
dict for {clock master} $stages {
    puts $handle [format "%-28s %s" "$clock stage at the pin" [expr {$master eq "" ? "none" : $master}]]
}
puts $handle [format "%-28s %s" "arrivals met" [expr {[settled $means] ? "yes" : "no"}]]
puts $handle [format "%-28s %d" "router markers" $markers]
puts $handle [format "%-28s %.1f" "run time (min)" [expr {([clock seconds] - $started) / 60.0}]]
close $handle
puts [exec cat $reports_dir/5_3_trim.txt]

write_db $results_dir/5_3_trim.odb
