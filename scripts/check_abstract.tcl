# ==============================================================================
#  check_abstract.tcl       LEF abstract against the agreed outline and pins
# ==============================================================================

# ------------------------------------------------------------------------------
#  Targets
# ------------------------------------------------------------------------------

set macro_name     [expr {[llength $argv] > 1 ? [lindex $argv 1] : "rda_ctb"}]
set notch_width    0.40
set notch_height   0.45
set notch_slack    0.02
set link_bits      64
set links_per_chip 16
set signal_layers  {Metal1 Metal2 Metal3 Metal4 Metal5}
set supply_layer   TopMetal1
set chip_layers    {TopVia2 TopMetal2}
set south_ports    {s_axi_* core_clk reg_clk core_rst_n reg_rst_n scan_*}
set test_ports     {scan_en scan_mode}
set clock_ports    {core_clk core_rst_n reg_clk reg_rst_n}
set coverage       0.99
set required_ports {core_clk reg_clk core_rst_n reg_rst_n scan_en scan_mode out_valid out_ready}
set tolerance      0.0005

set breaches {}

proc breach {group message} {
    lappend ::breaches "$group: $message"
}

proc fail {message} {
    puts stderr "check_abstract: FAIL: $message"
    exit 1
}

if {[llength $argv] < 1} {
    fail "usage: tclsh scripts/check_abstract.tcl ABSTRACT.lef \[MACRO\]"
}
set lef_path [lindex $argv 0]
if {![file readable $lef_path]} {
    fail "cannot read $lef_path"
}

# ------------------------------------------------------------------------------
#  Parser
# ------------------------------------------------------------------------------

