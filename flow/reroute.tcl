# ==============================================================================
# reroute.tcl : extraction and rerouting procs of the routed stages
# ==============================================================================

# Verilog and SPEF keep instances and nets in one namespace, and the clock
# stage gave some tree nets the name of their buffer. Such nets get a suffix
# before every write, or their parasitics are not read back.
proc rename_nets_apart {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] ne "NULL"} {
            $net rename ${name}_net
            incr renamed
        }
    }
    return $renamed
}

# Extraction drops the router's patches from the database that it runs on,
# so each extraction runs in a session of its own on a written copy. The
# rules are nominal only. Each timing corner gets its own copy of the SPEF,
# with the capacitance 12% higher at the slow corner and 12% lower at the
# fast one, which is the spread that sign-off applies.
set rc_spread [dict create slow 1.12 fast 0.88]

proc extract_copy {odb spef} {
    global platform_dir rc_spread
    set base [file rootname $spef]
    set handle [open ${base}_extract.tcl w]
    puts $handle "read_db $odb"
    puts $handle "define_process_corner -ext_model_index 0 nominal"
    puts $handle "extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules"
    puts $handle "write_spef $spef"
    close $handle
    file delete -force $spef
    exec openroad -no_splash -exit ${base}_extract.tcl >& ${base}_extract.log
    if {![file exists $spef]} {
        error "extraction wrote no $spef"
    }

    dict for {corner scale} $rc_spread {
        set input [open $spef]
        set output [open ${base}_$corner.spef w]
        set scaled 0
        while {[gets $input line] >= 0} {
            if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
                puts $output "*C_UNIT [expr {$value * $scale}] $unit"
                fcopy $input $output
                set scaled 1
                break
            }
            puts $output $line
        }
        close $input
        close $output
        if {!$scaled} {
            error "$spef has no capacitance unit"
        }
    }
}

# Nets that the repair changes fall back to the placement estimate until
# they are routed and extracted in the next round. The SPEF overrides it
# for every other net. The SDC is read again on the new parasitics,
# because its port budgets take their reference register from the mean
# clock arrival. Chosen on the database alone, it put an output's hold
# 0.39 ns below sign-off's.
proc read_parasitics {spef} {
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner [file rootname $spef]_$corner.spef
    }
    read_constraints
}

proc destroy_wires {nets} {
    set count 0
    foreach net $nets {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        odb::dbWire_destroy $wire
        incr count
    }
    return $count
}

# STA names carry no escapes, the database's instance names do.
proc find_iterm {name} {
    set block [ord::get_db_block]
    set split [string last / $name]
    set inst_name [string range $name 0 [expr {$split - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} { return NULL }
    $inst findITerm [string range $name [expr {$split + 1}] end]
}

# After an ECO the router can stop on a pin without an access point
# (DRT-1231) of a net that was not touched. That net loses its wires too,
# and the routing is run again.
#
# On a routed database, the detailed router takes apart wires of trunk nets
# on the trunk rule and leaves gaps in them. On build D12's routed database
# a detailed route with no change left 17 of the 35 trunk nets with a gap
# (scripts/spef_opens.py). After 60 branch buffers had changed master it
# left 17 with the trunk nets set dont_touch, and none with the rule taken
# off the trunk nets that have wires for the route and put back after it. The trunk
# nets that have no wire keep the rule, so that a trunk net routed again is
# routed on it.
proc route_in_detail {} {
    global route_args
    set block [ord::get_db_block]
    set report [lindex $route_args [expr {[lsearch $route_args -output_drc] + 1}]]
    for {set attempt 0} {$attempt < 3} {incr attempt} {
        file delete -force $report
        set lifted {}
        foreach net [$block getNets] {
            set rule [$net getNonDefaultRule]
            if {$rule eq "NULL" || [$net getWire] eq "NULL"} continue
            $net setNonDefaultRule NULL
            lappend lifted $net $rule
        }
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$route_args} message]
        set log [utl::teeStringEnd]
        foreach {net rule} $lifted { $net setNonDefaultRule $rule }
        puts "detailed route: the trunk rule was off [expr {[llength $lifted] / 2}] routed trunk nets"
        if {!$failed} return
        set nets {}
        foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
            set iterm [find_iterm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
        }
        if {[llength $nets] == 0} {
            error $message
        }
        puts "eco: [destroy_wires $nets] nets without pin access lose their wires"
    }
    error "detailed routing failed after $attempt attempts"
}

# Writes the database as $work_dir/TAG.odb, extracts it and returns the
# SPEF. The detailed router can leave a gap in a net that it routes only in
# part: after the first repair round of the release 1.2 build, 15 trunk nets
# on the trunk rule had one (core_clk_root_net lost 97 um of Metal4), which
# the extraction showed as a resistor network in two pieces and the timer as
# no wire delay. scripts/spef_opens.py finds every net whose extracted
# network leaves a pin apart. Those nets lose their wires and are routed
# again, and the database is written and extracted again, up to three times.
proc extract_routed {tag} {
    global work_dir flow_dir
    set checker [file join [file dirname $flow_dir] scripts spef_opens.py]
    set block [ord::get_db_block]
    for {set pass 0} {1} {incr pass} {
        set name [expr {$pass == 0 ? $tag : "${tag}_reroute$pass"}]
        rename_nets_apart
        write_db $work_dir/$name.odb
        set spef $work_dir/$name.spef
        extract_copy $work_dir/$name.odb $spef
        set report [exec python3 $checker $spef]
        if {![regexp -line {^nets (\d+) open (\d+)$} $report -> nets count]} {
            error "$checker gave no count for $spef"
        }
        if {$count == 0} { return $spef }
        if {$pass == 3} {
            error "$count nets of $spef still have a gap in their wire after three reroutes"
        }
        set open_nets {}
        foreach {match net_name} [regexp -all -inline -line {^open (\S+)$} $report] {
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                error "$checker names a net $net_name that the database does not hold"
            }
            lappend open_nets $net
        }
        puts "extraction $name: $count nets with a gap in their wire are routed again: [join [lmap net $open_nets {$net getName}] { }]"
        destroy_wires $open_nets
        route_in_detail
    }
}

