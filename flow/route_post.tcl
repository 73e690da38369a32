# After detailed routing

# Release the spare tie wiring
set ::spares_procs_only 1
source [file join [file dirname [info script]] spares.tcl]
unset ::spares_procs_only
spares::release_ties
