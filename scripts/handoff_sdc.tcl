# ==============================================================================
#  handoff_sdc.tcl          mode SDC with plain port delays
# ==============================================================================

source [file join [file dirname [info script]] .. flow setup.tcl]

proc fail {message} {
    puts stderr "handoff_sdc: FAIL: $message"
    exit 1
}

proc read_text {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

foreach name {MODE OUTPUT} {
    if {![info exists ::env($name)]} {
        fail "set $name"
    }
}
set mode     $::env(MODE)
set output   $::env(OUTPUT)
set mode_sdc [file join [file dirname $sdc_file] $mode.sdc]

# ------------------------------------------------------------------------------
#  Mean clock arrival at the slow corner
# ------------------------------------------------------------------------------

read_db $results_dir/6_final.odb
set_thread_count 1
define_corners slow
foreach lib [dict get $corner_libs slow] {
    read_liberty -corner slow $lib
}
read_spef -corner slow $results_dir/views/${design}_slow.spef

set sdc_file $mode_sdc
set ::clock_tree_built 1
read_constraints

# ------------------------------------------------------------------------------
#  Mode file with its sourced files in line
# ------------------------------------------------------------------------------

# Each file loses its own banner, and the hand-off file gets one.
proc without_banner {lines} {
    if {[regexp {^# =+$} [lindex $lines 0]] && [regexp {^# =+$} [lindex $lines 2]]} {
        set lines [lrange $lines 3 end]
        while {[llength $lines] && [string trim [lindex $lines 0]] eq ""} {
            set lines [lrange $lines 1 end]
        }
    }
    return $lines
}

set lines {}
foreach line [without_banner [split [read_text $mode_sdc] "\n"]] {
    if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $line -> name]} {
        set included [without_banner [split [read_text [file join [file dirname $mode_sdc] $name]] "\n"]]
        while {[llength $included] && [string trim [lindex $included end]] eq ""} {
            set included [lrange $included 0 end-1]
        }
        lappend lines {*}$included
    } else {
        lappend lines $line
    }
}

# ------------------------------------------------------------------------------
#  Port delays against plain clocks
# ------------------------------------------------------------------------------

# The helper lines and the comment block above them give way to a statement of
# the mean arrival, which is measured here for each clock that they name.
set clocks {}
set helper {}
for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} {
        lappend helper $index
    } elseif {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
        dict set clocks $variable $clock
        lappend helper $index
    }
}
if {![dict size $clocks]} {
    fail "$mode_sdc takes no port delay from at_mean_arrival"
}
set first [lindex $helper 0]
set last  [lindex $helper end]
if {$last - $first + 1 != [llength $helper]} {
    fail "the at_mean_arrival lines of $mode_sdc are not in one block"
}
while {$first > 0 && [string match "#*" [string trim [lindex $lines $first-1]]]} {
    incr first -1
}

set means {}
foreach clock [lsort -unique [dict values $clocks]] {
    set mean [mean_clock_arrival $clock]
    if {$mean <= 0.0} {
        fail "$clock has no propagated arrival at the registers"
    }
    dict set means $clock $mean
}

set statement {
    "# Port delays count from the clock edge at the block's clock port. The"
    "# budgets of the design specification (section 8.4) count from the mean"
    "# clock arrival, which is the mean latency from the clock port to the clock"
    "# pins of its registers with the tree propagated, at the slow corner"
    "# (1.08 V, 125 C) with the block's extracted parasitics. That arrival is"
    "# added to every input delay and taken from every output delay. The flow's"
    "# own timing also derates the arrival at its reference register, late for"
    "# setup and early for hold, so it judges the ports more strictly than these"
    "# delays by that derate."
    ""
    "# Mean clock arrival, slow corner"
}
dict for {clock mean} $means {
    lappend statement [format "#   %-10s %6.3f ns" $clock $mean]
}
set lines [lreplace $lines $first $last {*}$statement]

# set_input_delay {*}$outside -max 2.9 $ports
set delay_pattern {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+([-0-9.]+)\s+(.*)$}
set converted 0
for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^\s*(set_input_delay|set_output_delay)\M} $line] && ![regexp $delay_pattern $line]} {
        fail "cannot convert '[string trim $line]'"
    }
    if {![regexp $delay_pattern $line -> indent command variable side value rest]} continue
    if {![dict exists $clocks $variable]} {
        fail "\$$variable is not set from at_mean_arrival: '[string trim $line]'"
    }
    set clock [dict get $clocks $variable]
    set mean  [dict get $means $clock]
    set plain [expr {$command eq "set_input_delay" ? $value + $mean : $value - $mean}]
    lset lines $index [format "%s%-16s -clock %s %s %6.3f %s" $indent $command $clock $side $plain $rest]
    incr converted
}

# A clock property is written as its value.
for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^(\s*set\s+\w+\s+)\[(get_property\s.*)\]\s*$} $line -> head query]} {
        lset lines $index "$head[format %.3f [uplevel #0 $query]]"
    }
}

# The delays hold for the block's propagated trees.
set last_clock [lindex [lsearch -all -regexp $lines {^\s*create_clock\M}] end]
if {$last_clock eq ""} {
    fail "$mode_sdc creates no clock"
}
set lines [linsert $lines $last_clock+1 "" "# Propagated trees of the block" "set_propagated_clock \[all_clocks\]"]

set text [join $lines "\n"]
foreach leftover {at_mean_arrival mean_clock_arrival /opt/signoff {info script} {{*}} clock_tree_built} {
    if {[string first $leftover $text] >= 0} {
        fail "the hand-off SDC still holds '$leftover'"
    }
}

# ------------------------------------------------------------------------------
#  Hand-off file
# ------------------------------------------------------------------------------

set name [file tail $output]
set rule "# [string repeat = 78]"
set header [list $rule [format "#  %-24s %s" $name "hand-off constraints, $mode mode"] $rule "" \
    "# Generated by make views (scripts/handoff_sdc.tcl) from the final database" \
    "# and the flow's $mode mode constraints. Do not edit." ""]

set handle [open $output w]
puts $handle [join [concat $header [list $text]] "\n"]
close $handle

puts "handoff_sdc: $output, $converted port delays"
dict for {clock mean} $means {
    puts [format "handoff_sdc: mean clock arrival of %s %.3f ns (slow)" $clock $mean]
}
