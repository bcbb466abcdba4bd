# ==============================================================================
# macro_diodes.tcl : antenna diodes at the SRAMs' pins
# ==============================================================================
#
# The SRAM's abstract gives each input its gate area and the part of its own
# Metal2 that the pin carries, and no more: the metal inside the macro and the
# driver inside it are not seen by check_antennas or repair_antennas. On the
# GDS a gate behind an SRAM input can therefore collect more metal than the
# ratio allows, and so can a gate that an SRAM output drives, whose driver
# joins the net only through the macro's own upper metal.
#
# Every signal input of an SRAM and every gate that an SRAM output drives gets
# an sg13g2_antennanp of its own beside it. A diode counts only from the metal
# that joins it, so it stands in the first row outside the macro's halo, in
# line with the pin, or next to the gate. The procedure adds only what is
# missing, and can be run again after a repair has split a net.

# The halo of the macros (flow/macro_place.tcl): no row lies closer to a pin.
set macro_diode_cell   sg13g2_antennanp
set macro_diode_halo   20.0
# A pin counts as served by its own diode on its net within these distances,
# measured from the pin's centre to the diode's centre (um, x plus y). The
# pins of a macro edge need about one row of diodes along the channel, which
# legalisation spreads over the channel's first rows.
set macro_diode_reach  [dict create macro 60.0 gate 30.0]

# The pins that need a diode: {kind iterm} pairs, kind macro for an SRAM
# input and gate for a standard-cell input that an SRAM output drives.
proc macro_diode_targets {} {
    set block [ord::get_db_block]
    set targets {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[$iterm isInputSignal]} {
                lappend targets [list macro $iterm]
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    if {$load eq $iterm || ![$load isInputSignal]} continue
                    set master [[$load getInst] getMaster]
                    if {[$master isBlock] || [$master getType] eq "CORE_ANTENNACELL"} continue
                    lappend targets [list gate $load]
                }
            }
        }
    }
    return $targets
}

proc macro_diode_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The name of the pin that a diode serves, kept as a property of the diode.
set macro_diode_property macro_diode_pin

proc macro_diode_pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# True when the pin's net holds a diode of its own within reach: one that
# names the pin and lies no further from it than the reach of its kind. Each
# pin has its own diode, even where pins share a net.
proc macro_diode_served {kind iterm} {
    global macro_diode_reach macro_diode_property
    set reach [ord::microns_to_dbu [dict get $macro_diode_reach $kind]]
    set name  [macro_diode_pin_name $iterm]
    lassign [macro_diode_centre [$iterm getBBox]] x y
    foreach other [[$iterm getNet] getITerms] {
        set inst [$other getInst]
        if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} continue
        set property [odb::dbStringProperty_find $inst $macro_diode_property]
        if {$property eq "NULL" || [$property getValue] ne $name} continue
        lassign [macro_diode_centre [$inst getBBox]] dx dy
        if {abs($dx - $x) + abs($dy - $y) <= $reach} {
            return 1
        }
    }
    return 0
}

# The pin that a diode serves, from its property, or NULL when it is gone.
proc macro_diode_pin {inst} {
    global macro_diode_property
    set property [odb::dbStringProperty_find $inst $macro_diode_property]
    if {$property eq "NULL"} { return NULL }
    set name  [$property getValue]
    set slash [string last / $name]
    set owner [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$owner eq "NULL"} { return NULL }
    return [$owner findITerm [string range $name [expr {$slash + 1}] end]]
}

# True when a diode lies within reach of the pin that it serves.
proc macro_diode_near {inst pin} {
    global macro_diode_reach
    set kind  [expr {[[[$pin getInst] getMaster] isBlock] ? "macro" : "gate"}]
    set reach [ord::microns_to_dbu [dict get $macro_diode_reach $kind]]
    lassign [macro_diode_centre [$pin getBBox]] x y
    lassign [macro_diode_centre [$inst getBBox]] dx dy
    return [expr {abs($dx - $x) + abs($dy - $y) <= $reach}]
}

# Removes each diode whose pin is gone or has no net, or that lies out of
# reach of its pin, for example after a repair moved the gate that it served:
# its wire would only load the net. Returns how many went.
proc prune_macro_diodes {} {
    global macro_diode_property
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[odb::dbStringProperty_find $inst $macro_diode_property] eq "NULL"} continue
        set pin [macro_diode_pin $inst]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL" && [macro_diode_near $inst $pin]} continue
        odb::dbInst_destroy $inst
        incr removed
    }
    return $removed
}

