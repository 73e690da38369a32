# Route length of chosen nets through the global-route stage

# Runs the steps of the flow's global-route stage on 4_cts.odb in a work
# folder of its own and lists, after each step, the guide length, HPWL,
# driver and load count of every net named in TRACE_NETS, with the worst
# setup slack on global-route parasitics. It writes no database.
#   make -C $FLOW_HOME DESIGN_CONFIG=flow/config.mk WORK_HOME=<work> NUM_CORES=4 run \
#     RUN_SCRIPT=scripts/grt_trace.tcl RUN_LOG_NAME_STEM=grt_trace TRACE_NETS="net25438"

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc trace_nets {step} {
  estimate_parasitics -global_routing
  puts "grt trace: $step"
  report_worst_slack -max -digits 3
  foreach name $::env(TRACE_NETS) {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      puts "grt trace: $step, $name gone"
      continue
    }
    set length 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set dx [expr {[$box xMax] - [$box xMin]}]
      set dy [expr {[$box yMax] - [$box yMin]}]
      set length [expr {$length + max($dx, $dy) - min($dx, $dy)}]
    }
    set box [$net getTermBBox]
    set driver [$net getFirstOutput]
    set loads [expr {[$net getITermCount] - 1}]
    puts [format "grt trace: %s, %s driven by %s, %d loads, %.1f um of guides, %.1f um HPWL" $step $name \
            [expr {$driver eq "NULL" ? "-" : [[$driver getInst] getName]}] $loads \
            [expr {$length / double($::dbu)}] [expr {([$box dx] + [$box dy]) / double($::dbu)}]]
  }
}

# Route as the stage does
source_step_tcl PRE GLOBAL_ROUTE
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
trace_nets "global route"

# Repair electrical rules and route the changes
estimate_parasitics -global_routing
repair_design_helper
trace_nets "repair_design, before routing"
global_route -start_incremental
detailed_placement
global_route -end_incremental
trace_nets "repair_design, routed"

# Repair timing and route the changes
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
trace_nets "repair_timing, routed"

# Repair antennas
global_route -start_incremental
recover_power_helper
global_route -end_incremental
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
trace_nets "antenna repair"
puts "grt trace: done"
