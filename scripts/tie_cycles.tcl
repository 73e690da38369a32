# Tie wiring through hold and release cycles

read_db $::env(TIE_CYCLES_ODB)
set ::spares_procs_only 1
source [file join [file dirname [file dirname [file normalize [info script]]]] flow spares.tcl]
unset ::spares_procs_only
set out $::env(TIE_CYCLES_DIR)
set cycles [expr {[info exists ::env(TIE_CYCLES)] ? $::env(TIE_CYCLES) : 3}]

# Write each tie net's shapes, as held, to a file
proc dump_shapes {path} {
  spares::hold_ties
  set channel [open $path w]
  foreach net [spares::tie_nets] {
    puts $channel [list [$net getName] [spares::held_geometry $net]]
  }
  close $channel
  spares::release_ties
}

# Take the wiring as it stands as the reference
spares::release_ties
dump_shapes $out/shapes_start.txt
set start [dict create]
foreach net [spares::tie_nets] {
  dict set start [$net getName] [spares::wire_pieces $net]
}

# Hold, release and check, then read the wiring as the flow's later steps do
for {set cycle 1} {$cycle <= $cycles} {incr cycle} {
  puts "tie cycles: cycle $cycle, hold and release"
  spares::hold_for_routing
  spares::release_ties
  spares::check_round_trip "cycle $cycle"
  set changed 0
  foreach net [spares::tie_nets] {
    if {[spares::wire_pieces $net] ne [dict get $start [$net getName]]} {
      incr changed
    }
  }
  puts "tie cycles: cycle $cycle, $changed tie nets differ from the start"
  if {![design_is_routed -verbose]} {
    puts "tie cycles: FAIL: cycle $cycle, design_is_routed reads unrouted nets"
    exit 1
  }
  puts "tie cycles: cycle $cycle, design_is_routed done"
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  puts "tie cycles: cycle $cycle, extraction done"
}

# Write the last cycle's wiring for the read-back
dump_shapes $out/shapes_end.txt
if {[exec cat $out/shapes_start.txt] ne [exec cat $out/shapes_end.txt]} {
  puts "tie cycles: FAIL: the tie shapes after $cycles cycles differ from the start"
  exit 1
}
write_def $out/cycled.def
puts "tie cycles: pass: $cycles cycles with the same shapes, DEF written"