# Where a new diode goes: in line with an SRAM pin one halo out from the
# macro's edge that carries it, in the first row or, for every second pin of
# the macro, the second, or on the gate's own cell. The legaliser that runs
# next moves it to a free site nearby.
proc macro_diode_site {kind iterm master row} {
    global macro_diode_halo
    set width  [$master getWidth]
    set height [$master getHeight]
    lassign [macro_diode_centre [$iterm getBBox]] x y
    if {$kind eq "gate"} {
        return [list [expr {$x - $width / 2}] [expr {$y - $height / 2}]]
    }
    set box  [[$iterm getInst] getBBox]
    set halo [ord::microns_to_dbu $macro_diode_halo]
    if {$y - [$box yMin] <= [$box yMax] - $y} {
        set y [expr {[$box yMin] - $halo - ($row + 1) * $height}]
    } else {
        set y [expr {[$box yMax] + $halo + $row * $height}]
    }
    return [list [expr {$x - $width / 2}] $y]
}

# Adds the missing diodes, placed but not yet legal, for the caller to
# legalise, and returns the new instances.
proc place_macro_diodes {} {
    global macro_diode_cell macro_diode_property
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $macro_diode_cell]
    if {$master eq "NULL"} {
        error "macro_diodes: no master $macro_diode_cell"
    }
    set added {}
    set index 0
    set ranks [dict create]
    foreach target [macro_diode_targets] {
        lassign $target kind iterm
        set owner [[$iterm getInst] getName]
        dict incr ranks $owner
        set row [expr {[dict get $ranks $owner] % 2}]
        if {[macro_diode_served $kind $iterm]} continue
        while {[$block findInst macro_diode_$index] ne "NULL"} { incr index }
        set inst [odb::dbInst_create $block $master macro_diode_$index]
        [$inst findITerm A] connect [$iterm getNet]
        odb::dbStringProperty_create $inst $macro_diode_property [macro_diode_pin_name $iterm]
        $inst setLocation {*}[macro_diode_site $kind $iterm $master $row]
        $inst setPlacementStatus PLACED
        lappend added $inst
    }
    return $added
}

# Reserves the diodes of the SRAM inputs before global placement, so that
# the placer spreads the logic of the pin channels around them rather than
# filling the channels' rows, which the diodes would otherwise take from the
# logic at global route. No standard cell is placed yet, so the legaliser
# cannot run: each diode takes the free sites nearest to its place beside
# the pin (macro_diode_site) in the rows within reach, in the row's
# orientation, and stands FIRM. The diodes are left off their nets (see
# detach_macro_diodes); global route joins them to their pins' nets. Returns
# the number of diodes reserved and the largest distance from the place
# beside the pin, in um; a pin with no free site within reach is left to the
# later stages and reported there.
proc reserve_macro_diodes {} {
    global macro_diode_cell macro_diode_property macro_diode_reach
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $macro_diode_cell]
    if {$master eq "NULL"} {
        error "macro_diodes: no master $macro_diode_cell"
    }
    set width  [$master getWidth]
    set reach  [ord::microns_to_dbu [dict get $macro_diode_reach macro]]

    # Rows and the sites that placed cells already take.
    set rows {}
    set taken [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set site_width [[$row getSite] getWidth]
        lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] $site_width]
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set box [$inst getBBox]
        foreach entry $rows {
            lassign $entry row x0 y0 x1 site_width
            if {[$box yMin] != $y0 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
            for {set site [expr {([$box xMin] - $x0) / $site_width}]}                 {$x0 + $site * $site_width < [$box xMax]} {incr site} {
                dict set taken [list $y0 [expr {$x0 + $site * $site_width}]] 1
            }
        }
    }

    set count 0
    set worst 0
    set index 0
    set ranks [dict create]
    foreach target [macro_diode_targets] {
        lassign $target kind iterm
        if {$kind ne "macro"} continue
        set owner [[$iterm getInst] getName]
        dict incr ranks $owner
        if {[macro_diode_served $kind $iterm]} continue
        lassign [macro_diode_site $kind $iterm $master [expr {[dict get $ranks $owner] % 2}]] want_x want_y
        lassign [macro_diode_centre [$iterm getBBox]] pin_x pin_y

        # The nearest free run of sites to the place beside the pin, among
        # the rows whose distance from the pin leaves some reach.
        set best {}
        foreach entry $rows {
            lassign $entry row x0 y0 x1 site_width
            set dy [expr {abs($y0 + [$master getHeight] / 2 - $pin_y)}]
            if {$dy >= $reach} continue
            set sites [expr {($width + $site_width - 1) / $site_width}]
            set start [expr {round(double($want_x - $x0) / $site_width)}]
            set last  [expr {($x1 - $x0) / $site_width - $sites}]
            for {set step 0} {$step <= $reach / $site_width} {incr step} {
                set found -1
                foreach site [list [expr {$start - $step}] [expr {$start + $step}]] {
                    if {$site < 0 || $site > $last} continue
                    set free 1
                    for {set k 0} {$k < $sites} {incr k} {
                        if {[dict exists $taken [list $y0 [expr {$x0 + ($site + $k) * $site_width}]]]} { set free 0; break }
                    }
                    if {$free} { set found $site; break }
                }
                if {$found < 0} continue
                set x [expr {$x0 + $found * $site_width}]
                set distance [expr {abs($x + $width / 2 - $pin_x) + $dy}]
                if {$distance <= $reach} {
                    set cost [expr {abs($x - $want_x) + abs($y0 - $want_y)}]
                    if {$best eq {} || $cost < [lindex $best 0]} {
                        set best [list $cost $row $y0 $found $sites $x $site_width]
                    }
                }
                break
            }
        }
        if {$best eq {}} continue
        lassign $best cost row y0 site sites x

        while {[$block findInst macro_diode_$index] ne "NULL"} { incr index }
        set inst [odb::dbInst_create $block $master macro_diode_$index]
        odb::dbStringProperty_create $inst $macro_diode_property [macro_diode_pin_name $iterm]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y0
        $inst setPlacementStatus FIRM
        for {set k 0} {$k < $sites} {incr k} {
            dict set taken [list $y0 [expr {$x + $k * [lindex $best 6]}]] 1
        }
        set worst [expr {max($worst, $cost)}]
        incr count
    }
    return [list $count [ord::dbu_to_microns $worst]]
}