set handle [open $lef_path]
set text [read $handle]
close $handle
regsub -all -line {#.*$} $text {} text
set tokens [regexp -all -inline {"[^"]*"|;|[^\s;]+} $text]
set count [llength $tokens]
set position 0

proc next_token {} {
    if {$::position >= $::count} {
        fail "$::lef_path ends inside a statement"
    }
    set token [lindex $::tokens $::position]
    incr ::position
    return $token
}

# Tokens up to the next semicolon, which is consumed.
proc statement {} {
    set words {}
    while {[set token [next_token]] ne ";"} {
        lappend words $token
    }
    return $words
}

proc expect_end {name} {
    set token [next_token]
    if {$token ne $name} {
        fail "$::lef_path has END $token where END $name was expected"
    }
}

proc numbers {words context} {
    foreach word $words {
        if {![string is double -strict $word]} {
            fail "$::lef_path: '$word' is not a number in $context"
        }
    }
    return $words
}

# Shapes of a PORT or OBS section: {layer RECT|POLYGON {x y ...}}.
proc geometry {context} {
    set shapes {}
    set layer ""
    while {1} {
        set token [next_token]
        switch -- $token {
            END {
                return $shapes
            }
            LAYER {
                set layer [lindex [statement] 0]
            }
            WIDTH - CLASS {
                statement
            }
            RECT - POLYGON {
                set words [statement]
                if {[lindex $words 0] eq "MASK"} {
                    set words [lrange $words 2 end]
                }
                numbers $words "$token of $context"
                if {$layer eq ""} {
                    fail "$::lef_path: $token of $context comes before any LAYER"
                }
                if {$token eq "RECT"} {
                    lassign $words x0 y0 x1 y1
                    if {[llength $words] != 4} {
                        fail "$::lef_path: RECT of $context has [llength $words] coordinates"
                    }
                    set words [list $x0 $y0 $x1 $y0 $x1 $y1 $x0 $y1]
                } elseif {[llength $words] < 6 || [llength $words] % 2} {
                    fail "$::lef_path: POLYGON of $context has [llength $words] coordinates"
                }
                lappend shapes [list $layer $token $words]
            }
            default {
                fail "$::lef_path: cannot read '$token' in $context"
            }
        }
    }
}

set macros {}
set pins {}
set obstructions {}
set size {}
set origin {0 0}
while {$position < $count} {
    set token [next_token]
    switch -- $token {
        VERSION - BUSBITCHARS - DIVIDERCHAR - NAMESCASESENSITIVE {
            statement
        }
        UNITS {
            while {[next_token] ne "END"} {}
            expect_end UNITS
        }
        MACRO {
            set macro [next_token]
            lappend macros $macro
            while {1} {
                set token [next_token]
                switch -- $token {
                    CLASS - FOREIGN - SYMMETRY - SITE - EEQ - LEQ - PROPERTY {
                        statement
                    }
                    SIZE {
                        set words [statement]
                        if {[llength $words] != 3 || [lindex $words 1] ne "BY"} {
                            fail "$lef_path: cannot read SIZE $words"
                        }
                        set size [numbers [lreplace $words 1 1] SIZE]
                    }
                    ORIGIN {
                        set origin [numbers [statement] ORIGIN]
                    }
                    PIN {
                        set pin [next_token]
                        dict set pins $pin use SIGNAL
                        dict set pins $pin shapes {}
                        while {[set token [next_token]] ne "END"} {
                            switch -glob -- $token {
                                USE {
                                    dict set pins $pin use [lindex [statement] 0]
                                }
                                PORT {
                                    dict set pins $pin shapes [concat [dict get $pins $pin shapes] [geometry "pin $pin"]]
                                }
                                DIRECTION - SHAPE - ANTENNA* - TAPERRULE - MUSTJOIN - PROPERTY -
                                NETEXPR - SUPPLYSENSITIVITY - GROUNDSENSITIVITY {
                                    statement
                                }
                                default {
                                    fail "$lef_path: cannot read '$token' in pin $pin"
                                }
                            }
                        }
                        expect_end $pin
                    }
                    OBS {
                        set obstructions [concat $obstructions [geometry "the obstructions of $macro"]]
                    }
                    END {
                        expect_end $macro
                        break
                    }
                    default {
                        fail "$lef_path: cannot read '$token' in macro $macro"
                    }
                }
            }
        }
        END {
            expect_end LIBRARY
            break
        }
        default {
            fail "$lef_path: cannot read '$token'"
        }
    }
}

if {$macros ne [list $macro_name]} {
    fail "$lef_path holds the macros {$macros}, not exactly $macro_name"
}
if {![llength $size]} {
    fail "$lef_path gives $macro_name no SIZE"
}
if {$origin ne {0 0} && [expr {abs([lindex $origin 0]) + abs([lindex $origin 1])}] > $tolerance} {
    fail "$lef_path has ORIGIN $origin, only 0 0 is read"
}
lassign $size width height

# ------------------------------------------------------------------------------
#  Geometry
# ------------------------------------------------------------------------------

proc bounds {points} {
    set xs {}
    set ys {}
    foreach {x y} $points {
        lappend xs $x
        lappend ys $y
    }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                 [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc polygon_area {points} {
    set twice 0.0
    set count [expr {[llength $points] / 2}]
    for {set index 0} {$index < $count} {incr index} {
        set next [expr {($index + 1) % $count}]
        set x0 [lindex $points [expr {2 * $index}]]
        set y0 [lindex $points [expr {2 * $index + 1}]]
        set x1 [lindex $points [expr {2 * $next}]]
        set y1 [lindex $points [expr {2 * $next + 1}]]
        set twice [expr {$twice + double($x0) * $y1 - double($x1) * $y0}]
    }
    return [expr {abs($twice) / 2.0}]
}

# Area of a polygon inside a box (Sutherland-Hodgman clip).
proc area_inside {points x0 y0 x1 y1} {
    set shape $points
    foreach {axis bound keep} [list 0 $x0 above 0 $x1 below 1 $y0 above 1 $y1 below] {
        set clipped {}
        set count [expr {[llength $shape] / 2}]
        for {set index 0} {$index < $count} {incr index} {
            set here [lrange $shape [expr {2 * $index}] [expr {2 * $index + 1}]]
            set next [lrange $shape [expr {2 * (($index + 1) % $count)}] [expr {2 * (($index + 1) % $count) + 1}]]
            set here_value [lindex $here $axis]
            set next_value [lindex $next $axis]
            set here_in [expr {$keep eq "above" ? $here_value >= $bound : $here_value <= $bound}]
            set next_in [expr {$keep eq "above" ? $next_value >= $bound : $next_value <= $bound}]
            if {$here_in} {
                lappend clipped {*}$here
            }
            if {$here_in != $next_in} {
                set fraction [expr {double($bound - $here_value) / ($next_value - $here_value)}]
                lassign $here hx hy
                lassign $next nx ny
                lappend clipped [expr {$hx + $fraction * ($nx - $hx)}] [expr {$hy + $fraction * ($ny - $hy)}]
            }
        }
        set shape $clipped
        if {[llength $shape] < 6} {
            return 0.0
        }
    }
    return [polygon_area $shape]
}

proc near {a b} {
    expr {abs($a - $b) <= $::tolerance}
}

# ------------------------------------------------------------------------------
#  Outline
# ------------------------------------------------------------------------------

# The outline is the OVERLAP polygon, which must be an L of six corners whose
# missing corner is the north-east one.
set outlines [lsearch -all -inline -index 0 $obstructions OVERLAP]
set notch_x [expr {(1.0 - $notch_width) * $width}]
set notch_y [expr {(1.0 - $notch_height) * $height}]
set outline_found 0
if {![llength $outlines]} {
    breach outline "no OVERLAP shape, so the abstract reads as a $width x $height rectangle"
} elseif {[llength $outlines] > 1} {
    breach outline "[llength $outlines] OVERLAP shapes, expected one L-shaped polygon"
} else {
    lassign [lindex $outlines 0] layer kind points
    set corners {}
    foreach {x y} $points {
        if {[llength $corners] && [near $x [lindex $corners end-1]] && [near $y [lindex $corners end]]} continue
        lappend corners $x $y
    }
    if {[near [lindex $corners 0] [lindex $corners end-1]] && [near [lindex $corners 1] [lindex $corners end]]} {
        set corners [lrange $corners 0 end-2]
    }
    lassign [bounds $corners] x0 y0 x1 y1
    if {![near $x0 0] || ![near $y0 0] || ![near $x1 $width] || ![near $y1 $height]} {
        breach outline "the OVERLAP shape spans ($x0, $y0) to ($x1, $y1), not the macro's 0 0 $width $height"
    } elseif {[llength $corners] != 12} {
        breach outline "the OVERLAP shape has [expr {[llength $corners] / 2}] corners, an L has six"
    } else {
        set inner_x {}
        set inner_y {}
        foreach {x y} $corners {
            if {[near $y $height] && ![near $x 0]} { lappend inner_x $x }
            if {[near $x $width] && ![near $y 0]} { lappend inner_y $y }
        }
        set expected {}
        if {[llength $inner_x] == 1 && [llength $inner_y] == 1} {
            set expected [list 0 0 $width 0 $width [lindex $inner_y 0] [lindex $inner_x 0] [lindex $inner_y 0] \
                               [lindex $inner_x 0] $height 0 $height]
        }
        set matched 0
        foreach {ex ey} $expected {
            foreach {x y} $corners {
                if {[near $x $ex] && [near $y $ey]} {
                    incr matched
                    break
                }
            }
        }
        if {$matched != 6} {
            breach outline "the OVERLAP shape is not an L with its notch at the north-east corner"
        } else {
            set notch_x [lindex $inner_x 0]
            set notch_y [lindex $inner_y 0]
            set outline_found 1
            set width_share  [expr {($width - $notch_x) / $width}]
            set height_share [expr {($height - $notch_y) / $height}]
            if {abs($width_share - $notch_width) > $notch_slack} {
                breach outline [format "the notch is %.1f%% of the width, not %.0f%%" \
                    [expr {100 * $width_share}] [expr {100 * $notch_width}]]
            }
            if {abs($height_share - $notch_height) > $notch_slack} {
                breach outline [format "the notch is %.1f%% of the height, not %.0f%%" \
                    [expr {100 * $height_share}] [expr {100 * $notch_height}]]
            }
        }
    }
}

# Nothing but the outline itself may reach into the notch. Without an L in the
# file, the agreed notch is used.
set shapes {}
foreach shape $obstructions {
    if {[lindex $shape 0] ne "OVERLAP"} {
        lappend shapes [list "obstruction" {*}$shape]
    }
}
dict for {pin data} $pins {
    foreach shape [dict get $data shapes] {
        lappend shapes [list "pin $pin" {*}$shape]
    }
}
set in_notch {}
set on_chip_layers {}
foreach shape $shapes {
    lassign $shape owner layer kind points
    if {[area_inside $points $notch_x $notch_y $width $height] > $tolerance * $tolerance} {
        dict incr in_notch "$owner on $layer"
    }
    if {$layer in $chip_layers} {
        dict incr on_chip_layers "$owner on $layer"
    }
}
dict for {owner shapes} $in_notch {
    breach notch "$owner reaches into the notch ($shapes shapes)"
}
dict for {owner shapes} $on_chip_layers {
    breach layers "$owner, which belongs to the chip ($shapes shapes)"
}

# Every signal layer is obstructed over the whole L.
set outline_area [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]
foreach layer $signal_layers {
    set covered 0.0
    foreach shape [lsearch -all -inline -index 0 $obstructions $layer] {
        set covered [expr {$covered + [polygon_area [lindex $shape 2]]}]
    }
    if {$covered < $coverage * $outline_area} {
        breach layers [format "the obstructions on %s cover %.1f%% of the L" $layer [expr {100.0 * $covered / $outline_area}]]
    }
}

# ------------------------------------------------------------------------------
#  Pins
# ------------------------------------------------------------------------------

# A pin's side is the edge of the bounding box that it touches. A pin on an
# edge of the notch touches none of the four.
proc pin_sides {points} {
    lassign [bounds $points] x0 y0 x1 y1
    set sides {}
    if {[near $x0 0]} { lappend sides west }
    if {[near $x1 $::width]} { lappend sides east }
    if {[near $y0 0]} { lappend sides south }
    if {[near $y1 $::height]} { lappend sides north }
    if {![llength $sides]} {
        if {($x1 >= $::notch_x - $::tolerance && $y1 >= $::notch_y - $::tolerance)} {
            lappend sides notch
        } else {
            lappend sides inner
        }
    }
    return $sides
}

set link_heights {}
set side_counts {}
set supplies {}
dict for {pin data} $pins {
    set use [dict get $data use]
    set pin_shapes [dict get $data shapes]
    if {![llength $pin_shapes]} {
        breach pins "$pin has no shape"
        continue
    }
    if {$use in {POWER GROUND}} {
        dict lappend supplies $use $pin
        set misplaced {}
        foreach shape $pin_shapes {
            if {[lindex $shape 0] ne $supply_layer} {
                dict incr misplaced [lindex $shape 0]
            }
        }
        dict for {layer shapes} $misplaced {
            breach supplies "$pin has $shapes shapes on $layer, not $supply_layer"
        }
        continue
    }

    set sides {}
    foreach shape $pin_shapes {
        lassign $shape layer kind points
        lappend sides {*}[pin_sides $points]
        if {$layer ni $signal_layers} {
            breach layers "pin $pin is on $layer"
        }
    }
    set sides [lsort -unique $sides]
    lassign [bounds [lindex $pin_shapes 0 2]] x0 y0 x1 y1
    set middle_y [expr {($y0 + $y1) / 2.0}]

    set wanted ""
    if {[string match link_* $pin]} {
        set wanted west
        if {"west" in $sides && [regexp {^link_data\[([0-9]+)\]$} $pin -> bit]} {
            dict lappend link_heights [expr {$bit / $links_per_chip}] $middle_y
        }
    } elseif {[string match out_* $pin]} {
        set wanted east
        if {"east" in $sides && $middle_y > $notch_y} {
            breach pins [format "%s is at y = %.2f on the east edge, above the lower leg (%.2f)" $pin $middle_y $notch_y]
        }
    } else {
        foreach pattern $south_ports {
            if {[string match $pattern $pin]} {
                set wanted south
            }
        }
    }
    foreach side $sides {
        dict incr side_counts $side
    }
    if {$wanted ne "" && $wanted ni $sides} {
        breach pins "$pin is on the [join $sides /] edge, not the $wanted edge"
    } elseif {$wanted eq "" && [llength [lsearch -all -inline -regexp $sides {north|notch|inner}]]} {
        breach pins "$pin is on the [join $sides /] edge"
    }
}

foreach pin $required_ports {
    if {![dict exists $pins $pin]} {
        breach pins "$pin is missing"
    }
}
foreach pattern {out_* s_axi_* scan_in* scan_out*} {
    if {![llength [lsearch -all -glob [dict keys $pins] $pattern]]} {
        breach pins "no pin matches $pattern"
    }
}
set links [llength [lsearch -all -regexp [dict keys $pins] {^link_data\[[0-9]+\]$}]]
if {$links != $link_bits} {
    breach pins "$links link_data pins, expected $link_bits"
}

# Chip 0 at the north end: every pin of a chip lies above every pin of the next.
set chips [lsort -integer [dict keys $link_heights]]
foreach chip [lrange $chips 0 end-1] {
    set next [expr {$chip + 1}]
    if {![dict exists $link_heights $next]} continue
    set lowest [tcl::mathfunc::min {*}[dict get $link_heights $chip]]
    set highest [tcl::mathfunc::max {*}[dict get $link_heights $next]]
    if {$lowest <= $highest} {
        breach pins "link pins of chip $chip reach below those of chip $next"
    }
}

# South edge from the west: test pins, then clocks and resets, then the
# register port.
proc south_span {patterns} {
    set xs {}
    dict for {pin data} $::pins {
        foreach pattern $patterns {
            if {![string match $pattern $pin]} continue
            foreach shape [dict get $data shapes] {
                lassign [bounds [lindex $shape 2]] x0 y0 x1 y1
                if {[near $y0 0]} {
                    lappend xs [expr {($x0 + $x1) / 2.0}]
                }
            }
        }
    }
    if {![llength $xs]} {
        return {}
    }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}
set test_span  [south_span $test_ports]
set clock_span [south_span $clock_ports]
set axi_span   [south_span {s_axi_*}]
if {[llength $test_span] && [llength $clock_span] && [lindex $test_span 1] >= [lindex $clock_span 0]} {
    breach pins "clock and reset pins reach west of [join $test_ports " and "] on the south edge"
}
if {[llength $clock_span] && [llength $axi_span] && [lindex $clock_span 1] >= [lindex $axi_span 0]} {
    breach pins "clock and reset pins reach east of the first s_axi_ pin on the south edge"
}

foreach use {POWER GROUND} {
    if {![dict exists $supplies $use]} {
        breach supplies "no pin with USE $use"
    }
}

# ------------------------------------------------------------------------------
#  Verdict
# ------------------------------------------------------------------------------

puts [format "check_abstract: %s is %.2f x %.2f um with %d pins and %d obstruction shapes" \
    $macro_name $width $height [dict size $pins] [llength $obstructions]]
if {$outline_found} {
    puts [format "check_abstract: notch from (%.2f, %.2f), %.1f%% of the width and %.1f%% of the height" \
        $notch_x $notch_y [expr {100 * $width_share}] [expr {100 * $height_share}]]
}
puts "check_abstract: signal pins by edge: $side_counts"
if {[llength $breaches]} {
    foreach line $breaches {
        puts stderr "check_abstract: $line"
    }
    fail "[llength $breaches] breaches in $lef_path"
}
puts "check_abstract: PASS"
