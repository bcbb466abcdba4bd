# ==============================================================================
# trunk_layers.tcl : clock trunk held to Metal4 and Metal5 in global routing
# ==============================================================================

# The clock trunk (the nets with the trunk rule, from the root to the taps)
# is held to Metal4 and Metal5, where the rule doubles width and spacing.
# Left on every layer, the router put most of it on Metal2 and Metal3, and a
# rerouted trunk net could move between the layers: one net took 0.17 pF
# and 765 ohm in one routing and 0.11 pF and 542 ohm in the next, which
# moved the mean core_clk arrival by 0.1 ns. The global router's clock
# layers apply to every clock net that clocks no register, so the other
# clock nets are marked as signal nets while it runs, and marked back
# before a database is written.
set trunk_layers     {Metal4 Metal5}

proc hold_trunk_layers {} {
    global signal_layers trunk_layers
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] eq "NULL"} {
            $net setSigType SIGNAL
            lappend held $net
        }
    }
    set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
    return $held
}

proc release_trunk_layers {held} {
    foreach net $held { $net setSigType CLOCK }
}
