# Global routing adjustments

# Reserve capacity on the lower layers
# Metal2 carries the cells' and macros' pin access, so the router keeps most of
# it free. These are set only here, ahead of global routing, because the placer
# would otherwise read them and inflate the cells.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal Metal2-Metal5

# Take the tree's non-default rules off the clock nets
# With the rules kept, the router drops them one net per round of rip-up and
# reroute in the crowded back end, about a minute for each clock net.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
