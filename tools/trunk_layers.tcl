# Layers of the H-tree's trunks in the detailed router

# laypnr's detailed router routes again every wire above the top signal layer, and only its own per-net layers,
# set_net_routing, keep the other nets off the trunks' layers. The trunks are special nets by now, which the router
# leaves in place; any trunk still drawn as an ordinary wire gets the trunks' layers, with the clock layers raised
# to the trunks' top layer.
set block [ord::get_db_block]
set signal_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set trunk_top [lindex [split $::env(TRUNK_ROUTING_LAYERS) -] end]
set_routing_layers -signal $signal_layers -clock $::env(MIN_ROUTING_LAYER)-$trunk_top

# Sort the nets by whether they are wired already
set trunks {}
set others {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    if {[$net isDoNotTouch] && [$net getWire] ne "NULL"} {
        lappend trunks [$net getName]
    } else {
        lappend others [$net getName]
    }
}
set_net_routing -layers $signal_layers [get_nets $others]
if {[llength $trunks]} {
    set_net_routing -layers $::env(TRUNK_ROUTING_LAYERS) [get_nets $trunks]
}
puts "trunk layers: [llength $trunks] trunk nets on $::env(TRUNK_ROUTING_LAYERS), [llength $others] others on $signal_layers"
