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

# Keep the wide rule on the clock trunk only
# With a rule kept, the router drops it one net per round of rip-up and
# reroute in the crowded back end, about a minute for each net, so only the
# trunk's long segments (clktrunk_* nets on clock_trunk_2w2s) keep theirs.
# The tree builder's leaf nets and every other net are routed at the default
# width.
set kept 0
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    continue
  }
  if {[$rule getName] eq "clock_trunk_2w2s" && [string match clktrunk_* [$net getName]]} {
    incr kept
  } else {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "global route: $kept trunk nets keep clock_trunk_2w2s, rules taken off $cleared other nets"
