# ==============================================================================
# mirror.tcl : cell mirroring in a fixed order
# ==============================================================================

# The detailed placer's optimize_mirroring keeps its nets in a hash table keyed
# by object address and sorts them by wire length with ties left in table order,
# so the order in which it tries cells, and with it which cells end mirrored,
# follows where the nets lie in memory. Two builds of one commit at 8 threads
# differed there first (2 of 17,785 mirrored cells at the clock tree stage) and
# in every layout after. mirror_cells applies the same rule in an order that
# follows only the design: nets by bounding-box half perimeter, longest first,
# ties by net name; within a net, pins by instance and pin name. A cell with a
# pin on the edge of one of its nets' boxes is flipped about its vertical axis,
# and kept so unless the summed half perimeter of its nets grows. Nets with more
# than 100 pins, supply and special nets do not count, as in the placer.

set ::mirror_max_pins 100

proc mirror_flip {orient} {
    return [dict get {R0 MY MY R0 MX R180 R180 MX R90 MXR90 MXR90 R90 R270 MYR90 MYR90 R270} $orient]
}

proc mirror_hpwl {net} {
    set box [$net getTermBBox]
    return [expr {[$box dx] + [$box dy]}]
}

# Summed half perimeter over the instance's pins, a net counted once per pin.
proc mirror_inst_hpwl {inst} {
    set total 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set name [$net getName]
        if {[dict exists $::mirror_boxes $name]} {
            incr total [dict get $::mirror_boxes $name]
        }
    }
    return $total
}

proc mirror_cells {} {
    set block [ord::get_db_block]

    # Counted nets with their boxes, longest first, ties by name.
    set ::mirror_boxes [dict create]
    set entries {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {[llength [$net getITerms]] > $::mirror_max_pins} continue
        set name [$net getName]
        set hpwl [mirror_hpwl $net]
        dict set ::mirror_boxes $name $hpwl
        lappend entries [list $name $hpwl $net]
    }
    set entries [lsort -integer -decreasing -index 1 [lsort -index 0 $entries]]

    # Candidates: cells with a pin on the edge of one of their nets' boxes.
    set candidates {}
    set seen [dict create]
    foreach entry $entries {
        lassign $entry name hpwl net
        set box [$net getTermBBox]
        set x0 [$box xMin]; set x1 [$box xMax]; set y0 [$box yMin]; set y1 [$box yMax]
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm]
        }
        foreach pin [lsort -index 0 $pins] {
            set iterm [lindex $pin 1]
            set inst [$iterm getInst]
            set inst_name [$inst getName]
            if {[dict exists $seen $inst_name]} continue
            if {![$inst isCore] || [$inst isFixed]} continue
            lassign [$iterm getAvgXY] ok x y
            if {!$ok} continue
            if {$x == $x0 || $x == $x1 || $y == $y0 || $y == $y1} {
                dict set seen $inst_name 1
                lappend candidates $inst
            }
        }
    }

    # Flip each candidate in turn; undo the flip if its nets grow.
    set before_total 0
    dict for {name hpwl} $::mirror_boxes { incr before_total $hpwl }
    set mirrored 0
    foreach inst $candidates {
        set before [mirror_inst_hpwl $inst]
        set saved {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set name [$net getName]
            if {[dict exists $::mirror_boxes $name]} {
                lappend saved $name [dict get $::mirror_boxes $name]
            }
        }
        set orient [$inst getOrient]
        $inst setLocationOrient [mirror_flip $orient]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set name [$net getName]
            if {[dict exists $::mirror_boxes $name]} {
                dict set ::mirror_boxes $name [mirror_hpwl $net]
            }
        }
        if {[mirror_inst_hpwl $inst] > $before} {
            $inst setLocationOrient $orient
            foreach {name hpwl} $saved { dict set ::mirror_boxes $name $hpwl }
        } else {
            incr mirrored
        }
    }
    set after_total 0
    dict for {name hpwl} $::mirror_boxes { incr after_total $hpwl }
    set unit [expr {double([$block getDbUnitsPerMicron])}]
    puts [format "mirror_cells: %d of %d candidates mirrored, counted nets %.1f -> %.1f um" \
        $mirrored [llength $candidates] [expr {$before_total / $unit}] [expr {$after_total / $unit}]]
    return $mirrored
}
