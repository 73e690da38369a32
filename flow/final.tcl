# Before the final report

# Release the spare tie wiring
# Sign-off reads every signal net as routed and extracted, so the tie nets
# leave the final database as ordinary nets with the same shapes.
set ::spares_procs_only 1
source [file join [file dirname [info script]] spares.tcl]
unset ::spares_procs_only
source [file join [file dirname [info script]] eco_metal_wires.tcl]
spares::release_ties

# Sort the wiring against the spare obstructions, then delete them
# The obstructions are routing aids. A tie's own branch lies under the
# obstruction over its pin, and deleting them changes no wire, so the
# database that sign-off reads goes without them. Every later ECO makes them
# again before it routes.
spares::obstruction_entries $::env(REPORTS_DIR)/6_obstruction_entries.txt
puts "spares: [spares::remove_obstructions] obstructions over spare pins deleted"
