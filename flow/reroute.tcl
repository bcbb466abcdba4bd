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

# The wire of a net, one list a decoder step. The decoder's getRect has no
# Tcl binding, so a patch rectangle is read from the wire's data words.
proc wire_steps {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set steps {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set id [$decoder getJunctionId]
        switch -- $op \
            $odb::dbWireDecoder_PATH      { lappend steps [list PATH $id [$decoder getLayer]] } \
            $odb::dbWireDecoder_JUNCTION  { lappend steps [list JUNCTION $id [$decoder getJunctionValue]] } \
            $odb::dbWireDecoder_SHORT     { lappend steps [list SHORT $id [$decoder getJunctionValue] [$decoder getLayer]] } \
            $odb::dbWireDecoder_VWIRE     { lappend steps [list VWIRE $id [$decoder getJunctionValue] [$decoder getLayer]] } \
            $odb::dbWireDecoder_POINT     { lappend steps [list POINT $id {*}[$decoder getPoint]] } \
            $odb::dbWireDecoder_POINT_EXT { lappend steps [list POINT $id {*}[$decoder getPoint_ext]] } \
            $odb::dbWireDecoder_VIA       { lappend steps [list VIA $id [$decoder getVia]] } \
            $odb::dbWireDecoder_TECH_VIA  { lappend steps [list TECH_VIA $id [$decoder getTechVia]] } \
            $odb::dbWireDecoder_ITERM     { lappend steps [list ITERM $id [$decoder getITerm]] } \
            $odb::dbWireDecoder_BTERM     { lappend steps [list BTERM $id [$decoder getBTerm]] } \
            $odb::dbWireDecoder_RULE      { lappend steps [list RULE $id [$decoder getRule]] } \
            $odb::dbWireDecoder_RECT      {
                set words {}
                for {set k 0} {$k < 4} {incr k} { lappend words [$wire getData [expr {$id + $k}]] }
                lappend steps [list RECT $id {*}$words]
            } \
            default { error "wire of [[$wire getNet] getName]: decoder step $op not handled" }
    }
    return $steps
}

# Writes a net's wire again, shape for shape, with every path of the given
# wire type (ROUTED or FIXED). Junctions are renumbered as they are written.
proc set_wire_type {net type} {
    set wire [$net getWire]
    set steps [wire_steps $wire]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set ids [dict create]
    foreach step $steps next [lrange $steps 1 end] {
        set rest [lassign $step kind id]
        set rule [expr {[lindex $next 0] eq "RULE" ? [list [lindex $next 2]] : {}}]
        switch -- $kind {
            PATH     { $encoder newPath [lindex $rest 0] $type {*}$rule }
            JUNCTION { $encoder newPath [dict get $ids [lindex $rest 0]] $type {*}$rule }
            SHORT    { $encoder newPathShort [dict get $ids [lindex $rest 0]] [lindex $rest 1] $type {*}$rule }
            VWIRE    { $encoder newPathVirtualWire [dict get $ids [lindex $rest 0]] [lindex $rest 1] $type {*}$rule }
            POINT    { dict set ids $id [$encoder addPoint {*}$rest] }
            VIA      { dict set ids $id [$encoder addVia {*}$rest] }
            TECH_VIA { dict set ids $id [$encoder addTechVia {*}$rest] }
            RECT     { $encoder addRect {*}$rest }
            ITERM    { $encoder addITerm {*}$rest }
            BTERM    { $encoder addBTerm {*}$rest }
        }
    }
    $encoder end
}

# Masters and places of the cells, fillers aside, as the last detailed route
# left them
proc placed_cells {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        dict set places [$inst getName] [list [$master getName] {*}[$inst getLocation]]
    }
    return $places
}

# Nets named by the violations of a router report
proc report_nets {report} {
    if {![file exists $report]} { return {} }
    set handle [open $report]
    set text [read $handle]
    close $handle
    return [lsort -unique [regexp -all -inline -line {net:\S+} $text]]
}

