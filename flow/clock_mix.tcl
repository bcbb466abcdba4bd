# ==============================================================================
# clock_mix.tcl : masters of clock buffers picked for a mean clock arrival
# ==============================================================================

# The global route stage (coarse aim) and the trim stage after routing (fine
# trim) both set the mean clock arrival at the slow corner by the masters of
# a few clock buffers. The timer gives each buffer's shift of the mean for
# each master it may take, and the mix whose shifts add up nearest the need
# is taken. Shifts do not quite add up, so the search runs again on what the
# timer then reads.

proc clock_cell_master {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "clock mix: no instance $name"
    }
    return [[$inst getMaster] getName]
}

proc clock_cell_output {name} {
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    error "clock mix: $name drives no net"
}

# Buffers of a clock's tree whose names match a pattern, traced from its
# port, in name order
proc clock_tree_cells {clock pattern} {
    set block [ord::get_db_block]
    set found {}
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
            if {[string match $pattern [$inst getName]]} { lappend found [$inst getName] }
            lappend pending [clock_cell_output [$inst getName]]
        }
    }
    return [lsort -dictionary $found]
}

# choices: dict of cell name -> list of masters it may take (its present
# master is always allowed). resolution: the step of the sums in ns.
# Returns the {name master} pairs that were changed, and leaves them changed.
proc mix_masters {clock target choices resolution {rounds 4}} {
    set original [dict create]
    dict for {name masters} $choices { dict set original $name [clock_cell_master $name] }
    for {set round 0} {$round < $rounds} {incr round} {
        set base [mean_clock_arrival $clock slow]
        set need [expr {round(($target - $base) / $resolution)}]
        if {$need == 0} break
        set shifts [dict create]
        dict for {name masters} $choices {
            set current [clock_cell_master $name]
            dict set shifts $name $current 0
            foreach master $masters {
                if {$master eq $current || [dict exists $shifts $name $master]} continue
                replace_cell $name $master
                dict set shifts $name $master \
                    [expr {round(([mean_clock_arrival $clock slow] - $base) / $resolution)}]
                replace_cell $name $current
            }
        }
        # Reachable sums, each with the fewest changes
        set reach [dict create 0 {}]
        dict for {name options} $shifts {
            set next [dict create]
            dict for {sum picks} $reach {
                dict for {master shift} $options {
                    set total [expr {$sum + $shift}]
                    set path $picks
                    if {$master ne [clock_cell_master $name]} { lappend path [list $name $master] }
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
        if {![llength [lindex $best 1]]} break
        foreach pick [lindex $best 1] { replace_cell {*}$pick }
        puts [format "clock mix: %s round %d, %d changes, %.4f ns from %.4f ns toward %.4f ns" $clock $round \
            [llength [lindex $best 1]] [mean_clock_arrival $clock slow] $base $target]
    }
    set changed {}
    dict for {name master} $original {
        if {[clock_cell_master $name] ne $master} { lappend changed [list $name [clock_cell_master $name]] }
    }
    return $changed
}

# Puts every named cell back on the master it had, from {name master} pairs
proc restore_masters {masters} {
    foreach pair $masters {
        lassign $pair name master
        if {[clock_cell_master $name] ne $master} { replace_cell $name $master }
    }
}
