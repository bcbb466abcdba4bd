# ==============================================================================
#  abstract_faults.tcl      LEF abstract with a rectangle outline and misplaced pins
# ==============================================================================

set all_faults {rectangle link_order link_side out_in_notch clock_order topmetal2 metal3_open supply_layer}
set faults [expr {[info exists ::env(FAULTS)] ? $::env(FAULTS) : $all_faults}]
foreach fault $faults {
    if {$fault ni $all_faults} {
        error "unknown fault $fault, choose from $all_faults"
    }
}

set handle [open $::env(GOOD_LEF)]
set text [read $handle]
close $handle

proc edit_pin {pin pattern replacement} {
    set start [string first "  PIN $pin\n" $::text]
    set end [string first "  END $pin\n" $::text $start]
    if {$start < 0 || $end < 0} {
        error "no pin $pin in $::env(GOOD_LEF)"
    }
    set block [string range $::text $start $end]
    if {![regsub -- $pattern $block $replacement block]} {
        error "pin $pin in $::env(GOOD_LEF) has no '$pattern'"
    }
    set ::text [string replace $::text $start $end $block]
}

# Outline and notch corner from the OVERLAP polygon
if {![regexp {LAYER OVERLAP ;\s+POLYGON ([^;]+);} $text -> outline]} {
    error "$::env(GOOD_LEF) has no OVERLAP polygon"
}
regexp {SIZE (\S+) BY (\S+) ;} $text -> width height
foreach {x y} $outline {
    if {$y == $height && $x != 0} {
        set notch_x $x
    }
}

# Rectangular abstract
if {"rectangle" in $faults} {
    set count [regsub -all {POLYGON [^;]+;} $text "RECT 0 0 $width $height ;" text]
    puts "rectangle: $count obstruction polygons replaced by the bounding box"
}

# Chip 0 link at the south end of the west edge
if {"link_order" in $faults} {
    edit_pin {link_data[0]} {RECT\s+[^;]+;} {RECT 0 20.1 1 20.4 ;}
    puts "link_order: link_data\[0\] moved to y = 20.1 on the west edge"
}

# Link on the south edge
if {"link_side" in $faults} {
    edit_pin {link_data[1]} {RECT\s+[^;]+;} {RECT 300.1 0 300.4 1 ;}
    puts "link_side: link_data\[1\] moved to the south edge"
}

# Output on the notch's inner edge
if {"out_in_notch" in $faults} {
    set y [expr {$height - 100}]
    edit_pin out_valid {RECT\s+[^;]+;} "RECT [expr {$notch_x - 1}] $y $notch_x [expr {$y + 0.3}] ;"
    puts "out_in_notch: out_valid moved to the notch's west edge at x = $notch_x"
}

# Clock pin west of the test pins
if {"clock_order" in $faults} {
    edit_pin core_clk {RECT\s+[^;]+;} {RECT 20.1 0 20.4 1 ;}
    puts "clock_order: core_clk moved to x = 20.1 on the south edge"
}

# TopMetal2 obstruction
if {"topmetal2" in $faults} {
    set obstruction [string first "  OBS\n" $text]
    if {$obstruction < 0} {
        error "$::env(GOOD_LEF) has no obstruction section"
    }
    set text [string replace $text $obstruction $obstruction+5 "  OBS\n    LAYER TopMetal2 ;\n      RECT 10 10 20 20 ;\n"]
    puts "topmetal2: a TopMetal2 obstruction added"
}

# Metal3 left open
if {"metal3_open" in $faults} {
    if {![regsub {\n    LAYER Metal3 ;\n\s+(RECT|POLYGON) [^;]+;} $text "" text]} {
        error "$::env(GOOD_LEF) has no Metal3 obstruction"
    }
    puts "metal3_open: the Metal3 obstruction removed"
}

# Supply pin below TopMetal1
if {"supply_layer" in $faults} {
    edit_pin VDD {LAYER TopMetal1 ;} {LAYER Metal5 ;}
    puts "supply_layer: the first VDD shapes moved to Metal5"
}

set handle [open $::env(BAD_LEF) w]
puts -nonewline $handle $text
close $handle