# After an ECO the router can stop on a pin without an access point
# (DRT-1231) of a net that was not touched. That net loses its wires too,
# and the routing is run again.
#
# On a routed database the detailed router rewires clock nets that no edit
# touched. With the trunk rule on, it took apart trunk wires to mend spacing
# faults of its own and left gaps (17 of 35 trunk nets on build D12's routed
# database after a route with no change); with the rule off it rewired them
# at the default width, and the repair stage moved the mean core_clk arrival
# by +139 ps. Routed clock nets are therefore written as FIXED wiring for the
# route, which the router keeps and routes around, and as ROUTED again after
# it. On the routed database of commit 76891ee a route with no change then
# left all 35 trunk nets as they were. A fixed wire cannot give way to a
# cell that changed or moved since the last route: with every clock net
# held, the first trim trial of D13 kept 32 shorts on Metal2 between held
# and rerouted clock nets at re-mastered buffers. So a clock net off the
# trunk is held only when its wire's box clears every such cell by 1 um,
# and a held net that a violation names after the route is released and
# the route run again. Clock nets left without a wire are routed, trunk
# nets on the trunk rule.
#
# With fixed nets in the design the router rips up incrementally in every
# iteration, and on build D13 it left nets without a wire and reported no
# violation: after the third coarse trial, 18 reg_clk and leaf nets had
# none, and the extracted reg_clk mean came out 149 ps early. A route that
# leaves a net of two or more pins without a wire is therefore run again
# with nothing held, and with the trunk rule off the routed trunk nets so
# that the router leaves no gap in them (the rule of release 1.2's D12).
proc unwired_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} { lappend nets $net }
    }
    return $nets
}

proc route_in_detail {} {
    global route_args
    set block [ord::get_db_block]
    set report [lindex $route_args [expr {[lsearch $route_args -output_drc] + 1}]]
    set dbu [$block getDbUnitsPerMicron]
    set margin $dbu

    set boxes {}
    set places [placed_cells]
    dict for {name place} $places {
        if {[dict exists $::routed_places $name] && [dict get $::routed_places $name] eq $place} continue
        set box [[$block findInst $name] getBBox]
        lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }

    set released {}
    set hold_none 0
    for {set attempt 0} {$attempt < 4} {incr attempt} {
        file delete -force $report
        set held {}
        set lifted {}
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
            if {$hold_none} {
                set rule [$net getNonDefaultRule]
                if {$rule ne "NULL"} {
                    $net setNonDefaultRule NULL
                    lappend lifted $net $rule
                }
                continue
            }
            if {[$net getName] in $released} continue
            if {[$net getNonDefaultRule] eq "NULL"} {
                set xs {}
                set ys {}
                foreach step [wire_steps [$net getWire]] {
                    if {[lindex $step 0] eq "POINT"} {
                        lappend xs [lindex $step 2]
                        lappend ys [lindex $step 3]
                    }
                }
                set x0 [tcl::mathfunc::min {*}$xs]
                set x1 [tcl::mathfunc::max {*}$xs]
                set y0 [tcl::mathfunc::min {*}$ys]
                set y1 [tcl::mathfunc::max {*}$ys]
                set clear 1
                foreach box $boxes {
                    lassign $box bx0 by0 bx1 by1
                    if {$bx0 <= $x1 && $bx1 >= $x0 && $by0 <= $y1 && $by1 >= $y0} {
                        set clear 0
                        break
                    }
                }
                if {!$clear} continue
            }
            set_wire_type $net FIXED
            lappend held $net
        }
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$route_args} message]
        set log [utl::teeStringEnd]
        foreach net $held { set_wire_type $net ROUTED }
        foreach {net rule} $lifted { $net setNonDefaultRule $rule }
        if {$hold_none} {
            puts "detailed route: nothing held, the trunk rule off [expr {[llength $lifted] / 2}] routed trunk nets"
        } else {
            puts "detailed route: [llength $held] routed clock nets held as fixed wiring, [llength $boxes] changed cells"
        }
        if {!$failed} {
            set unwired [unwired_nets]
            if {[llength $unwired]} {
                set names [lmap net [lrange $unwired 0 9] {$net getName}]
                if {$hold_none} {
                    error "detailed route left [llength $unwired] nets without a wire: $names"
                }
                puts "detailed route: [llength $unwired] nets left without a wire ($names), routed again with nothing held"
                set hold_none 1
                continue
            }
            set named {}
            set violating [report_nets $report]
            foreach net $held {
                if {"net:[$net getName]" in $violating} { lappend named [$net getName] }
            }
            if {![llength $named]} {
                set ::routed_places $places
                return
            }
            puts "detailed route: violations name [llength $named] held clock nets, which are released"
            lappend released {*}$named
            continue
        }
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

