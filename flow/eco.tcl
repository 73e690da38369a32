# Timing and electrical ECO on the routed database
#
# Reads the routed and filled database (5_3_fillcell.odb), extracts its
# parasitics, repairs the electrical rules, setup and hold that remain, and
# writes the patched database as 5_route.odb, so that the flow's finish stage
# and the GDS follow it. The routed database itself is left as it was, so the
# stage can run again from the same input.
#
# Only new and resized cells move: every other cell is locked around the
# legalization. Each net that gained or lost a pin, or whose cells moved, has
# its wires taken off and is routed again incrementally.
#
# Run by `make flow-eco` (flow/flow.mk) through the flow's own run target.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

# Constrain with the tree built, as at the clock tree stage
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc eco_extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
}

proc eco_report {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -violators -format slack_only
}

eco_extract
eco_report "routed, extracted"

# Remember where every cell stands and what every net connects
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  dict set pins_before [$net getName] [lsort [lmap term [$net getITerms] {
    list [[$term getInst] getName] [[$term getMTerm] getName]}]]
}

# Repair on the extracted parasitics
remove_fillers
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -skip_pin_swap -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Legalize the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Find the nets to route again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set changed [expr {![dict exists $before $name]}]
  if {!$changed} {
    lassign [dict get $before $name] location master
    set changed [expr {$location ne [$inst getLocation] || $master ne [[$inst getMaster] getName]}]
  }
  if {$changed} {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set pins [lsort [lmap term [$net getITerms] {
    list [[$term getInst] getName] [[$term getMTerm] getName]}]]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name 1
  }
}
puts "eco: [dict size $touched] nets to route again"
if {[dict size $touched] == 0} {
  puts "eco: nothing changed"
}

global_route -start_incremental
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# Route, repair antennas, fill
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

eco_extract
eco_report "after the ECO, extracted"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
puts "eco: done"
