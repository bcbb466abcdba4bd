# ==============================================================================
# final.tcl : final database, DEF for streaming, extracted reports
# ==============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/report.tcl
source $flow_dir/clock_report.tcl
set ::clock_tree_built 1
load_stage $results_dir/5_3_trim.odb

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

global_connect
check_supplies

# ------------------------------------------------------------------------------
# Names
# ------------------------------------------------------------------------------

# Verilog keeps instances and nets in one namespace, and insert_buffer gave
# some tree nets the name of their buffer. Such nets get a suffix, so that the
# written netlist reads back.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        incr renamed
    }
}
puts "final: $renamed nets renamed apart from their instances"

write_db $results_dir/6_final.odb

# ------------------------------------------------------------------------------
# DEF for streaming
# ------------------------------------------------------------------------------

# The notch obstructions kept the router out. They are no layout, so the DEF
# that is streamed to GDS leaves them out. The ones that the tools reserve
# for themselves cannot be deleted.
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
    if {[$obstruction isSystemReserved]} continue
    odb::dbObstruction_destroy $obstruction
}
write_def $work_dir/6_final.def

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $work_dir/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $work_dir/6_final.spef
}
report_stage 6_final
report_sram_advance 6_final
report_clock_buffers 6_final
