# After detailed routing

# Release the spare tie wiring held by flow/fill.tcl
# The stage's routed check and every later step read the tie nets as
# ordinary nets with their fixed wire.
set ::spares_procs_only 1
source [file join [file dirname [info script]] spares.tcl]
unset ::spares_procs_only
spares::release_ties
