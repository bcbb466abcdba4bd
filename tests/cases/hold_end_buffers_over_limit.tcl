# ==============================================================================
#  hold_end_buffers_over_limit.tcl  endpoint hold chains over 9% of cell area
# ==============================================================================

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer [[ord::get_db] findMaster sg13g2_buf_1]

# Present areas, with every hold fix counted
set cell_area 0.0
set hold_area 0.0
set number 0
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold([0-9]+|_end_buffer_([0-9]+))$} [$instance getName] -> - index]} {
        set hold_area [expr {$hold_area + $area}]
        if {$index ne ""} {
            set number [expr {max($number, $index + 1)}]
        }
    }
}

# Only the repair stage's names are added, which a count of repair_timing's
# names alone would miss. The buffers stay unplaced and unconnected, since
# the check reads only names and areas.
set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight] / $dbu / $dbu}]
set added 0
while {$hold_area <= 0.09 * $cell_area} {
    odb::dbInst_create $block $buffer hold_end_buffer_$number
    incr number
    set hold_area [expr {$hold_area + $buffer_area}]
    set cell_area [expr {$cell_area + $buffer_area}]
    incr added
}
puts [format "added %d sg13g2_buf_1 named hold_end_buffer_*, share now %.2f%%" \
    $added [expr {100.0 * $hold_area / $cell_area}]]

write_db $::env(BAD_ODB)
