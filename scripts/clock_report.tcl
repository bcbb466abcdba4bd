# ==============================================================================
#  clock_report.tcl         clock insertion, skew and SRAM clock advance
# ==============================================================================

# Started from tclsh, the script runs itself under openroad once for each
# corner. Each session loads one corner, because with several loaded OpenSTA
# mixes the latencies of one corner into another.
if {[info commands ::ord::get_db] eq ""} {
    if {[llength $argv] > 0} {
        set ::env(ODB) [lindex $argv 0]
    }
    if {[llength $argv] > 1} {
        set ::env(SPEF) [lindex $argv 1]
    }
    set openroad [auto_execok openroad]
    if {$openroad eq ""} {
        puts stderr "clock_report: FAIL: openroad is not on the PATH"
        exit 1
    }
    set threads 4
    if {[info exists ::env(THREADS)] && $::env(THREADS) ne ""} {
        set threads $::env(THREADS)
    }
    set corners {slow fast}
    if {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} {
        set corners $::env(CORNER)
    }
    set failed 0
    foreach corner $corners {
        set ::env(CORNER) $corner
        if {[catch {exec {*}$openroad -no_init -no_splash -threads $threads -exit [info script] >@stdout 2>@stderr}]} {
            incr failed
        }
    }
    exit [expr {$failed > 0}]
}

proc fail {message} {
    puts stderr "clock_report: FAIL: $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# ------------------------------------------------------------------------------
#  Settings
# ------------------------------------------------------------------------------

set clocks       {core_clk reg_clk}
set sram_clock   core_clk
set fanout_limit 8

# Tree budget of the design specification, held at the slow corner only:
# the latest register arrival and the spread of register arrivals.
set budget_corner    slow
set insertion_budget 4.0
set skew_budget      0.8

set odb_path  [setting ODB ""]
set corner    [setting CORNER ""]
set spef_path [setting SPEF ""]
set list_path [setting APPROVED_CELLS build/cells/approved.txt]

if {$odb_path eq "" || ![file readable $odb_path]} {
    fail "set ODB to a readable database (got '$odb_path')"
}
if {$spef_path ne "" && ![file readable $spef_path]} {
    fail "cannot read the SPEF $spef_path"
}
if {[catch {source [file join [file dirname [info script]] .. flow setup.tcl]} message]} {
    fail "flow/setup.tcl: $message"
}
if {![dict exists $corner_libs $corner]} {
    fail "set CORNER to one of: [dict keys $corner_libs] (got '$corner')"
}

# ------------------------------------------------------------------------------
#  Approved list
# ------------------------------------------------------------------------------

if {![file readable $list_path]} {
    fail "cannot read the approved list $list_path (run scripts/cell_list.tcl first)"
}
set channel [open $list_path r]
set approved {}
foreach line [split [read $channel] "\n"] {
    set cell [string trim $line]
    if {$cell ne ""} {
        dict set approved $cell 1
    }
}
close $channel
if {![dict size $approved]} {
    fail "the approved list $list_path is empty"
}

# ------------------------------------------------------------------------------
#  Design, libraries and constraints
# ------------------------------------------------------------------------------

read_db $odb_path
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$odb_path holds no design"
}

define_corners $corner
foreach lib [dict get $corner_libs $corner] {
    if {![file readable $lib]} {
        fail "cannot read the Liberty view $lib"
    }
    read_liberty -corner $corner $lib
}

set ::clock_tree_built 1
if {[catch {read_constraints} message]} {
    fail $message
}

