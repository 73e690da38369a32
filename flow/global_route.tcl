# Global routing adjustments

# Reserve capacity on the lower layers
# Metal2 carries the cells' and macros' pin access, so the router keeps most of
# it free. These are set only here, ahead of global routing, because the placer
# would otherwise read them and inflate the cells.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# Repair slew to the global-route margin
set ::env(SLEW_MARGIN) $::env(GRT_SLEW_MARGIN)

# Take the tree's non-default rules off the clock nets
# With the wide rule kept on the 173 trunk nets, global routing on the same
# tree read setup -0.457 ns on 4 endpoints and hold -0.408 ns (TNS -41.5 ns)
# before repair, against no setup miss and -0.257 ns (TNS -20.4 ns) without
# it (runs grt-ndr-1 and grt-ndr-0), so every net is routed at the default
# width.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "global route: rules taken off $cleared nets"

# Release the column-select trees
# Their nets must take the diodes of antenna repair, which a dont_touch net
# refuses (ODB-0373). Outside the tree step their buffers are released too,
# so that global route and the ECO can repair the trees' slew on routed
# wires. With the buffers held, repair at global route stopped on a tree
# net over the slew limit (RSZ-3006 on broadcast_2_2_1_net), and closing-7
# ended with four tree nets over 0.75 ns at sign-off.
set released [dict create]
set released_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match broadcast_* [$inst getName]]} {
    if {![info exists ::clock_trunk_built] && [$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      incr released_buffers
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net isDoNotTouch]} {
        $net setDoNotTouch 0
        dict set released [$net getName] 1
      }
    }
  }
}
puts "global route: [dict size $released] broadcast nets and $released_buffers buffers released"

# Take the spare tie wiring off for the global-route stage
# With any net carrying a wire, the stage's antenna repair takes detailed
# routing as its source (GRT-0121), and the detailed router then lost the
# access points of 84 pins of other cells (DRT-1231, run dev-obst). The
# stage's own hook puts the wires back from the tree step's database. The
# tree step and the ECOs, which set clock_tree_built, keep them.
if {![info exists ::clock_tree_built]} {
  set ::spares_procs_only 1
  source [file join [file dirname [info script]] spares.tcl]
  unset ::spares_procs_only
  set stripped 0
  foreach net [spares::tie_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr stripped
    }
  }
  puts "global route: wiring of $stripped spare tie nets taken off until the stage ends"
}

# Put diodes at the SRAM edges
# The tree step's own global route runs without them. The ECOs add those that
# their repairs need.
if {![info exists ::clock_tree_built]} {
  source [file join [file dirname [info script]] macro_diodes.tcl]
  macro_diodes::place "global route"
}
