# ==============================================================================
# clock_balance.tcl : clock branch trim and SRAM clock taps
# ==============================================================================

set trim_limit   0.15
set trim_buffer  sg13g2_buf_2
set trim_step    0.10
set sram_advance 0.8
set tap_buffer   sg13g2_buf_4
set tap_reach    200.0

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

proc stripped {name} {
    string map {\\ ""} $name
}

# Register clock pins below a net, traced through buffers and clock gates.
proc sinks_below {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                set next [[$inst findITerm X] getNet]
                if {$next ne "NULL"} { lappend pending $next }
            } elseif {[string match sg13g2_slgcp_* $master]} {
                if {[[$iterm getMTerm] getName] ne "CLK"} continue
                set next [[$inst findITerm GCLK] getNet]
                if {$next ne "NULL"} { lappend pending $next }
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend found [stripped "[$inst getName]/CLK"]
            }
        }
    }
    return $found
}

proc mean_of {pins latencies} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        if {![dict exists $latencies $pin]} continue
        set sum [expr {$sum + [dict get $latencies $pin]}]
        incr count
    }
    expr {$count ? $sum / $count : ""}
}

# Slow-corner latency of every core_clk register, in ns.
proc core_latencies {} {
    set latencies [dict create]
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
        dict set latencies [sta::get_full_name $pin] [expr {[dict get $corners slow] * 1e9}]
    }
    return $latencies
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# ------------------------------------------------------------------------------
# Clock fanout
# ------------------------------------------------------------------------------

# The tree builder hangs every cluster of a small gated clock on its root
# buffer, which gave root nets of 16 and 32 buffers in the first passes. Each
# clock net over the kit's fanout limit has its loads split by halves along
# the wider side of their box until each group fits, and each group gets a
# buffer at its centre. Antenna diodes are no load.
set split_limit  8
set split_buffer sg13g2_buf_8

proc clock_net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
        lassign [$iterm getAvgXY] valid x y
        lappend loads [list $iterm $x $y]
    }
    return $loads
}

proc split_groups {loads limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
           [split_groups [lrange $sorted $half end] $limit]
}

proc split_clock_nets {} {
    global split_limit split_buffer
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $split_buffer]
    set inserted 0
    set pending [lmap net [$block getNets] {
        expr {[$net getSigType] eq "CLOCK" ? $net : [continue]}
    }]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set loads [clock_net_loads $net]
        if {[llength $loads] <= $split_limit} continue
        foreach group [split_groups $loads $split_limit] {
            set buffer [odb::dbInst_create $block $master clock_split_$inserted]
            set branch [odb::dbNet_create $block clock_split_net_$inserted]
            $branch setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $branch
            foreach load $group {
                [lindex $load 0] disconnect
                [lindex $load 0] connect $branch
            }
            set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            incr inserted
        }
        lappend pending $net
    }
    puts "clock fanout: $inserted buffers inserted"
}

# ------------------------------------------------------------------------------
# Branch trim
# ------------------------------------------------------------------------------

# One round of trimming toward the mean register latency at the slow corner.
# A branch late by more than the limit loses delay buffers from the end of the
# chain that feeds it alone, unless removal is off. A gated branch early by
# more than the limit gets buffers in front of its clock gate.
proc trim_branches {{removal 1}} {
    global trim_limit trim_buffer trim_step

    set block [ord::get_db_block]
    set latencies [core_latencies]
    set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]

    # Late branches
    set surplus {}
    foreach inst [expr {$removal ? [$block getInsts] : {}}] {
        if {![string match delaybuf_* [$inst getName]]} continue
        set output [[$inst findITerm X] getNet]
        set loads {}
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] == 1 && [string match delaybuf_* [[[lindex $loads 0] getInst] getName]]} continue

        set chain [list $inst]
        while 1 {
            set input [[[lindex $chain 0] findITerm A] getNet]
            set driver [driver_of $input]
            if {$driver eq "" || ![string match delaybuf_* [$driver getName]]} break
            if {[llength [$input getITerms]] != 2} break
            set chain [linsert $chain 0 $driver]
        }

        set late [mean_of [sinks_below $output] $latencies]
        if {$late eq "" || $late - $mean < $trim_limit} continue
        set first [stripped "[[lindex $chain 0] getName]/A"]
        set last  [stripped "[$inst getName]/X"]
        set step [expr {([clock_arrival $last slow] - [clock_arrival $first slow]) / [llength $chain]}]
        set count [expr {min([llength $chain], int(($late - $mean) / $step + 0.5))}]
        if {$count == 0} continue
        lappend surplus {*}[lmap buffer [lrange $chain end-[expr {$count - 1}] end] {$buffer getName}]
    }
    if {[llength $surplus]} {
        remove_buffers {*}$surplus
    }

    # Early gated branches
    set inserted 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
        set early [mean_of [sinks_below [[$inst findITerm GCLK] getNet]] $latencies]
        if {$early eq "" || $mean - $early < $trim_limit} continue
        set count [expr {int(($mean - $early) / $trim_step + 0.5)}]
        lassign [$inst getLocation] x y
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $trim_buffer -load_pins [get_pins [stripped [$inst getName]]/CLK] \
                -buffer_name clock_trim_ -net_name clock_trim_net_ \
                -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + 3.78 * ($index + 1)}]]
            incr inserted
        }
    }
    puts [format "branch trim: mean %.3f ns, %d delay buffers removed, %d inserted" \
        $mean [llength $surplus] $inserted]
}

