# Metal-only ECO test copy with spare clock gates

# A base without spare clock gates gets them here by query in the form the
# islands have: per island and clock, a gate
# spare_clkgate_<clock>_<k> whose GCLK reaches the island's flops of that
# clock through one buffer, with GATE on a tie-low and an unloaded tie-high
# beside it. The cells stand on the first flop's place without legalization
# and their nets are not routed, so the copy serves the ECO's precheck only.
# SCE is left open here: on an unrouted tie net a second load would fall
# apart from the tie once GATE leaves it, which only the copy's missing
# wiring causes.

read_db $::env(ECO_METAL_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

proc master {name} {
  set cell [$::db findMaster $name]
  if {$cell eq "NULL"} {
    error "eco_metal gates: no master $name"
  }
  return $cell
}

proc add_cell {master name location} {
  set inst [odb::dbInst_create $::block [master $master] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc add_net {name} {
  return [odb::dbNet_create $::block $name]
}

# Copy a base that carries its own spare clock gates as it stands
# Closing-6's bases hold them, and adding a second set failed on their
# flops' clock nets.
set own_gates [llength [lmap inst [$block getInsts] {
  expr {[string match spare_clkgate_* [$inst getName]] ? $inst : [continue]}
}]]
if {$own_gates} {
  write_db $::env(ECO_METAL_GATED)
  puts "eco_metal gates: the base carries $own_gates spare clock gates, written as it stands to $::env(ECO_METAL_GATED)"
  exit
}

# Group the spare flops by island and clock
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_([0-9]+)_flop_(core|fabric)_[0-9]+$} [$inst getName] -> col row clock]} {
    dict lappend groups ${clock},${col}_$row $inst
  }
}

# Hang each group on a gate behind a buffer
set index [dict create core 0 fabric 0]
dict for {key flops} $groups {
  lassign [split $key ,] clock island
  set k [dict get $index $clock]
  dict incr index $clock
  set stem spare_clkgate_${clock}_$k
  set first [lindex $flops 0]
  set location [$first getLocation]
  set clock_net [[$first findITerm CLK] getNet]

  set gate [add_cell sg13g2_slgcp_1 $stem $location]
  set low [add_cell sg13g2_tielo ${stem}_lo $location]
  set high [add_cell sg13g2_tiehi ${stem}_hi $location]
  set buffer [add_cell sg13g2_buf_2 ${stem}_buf $location]

  set gate_net [add_net ${stem}_gate]
  set high_net [add_net ${stem}_high]
  set gclk_net [add_net ${stem}_gclk]
  set leaf_net [add_net ${stem}_leaf]
  [$gate findITerm CLK] connect $clock_net
  [$gate findITerm GATE] connect $gate_net
  [$low findITerm L_LO] connect $gate_net
  [$high findITerm L_HI] connect $high_net
  [$gate findITerm GCLK] connect $gclk_net
  [$buffer findITerm A] connect $gclk_net
  [$buffer findITerm X] connect $leaf_net
  foreach flop $flops {
    set term [$flop findITerm CLK]
    $term disconnect
    $term connect $leaf_net
  }
  puts "eco_metal gates: $stem for [llength $flops] $clock flops of island $island"
}
write_db $::env(ECO_METAL_GATED)
puts "eco_metal gates: written $::env(ECO_METAL_GATED)"
