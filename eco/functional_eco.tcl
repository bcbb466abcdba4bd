# ==============================================================================
# functional_eco.tcl : logic patch on the routed database of release 1.0
# ==============================================================================

set flow_dir flow
source $flow_dir/setup.tcl
source $flow_dir/report.tcl
source $flow_dir/clock_report.tcl
package require json
set ::clock_tree_built 1

set base_odb   $::env(ECO_BASE)
set patch_file $::env(ECO_PATCH)
set started    [clock seconds]
load_stage $base_odb

set db    [ord::get_db]
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

# Database names escape the brackets of hierarchical names, the netlist
# names do not.
proc find_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    return $net
}

proc find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

proc is_antenna {inst} {
    expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}
}

# Input pins of a net that read it, antenna diodes left out
proc net_readers {net} {
    set readers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_antenna [$iterm getInst]]} { lappend readers $iterm }
    }
    return $readers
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

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

set handle [open $patch_file]
set patch [json::json2dict [read $handle]]
close $handle

# Cells of the base, fillers aside, to find every cell that the ECO adds
set base_cells [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set base_cells [$inst getName] 1
}

remove_fillers
global_route -start_incremental

set new_nets  [dict create]
set new_cells {}
set touched   [dict create]

proc patch_net {reference} {
    global block new_nets touched
    if {[dict exists $reference new]} {
        set name [dict get $reference new]
        if {![dict exists $new_nets $name]} {
            dict set new_nets $name [odb::dbNet_create $block $name]
        }
        set net [dict get $new_nets $name]
    } elseif {[dict exists $reference base]} {
        set net [find_net [dict get $reference base]]
        if {$net eq "NULL"} {
            error "net [dict get $reference base] is not in the database"
        }
    } else {
        error "constant inputs are not handled: $reference"
    }
    dict set touched [$net getName] $net
    return $net
}

foreach gate [dict get $patch gates] {
    set master [$db findMaster [dict get $gate master]]
    if {$master eq "NULL"} {
        error "no master [dict get $gate master]"
    }
    set inst [odb::dbInst_create $block $master [dict get $gate name]]
    dict for {pin reference} [dict get $gate pins] {
        [$inst findITerm $pin] connect [patch_net $reference]
    }
    lappend new_cells $inst
}

# Each changed end point takes its new net. The old net's cone is swept
# below where nothing else reads it.
set old_nets {}
foreach connect [dict get $patch connects] {
    set inst [find_inst [dict get $connect inst]]
    if {$inst eq "NULL"} {
        error "instance [dict get $connect inst] is not in the database"
    }
    set iterm [$inst findITerm [dict get $connect pin]]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [patch_net [dict get $connect net]]
    if {$old ne "NULL"} {
        lappend old_nets $old
        dict set touched [$old getName] $old
    }
    puts "eco: [dict get $connect inst]/[dict get $connect pin] moved from [expr {$old eq "NULL" ? "none" : [$old getName]}]"
}

# ------------------------------------------------------------------------------
# Dead gates
# ------------------------------------------------------------------------------

# A gate whose outputs nobody reads any more is removed, with the antenna
# diodes on its nets, and its inputs are looked at in turn. Registers,
# macros, clock tree cells and ties are never removed.
set removed {}
set pending [lmap net $old_nets {$net getName}]
while {[llength $pending]} {
    set pending [lassign $pending name]
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[llength [net_readers $net]] || [llength [$net getBTerms]]} continue
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[is_antenna $inst]} {
            lappend removed [list [$inst getName] [[$inst getMaster] getName]]
            odb::dbInst_destroy $inst
        }
    }
    if {$driver eq "NULL"} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
        continue
    }
    set master [$driver getMaster]
    if {[$master isSequential] || [$master isBlock] || [string match sg13g2_tie* [$master getName]]
        || [string match sg13g2_*lgcp* [$master getName]]} continue
    set live 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
            if {[llength [net_readers [$iterm getNet]]]} { set live 1 }
        }
    }
    if {$live} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    lappend removed [list [$driver getName] [$master getName]]
    odb::dbInst_destroy $driver
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
    foreach input $inputs {
        dict set touched [$input getName] $input
        lappend pending [$input getName]
    }
}
puts "eco: [llength $new_cells] cells added, [llength $removed] dead cells removed"
foreach entry $removed {
    puts "eco: removed [lindex $entry 0] ([lindex $entry 1])"
}

# ------------------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------------------

# Each new cell starts at the mean of the pins that it connects to, new
# cells included once they have a place.
proc place_targets {new_cells} {
    set places [dict create]
    for {set pass 0} {$pass < 6} {incr pass} {
        foreach inst $new_cells {
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                foreach other [$net getITerms] {
                    set owner [$other getInst]
                    if {$owner eq $inst || [is_antenna $owner]} continue
                    if {[dict exists $places [$owner getName]]} {
                        lassign [dict get $places [$owner getName]] x y
                    } elseif {[$owner getPlacementStatus] in {PLACED LOCKED FIRM}} {
                        lassign [$other getAvgXY] valid x y
                        if {!$valid} continue
                    } else {
                        continue
                    }
                    lappend xs $x
                    lappend ys $y
                }
            }
            if {[llength $xs]} {
                dict set places [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                                                      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
            }
        }
    }
    return $places
}

