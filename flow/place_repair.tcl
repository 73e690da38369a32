# Placement timing repair

# Repair setup on the rebuilt buffer trees
# Placement repair sizes the trees that replace the placer's buffers, and
# the repeaters of long wires, for slew alone. Without this step it put 21
# buf_2 repeaters on one net of the commit decision path (-2.80 ns on
# placement estimates, -0.73 ns after repair at global route), so setup is
# repaired here while legalization can still move the cells.
estimate_parasitics -placement
puts "place_repair: before"
report_worst_slack -max -digits 3
report_tns -digits 3
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -verbose
puts "place_repair: after"
report_worst_slack -max -digits 3
report_tns -digits 3
