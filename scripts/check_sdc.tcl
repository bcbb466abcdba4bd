# ==============================================================================
#  check_sdc.tcl            hand-off SDC read in a plain sta session
# ==============================================================================

proc fail {message} {
    puts "check_sdc: FAIL: $message"
    exit 1
}

foreach name {SDC NETLIST MODEL FLOW_HOME PDK_ROOT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "set $name"
    }
}
set sdc     $::env(SDC)
set netlist $::env(NETLIST)
set model   $::env(MODEL)
set top     rda_ctb

set sram  RM_IHPSG13_1P_256x48_c2_bm_bist
set libs  [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib \
                $model]
foreach path [concat $libs [list $netlist $sdc]] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}

# ------------------------------------------------------------------------------
#  Session
# ------------------------------------------------------------------------------

# Every message of the session is kept, since a warning at any step means
# that the SDC does not read as written.
sta::redirect_string_begin
set failed [catch {
    foreach lib $libs {
        read_liberty $lib
    }
    read_verilog $netlist
    link_design $top
    read_sdc $sdc
} error]
set log [sta::redirect_string_end]
puts -nonewline $log

if {$failed} {
    fail "$sdc: $error"
}
set warnings [regexp -all -line -nocase {^\s*(\[)?(warning|error)} $log]
if {$warnings} {
    fail "$sdc gave $warnings warnings"
}

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {![llength $clocks]} {
    fail "$sdc creates no clock"
}
puts "check_sdc: $sdc read with [llength $libs] libraries and $netlist, clocks $clocks"
puts "check_sdc: PASS"