# ------------------------------------------------------------------------------
# SRAM clock taps
# ------------------------------------------------------------------------------

# Outputs of the buffers of the ungated core_clk tree, with fanout to spare.
proc clock_taps {} {
    set block [ord::get_db_block]
    set taps {}
    set pending [list [[$block findBTerm core_clk] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            if {[string match *_clock_tap [$inst getName]]} continue
            set next [[$inst findITerm X] getNet]
            if {$next eq "NULL"} continue
            lappend pending $next
            if {[llength [$next getITerms]] < 9} {
                lappend taps [list $next [stripped "[$inst getName]/X"] {*}[$inst getLocation]]
            }
        }
    }
    return $taps
}

# One round: each SRAM clock pin gets a buffer of its own near the pin, fed
# from the tap whose arrival plus the branch delay comes nearest the target.
# The branch delay is measured where the buffer already exists, and guessed
# at 0.25 ns where it does not.
proc tap_srams {} {
    global sram sram_advance tap_buffer tap_reach

    set block [ord::get_db_block]
    set target [expr {[mean_clock_arrival core_clk slow] - $sram_advance}]
    set reach [ord::microns_to_dbu $tap_reach]
    set taps [clock_taps]
    set times [lmap tap $taps {clock_arrival [lindex $tap 1] slow}]

    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $sram} continue
        set name [$inst getName]
        set pin [$inst findITerm A_CLK]
        set buffer [$block findInst ${name}_clock_tap]
        set current ""
        set branch_delay 0.25
        if {$buffer ne "NULL"} {
            set current [[$buffer findITerm A] getNet]
            set feed [stripped "[[driver_of $current] getName]/X"]
            set branch_delay [expr {[clock_arrival [stripped $name]/A_CLK slow] - [clock_arrival $feed slow]}]
        }

        lassign [$pin getAvgXY] valid pin_x pin_y
        # Taps with fanout to spare can run out near a macro once leaves have
        # moved, so the reach doubles until one is found.
        set best ""
        set best_score 1e9
        foreach scale {1 2 4} {
            foreach tap $taps time $times {
                lassign $tap net driver tap_x tap_y
                if {abs($tap_x - $pin_x) + abs($tap_y - $pin_y) > $scale * $reach} continue
                if {$net ne $current && [llength [$net getITerms]] > 8} continue
                set score [expr {abs($time + $branch_delay - $target)}]
                if {$score < $best_score} {
                    set best_score $score
                    set best $net
                }
            }
            if {$best ne ""} break
        }
        if {$best eq ""} {
            error "no clock tap within [expr {4 * $tap_reach}] um of $name/A_CLK"
        }

        if {$buffer eq "NULL"} {
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tap_buffer] ${name}_clock_tap]
            set branch [odb::dbNet_create $block ${name}_clock]
            [$buffer findITerm X] connect $branch
            $pin connect $branch
            set box [$inst getBBox]
            set side [expr {$pin_y - [$box yMin] < [$box yMax] - $pin_y ? -1 : 1}]
            set edge [expr {$side < 0 ? [$box yMin] : [$box yMax]}]
            $buffer setLocation $pin_x [expr {$edge + $side * [ord::microns_to_dbu 30.0]}]
            $buffer setPlacementStatus PLACED
        } elseif {$best ne $current} {
            [$buffer findITerm A] disconnect
        }
        if {$best ne $current} {
            [$buffer findITerm A] connect $best
        }
    }
}

# Largest distance of an SRAM clock advance from its target, in ns.
proc sram_advance_error {} {
    global sram sram_advance
    set mean [mean_clock_arrival core_clk slow]
    set worst 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $sram} continue
        set advance [expr {$mean - [clock_arrival [stripped [$inst getName]]/A_CLK slow]}]
        set worst [expr {max($worst, abs($advance - $sram_advance))}]
    }
    return $worst
}

# ------------------------------------------------------------------------------
# Late leaves
# ------------------------------------------------------------------------------

# Leaves of the free core_clk tree far from the root came up to 0.55 ns after
# the mean register arrival, among them the output port registers, whose leaf
# hung on a 1,200 um wire across the SRAM block. A leaf buffer late by more
# than the trim limit is moved onto an earlier tap of the free tree within
# reach, the one whose arrival plus the leaf's own branch delay and a wire
# allowance comes nearest the mean.
set leaf_reach       600.0
set leaf_wire_delay  0.2

