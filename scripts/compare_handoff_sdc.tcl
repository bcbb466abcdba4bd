# ==============================================================================
#  compare_handoff_sdc.tcl  port slacks under the flow and hand-off SDC
# ==============================================================================

# Port groups of the functional hand-off SDC: label, direction, patterns
set port_groups {
    {link_data inputs}            input  {link_data*}
    {out_ready, scan_in inputs}   input  {out_ready scan_in*}
    {out_* and scan_out outputs}  output {out_* scan_out*}
    {s_axi_* inputs}              input  {s_axi_*}
    {s_axi_* outputs}             output {s_axi_*}
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Started from tclsh, the script runs itself under openroad once with the
# flow's functional SDC and once with the hand-off SDC, at the slow corner.
if {[info commands ::ord::get_db] eq ""} {
    proc fail {message} {
        puts stderr "compare_handoff_sdc: FAIL: $message"
        exit 1
    }

    set odb       [setting ODB build/rda_ctb/6_final.odb]
    set views_dir [setting VIEWS_DIR build/rda_ctb/views]
    set threads   [setting THREADS 2]
    foreach path [list $odb $views_dir/rda_ctb_slow.spef $views_dir/rda_ctb_func.sdc] {
        if {![file readable $path]} {
            fail "cannot read $path"
        }
    }
    set openroad [auto_execok openroad]
    if {$openroad eq ""} {
        fail "openroad is not on the PATH"
    }

    # Sessions
    set slacks {}
    foreach source {flow handoff} {
        set ::env(ODB)       $odb
        set ::env(VIEWS_DIR) $views_dir
        set ::env(SOURCE)    $source
        if {[catch {exec {*}$openroad -no_init -no_splash -threads $threads -exit [info script] 2>@stderr} output]} {
            foreach line [split $output "\n"] {
                if {[regexp {^(\[WARNING|\[ERROR|compare_handoff_sdc:)} $line]} {
                    puts stderr $line
                }
            }
            fail "the session with the $source SDC stopped"
        }
        foreach line [split $output "\n"] {
            if {[string match "SLACK *" $line]} {
                lassign $line - label check slack port
                dict set slacks $label $check $source [list $slack $port]
            } elseif {[string match "REFERENCE *" $line]} {
                puts "[lindex $line 1] reference pin of the flow's SDC: [lindex $line 2]"
            }
        }
    }

    # Slack table
    set lines {}
    lappend lines [format "%-28s %-6s %10s %10s %10s  %-18s %s" \
        Ports Check "Flow SDC" "Hand-off" Difference "Worst port, flow" "Worst port, hand-off"]
    foreach {label direction patterns} $port_groups {
        foreach check {setup hold} {
            foreach source {flow handoff} {
                if {![dict exists $slacks $label $check $source]} {
                    fail "no $check slack of the $label under the $source SDC"
                }
            }
            lassign [dict get $slacks $label $check flow]    flow_slack    flow_port
            lassign [dict get $slacks $label $check handoff] handoff_slack handoff_port
            lappend lines [format "%-28s %-6s %10.3f %10.3f %+10.3f  %-18s %s" $label $check \
                $flow_slack $handoff_slack [expr {$handoff_slack - $flow_slack}] $flow_port $handoff_port]
        }
    }
    puts [join $lines "\n"]
    puts "\nSlacks in ns at the slow corner. Difference is the hand-off slack less the flow slack."
    exit 0
}

# ------------------------------------------------------------------------------
#  One SDC at the slow corner
# ------------------------------------------------------------------------------

proc fail {message} {
    puts "compare_handoff_sdc: FAIL: $message"
    exit 1
}

set source    [setting SOURCE ""]
set views_dir [setting VIEWS_DIR build/rda_ctb/views]
if {$source ni {flow handoff}} {
    fail "set SOURCE to flow or handoff (got '$source')"
}
set ::env(SDC_FILE) [file join [file dirname [info script]] .. constraints func.sdc]
if {[catch {source [file join [file dirname [info script]] .. flow setup.tcl]} message]} {
    fail "flow/setup.tcl: $message"
}

set odb [setting ODB build/rda_ctb/6_final.odb]
read_db $odb
if {[ord::get_db_block] eq "NULL"} {
    fail "$odb holds no design"
}
define_corners slow
foreach lib [dict get $corner_libs slow] {
    read_liberty -corner slow $lib
}

# The flow's SDC picks its reference registers from the propagated arrivals
# while it is read, so the parasitics must be in place before it.
set spef $views_dir/${design}_slow.spef
utl::teeStringBegin
set status [catch {read_spef -corner slow $spef} message]
set log [utl::teeStringEnd]
if {$status} {
    fail "read_spef $spef: $message"
}
set warnings [regexp -all -line {^\[(WARNING|ERROR) } $log]
if {$warnings} {
    fail "$spef gave $warnings warnings while it was read"
}

if {$source eq "handoff"} {
    set sdc_file $views_dir/${design}_func.sdc
}
set ::clock_tree_built 1
if {[catch {read_constraints} message]} {
    fail $message
}
# Without a reference register the flow's port delays fall back to plain
# clocks, and the comparison would show no derate at all.
if {$source eq "flow"} {
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
        set chosen [array names ::clock_arrival::chosen $clock,*]
        if {[llength $chosen] != 1} {
            fail "the flow's SDC picked [llength $chosen] reference registers for $clock"
        }
        puts [list REFERENCE $clock [lindex [split [lindex $chosen 0] ,] 1]]
    }
}

# ------------------------------------------------------------------------------
#  Worst slack of each port group
# ------------------------------------------------------------------------------

foreach {label direction patterns} $port_groups {
    set ports {}
    foreach pattern $patterns {
        set matched [lmap port [get_ports -quiet $pattern] {
            if {[get_property $port direction] ne $direction} continue
            set port
        }]
        if {![llength $matched]} {
            fail "$label: '$pattern' matches no $direction port"
        }
        lappend ports {*}$matched
    }

    set end_option [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach {check side} {setup max hold min} {
        set worst ""
        foreach path_end [find_timing_paths $end_option $ports -path_delay $side \
                              -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $path_end slack]
            if {![string is double -strict $slack] || abs($slack) > 1e6} {
                fail "$label: $check slack '$slack' is not a number"
            }
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set point [expr {$direction eq "input" ? "startpoint" : "endpoint"}]
                set worst [list $slack [sta::get_full_name [get_property $path_end $point]]]
            }
        }
        if {$worst eq ""} {
            fail "$label: no constrained $check path"
        }
        puts [list SLACK $label $check [format %.4f [lindex $worst 0]] [lindex $worst 1]]
    }
}