# A warning while the SPEF is read means nets or pins that it does not match,
# and the figures would then rest on partly missing parasitics.
if {$spef_path ne ""} {
    utl::teeStringBegin
    set status [catch {read_spef $spef_path} message]
    set log [utl::teeStringEnd]
    if {$status} {
        fail "read_spef $spef_path: $message"
    }
    set warnings [regexp -all -line {^\[(WARNING|ERROR) } $log]
    if {$warnings} {
        fail "$spef_path gave $warnings warnings while it was read"
    }
    set parasitics "from $spef_path"
} else {
    set_parasitics
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# One full search, whose arrivals the path iterators below read
worst_slack -max

# ------------------------------------------------------------------------------
#  Tree tracing
# ------------------------------------------------------------------------------

# Each input pin of a cell type is classed once, from its Liberty arcs, as the
# clock pin of a register or macro (with its active edge), as a pin that passes
# the clock on to outputs, or as another load.
set pin_classes {}
proc pin_class {master pin} {
    global pin_classes
    set key $master/$pin
    if {![dict exists $pin_classes $key]} {
        set class {other {}}
        set cell [sta::find_liberty_cell $master]
        if {$cell ne "NULL"} {
            set edge ""
            set outputs {}
            foreach arc_set [$cell timing_arc_sets] {
                if {[[$arc_set from] name] ne $pin} continue
                switch -- [$arc_set role] {
                    "Reg Clk to Q" - "Latch En to Q" {
                        set edge [[lindex [$arc_set timing_arcs] 0] from_edge_name]
                    }
                    combinational {
                        lappend outputs [[$arc_set to] name]
                    }
                }
            }
            if {$edge ne ""} {
                set class [list sink $edge]
            } elseif {[llength $outputs]} {
                set class [list tree [lsort -unique $outputs]]
            }
        }
        dict set pin_classes $key $class
    }
    return [dict get $pin_classes $key]
}

# Walks from a clock port through every cell that passes the clock. Antenna
# diodes are no load, as in the fanout limit of the kit.
proc trace_clock {port} {
    global block
    set tree [dict create nets {} cells {} registers {} macros {}]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return $tree
    }
    set queue [list [$bterm getNet]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master getType] eq "CORE_ANTENNACELL"} continue
            incr loads
            lassign [pin_class [$master getName] [[$iterm getMTerm] getName]] kind detail
            switch $kind {
                sink {
                    dict lappend tree [expr {[$master isBlock] ? "macros" : "registers"}] [list $iterm $detail]
                }
                tree {
                    dict lappend tree cells $iterm
                    foreach output $detail {
                        set driven [[$inst findITerm $output] getNet]
                        if {$driven ne "NULL"} {
                            lappend queue $driven
                        }
                    }
                }
            }
        }
        foreach output [$net getBTerms] {
            if {[$output getIoType] eq "OUTPUT"} {
                incr loads
            }
        }
        dict lappend tree nets [list [$net getName] $loads]
    }
    return $tree
}

# Arrival of the active edge at a pin in ns, midway between the early and the
# late path. That takes out the OCV derate and is the same arrival that the
# port budgets count from.
proc arrival {iterm clock edge} {
    set pin [sta::find_pin [$iterm getName]]
    if {$pin eq "NULL"} {
        return ""
    }
    set source [sta::find_clock $clock]
    set early ""
    set late ""
    foreach side {min max} {
        set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark]} continue
            if {$name ne $clock} continue
            set time [expr {[$path arrival] - [$source time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
            if {$side eq "min"} {
                set early [expr {$early eq "" ? $time : min($early, $time)}]
            } else {
                set late [expr {$late eq "" ? $time : max($late, $time)}]
            }
        }
        $paths finish
    }
    if {$early eq "" || $late eq ""} {
        return ""
    }
    return [expr {($early + $late) / 2.0 * 1e9}]
}

# Names as OpenSTA prints them, without the database's escapes
proc plain {name} {
    string map {\\ {}} $name
}

