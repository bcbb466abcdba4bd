# ==============================================================================
#  pin_table.tcl            pin sides, layers and positions
# ==============================================================================

proc fail {message} {
    puts stderr "pin_table: FAIL: $message"
    exit 1
}

foreach name {ODB OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "set $name"
    }
}
if {![file readable $::env(ODB)]} {
    fail "cannot read $::env(ODB)"
}
read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$::env(ODB) holds no design"
}
set die       [$block getDieArea]
set tolerance 0.005
set track     0.5

proc microns {value} {
    ord::dbu_to_microns $value
}

# ------------------------------------------------------------------------------
#  Pins
# ------------------------------------------------------------------------------

# One record a pin: name, bus, bit, direction, side, layer, position along the
# edge, centre and size. The position is y on the west and east edges and x on
# the south edge, from the south-west corner of the die.
set pins {}
set supplies {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set direction [string tolower [$bterm getIoType]]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {![llength $boxes]} {
        fail "$name has no pin shape"
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach box $boxes {
            dict lappend supplies $name [list [[$box getTechLayer] getName] \
                [microns [expr {[$box xMin] - [$die xMin]}]] [microns [expr {[$box yMin] - [$die yMin]}]] \
                [microns [expr {[$box xMax] - [$die xMin]}]] [microns [expr {[$box yMax] - [$die yMin]}]]]
        }
        continue
    }
    if {[llength $boxes] != 1} {
        fail "$name has [llength $boxes] shapes, the table takes one"
    }
    set box [lindex $boxes 0]
    set x0 [microns [expr {[$box xMin] - [$die xMin]}]]
    set y0 [microns [expr {[$box yMin] - [$die yMin]}]]
    set x1 [microns [expr {[$box xMax] - [$die xMin]}]]
    set y1 [microns [expr {[$box yMax] - [$die yMin]}]]
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    if {abs($x0) < $tolerance} {
        set side west
        set position $y
    } elseif {abs($x1 - [microns [$die dx]]) < $tolerance} {
        set side east
        set position $y
    } elseif {abs($y0) < $tolerance} {
        set side south
        set position $x
    } elseif {abs($y1 - [microns [$die dy]]) < $tolerance} {
        set side north
        set position $x
    } else {
        fail "$name at ($x, $y) touches no edge of the die's bounding box"
    }
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
        set bit [expr {$bit}]
    } else {
        set bus $name
        set bit ""
    }
    lappend pins [dict create name $name bus $bus bit $bit direction $direction side $side \
        layer [[$box getTechLayer] getName] position $position x $x y $y \
        width [expr {$x1 - $x0}] height [expr {$y1 - $y0}]]
}
if {![llength $pins]} {
    fail "$::env(ODB) has no signal pin"
}

# ------------------------------------------------------------------------------
#  Every pin, CSV
# ------------------------------------------------------------------------------

set order {west 0 south 1 east 2 north 3}
set sorted [lsort -command {apply {{a b} {
    set by_side [expr {[dict get $::order [dict get $a side]] - [dict get $::order [dict get $b side]]}]
    if {$by_side} { return $by_side }
    expr {[dict get $a position] < [dict get $b position] ? -1 : [dict get $a position] > [dict get $b position]}
}}} $pins]

