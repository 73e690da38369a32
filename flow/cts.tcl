# Clock tree timing repair

# Time the built tree
# The flow clears SDC_FILE before this step, so the constraints come in under
# FLOW_SDC. They must be read again because the port budgets follow the tree.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

# Balance the tree and give the macros their lead
# Where flow/clock_trunk.tcl built the core clock's trunk, the balance script
# patches only the other clocks, and the trunk script balances its taps and
# sets the macros' lead.
source $::env(FLOW_CLOCK_BALANCE_TCL)
if {[info exists ::clock_trunk_built]} {
  clock_balance::run [lsearch -all -inline -not -exact [lmap clock [all_clocks] {get_name $clock}] $::clock_trunk::clock]

  # Balance the core clock on global-route parasitics
  # Placement estimates miss the detours that global routing takes, so the
  # design is routed globally first and the steps below time and route their
  # changes on the routed clock wires.
  if {$::env(CTS_BALANCE_ON_ROUTE)} {
    detailed_placement
    source [file join [file dirname [info script]] global_route.tcl]
    global_route -congestion_iterations 30 -allow_congestion
    estimate_parasitics -global_routing
    global_route -start_incremental
    set ::clock_trunk::parasitics global_route
  }
  clock_trunk::advance_gates
  clock_trunk::delay_taps
  clock_trunk::split_fanout
  clock_trunk::macro_lead
  clock_balance::macro_leads $::clock_trunk::clock "lead" $::clock_trunk::lead_low $::clock_trunk::lead_high
  if {$::env(CTS_BALANCE_ON_ROUTE)} {
    global_route -end_incremental -allow_congestion
    set ::clock_trunk::parasitics placement
  }
  clock_trunk::remove_idle
  estimate_parasitics -placement
} else {
  clock_balance::run
}

# Delay the SRAM inputs and buffer their outputs
source [file join [file dirname [info script]] sram_inputs.tcl]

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
sram_inputs::summary "after repair"

# Keep the spare pins clear
# The spare clock gates and their ties stand where they stay from here, so
# the tie wiring and the obstructions over the kept pins are made now. The
# obstructions stay through routing and the base ECO, and every later ECO
# makes them again before its first route.
set ::spares_procs_only 1
source [file join [file dirname [info script]] spares.tcl]
unset ::spares_procs_only
set open_ties [spares::draw_ties]
spares::make_obstructions $open_ties

# Turn the tie branches into fixed ordinary wiring
# The placement check counts every cell under a special signal net's wiring
# as blocked (DPL-0010 on 1,172 spares after global route's antenna
# repair), so the tie nets carry their branches as fixed paths of an
# ordinary wire. Both routers keep a net's fixed wire as it is.
spares::release_ties