# Pins without a diode within reach: a list of {kind pin-name net-name}.
proc macro_diode_misses {} {
    set misses {}
    foreach target [macro_diode_targets] {
        lassign $target kind iterm
        if {![macro_diode_served $kind $iterm]} {
            lappend misses [list $kind [macro_diode_pin_name $iterm] [[$iterm getNet] getName]]
        }
    }
    return $misses
}

# Legalises new diodes and then fixes every diode at the SRAMs (FIRM), so
# that no later legalisation moves one away from its pin. With hold 1 every
# other placed cell is held where it stands (on a routed database); with hold
# 0 the legaliser may also move standard cells, but no diode that is already
# fixed. Returns the new diodes that stay within reach of their pins, and the
# largest distance that a new diode moved, in um.
proc legalise_macro_diodes {insts hold} {
    global macro_diode_property
    set block [ord::get_db_block]
    set before [dict create]
    foreach inst $insts {
        dict set before [$inst getName] [$inst getLocation]
    }
    set held {}
    foreach inst [$block getInsts] {
        if {!$hold || [$inst getPlacementStatus] ne "PLACED" || [dict exists $before [$inst getName]]} continue
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    set moved 0
    set kept {}
    foreach inst $insts {
        lassign [dict get $before [$inst getName]] x y
        lassign [$inst getLocation] nx ny
        set moved [expr {max($moved, abs($nx - $x) + abs($ny - $y))}]
        # A diode that found no site within reach of its pin is removed
        # again, and the pin stays a miss.
        if {[macro_diode_near $inst [macro_diode_pin $inst]]} {
            lappend kept $inst
        } else {
            odb::dbInst_destroy $inst
        }
    }
    foreach inst [$block getInsts] {
        if {[odb::dbStringProperty_find $inst $macro_diode_property] ne "NULL"} {
            $inst setPlacementStatus FIRM
        }
    }
    return [list $kept [ord::dbu_to_microns $moved]]
}

# The timer counts a diode as a load, and repair_design would buffer a net
# for the fanout of its diodes, which sign-off does not count. The diodes are
# therefore taken off their nets while repair_design runs, and afterwards
# each goes back on the net that its pin is on then, so that a diode follows
# its pin when a repair moves the pin to a new net. At global route they are
# taken off before the route whose parasitics repair_design reads.
proc detach_macro_diodes {} {
    global macro_diode_property
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[odb::dbStringProperty_find $inst $macro_diode_property] eq "NULL"} continue
        [$inst findITerm A] disconnect
        incr count
    }
    return $count
}

# Returns the number of diodes joined to their pins' nets. A diode whose pin
# is gone or has no net is removed, and so counted apart.
proc attach_macro_diodes {} {
    global macro_diode_property
    set block [ord::get_db_block]
    set joined 0
    set removed 0
    foreach inst [$block getInsts] {
        if {[odb::dbStringProperty_find $inst $macro_diode_property] eq "NULL"} continue
        set pin [macro_diode_pin $inst]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
            odb::dbInst_destroy $inst
            incr removed
            continue
        }
        set iterm [$inst findITerm A]
        if {[$iterm getNet] ne [$pin getNet]} {
            if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
            $iterm connect [$pin getNet]
        }
        incr joined
    }
    return [list $joined $removed]
}
