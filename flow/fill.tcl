# Fill cells

# Fill the rows before detailed routing
# The router then sees the fill and routes clean against it. Decap cells stay
# out of FILL_CELLS.
filler_placement $::env(FILL_CELLS)
check_placement

# Hold the spare tie wiring as special nets for the router
# With the tie nets as ordinary nets carrying fixed wires, the detailed
# router lost the access points of 84 pins of other cells (DRT-1231, run
# dev-obst). The placement checks are done by now, and the ties are
# released again after routing.
set ::spares_procs_only 1
source [file join [file dirname [info script]] spares.tcl]
unset ::spares_procs_only
spares::hold_ties
