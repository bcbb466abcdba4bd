# ==============================================================================
#  skew_window.tcl          tolerated skew between the two clock pins
# ==============================================================================

# Started from tclsh with the database and the slow and fast SPEF, the script
# runs itself under openroad once for each corner and mode, and puts the
# worst slacks of the crossings together.
if {[info commands ::ord::get_db] eq ""} {
    proc fail {message} {
        puts stderr "skew_window: FAIL: $message"
        exit 1
    }

    if {[llength $argv] != 3} {
        fail "usage: tclsh scripts/skew_window.tcl ODB SLOW_SPEF FAST_SPEF"
    }
    lassign $argv odb slow_spef fast_spef
    foreach path [list $odb $slow_spef $fast_spef] {
        if {![file readable $path]} {
            fail "cannot read $path"
        }
    }
    set openroad [auto_execok openroad]
    if {$openroad eq ""} {
        fail "openroad is not on the PATH"
    }
    set threads 4
    if {[info exists ::env(THREADS)] && $::env(THREADS) ne ""} {
        set threads $::env(THREADS)
    }

    # Sessions
    set modes {func shift capture}
    set slacks {}
    foreach corner {slow fast} spef [list $slow_spef $fast_spef] {
        foreach mode $modes {
            set ::env(ODB)    $odb
            set ::env(SPEF)   $spef
            set ::env(CORNER) $corner
            set ::env(MODE)   $mode
            if {[catch {exec {*}$openroad -no_init -no_splash -threads $threads -exit [info script] 2>@stderr} output]} {
                foreach line [split $output "\n"] {
                    if {[regexp {^(\[WARNING|\[ERROR|skew_window:)} $line]} {
                        puts stderr $line
                    }
                }
                fail "the $mode session at the $corner corner stopped"
            }
            set found 0
            foreach line [split $output "\n"] {
                if {[string match "SLACK *" $line]} {
                    lassign [lrange $line 1 end] launch capture check slack start end
                    dict lappend slacks [list $launch $capture $check] [list $slack $mode $corner $start $end]
                    incr found
                }
            }
            if {!$found} {
                fail "the $mode session at the $corner corner gave no slack"
            }
        }
    }

    # Worst slack of each crossing and check
    set lines {}
    lappend lines ""
    lappend lines [format "%-22s %-6s %10s %-8s %-5s  %s" crossing check "slack ns" mode corner path]
    set worst {}
    set failures {}
    foreach {launch capture} {reg_clk core_clk core_clk reg_clk} {
        foreach check {setup hold} {
            set key [list $launch $capture $check]
            if {![dict exists $slacks $key]} {
                lappend failures "no register path from $launch to $capture for $check in any mode"
                continue
            }
            lassign [lindex [lsort -real -index 0 [dict get $slacks $key]] 0] slack mode corner start end
            dict set worst $key $slack
            lappend lines [format "%-22s %-6s %10.3f %-8s %-5s  %s -> %s" \
                "$launch -> $capture" $check $slack $mode $corner $start $end]
        }
    }

    # A late reg_clk costs setup on paths that it launches and hold on paths
    # that it captures, an early one the reverse.
    if {![llength $failures]} {
        set early [expr {min([dict get $worst {reg_clk core_clk hold}], [dict get $worst {core_clk reg_clk setup}])}]
        set late  [expr {min([dict get $worst {reg_clk core_clk setup}], [dict get $worst {core_clk reg_clk hold}])}]
        lappend lines ""
        lappend lines [format "reg_clk may arrive from %.3f ns before to %.3f ns after core_clk" $early $late]
        lappend lines "FIGURE skew_window_early_ns [format %.3f $early]"
        lappend lines "FIGURE skew_window_late_ns [format %.3f $late]"
        if {$early < 0 || $late < 0} {
            lappend failures "the window leaves out zero skew, so the block fails with aligned clocks"
        }
    }

    foreach line $lines {
        puts $line
    }
    foreach failure $failures {
        puts stderr "skew_window: FAIL: $failure"
    }
    if {[llength $failures]} {
        exit 1
    }
    puts "skew_window: PASS"
    exit 0
}

# ------------------------------------------------------------------------------
#  One corner and mode
# ------------------------------------------------------------------------------

proc fail {message} {
    puts "skew_window: FAIL: $message"
    exit 1
}

set corner $::env(CORNER)
set mode   $::env(MODE)
set ::env(SDC_FILE) [file join [file dirname [info script]] .. constraints $mode.sdc]
if {[catch {source [file join [file dirname [info script]] .. flow setup.tcl]} message]} {
    fail "flow/setup.tcl: $message"
}

read_db $::env(ODB)
if {[ord::get_db_block] eq "NULL"} {
    fail "$::env(ODB) holds no design"
}
define_corners $corner
foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
}

set ::clock_tree_built 1
if {[catch {read_constraints} message]} {
    fail $message
}

# A warning while the SPEF is read means nets that it does not match, and the
# slacks would rest on partly missing parasitics.
utl::teeStringBegin
set status [catch {read_spef $::env(SPEF)} message]
set log [utl::teeStringEnd]
if {$status} {
    fail "read_spef $::env(SPEF): $message"
}
set warnings [regexp -all -line {^\[(WARNING|ERROR) } $log]
if {$warnings} {
    fail "$::env(SPEF) gave $warnings warnings while it was read"
}

# Register-to-register paths only. Port paths between the clocks belong to the
# port budgets.
foreach {launch capture} {reg_clk core_clk core_clk reg_clk} {
    foreach {check side} {setup max hold min} {
        set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                      -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
        set worst ""
        foreach path_end $ends {
            set start [get_property $path_end startpoint]
            set end   [get_property $path_end endpoint]
            if {[$start is_top_level_port] || [$end is_top_level_port]} continue
            set slack [get_property $path_end slack]
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack [sta::get_full_name $start] [sta::get_full_name $end]]
            }
        }
        if {$worst ne ""} {
            lassign $worst slack start end
            puts [list SLACK $launch $capture $check [format %.4f $slack] $start $end]
        }
    }
}