proc count {number noun} {
    expr {$number == 1 ? "1 $noun" : "$number ${noun}s"}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# ------------------------------------------------------------------------------
#  Insertion delay and skew
# ------------------------------------------------------------------------------

set failures      {}
set figures       {}
set lines         {}
set clock_pins    {}
set register_mean {}
set tree_macros   {}

lappend lines "clock_report: $odb_path at the $corner corner, parasitics $parasitics"
lappend lines ""
lappend lines [format "%-10s %7s %7s %7s %9s %9s %9s %9s" \
    clock sinks buffers gates "min ns" "mean ns" "max ns" "skew ns"]

foreach clock $clocks {
    set source [sta::find_clock $clock]
    if {$source eq "NULL"} {
        lappend failures "$clock is not defined by $sdc_file"
        continue
    }
    if {![$source is_propagated]} {
        lappend failures "$clock is an ideal clock after $sdc_file"
    }

    set tree [trace_clock $clock]
    set buffers 0
    set gates 0
    set off_list {}
    foreach iterm [dict get $tree cells] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set cell [sta::find_liberty_cell $master]
        if {[$cell is_buffer] || [$cell is_inverter]} {
            incr buffers
        } else {
            incr gates
            dict set clock_pins [$inst getName] [list $iterm rise $clock]
        }
        if {![dict exists $approved $master]} {
            dict lappend off_list $master [$inst getName]
        }
    }

    set crowded [lmap entry [dict get $tree nets] {
        expr {[lindex $entry 1] > $fanout_limit ? $entry : [continue]}
    }]
    if {[llength $crowded]} {
        set crowded [lsort -integer -decreasing -index 1 $crowded]
        set examples [join [lmap entry [lrange $crowded 0 2] {format "%s (%d)" [plain [lindex $entry 0]] [lindex $entry 1]}] ", "]
        lappend failures "$clock: [count [llength $crowded] net] over the fanout limit of $fanout_limit, such as $examples"
    }
    dict for {master names} $off_list {
        lappend failures "$clock: [count [llength $names] "tree cell"] of $master off the approved list, such as [plain [lindex [lsort $names] 0]]"
    }

    set registers [dict get $tree registers]
    if {![llength $registers]} {
        lappend failures "$clock reaches no register"
        continue
    }
    if {!$buffers} {
        lappend failures "$clock has no buffer in its tree, so the clock tree is not built"
    }

    set arrivals {}
    set unclocked {}
    foreach entry $registers {
        lassign $entry iterm edge
        dict set clock_pins [[$iterm getInst] getName] [list $iterm $edge $clock]
        set time [arrival $iterm $clock $edge]
        if {$time eq ""} {
            lappend unclocked [$iterm getName]
        } else {
            lappend arrivals $time
        }
    }
    if {[llength $unclocked]} {
        lappend failures "$clock: no arrival at [count [llength $unclocked] "register clock pin"], such as [plain [lindex $unclocked 0]]"
    }
    if {![llength $arrivals]} {
        continue
    }

    set minimum [tcl::mathfunc::min {*}$arrivals]
    set maximum [tcl::mathfunc::max {*}$arrivals]
    set average [mean $arrivals]
    set skew    [expr {$maximum - $minimum}]
    dict set register_mean $clock $average
    dict set tree_macros $clock [dict get $tree macros]

    lappend lines [format "%-10s %7d %7d %7d %9.3f %9.3f %9.3f %9.3f" \
        $clock [llength $arrivals] $buffers $gates $minimum $average $maximum $skew]
    if {$corner eq $budget_corner} {
        if {$maximum > $insertion_budget} {
            lappend failures [format "%s: insertion delay %.3f ns over the budget of %.2f ns" $clock $maximum $insertion_budget]
        }
        if {$skew > $skew_budget} {
            lappend failures [format "%s: skew %.3f ns over the budget of %.2f ns" $clock $skew $skew_budget]
        }
    }
    lappend figures \
        [format "%s_%s_sinks %d"               $clock $corner [llength $arrivals]] \
        [format "%s_%s_insertion_min_ns %.3f"  $clock $corner $minimum] \
        [format "%s_%s_insertion_mean_ns %.3f" $clock $corner $average] \
        [format "%s_%s_insertion_max_ns %.3f"  $clock $corner $maximum] \
        [format "%s_%s_skew_ns %.3f"           $clock $corner $skew]
}

# ------------------------------------------------------------------------------
#  SRAM clock advance
# ------------------------------------------------------------------------------

