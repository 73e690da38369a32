# Fill cells

# Fill the rows before detailed routing
# The router then sees the fill and routes clean against it. Decap cells stay
# out of FILL_CELLS.
filler_placement $::env(FILL_CELLS)
check_placement

# Hold the spare tie wiring as special wiring for detailed routing
# This comes after the fill, since the placement check counts every cell
# under a special signal net's wiring as blocked; flow/detail_route_post.tcl
# releases it (spares::hold_for_routing gives the reason).
set ::spares_procs_only 1
source [file join [file dirname [info script]] spares.tcl]
unset ::spares_procs_only
spares::hold_for_routing
