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

# The trim runs twice. The coarse step, on the routed database ahead of the
# repair stage, changes the buffers that carry every sink of a tree (their
# long nets are routed again, and the timer's figure for them missed the
# extracted one by 10 to 18 ps on build D11) and the branch buffers, so that
# the repair stage sees the final tree and mends the hold that it moves. The
# fine step, on the repaired database, changes branch and leaf buffers only,
# whose short nets keep to the timer's figure.
if {![info exists ::env(TRIM_STEP)] || $::env(TRIM_STEP) ni {coarse fine}} {
    error "TRIM_STEP must be coarse or fine"
}
set step $::env(TRIM_STEP)
if {$step eq "coarse"} {
    set stage     5_2_coarse
    set stage_odb 5_route.odb
} else {
    set stage     5_3_trim
    set stage_odb 5_2_eco.odb
}
load_stage $results_dir/$stage_odb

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
set max_trials      [expr {$step eq "coarse" ? 4 : 5}]

# TRIM_TRIALS overrides the count of trials. With 0 the step measures the
# arrivals and writes its database unchanged, which builds the layout
# without the trim.
if {[info exists ::env(TRIM_TRIALS)] && [string is integer -strict $::env(TRIM_TRIALS)]} {
    set max_trials $::env(TRIM_TRIALS)
}

# The coarse step aims core_clk 4 ps short of its target and stops within
# 3 ps of that aim, so that the fine step has branch buffers left to move it
# either way after the repair stage. reg_clk is aimed at its target.
set aims [dict create]
if {$step eq "coarse"} {
    set arrival_window 0.003
    dict for {clock target} $arrival_targets {
        dict set aims $clock [expr {$clock eq "core_clk" ? $target - 0.004 : $target}]
    }
} else {
    set arrival_window 0.0004
    set aims [dict create {*}$arrival_targets]
}

# In the coarse step the trunk top first takes the mix that puts the mean
# this far below the aim, so that branch buffers bring it up to the aim and
# remain on hand in both directions for the next trial.
set trunk_below 0.015

# Fan-out levels of the trunk below its top that the coarse step's mix takes
set trunk_depth 3

# In the fine step, a branch buffer whose registers capture a path with
# less hold slack than this at the fast corner keeps its master, and so does
# a leaf whose registers launch one: a smaller branch makes its registers
# capture later, a smaller light leaf makes them launch earlier.
set hold_guard 0.045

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
# on one of up to 45 fF, never a master wider than the one that routing gave
# it, and a wider one than its present master only where the outline is
# free: a wider leaf that the legalizer had moved missed the timer's figure
# by 10 ps.
set branch_load_max 0.045e-12
set light_leaf_max  0.020e-12
set leaf_limits     {sg13g2_buf_1 0.020e-12 sg13g2_buf_2 0.045e-12 sg13g2_buf_4 1.0 sg13g2_buf_8 1.0}
set small_tree      40
set first_masters   [dict create]

set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_args [list \
    -output_drc $reports_dir/${stage}_drc.rpt \
    -drc_report_iter_step 10 \
    -verbose 1]

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

proc measure_arrivals {tag} {
    global work_dir arrival_targets stage
    set spef [extract_routed ${stage}_$tag]
    read_parasitics $spef
    set ::trim_spef $spef
    set means [dict create]
    foreach clock [dict keys $arrival_targets] {
        dict set means $clock [mean_clock_arrival $clock slow]
    }
    set ::hold_slacks [list [sta::worst_slack -min -scene slow] [sta::worst_slack -min -scene fast]]
    puts "clock trim $tag: $means, hold slow/fast $::hold_slacks"
    return $means
}

proc settled {means} {
    dict for {clock aim} $::aims {
        if {abs([dict get $means $clock] - $aim) > $::arrival_window} { return 0 }
    }
    return 1
}