set handle [open $::env(OUTPUT).csv w]
puts $handle "pin,direction,side,layer,x_um,y_um,width_um,height_um"
foreach pin $sorted {
    puts $handle [format "%s,%s,%s,%s,%.3f,%.3f,%.3f,%.3f" [dict get $pin name] [dict get $pin direction] \
        [dict get $pin side] [dict get $pin layer] [dict get $pin x] [dict get $pin y] \
        [dict get $pin width] [dict get $pin height]]
}
dict for {name shapes} $supplies {
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        puts $handle [format "%s,inout,top,%s,%.3f,%.3f,%.3f,%.3f" $name $layer \
            [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    }
}
close $handle

# ------------------------------------------------------------------------------
#  Runs of a bus, table
# ------------------------------------------------------------------------------

# Bits of a bus in index order form one row while side, layer and step stay
# the same, within a track of the snapping to the routing grid. A bus whose
# bits are spaced unevenly gets a row for each bit.
proc bus_rows {bits} {
    set rows {}
    set run {}
    set step ""
    foreach pin $bits {
        if {[llength $run]} {
            set previous [lindex $run end]
            set here [expr {[dict get $pin position] - [dict get $previous position]}]
            set same [expr {[dict get $pin side] eq [dict get $previous side] && \
                            [dict get $pin layer] eq [dict get $previous layer] && \
                            [dict get $pin bit] == [dict get $previous bit] + 1 && \
                            ($step eq "" || abs($here - $step) < $::track)}]
            if {$same} {
                set step $here
                lappend run $pin
                continue
            }
            lappend rows $run
        }
        set run [list $pin]
        set step ""
    }
    lappend rows $run

    set split {}
    foreach run $rows {
        if {[llength $run] == 2 && [llength $bits] > 2} {
            lappend split [lrange $run 0 0] [lrange $run 1 1]
        } else {
            lappend split $run
        }
    }
    return $split
}

set buses {}
foreach pin $pins {
    dict lappend buses [dict get $pin bus] $pin
}
set rows {}
dict for {bus bits} $buses {
    if {[dict get [lindex $bits 0] bit] eq ""} {
        lappend rows [list $bits]
        continue
    }
    set bits [lsort -command {apply {{a b} {expr {[dict get $a bit] - [dict get $b bit]}}}} $bits]
    foreach run [bus_rows $bits] {
        lappend rows [list $run]
    }
}

set table {}
foreach row $rows {
    set run [lindex $row 0]
    set first [lindex $run 0]
    set last [lindex $run end]
    set name [dict get $first name]
    set pitch "\\-"
    if {[llength $run] > 1} {
        set name "[dict get $first bus]\[[dict get $last bit]:[dict get $first bit]\]"
        set pitch [format %.2f [expr {abs([dict get $last position] - [dict get $first position]) / ([llength $run] - 1)}]]
    }
    set from [dict get $first position]
    set to   [dict get $last position]
    set last_position "\\-"
    if {[llength $run] > 1} {
        set last_position [format %.2f $to]
    }
    lappend table [list [dict get $first side] [expr {min($from, $to)}] $name [dict get $first direction] \
        [dict get $first layer] [format %.2f $from] $last_position $pitch]
}
# The west edge is listed from the north, in chip order, the others from the
# south-west corner.
set table [lsort -command {apply {{a b} {
    set by_side [expr {[dict get $::order [lindex $a 0]] - [dict get $::order [lindex $b 0]]}]
    if {$by_side} { return $by_side }
    set sign [expr {[lindex $a 0] eq "west" ? -1 : 1}]
    expr {$sign * ([lindex $a 1] < [lindex $b 1] ? -1 : [lindex $a 1] > [lindex $b 1])}
}}} $table]

# Supply straps
set strap_rows {}
dict for {name shapes} $supplies {
    set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
    set centres [lsort -real -unique [lmap shape $shapes {format %.3f [expr {([lindex $shape 1] + [lindex $shape 3]) / 2.0}]}]]
    set widths [lsort -real -unique [lmap shape $shapes {format %.2f [expr {[lindex $shape 3] - [lindex $shape 1]}]}]]
    set pitch "\\-"
    if {[llength $centres] > 1} {
        set pitch [format %.2f [expr {([lindex $centres end] - [lindex $centres 0]) / ([llength $centres] - 1)}]]
    }
    lappend strap_rows [list $name [join $layers ", "] [llength $shapes] [join $widths ", "] \
        [format %.2f [lindex $centres 0]] [format %.2f [lindex $centres end]] $pitch]
}

proc rst_table {headings rows} {
    set widths {}
    foreach heading $headings {
        lappend widths [string length $heading]
    }
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines [list $rule]
    lappend lines [string trimright [join [lmap heading $headings width $widths {format %-*s $width $heading}] "  "]]
    lappend lines $rule
    foreach row $rows {
        lappend lines [string trimright [join [lmap cell $row width $widths {format %-*s $width $cell}] "  "]]
    }
    lappend lines $rule
    return $lines
}

set sizes [lsort -unique [lmap pin $pins {format "%.2f x %.2f um on %s" [dict get $pin width] [dict get $pin height] [dict get $pin layer]}]]

set lines [list ".. [file tail $::env(OUTPUT)].rst: generated by make views (scripts/pin_table.tcl) from the final database" ""]
lappend lines "The signal pins are listed below by edge. Positions are pin centres from the" \
    "south-west corner of the die, y on the west and east edges and x on the south" \
    "edge." ""
lappend lines {*}[rst_table {Pins Direction Edge Layer "From (um)" "To (um)" "Pitch (um)"} \
    [lmap row $table {concat [lrange $row 2 3] [lindex $row 0] [lrange $row 4 end]}]]
lappend lines "" "The pin shapes are [join $sizes {, }]." ""
lappend lines "The supply pins are vertical straps over the core, as listed below." ""
lappend lines {*}[rst_table {Pin Layer Straps "Width (um)" "First x (um)" "Last x (um)" "Pitch (um)"} $strap_rows]

set handle [open $::env(OUTPUT).rst w]
puts $handle [join $lines "\n"]
close $handle

puts "pin_table: [llength $pins] signal pins in [llength $table] rows, [dict size $supplies] supply pins, written to $::env(OUTPUT).rst and .csv"
