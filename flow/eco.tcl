# ==============================================================================
# eco.tcl : repair and reroute on the routed database
# ==============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/report.tcl
source $flow_dir/trunk_layers.tcl
source $flow_dir/clock_report.tcl
source $flow_dir/reroute.tcl
source $flow_dir/macro_diodes.tcl
set ::clock_tree_built 1
load_stage $results_dir/5_2_coarse.odb

set block      [ord::get_db_block]
set started    [clock seconds]
set max_rounds 4

set held_clock_nets [hold_trunk_layers]

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

proc buffer_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} { incr count }
    }
    return $count
}

# Cells of the clock tree, traced from the clock ports through buffers,
# inverters and clock gates, with their masters and loads. The tree belongs
# to the clock stage, so the stage stops if a round has changed it. Antenna
# diodes are left out, because antenna repair may add them to any net.
proc clock_tree {} {
    set block [ord::get_db_block]
    set tree [dict create]
    set pending [lmap port {core_clk reg_clk} {[$block findBTerm $port] getNet}]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^sg13g2_(buf|inv|slgcp)_} $master]} continue
            if {[dict exists $tree [$inst getName]]} continue
            set loads {}
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                lappend pending [$output getNet]
                foreach load [[$output getNet] getITerms] {
                    if {![$load isInputSignal]} continue
                    if {[[[$load getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
                    lappend loads [$load getName]
                }
            }
            dict set tree [$inst getName] [list $master [lsort $loads]]
        }
    }
    return $tree
}

proc check_clock_tree {before} {
    set after [clock_tree]
    set changed {}
    dict for {name cell} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $cell} { lappend changed $name }
    }
    dict for {name cell} $before {
        if {![dict exists $after $name]} { lappend changed $name }
    }
    if {[llength $changed]} {
        error "[llength $changed] clock tree cells changed, such as [lindex $changed 0]"
    }
    puts "clock tree: [dict size $after] cells unchanged"
}

# Violators by kind, each pin once, from report_check_types.
proc check_violators {file} {
    utl::redirectFileBegin $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    utl::redirectFileEnd
    set pins [dict create slew {} capacitance {} fanout {}]
    set kind ""
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^max (slew|capacitance|fanout)\s*$} $line -> kind]} continue
        if {$kind ne "" && [regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin]} {
            dict lappend pins $kind $pin
        }
    }
    close $handle
    dict map {kind list} $pins { llength [lsort -unique $list] }
}

proc measure {tag} {
    global reports_dir
    set figures [dict create \
        setup_wns [sta::worst_slack -max -scene slow] \
        setup_tns [sta::total_negative_slack -max -scene slow] \
        hold_slow [sta::worst_slack -min -scene slow] \
        hold_fast [sta::worst_slack -min -scene fast]]
    dict for {kind count} [check_violators $reports_dir/5_2_eco_checks_$tag.txt] {
        dict set figures $kind $count
    }
    dict set figures buffers [buffer_count]
    puts "eco $tag: $figures"
    return $figures
}

# Fanout stays out of the test, because the gated clock roots over the limit
# belong to the clock stage.
proc is_clean {figures} {
    expr {[dict get $figures setup_wns] >= 0 && [dict get $figures hold_slow] >= 0 &&
          [dict get $figures hold_fast] >= 0 && [dict get $figures slew] == 0 &&
          [dict get $figures capacitance] == 0}
}

# Pins of every signal net, and master and place of every cell.
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set names {}
        foreach iterm [$net getITerms] { lappend names [$iterm getName] }
        foreach bterm [$net getBTerms] { lappend names [$bterm getName] }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $places
}

# Place for a buffer at a pin, just outside the edge of a macro.
proc pin_site {iterm} {
    lassign [$iterm getAvgXY] valid x y
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set gap [ord::microns_to_dbu 2.0]
        set distances [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
                            [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
        switch [lsearch $distances [tcl::mathfunc::min {*}$distances]] {
            0 { set x [expr {[$box xMin] - $gap}] }
            1 { set x [expr {[$box xMax] + $gap}] }
            2 { set y [expr {[$box yMin] - $gap}] }
            3 { set y [expr {[$box yMax] + $gap}] }
        }
    }
    list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# Pins over a share of their slew or capacitance limit, as {net pin} pairs.
# Only nets at a macro or above a load are looked at, since the others are
# far from any limit.
proc pins_near_limits {share load} {
    set block [ord::get_db_block]
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set sta_net [sta::find_net [$net getName]]
        if {$sta_net eq "NULL"} continue
        set wanted [expr {[$sta_net capacitance slow max] > $load * 1e-12}]
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} { set wanted 1 }
        }
        if {$wanted} { dict set nets [$net getName] $sta_net }
    }

    set found {}
    set pattern {Pin (\S+) \S+ \(corner \S+\)\nmax (?:slew|capacitance)\s+([-\d.]+)\n(?:slew|capacitance)\s+([-\d.]+)}
    dict for {name sta_net} $nets {
        utl::redirectStringBegin
        report_check_types -max_slew -max_capacitance -net [get_full_name $sta_net] -verbose -digits 4
        set text [utl::redirectStringEnd]
        foreach {match pin limit value} [regexp -all -inline $pattern $text] {
            if {$value > $share * $limit} { lappend found [list $name $pin] }
        }
    }
    return $found
}