proc rehang_late_leaves {} {
    global trim_limit leaf_reach leaf_wire_delay

    set block [ord::get_db_block]
    set latencies [core_latencies]
    set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
    set reach [ord::microns_to_dbu $leaf_reach]
    set per_dbu [expr {$leaf_wire_delay / [ord::microns_to_dbu 1000.0]}]
    set taps [clock_taps]
    set times [lmap tap $taps {clock_arrival [lindex $tap 1] slow}]

    # Only leaves of the free tree may move. A leaf behind a clock gate that
    # moved onto a free tap would lose its gating.
    set free [dict create]
    set pending [list [[$block findBTerm core_clk] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        dict set free [$net getId] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            set next [[$inst findITerm X] getNet]
            if {$next ne "NULL"} { lappend pending $next }
        }
    }

    set moved 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm X] getNet]
        set input [[$inst findITerm A] getNet]
        if {$output eq "NULL" || $input eq "NULL"} continue
        if {![dict exists $free [$input getId]]} continue
        set registers {}
        set others 0
        foreach iterm [$output getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "CLK" \
                && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
                lappend registers [stripped "[[$iterm getInst] getName]/CLK"]
            } else {
                incr others
            }
        }
        if {![llength $registers] || $others} continue
        set late [mean_of $registers $latencies]
        if {$late eq "" || $late - $mean < $trim_limit} continue

        set branch_delay [expr {$late - [clock_arrival [stripped "[$inst getName]/A"] slow]}]
        lassign [[$inst findITerm A] getAvgXY] valid pin_x pin_y
        set best ""
        set best_score [expr {$late - $mean}]
        foreach tap $taps time $times {
            lassign $tap net tap_driver tap_x tap_y
            if {$net eq $input || $net eq $output} continue
            set distance [expr {abs($tap_x - $pin_x) + abs($tap_y - $pin_y)}]
            if {$distance > $reach} continue
            if {[llength [$net getITerms]] > 8} continue
            set score [expr {abs($time + $branch_delay + $distance * $per_dbu - $mean)}]
            if {$score < $best_score - 0.05} {
                set best_score $score
                set best $net
            }
        }
        if {$best eq ""} continue
        [$inst findITerm A] disconnect
        [$inst findITerm A] connect $best
        incr moved
    }
    puts [format "late leaves: mean %.3f ns, %d leaf buffers moved to earlier taps" $mean $moved]
}

# ------------------------------------------------------------------------------
# Clock gating check
# ------------------------------------------------------------------------------

# The clock gate above each register, traced up through buffers, or "free".
# Tree edits must leave it unchanged, since a register moved onto another
# branch changes the logic.
proc register_gates {} {
    set gates [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [[$inst getMaster] getName] eq $::clock_gate_cell} continue
        set net [$clock getNet]
        set gate free
        while {$net ne "NULL"} {
            set driver [driver_of $net]
            if {$driver eq ""} break
            set master [[$driver getMaster] getName]
            if {$master eq $::clock_gate_cell} {
                set gate [$driver getName]
                break
            }
            if {![string match sg13g2_buf_* $master]} break
            set net [[$driver findITerm A] getNet]
        }
        dict set gates [$inst getName] $gate
    }
    return $gates
}

proc check_register_gates {before} {
    set changed {}
    dict for {name gate} [register_gates] {
        if {[dict exists $before $name] && [dict get $before $name] ne $gate} {
            lappend changed "$name ([dict get $before $name] to $gate)"
        }
    }
    if {[llength $changed]} {
        error "[llength $changed] registers changed clock gate, such as [lindex $changed 0]"
    }
    puts "clock gating: [dict size $before] registers keep their clock gate"
}

# ------------------------------------------------------------------------------
# Clock slew
# ------------------------------------------------------------------------------

# After routing, some leaf nets of the reader spread six registers and their
# antenna diodes over several hundred um, and their clock slew came to 247 ps
# at the typical corner against 150. A clock net whose slowest load sees more
# than 0.18 ns at the slow corner, about 135 ps at the typical one, is split
# in two halves, each on a buffer of its own.
set slow_clock_slew 0.18

proc split_slow_clock_nets {} {
    global slow_clock_slew split_buffer
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $split_buffer]
    set inserted 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set loads [clock_net_loads $net]
        if {[llength $loads] < 2} continue
        set worst 0.0
        foreach load $loads {
            set iterm [lindex $load 0]
            set pin [sta::find_pin [stripped "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
            if {$pin eq "NULL"} continue
            set worst [expr {max($worst, [get_property $pin slew_max] )}]
        }
        if {$worst <= $slow_clock_slew} continue
        set half [expr {([llength $loads] + 1) / 2}]
        foreach group [split_groups $loads $half] {
            set buffer [odb::dbInst_create $block $master clock_slew_$inserted]
            set branch [odb::dbNet_create $block clock_slew_net_$inserted]
            $branch setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $branch
            foreach load $group {
                [lindex $load 0] disconnect
                [lindex $load 0] connect $branch
            }
            set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            incr inserted
        }
    }
    puts "clock slew: $inserted buffers inserted"
}
