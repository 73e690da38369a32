# Tie round-trip check on a broken wire

read_db $::env(TIE_CYCLES_ODB)
set ::spares_procs_only 1
source [file join [file dirname [file dirname [file normalize [info script]]]] flow spares.tcl]
unset ::spares_procs_only
set tech [[ord::get_db] getTech]
set block [ord::get_db_block]

# Put a Via2 where the net's first Via1 stands
# This is the piece that crashed design_is_routed in run closing-10: a via
# that does not touch its path's layer.
spares::release_ties
set net [$block findNet $::env(TIE_BREAK_NET)]
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
  puts "tie break: $::env(TIE_BREAK_NET) has no wire"
  exit 2
}
set pieces [spares::wire_pieces $net]
odb::dbWire_destroy [$net getWire]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
set broken 0
foreach piece $pieces {
  switch -- [lindex $piece 0] {
    path {$encoder newPath [$tech findLayer [lindex $piece 1]] FIXED}
    point {$encoder addPoint [lindex $piece 1] [lindex $piece 2]}
    via {
      set name [lindex $piece 1]
      if {!$broken && [string match Via1* $name]} {
        set name Via2_YX
        set broken 1
      }
      $encoder addTechVia [$tech findVia $name]
    }
  }
}
$encoder end
puts "tie break: [$net getName] has a Via2 on its first Via1's place"

# The check must stop on that net before any wire reader sees it
spares::check_round_trip "broken wire"
puts "tie break: the round-trip check passed a broken wire"