# Register inputs with hold slack under a margin, each once.
proc hold_ends {margin} {
    set pins {}
    foreach end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100 -endpoint_path_count 1] {
        set pin [$end pin]
        set iterm [find_iterm [get_full_name $pin]]
        if {$iterm eq "NULL" || ![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
        if {$pin ni $pins} { lappend pins $pin }
    }
    return $pins
}

# ------------------------------------------------------------------------------
# Parasitics before repair
# ------------------------------------------------------------------------------

# The placement estimate of the nets that the repair changes gets the same
# spread, so that both corners judge new and extracted nets alike.
set distance [sta::distance_ui_sta 1.0]
dict for {corner scale} $rc_spread {
    set scene [sta::find_scene $corner]
    set resistance [sta::resistance_sta_ui [expr {[est::wire_signal_resistance $scene] * $distance}]]
    set capacitance [sta::capacitance_sta_ui [expr {[est::wire_signal_capacitance $scene] * $distance * $scale}]]
    set_wire_rc -corner $corner -signal -resistance $resistance -capacitance $capacitance
}

set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_args [list \
    -output_drc $reports_dir/5_2_eco_drc.rpt \
    -drc_report_iter_step 10 \
    -verbose 1]

set tree_before [clock_tree]
puts "eco: [rename_nets_apart] nets renamed apart from their instances"
set spef [extract_routed 5_2_eco_round0]
read_parasitics $spef
set history [list [measure before]]

# ------------------------------------------------------------------------------
# Rounds
# ------------------------------------------------------------------------------

# repair_design sizes its buffering by the placement estimate, which falls
# short of the extracted capacitance on long routed nets, and leaves macro
# pins alone. A pin that it leaves within 10% of its slew or capacitance
# limit gets a buffer of its own: a macro input at the macro's edge, every
# other pin at its driver.
set limit_share  0.90
set limit_load   0.1
set limit_buffer sg13g2_buf_4
set pin_buffers  0

# repair_timing -hold can leave an endpoint short (RSZ-0064) while its own
# estimate of the net calls it mended. Such endpoints, found on the next
# extraction, get a chain of small buffers in front of the pin, as long as
# setup has a nanosecond to spare there.
set hold_margin       0.05
set hold_buffer       sg13g2_buf_1
set hold_setup_room   1.0
set hold_end_buffers  0

set repair_slew 1.2

set round 0
while {$round < $max_rounds && ![is_clean [lindex $history end]]} {
    incr round

    remove_fillers
    read_parasitics $spef
    set pins_before   [net_pins]
    set places_before [cell_places]
    global_route -start_incremental

    # Repair
    unset_case_analysis [get_ports scan_en]

    set short_ends [expr {$round > 1 ? [hold_ends 0] : {}}]
    for {set pass 0} {$pass < 3} {incr pass} {
        foreach pin $short_ends {
            # A path end lives only until the next search.
            set hold [[lindex [find_timing_paths -to $pin -path_delay min] 0] slack]
            set setup [lindex [find_timing_paths -to $pin -path_delay max] 0]
            set setup [expr {$setup eq "" ? 1.0 : [$setup slack]}]
            if {$hold >= $hold_margin * 1e-9 || $setup < $hold_setup_room * 1e-9} continue
            insert_buffer -buffer_cell $hold_buffer -load_pins [list $pin] \
                -location [pin_site [find_iterm [get_full_name $pin]]] \
                -buffer_name hold_end_buffer_$hold_end_buffers -net_name hold_end_net_$hold_end_buffers
            incr hold_end_buffers
        }
    }

    # Weak drivers on the long read-bus nets ran at 1.5 ns of slew after
    # extraction, below the library's limit, and cost up to 1.3 ns of setup
    # each. Every data net is held to 1.2 ns during repair, and the limit is
    # lifted again afterwards, so that the reports judge the library's.
    # The diodes at the SRAMs stay on their nets during the repairs, and
    # repair_design counts them as fanout: taking a pin off its net after
    # the parasitics are read stops the resizer (EST-0104).
    set_max_transition $repair_slew [current_design]
    repair_design -slew_margin 20 -cap_margin 20

    set done {}
    foreach hit [pins_near_limits $limit_share $limit_load] {
        lassign $hit net_name pin_name
        if {$net_name in $done} continue
        lappend done $net_name
        set net [$block findNet $net_name]
        set iterm [find_iterm $pin_name]
        if {$net eq "NULL" || $iterm eq "NULL"} continue
        set name_args [list -buffer_name limit_buffer_$pin_buffers -net_name limit_net_$pin_buffers]
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
            insert_buffer -buffer_cell $limit_buffer -load_pins [list [sta::find_pin $pin_name]] \
                -location [pin_site $iterm] {*}$name_args
        } else {
            set driver NULL
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} { set driver $candidate }
            }
            if {$driver eq "NULL"} continue
            insert_buffer -buffer_cell $limit_buffer -net $net_name -location [pin_site $driver] {*}$name_args
        }
        incr pin_buffers
    }
    puts "eco round $round: $pin_buffers pins buffered near their limits so far"

    # Buffers stay in, or the fanout and slew repairs above are undone.
    # Extraction put the repaired read-bus nets up to 1 ns slower than the
    # placement estimate that repair works on, hence the wide margin. After
    # a few rounds the resizer can stop on a net whose guides no longer
    # reach all its pins (RSZ-0074). The moves made until then are kept,
    # and the round goes on.
    if {[catch {repair_timing -setup -repair_tns 100 -setup_margin 0.5 -skip_buffer_removal} message]} {
        puts "eco round $round: setup repair stopped: $message"
    }
    if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10} message]} {
        puts "eco round $round: hold repair stopped: $message"
    }

    set_case_analysis 0 [get_ports scan_en]
    set_max_transition 100 [current_design]
    check_clock_tree $tree_before

    # Changed cells
    set changed [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $places_before $name] ||
            [lindex [dict get $places_before $name] 0] ne [[$inst getMaster] getName]} {
            dict set changed $name $inst
        }
    }
    puts "eco round $round: [dict size $changed] new or resized cells"
    if {[dict size $changed] == 0} {
        global_route -end_incremental
        filler_placement $filler_cells
        break
    }

    # Legalization of the changed cells and their neighbours. With every
    # other cell held, a resized or new cell needs a free gap of its own
    # width, and the free sites of a full row lie in gaps of a site or two:
    # on D16's pin channels 144 of 375 bank_data flip-flops sized up in a
    # trial went over 20 um, up to 163 um, across an SRAM. Cells within
    # 10 um of a changed cell, clock tree cells and the fixed diodes aside,
    # may move too; in the same trial no changed cell then moved over 1 um,
    # and 195 neighbours up to 15 um. Their nets are rerouted below.
    set near [ord::microns_to_dbu 10.0]
    set bin  [ord::microns_to_dbu 20.0]
    set bins [dict create]
    dict for {name inst} $changed {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $near}]
        set y0 [expr {[$box yMin] - $near}]
        set x1 [expr {[$box xMax] + $near}]
        set y1 [expr {[$box yMax] + $near}]
        for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
            for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
                dict lappend bins [list $bx $by] [list $x0 $y0 $x1 $y1]
            }
        }
    }
    set locked {}
    set freed 0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $changed [$inst getName]]} continue
        set free 0
        if {![dict exists $tree_before [$inst getName]]} {
            lassign [$inst getLocation] x y
            set key [list [expr {$x / $bin}] [expr {$y / $bin}]]
            if {[dict exists $bins $key]} {
                foreach box [dict get $bins $key] {
                    lassign $box x0 y0 x1 y1
                    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set free 1; break }
                }
            }
        }
        if {$free} { incr freed; continue }
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    puts "eco round $round: $freed neighbours of changed cells free to move in legalisation"
    set wanted [dict create]
    dict for {name inst} $changed {
        dict set wanted $name [$inst getLocation]
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    # A changed cell that finds no free site near the place that repair gave
    # it lands far away, across an SRAM if its channel is full, and drags its
    # nets with it; the log names every one moved over 20 um.
    set far 0
    dict for {name place} $wanted {
        lassign $place x y
        lassign [[dict get $changed $name] getLocation] nx ny
        set distance [ord::dbu_to_microns [expr {abs($nx - $x) + abs($ny - $y)}]]
        if {$distance > 20.0} {
            puts [format "eco round %d: %s moved %.1f um in legalisation" $round $name $distance]
            incr far
        }
    }
    puts "eco round $round: $far changed cells moved over 20 um in legalisation"

    # Each diode follows its pin onto the net that a buffer put in front of
    # the pin made; a diode out of reach of its pin, whose gate a repair
    # moved, goes; and a gate that a repair put behind an SRAM output gets a
    # diode of its own, legalised with every other cell held, or none if no
    # site within reach is free (flow/macro_diodes.tcl). No resizer command
    # follows in this round, and the next one estimates the parasitics afresh.
    puts "eco round $round: [attach_macro_diodes] diodes at the SRAMs joined and removed"
    puts "eco round $round: [prune_macro_diodes] diodes at the SRAMs out of reach removed"
    set new_diodes [place_macro_diodes]
    lassign [legalise_macro_diodes $new_diodes 1] kept moved
    puts "eco round $round: [llength $kept] of [llength $new_diodes] diodes at the SRAMs added,\
        moved up to $moved um in legalisation"
    check_placement -verbose

    # Wires of changed and moved nets
    set touched [dict create]
    dict for {name pins} [net_pins] {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            dict set touched $name 1
        }
    }
    foreach inst [dict values $changed] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { dict set touched [[$iterm getNet] getName] 1 }
        }
    }
    dict for {name place} $places_before {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [lrange $place 1 2] eq [$inst getLocation]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { dict set touched [[$iterm getNet] getName] 1 }
        }
    }
    set nets {}
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL"} { lappend nets $net }
    }
    # repair_timing removes the wires of the nets that it changes itself.
    puts "eco round $round: [llength $nets] touched nets, [destroy_wires $nets] with wires left"

    global_route -end_incremental -verbose

    # Routing
    filler_placement $filler_cells
    global_connect
    route_in_detail

    for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
        remove_fillers
        repair_antennas sg13g2_antennanp -iterations 3
        filler_placement $filler_cells
        global_connect
        route_in_detail
    }

    # Parasitics of the round
    set spef [extract_routed 5_2_eco_round$round]
    read_parasitics $spef
    lappend history [measure round$round]
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_placement -verbose
check_antennas -report_file $reports_dir/5_2_eco_antennas.txt
# A pin left without its diode within reach is reported here and fails the
# project's check of the final database (scripts/check_macro_diodes.tcl).
set misses [macro_diode_misses]
puts "eco: [llength $misses] pins at the SRAMs without a diode within reach"
foreach miss $misses {
    puts "eco: no diode within reach: $miss"
}
if {![design_is_routed]} {
    error "the design has unrouted nets"
}

