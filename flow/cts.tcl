# Clock tree timing repair

# Time the built tree
# The flow clears SDC_FILE before this step, so the constraints come in under
# FLOW_SDC. They must be read again because the port budgets follow the tree.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

# Balance the tree and give the macros their lead
source $::env(FLOW_CLOCK_BALANCE_TCL)
clock_balance::run

puts "cts: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair setup and hold
repair_timing_helper

# Legalize the repair buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "cts: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