# The advance is the mean register arrival of the clock less the arrival at
# the macro's clock pin, so a positive value means the macro is clocked early.
set srams [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
}]
lappend lines ""
lappend lines [format "%-40s %10s %12s" macro "A_CLK ns" "advance ns"]
if {![llength $srams]} {
    lappend failures "no SRAM macro in $odb_path"
} elseif {[dict exists $register_mean $sram_clock]} {
    set advances {}
    set clocked {}
    set macros [lmap entry [dict get $tree_macros $sram_clock] {
        linsert $entry end [[[lindex $entry 0] getInst] getName]
    }]
    foreach entry [lsort -index 2 $macros] {
        lassign $entry iterm edge name
        dict set clock_pins $name [list $iterm $edge $sram_clock]
        set time [arrival $iterm $sram_clock $edge]
        if {$time eq ""} {
            lappend failures "[plain [$iterm getName]] has no arrival of $sram_clock"
            continue
        }
        lappend clocked $name
        set advance [expr {[dict get $register_mean $sram_clock] - $time}]
        lappend advances $advance
        lappend lines [format "%-40s %10.3f %12.3f" [plain $name] $time $advance]
    }
    set missing [lmap name $srams {expr {$name in $clocked ? [continue] : $name}}]
    if {[llength $missing]} {
        lappend failures "no $sram_clock arrival at [llength $missing] of [llength $srams] SRAMs, such as [plain [lindex $missing 0]]"
    }
    if {[llength $advances]} {
        lappend figures \
            [format "sram_%s_advance_min_ns %.3f" $corner [tcl::mathfunc::min {*}$advances]] \
            [format "sram_%s_advance_max_ns %.3f" $corner [tcl::mathfunc::max {*}$advances]]
    }
}

# ------------------------------------------------------------------------------
#  Skew on crossings
# ------------------------------------------------------------------------------

# The worst setup and the worst hold path into every endpoint that one clock
# launches and the other captures give the register pairs. Skew is the
# capture arrival less the launch arrival, so a positive skew helps setup and
# costs hold. Path ends are read at once, since the next search frees them.
proc crossing_skews {launch capture} {
    global clock_pins
    set skews {}
    foreach side {max min} {
        set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                      -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
        foreach path_end $ends {
            set pins [list [get_property $path_end startpoint] [get_property $path_end endpoint]]
            set times {}
            foreach pin $pins clock [list $launch $capture] {
                if {[$pin is_top_level_port]} break
                set name [[sta::sta_to_db_inst [$pin instance]] getName]
                if {![dict exists $clock_pins $name]} break
                lassign [dict get $clock_pins $name] iterm edge owner
                if {$owner ne $clock} break
                set time [arrival $iterm $clock $edge]
                if {$time eq ""} break
                lappend times $time
            }
            if {[llength $times] == 2} {
                dict set skews [join [lmap pin $pins {sta::get_full_name $pin}]] [expr {[lindex $times 1] - [lindex $times 0]}]
            }
        }
    }
    return [dict values $skews]
}

lappend lines ""
lappend lines [format "%-24s %7s %12s %12s" crossing pairs "skew min ns" "skew max ns"]
if {[dict exists $register_mean core_clk] && [dict exists $register_mean reg_clk]} {
    foreach {launch capture label} {core_clk reg_clk core_to_reg reg_clk core_clk reg_to_core} {
        set skews [crossing_skews $launch $capture]
        if {![llength $skews]} {
            lappend failures "no register path from $launch to $capture, so its skew is not measured"
            continue
        }
        set low  [tcl::mathfunc::min {*}$skews]
        set high [tcl::mathfunc::max {*}$skews]
        lappend lines [format "%-24s %7d %12.3f %12.3f" "$launch -> $capture" [llength $skews] $low $high]
        lappend figures \
            [format "crossing_%s_%s_pairs %d"         $label $corner [llength $skews]] \
            [format "crossing_%s_%s_skew_min_ns %.3f" $label $corner $low] \
            [format "crossing_%s_%s_skew_max_ns %.3f" $label $corner $high]
    }
}

# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------

lappend lines ""
foreach figure $figures {
    lappend lines "FIGURE $figure"
}
foreach failure $failures {
    lappend lines "clock_report: FAIL: $failure"
}
if {![llength $failures]} {
    lappend lines "clock_report: PASS"
}

set report_path $reports_dir/clock_$corner.txt
set channel [open $report_path w]
puts $channel [join $lines "\n"]
close $channel

foreach line $lines {
    if {[string match "clock_report: FAIL:*" $line]} {
        puts stderr $line
    } else {
        puts $line
    }
}
puts "clock_report: written to $report_path"
exit [expr {[llength $failures] > 0}]
