# ==============================================================================
#  congestion_picture.tcl   global-route guides and outline for the map
# ==============================================================================

# Routes a global-route database again with the flow's layer reserves and
# writes the route guides and the outline that scripts/congestion_picture.py
# draws. ODB names the database and OUT the folder.
source [file join [file dirname [info script]] .. flow setup.tcl]

read_db $::env(ODB)
set_thread_count 4
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# Reserves as in flow/global_route.tcl
set layer_adjustments {
    Metal2 0.65
    Metal3 0.40
    Metal4 0.15
    Metal5 0.10
}
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route
write_guides $::env(OUT)/guides.txt

set block [ord::get_db_block]
set handle [open $::env(OUT)/outline.txt w]
puts $handle "dbu [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $handle "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "Metal2"} continue
    puts $handle "notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $handle "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach {layer adjustment} $layer_adjustments {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    puts $handle "layer $layer [$tech_layer getDirection] $adjustment"
}
close $handle
puts "congestion_picture: guides and outline written to $::env(OUT)"