set markers 0
if {[file exists $reports_dir/5_2_eco_drc.rpt]} {
    set handle [open $reports_dir/5_2_eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
puts "router markers: $markers"
if {$markers > 0} {
    error "detailed routing left $markers markers, see $reports_dir/5_2_eco_drc.rpt"
}

global_connect
check_supplies
check_clock_tree $tree_before

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_stage 5_2_eco
report_sram_advance 5_2_eco
report_clock_buffers 5_2_eco

set rows {
    setup_wns   "setup WNS, slow (ns)"       %.3f
    setup_tns   "setup TNS, slow (ns)"       %.3f
    hold_slow   "hold WNS, slow (ns)"        %.3f
    hold_fast   "hold WNS, fast (ns)"        %.3f
    slew        "max slew violators"         %d
    capacitance "max capacitance violators"  %d
    fanout      "max fanout violators"       %d
    buffers     "buffers"                    %d
}
set handle [open $reports_dir/5_2_eco.txt w]
set heading [format "%-28s %10s" figure before]
for {set index 1} {$index < [llength $history]} {incr index} {
    append heading [format " %10s" "round $index"]
}
puts $handle $heading
foreach {key label form} $rows {
    set line [format "%-28s" $label]
    foreach figures $history {
        append line [format " %10s" [format $form [dict get $figures $key]]]
    }
    puts $handle $line
}
puts $handle ""
puts $handle [format "%-28s %10d" "buffers added" \
    [expr {[dict get [lindex $history end] buffers] - [dict get [lindex $history 0] buffers]}]]
puts $handle [format "%-28s %10d" "pin buffers" $pin_buffers]
puts $handle [format "%-28s %10d" "hold endpoint buffers" $hold_end_buffers]
puts $handle [format "%-28s %10d" "router markers" $markers]
puts $handle [format "%-28s %10s" "clean" [expr {[is_clean [lindex $history end]] ? "yes" : "no"}]]
puts $handle [format "%-28s %10.1f" "run time (min)" [expr {([clock seconds] - $started) / 60.0}]]
close $handle
puts [exec cat $reports_dir/5_2_eco.txt]

release_trunk_layers $held_clock_nets
write_db $results_dir/5_2_eco.odb
