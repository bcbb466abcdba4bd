# ==============================================================================
#  cell_counts.tcl          cell types used in the final database
# ==============================================================================

proc fail {message} {
    puts stderr "cell_counts: FAIL: $message"
    exit 1
}

foreach name {ODB APPROVED_CELLS OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "set $name"
    }
}
foreach name {ODB APPROVED_CELLS} {
    if {![file readable $::env($name)]} {
        fail "cannot read $::env($name)"
    }
}

set handle [open $::env(APPROVED_CELLS)]
set approved {}
foreach line [split [read $handle] "\n"] {
    if {[string trim $line] ne ""} {
        dict set approved [string trim $line] 1
    }
}
close $handle
if {![dict size $approved]} {
    fail "$::env(APPROVED_CELLS) is empty"
}

read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$::env(ODB) holds no design"
}

# ------------------------------------------------------------------------------
#  Clock tree
# ------------------------------------------------------------------------------

# Buffers, inverters and clock gates reached from the clock ports before any
# register clock pin.
set clock_insts {}
set pending {}
foreach port {core_clk reg_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        fail "no port $port"
    }
    lappend pending [$bterm getNet]
}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_(buf|inv|slgcp)_} [[$inst getMaster] getName]]} continue
        if {[dict exists $clock_insts [$inst getName]]} continue
        dict set clock_insts [$inst getName] 1
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
}

# ------------------------------------------------------------------------------
#  Counts by cell and role
# ------------------------------------------------------------------------------

# repair_timing names every hold buffer "hold" and a number.
set roles {clock hold tie fill antenna other}
set counts {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    set type [$master getType]
    if {[dict exists $clock_insts [$inst getName]]} {
        set role clock
    } elseif {[regexp {^hold[0-9]+$} [$inst getName]]} {
        set role hold
    } elseif {[string match sg13g2_tie* $cell]} {
        set role tie
    } elseif {$type in {CORE_SPACER CORE_WELLTAP}} {
        set role fill
    } elseif {$type eq "CORE_ANTENNACELL"} {
        set role antenna
    } else {
        set role other
    }
    dict incr counts [list $cell $role]
    if {[$master isBlock]} {
        dict set macros $cell 1
    }
}

# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------

set lines [list "" "Cells used in the final database" "" \
    "Database: [file tail $::env(ODB)]" \
    "Clock tree: buffers, inverters and clock gates between the clock ports and the register clock pins." \
    "Hold fixes: buffers inserted by hold repair (named hold and a number)." \
    "List: approved, macro (qualified with the chip, apart from the cell list) or OFF-LIST." ""]
set heading [format "%-32s %7s" cell total]
foreach role $roles {
    append heading [format " %7s" $role]
}
append heading [format "  %s" list]
lappend lines $heading [string repeat - [string length $heading]]

set totals {}
set off_list 0
set cells [lsort -unique [lmap key [dict keys $counts] {lindex $key 0}]]
foreach cell $cells {
    set total 0
    set line ""
    foreach role $roles {
        set key [list $cell $role]
        set count [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
        incr total $count
        dict incr totals $role $count
        append line [format " %7d" $count]
    }
    if {[dict exists $approved $cell]} {
        set verdict approved
    } elseif {[dict exists $macros $cell]} {
        set verdict macro
    } else {
        set verdict OFF-LIST
        incr off_list $total
    }
    lappend lines [format "%-32s %7d%s  %s" $cell $total $line $verdict]
}
lappend lines [string repeat - [string length $heading]]
set line ""
set total 0
foreach role $roles {
    append line [format " %7d" [dict get $totals $role]]
    incr total [dict get $totals $role]
}
lappend lines [format "%-32s %7d%s" instances $total $line] ""
lappend lines [format "%-40s %7d" "cell types used" [llength $cells]]
lappend lines [format "%-40s %7d" "instances off the approved list" $off_list]

set handle [open $::env(OUTPUT) w]
puts $handle [join $lines "\n"]
close $handle
puts "cell_counts: $total instances of [llength $cells] cells, $off_list off the list, written to $::env(OUTPUT)"
