# Placement slew target

# Give placement repair a data slew limit of its own. The Liberty limit of
# 2.5 ns leaves the fanout limit of 8 as the only check on repair buffers, so
# fanout trees were built from sg13g2_buf_1 driving wires of up to 0.8 mm.
# The limit holds in this stage only, since 3_place.sdc is copied from the
# floorplan's constraints.
set place_slew $::env(PLACE_MAX_TRANSITION)
set_max_transition $place_slew [current_design]
puts "place_slew: data slew limited to $place_slew ns"
