# Fill cells

# Fill the rows before detailed routing
# The router then sees the fill and routes clean against it. Decap cells stay
# out of FILL_CELLS.
filler_placement $::env(FILL_CELLS)
check_placement