# Clock cells between a register's clock pin and the port, from the
# registers of the pins of each path with less hold slack than a margin at
# the fast corner: {capture launch}, each a dict of cell names
proc hold_critical_cells {margin} {
    set capture [dict create]
    set launch  [dict create]
    set ends [find_timing_paths -path_delay min -scenes fast -slack_max $margin \
        -group_path_count 100000 -endpoint_path_count 1]
    foreach path_end $ends {
        foreach {side point} [list capture endpoint launch startpoint] {
            set pin [get_property $path_end $point]
            set iterm [find_iterm [get_full_name $pin]]
            if {$iterm eq "NULL"} continue
            foreach name [clock_ancestors [$iterm getInst]] { dict set $side $name 1 }
        }
    }
    puts "clock trim: [llength $ends] endpoints under $margin ns of hold at the fast corner,\
        [dict size $capture] clock cells above their capture and [dict size $launch] above their launch"
    return [list $capture $launch]
}

# Clock buffers and gates upstream of an instance's clock pin
proc clock_ancestors {inst} {
    set found {}
    set net NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set net [$iterm getNet]
        }
    }
    for {set depth 0} {$net ne "NULL" && $depth < 200} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|slgcp)_} [[$driver getMaster] getName]]} break
        lappend found [$driver getName]
        set net NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { set net [$iterm getNet] }
        }
    }
    return $found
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
    set present [[$db findMaster [clock_cell_master $name]] getWidth]
    set load [output_load $name]
    set choices {}
    foreach {master limit} $leaf_limits {
        set wide [[$db findMaster $master] getWidth]
        if {$load > $limit || $wide > $width} continue
        if {$wide > $present && ![fits_wider $name $master]} continue
        lappend choices $master
    }
    return $choices
}

# Placed cells of each row, by the row's lower edge, as {xMin xMax name}
# triples, built once a trial after the fillers are removed
proc row_cells {} {
    global row_map
    set row_map [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "NONE"} continue
        set box [$inst getBBox]
        dict lappend row_map [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
    }
}

