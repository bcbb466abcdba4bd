# ==============================================================================
#  hold_share.tcl           hold buffer area against standard-cell area
# ==============================================================================

# Started from tclsh with the database as argument, the script runs itself
# again under openroad.
if {[info commands ::ord::get_db] eq ""} {
    if {[llength $argv]} {
        set ::env(ODB) [lindex $argv 0]
    }
    set openroad [auto_execok openroad]
    if {$openroad eq ""} {
        puts stderr "hold_share: FAIL: openroad is not on the PATH"
        exit 1
    }
    exit [catch {exec {*}$openroad -no_init -no_splash -threads 1 -exit [info script] >@stdout 2>@stderr}]
}

proc fail {message} {
    puts stderr "hold_share: FAIL: $message"
    exit 1
}

# ------------------------------------------------------------------------------
#  Rules
# ------------------------------------------------------------------------------

# Specification's limit in percent of standard-cell area
set limit_pct 8.0

# Every hold fix that the flow inserts: repair_timing -hold names its buffers
# "hold" and a number (hold15853), and the repair stage's chains in front of
# endpoints that repair_timing left short are hold_end_buffer_ and a number.
set hold_pattern {^hold([0-9]+|_end_buffer_[0-9]+)$}

# Fill, decap and tap cells carry no logic and are left out of the total.
# The kit's decap cells are of class CORE SPACER, like its fillers.
set excluded_types {CORE_SPACER CORE_WELLTAP}

# ------------------------------------------------------------------------------
#  Database
# ------------------------------------------------------------------------------

if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
    fail "set ODB to a readable database"
}
read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$::env(ODB) holds no design"
}
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
#  Areas
# ------------------------------------------------------------------------------

set cell_area  0.0
set hold_area  0.0
set hold_count 0
set cells      0
set hold_masters {}
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {![$master isCore] || [$master getType] in $excluded_types} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[regexp $hold_pattern [$instance getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
        dict incr hold_masters [$master getName]
    }
}
if {!$cells || $cell_area <= 0.0} {
    fail "no standard-cell area could be read from $::env(ODB)"
}

# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------

set share [expr {100.0 * $hold_area / $cell_area}]

puts "hold_share: $::env(ODB), $cells standard cells"
if {[dict size $hold_masters]} {
    puts [format "  %-20s %8s" master buffers]
    dict for {master count} $hold_masters {
        puts [format "  %-20s %8d" $master $count]
    }
}
puts [format "FIGURE hold_buffers %d" $hold_count]
puts [format "FIGURE hold_buffer_area_um2 %.0f" $hold_area]
puts [format "FIGURE stdcell_area_um2 %.0f" $cell_area]
puts [format "FIGURE hold_share_pct %.2f" $share]

if {$share > $limit_pct} {
    fail [format "hold buffers take %.2f%% of the standard-cell area, over %.0f%%" $share $limit_pct]
}
puts "hold_share: PASS"