# Copies of a net that the placement and repair buffers made: the nets
# behind its non-inverting buffers, as far as they go.
proc net_copies {net} {
    set copies [list $net]
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [net_readers $current] {
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend copies [$output getNet]
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $copies
}

proc driver_xy {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] valid x y
            if {$valid} { return [list $x $y] }
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] valid x y
        if {$valid} { return [list $x $y] }
    }
    return {}
}

# A new cell reads a base net from the copy whose driver is nearest, as
# long as that copy keeps under the fanout limit. Read at the register
# itself, a far new load slowed every path of that register: the first
# trial lost 0.4 ns of setup slack on a close_valid register.
set places [place_targets $new_cells]
set retapped 0
foreach inst $new_cells {
    lassign [dict get $places [$inst getName]] cell_x cell_y
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [dict exists $new_nets [$net getName]]} continue
        set best $net
        set best_distance 1e30
        foreach copy [net_copies $net] {
            set place [driver_xy $copy]
            if {$place eq ""} continue
            set readers [llength [net_readers $copy]]
            if {$copy ne $net && $readers >= 7} continue
            lassign $place x y
            set distance [expr {abs($x - $cell_x) + abs($y - $cell_y)}]
            if {$distance < $best_distance} {
                set best $copy
                set best_distance $distance
            }
        }
        if {$best ne $net} {
            $iterm disconnect
            $iterm connect $best
            dict set touched [$best getName] $best
            puts "eco: [$inst getName]/[[$iterm getMTerm] getName] reads [$best getName] for [$net getName]"
            incr retapped
        }
    }
}
puts "eco: $retapped new cell inputs read a nearer copy of their net"
set places [place_targets $new_cells]

foreach inst $new_cells {
    if {![dict exists $places [$inst getName]]} {
        error "[$inst getName] connects to nothing placed"
    }
    lassign [dict get $places [$inst getName]] x y
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Every other cell is locked while the detailed placer makes the new ones
# legal.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $new_cells $inst] >= 0} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach inst $new_cells {
    lassign [dict get $places [$inst getName]] x y
    lassign [$inst getLocation] placed_x placed_y
    puts [format "eco: %s %s at (%.2f, %.2f), %.2f um from its start" [$inst getName] [[$inst getMaster] getName] \
        [ord::dbu_to_microns $placed_x] [ord::dbu_to_microns $placed_y] \
        [ord::dbu_to_microns [expr {abs($placed_x - $x) + abs($placed_y - $y)}]]]
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set nets [dict values $touched]
puts "eco: [llength $nets] nets to reroute, [destroy_wires $nets] with wires removed"
set handle [open $reports_dir/eco_nets.txt w]
foreach net [lsort [lmap net $nets {$net getName}]] { puts $handle $net }
close $handle

global_route -end_incremental -verbose

set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $filler_cells
global_connect

set route_args [list -output_drc $reports_dir/eco_drc.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_args

set diodes_before [dict create]
foreach inst [$block getInsts] {
    if {[is_antenna $inst]} { dict set diodes_before [$inst getName] 1 }
}

for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 3
    filler_placement $filler_cells
    global_connect
    detailed_route {*}$route_args
}

# The repair names its diodes by a count, which can give a new diode the
# name of one that the sweep removed. New diodes are named apart.
set diodes 0
foreach inst [$block getInsts] {
    if {![is_antenna $inst] || [dict exists $diodes_before [$inst getName]]} continue
    $inst rename eco_antenna_$diodes
    incr diodes
}
puts "eco: $diodes antenna diodes added"

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_placement -verbose
check_antennas -report_file $reports_dir/eco_antennas.txt
if {![design_is_routed]} {
    error "the design has unrouted nets"
}
set markers 0
if {[file exists $reports_dir/eco_drc.rpt]} {
    set handle [open $reports_dir/eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
puts "router markers: $markers"
if {$markers > 0} {
    error "detailed routing left $markers markers, see $reports_dir/eco_drc.rpt"
}
global_connect
check_supplies

set handle [open $reports_dir/eco_cells.txt w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller] || [dict exists $base_cells [$inst getName]]} continue
    lassign [$inst getLocation] x y
    puts $handle [format "added   %-16s %-18s %10.2f %10.2f" [$inst getName] [[$inst getMaster] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
foreach entry $removed {
    puts $handle [format "removed %-16s %s" {*}$entry]
}
close $handle

rename_nets_apart
puts [format "eco: %.1f min" [expr {([clock seconds] - $started) / 60.0}]]
write_db $results_dir/5_2_eco.odb
