# Write the tie wiring of a routed database again
# A database whose tie nets were released in the older form, one path a
# branch, holds paths that repeat shared runs and end on
# other paths' vias, which the extractor reads as loops and cuts: in run
# closing-12, 38 tie nets had pins missing from sign-off's parasitics. This
# stage holds and releases every tie net with the release of this checkout,
# which writes each run and each via once, and stops unless every net keeps
# its shapes. It reads and writes 5_route.odb, so that finish and GDS follow.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::spares_procs_only 1
source [file join [file dirname [info script]] spares.tcl]
unset ::spares_procs_only

spares::hold_ties
set before [dict create]
foreach net [spares::tie_nets] {
  dict set before [$net getName] [spares::held_geometry $net]
}
spares::check_round_trip "ties rewrite"
spares::release_ties
spares::hold_ties
set count 0
foreach net [spares::tie_nets] {
  if {[spares::held_geometry $net] ne [dict get $before [$net getName]]} {
    error "ties rewrite: tie net [$net getName] changes its shapes"
  }
  incr count
}
spares::release_ties
puts "ties rewrite: $count tie nets written again with the same shapes"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
puts "ties rewrite: written"
