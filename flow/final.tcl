# Before the final report

# Release the spare tie wiring
# Sign-off reads every signal net as routed and extracted, so the tie nets
# leave the final database as ordinary nets with the same shapes.
set ::spares_procs_only 1
source [file join [file dirname [info script]] spares.tcl]
unset ::spares_procs_only
spares::release_ties