# A cell that this step made smaller goes back to a wider master only where
# that master's outline overlaps no other cell, so that nothing moves.
proc fits_wider {name master} {
    global row_map
    set inst [[ord::get_db_block] findInst $name]
    set current [[$inst getMaster] getName]
    replace_cell $name $master
    set box [$inst getBBox]
    set left [$box xMin]
    set right [$box xMax]
    set row [$box yMin]
    replace_cell $name $current
    if {![dict exists $row_map $row]} { return 0 }
    foreach cell [dict get $row_map $row] {
        lassign $cell low high other
        if {$other ne $name && $low < $right && $high > $left} { return 0 }
    }
    return 1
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

# Large tree. Upward, branch buffers go from sg13g2_buf_8 to sg13g2_buf_4,
# lightest nets first in the coarse step and heaviest in the fine one, then to sg13g2_buf_2 where the load allows, and
# light leaves that this step made smaller go back. Downward, branch
# buffers that this step made smaller go back first, then light leaves go
# from sg13g2_buf_4 to sg13g2_buf_2. The count of candidates that puts the
# mean on the aim is found by bisection on the timer. Cells named in the
# dicts up_kept and down_kept keep their masters for that direction.
proc batch_trim {clock target {up_kept {}} {down_kept {}}} {
    global branch_load_max light_leaf_max first_masters
    set start [mean_clock_arrival $clock slow]
    set need [expr {$target - $start}]
    set candidates {}
    set branches [lsort -real -index 1 [lmap name [clock_tree_cells $clock clock_branch_*] {
        list $name [output_load $name]}]]
    set leaves [clock_tree_cells $clock clock_leaf_*]
    # The fine step takes the heaviest branch nets first, each worth up to
    # about 0.2 ps, so that few nets are routed again.
    set up_branches [expr {$::step eq "fine" ? [lreverse $branches] : $branches}]
    if {$need > 0} {
        foreach pair $up_branches {
            lassign $pair name load
            if {[dict exists $up_kept $name]} continue
            if {[clock_cell_master $name] eq "sg13g2_buf_8"} {
                lappend candidates [list $name sg13g2_buf_8 sg13g2_buf_4]
            }
        }
        foreach pair $up_branches {
            lassign $pair name load
            if {[dict exists $up_kept $name]} continue
            if {$load <= $branch_load_max && [clock_cell_master $name] in {sg13g2_buf_8 sg13g2_buf_4}} {
                lappend candidates [list $name sg13g2_buf_4 sg13g2_buf_2]
            }
        }
        foreach name $leaves {
            if {[dict exists $up_kept $name]} continue
            if {[clock_cell_master $name] eq "sg13g2_buf_2" && [dict get $first_masters $name] eq "sg13g2_buf_4"
                && [fits_wider $name sg13g2_buf_4]} {
                lappend candidates [list $name sg13g2_buf_2 sg13g2_buf_4]
            }
        }
    }
    if {$need < 0} {
        foreach pair [lreverse $branches] {
            lassign $pair name load
            if {[dict exists $down_kept $name]} continue
            if {[clock_cell_master $name] eq "sg13g2_buf_2" && [dict get $first_masters $name] ne "sg13g2_buf_2"
                && [fits_wider $name sg13g2_buf_4]} {
                lappend candidates [list $name sg13g2_buf_2 sg13g2_buf_4]
            }
        }
        foreach pair [lreverse $branches] {
            lassign $pair name load
            if {[dict exists $down_kept $name]} continue
            if {[clock_cell_master $name] in {sg13g2_buf_4 sg13g2_buf_2}
                && [dict get $first_masters $name] eq "sg13g2_buf_8" && [fits_wider $name sg13g2_buf_8]} {
                lappend candidates [list $name sg13g2_buf_4 sg13g2_buf_8]
            }
        }
        foreach name $leaves {
            if {[dict exists $down_kept $name]} continue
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
    puts [format "clock trim: %s all %d candidates, timer mean %.4f ns from %.4f ns" $clock \
        [llength $candidates] $high_mean $start]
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

# Trunk buffers of the first fan-out levels below the trunk top, repeaters
# included. Each carries only part of the sinks, so in the coarse step their
# masters give the trunk-top mix steps finer than the trunk top's own, which
# lay 27 to 85 ps apart on build D12. They change skew between parts of the
# tree, which the repair stage after the coarse step sees.
proc trunk_levels {clock depth} {
    set found {}
    set level [list [lindex [trunk_top $clock] end]]
    for {set round 0} {$round < $depth} {incr round} {
        set next {}
        foreach name $level {
            foreach iterm [[clock_cell_output $name] getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [[$iterm getInst] getName]
                if {[regexp "^${clock}_(junction|edge)_" $load]} { lappend next $load }
            }
        }
        lappend found {*}$next
        set level $next
    }
    return $found
}

# Masters that put the mean on its aim by the timer, as {name master} pairs
# of the buffers that changed, which are left changed. The 68 registers of
# reg_clk take one mix of every choice: in the coarse step the trunk top,
# delay stages and leaves, in the fine step the same without the root. In
# the large tree of core_clk, each step tries branch and leaf buffers alone
# first; where they cannot reach the aim, the trunk top takes the mix that
# puts the mean trunk_below under it, and branch buffers then bring it up.
# The trunk top moves every register alike, so it moves no hold slack; in
# the coarse step the trunk levels below it join the mix. The fine step
# keeps the branch and leaf buffers above hold-critical registers.
proc trim_plan {clock aim} {
    global small_tree arrival_window step trunk_below hold_guard trunk_depth
    set leaves [clock_tree_cells $clock clock_leaf_*]
    set top [trunk_top $clock]
    if {$step eq "coarse" && [llength $leaves] > $small_tree} {
        lappend top {*}[trunk_levels $clock $trunk_depth]
    }
    set names [concat $top [clock_tree_cells $clock ${clock}_delay_*] $leaves \
                      [clock_tree_cells $clock clock_branch_*]]
    set masters [dict create]
    foreach name $names { dict set masters $name [clock_cell_master $name] }
    if {[llength $leaves] <= $small_tree} {
        set choices [dict create]
        set mixed [concat $top [clock_tree_cells $clock ${clock}_delay_*] $leaves]
        if {$step eq "fine"} {
            set mixed [lsearch -all -inline -exact -not $mixed ${clock}_root]
        }
        foreach name [lsort -unique $mixed] {
            dict set choices $name [cell_choices $name]
        }
        mix_masters $clock $aim $choices 0.00001
    } else {
        set kept {{} {}}
        if {$step eq "fine"} { set kept [hold_critical_cells $hold_guard] }
        batch_trim $clock $aim {*}$kept
        set mean [mean_clock_arrival $clock slow]
        if {abs($mean - $aim) > $arrival_window / 3.0} {
            puts [format "clock trim: %s branch and leaf buffers reach %.4f ns of %.4f ns, the trunk top moves" \
                $clock $mean $aim]
            restore_masters [lmap {name master} $masters {list $name $master}]
            set choices [dict create]
            foreach name $top { dict set choices $name [cell_choices $name] }
            mix_masters $clock [expr {$aim - $trunk_below}] $choices 0.0001
            batch_trim $clock $aim {*}$kept
        }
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
set hold_history [list [list 0 {*}$hold_slacks]]
# Each clock cell keeps the master that routing gave it as a property of the
# instance, written by the coarse step and carried through the repair stage,
# so that the fine step may put a branch that the coarse step made smaller
# back on its first master where the outline is still free.
foreach clock [dict keys $arrival_targets] {
    foreach name [clock_tree_cells $clock *] {
        set inst [$block findInst $name]
        set property [odb::dbStringProperty_find $inst trim_first_master]
        if {$property eq "NULL"} {
            if {$step eq "fine"} {
                error "clock cell $name has no trim_first_master property: the coarse step did not run on it"
            }
            set property [odb::dbStringProperty_create $inst trim_first_master [clock_cell_master $name]]
        }
        dict set first_masters $name [$property getValue]
    }
}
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
    row_cells
    set plans [dict create]
    set timers [dict create]
    dict for {clock aim} $aims {
        if {abs([dict get $means $clock] - $aim) <= $arrival_window} continue
        set plan [trim_plan $clock $aim]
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
    foreach pick [concat {*}[dict values $plans]] {
        foreach iterm [[$block findInst [lindex $pick 0]] getITerms] {
            if {[$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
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
    lappend hold_history [list $trial {*}$hold_slacks]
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
check_antennas -report_file $reports_dir/${stage}_antennas.txt
if {![design_is_routed]} {
    error "the design has unrouted nets"
}
set markers 0
if {[file exists $reports_dir/${stage}_drc.rpt]} {
    set handle [open $reports_dir/${stage}_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
if {$markers > 0} {
    error "detailed routing left $markers markers, see $reports_dir/${stage}_drc.rpt"
}
global_connect
check_supplies

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_stage $stage
report_sram_advance $stage

set handle [open $reports_dir/$stage.txt w]
puts $handle "clock arrival trim, $step step"
puts $handle ""
puts $handle [format "%-10s %8s %8s %6s %10s %10s %10s" clock target aim trial "timer (ns)" "mean (ns)" "buffers"]
foreach {clock target} $arrival_targets {
    foreach sample [dict get $samples $clock] {
        lassign $sample index mean timer count
        puts $handle [format "%-10s %8.3f %8.3f %6d %10s %10.4f %10d" $clock $target [dict get $aims $clock] $index \
            [expr {$timer eq "" ? "-" : [format %.4f $timer]}] $mean $count]
    }
}
puts $handle ""
puts $handle [format "%-10s %14s %14s" trial "hold slow (ns)" "hold fast (ns)"]
foreach sample $hold_history {
    puts $handle [format "%-10d %14.3f %14.3f" {*}[lmap value $sample {expr {$value}}]]
}
puts $handle ""
puts $handle [format "%-28s %s" "arrivals met" [expr {[settled $means] ? "yes" : "no"}]]
puts $handle [format "%-28s %d" "router markers" $markers]
puts $handle [format "%-28s %.1f" "run time (min)" [expr {([clock seconds] - $started) / 60.0}]]
close $handle
puts [exec cat $reports_dir/$stage.txt]

write_db $results_dir/$stage.odb
