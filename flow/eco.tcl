# Timing and electrical ECO on the routed database
#
# Reads the routed and filled database (5_3_fillcell.odb), extracts its
# parasitics, and repairs the electrical rules, setup and hold that remain on
# the extracted wires, then the antennas. It writes the patched database as
# 5_route.odb, so that the flow's finish stage and the GDS follow it, and
# leaves its input as it was, so that the stage can run again from the same
# routed database. It ends with the electrical report, which stops the stage
# when a slew, capacitance or fanout limit is broken.
#
# A second round (ECO_ROUND=2) reads the first round's database and its own
# extraction, and mends what the first round's new routes left, mostly by
# sizing drivers up.
#
# Only new and resized cells move: every other cell is locked around the
# legalization. Each net that gained or lost a pin, or whose cells moved, has
# its wires taken off and is routed again.
#
# Run by `make flow-eco` (flow/flow.mk) through the flow's own run target.

source $::env(SCRIPTS_DIR)/load.tcl
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$eco_round == 1} {
  set eco_start_db 5_3_fillcell.odb
} else {
  set eco_start_db 5_4_eco_[expr {$eco_round - 1}].odb
}
load_design $eco_start_db 5_route.sdc
set eco_start_db [file join $::env(RESULTS_DIR) $eco_start_db]

# Cover the free spare pins for the ECO's routes
set ::spares_procs_only 1
source [file join [file dirname [info script]] spares.tcl]
unset ::spares_procs_only
spares::make_obstructions
spares::check_round_trip "eco round $eco_round, start"
source [file join [file dirname [info script]] macro_diodes.tcl]

# Constrain with the tree built, as at the clock tree stage
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_CLOCK_BALANCE_TCL)
set block [ord::get_db_block]

# Rename nets that share their name with an instance
# A Verilog netlist cannot hold a wire and a cell of one name, and the clock
# trunk of run closing-1 named each buffer after its output net.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "eco: $renamed nets renamed apart from their instances"

# Extraction annotates the timing only once its SPEF is read back (route-2:
# without that the ECO saw +1.0 ns of setup slack where the finish report
# read -1.5 ns). The extraction rules are nominal only, so each corner reads
# its own SPEF with the capacitance scaled, by 1.12 at the slow corner and
# 0.88 at the fast one, as sign-off derives its maximum and minimum RC.
# Unscaled, route-2's ECO saw -0.03 ns of setup where sign-off read -0.63 ns.
# The scale is applied before writing: OpenROAD's SPEF reader stops on a
# capacitance unit other than 1 pF (ORD-2018).
proc eco_extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_4_eco.spef
  set applied 1.0
  foreach corner $::env(CORNERS) {
    set scale [dict get {slow 1.12 fast 0.88} $corner]
    set step [expr {$scale / $applied}]
    adjust_rc -res_factor 1.0 -cc_factor $step -gndc_factor $step
    set applied $scale
    write_spef $::env(RESULTS_DIR)/5_4_eco_$corner.spef
  }
  eco_read_spef

  # Keep the ECO start's extraction for the correlation report
  # Each round's last extraction writes the files above again.
  if {[info exists ::env(ECO_PHASE)] && $::env(ECO_PHASE) eq "extract"
      && (![info exists ::env(ECO_ROUND)] || $::env(ECO_ROUND) == 1)} {
    foreach name [concat 5_4_eco [lmap corner $::env(CORNERS) {string cat 5_4_eco_ $corner}]] {
      file copy -force $::env(RESULTS_DIR)/$name.spef $::env(RESULTS_DIR)/5_4_eco_start[string range $name 7 end].spef
    }
  }
}

proc eco_read_spef {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_$corner.spef
  }
}

proc eco_report {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -violators -format slack_only
}

# Remember where every cell stands and what every net connects
proc eco_snapshot {} {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set nets [$net getName] [lsort [lmap term [$net getITerms] {
      list [[$term getInst] getName] [[$term getMTerm] getName]}]]
  }
  return [list $cells $nets]
}

# Legalize new and resized cells only, route what changed, repair antennas,
# fill and extract again
proc eco_route {snapshot label} {
  lassign $snapshot before pins_before
  set block [ord::get_db_block]

  # Give new SRAM loads their diodes
  macro_diodes::add $label accept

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
  macro_diodes::place $label accept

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
  puts "eco: $label, [dict size $touched] nets changed"
  # Only the changed nets are routed again, so the other nets keep the routes
  # that were extracted and timed. Routing every net again from new global
  # routes (run closing-1) gave some lane-head nets detours round the matcher
  # column, with 5.5 ns of slew and -2.66 ns of setup where the start read
  # -0.39 ns. Changed nets alone stopped route-2 on SRAM pin wires (DRT-1010),
  # but those came from a database written after extraction.
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  # Route on through a few congested gcells
  # Round 2 of run dev-w4 stopped here on GRT-0116 with 96 changed nets; the
  # detailed route and sign-off's routing check judge the result instead, as
  # at the tree step.
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/5_eco_${::eco_round}_congestion.rpt

  set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
  eco_keep_ties "$label, before routing"
  spares::hold_for_routing
  detailed_route {*}$route_args
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    eco_keep_ties "$label, after antenna repair [expr {$round + 1}]"
    detailed_route {*}$route_args
  }
  spares::release_ties
  set mended [spares::mend_ties $::eco_start_db $::env(REPORTS_DIR)/5_eco_drc.rpt $route_args]
  puts "eco: $label, $mended tie mending rounds"
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  eco_check_ties $label
  spares::check_round_trip $label
  if {![design_is_routed -verbose]} {
    error "eco: the design has unrouted nets"
  }
}

# Give the spare tie nets back their fixed wiring
# The tie nets run under the spare pins' obstructions, which bind their own
# wire too, so the router cannot route one again once its wire is gone.
# Antenna repair dropped the wire of five tie nets at global route in run
# dev-obst. Before each detailed route, a tie net without a wire gets the wire
# of the database that the round started from. The router itself can also
# drop one (run dev-10, spare_8_4_lo_1), which spares::mend_ties mends after
# the last route.
proc eco_keep_ties {label} {
  set restored [spares::restore_ties $::eco_start_db]
  puts "eco: $label, $restored tie nets given their wire back"
}

# Stop when a tie net is left without its wire after routing
proc eco_check_ties {label} {
  set missing [lmap net [spares::tie_nets] {
    expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]}}]
  if {[llength $missing]} {
    error "eco: $label, tie nets without wire after routing: [join $missing {, }]"
  }
  puts "eco: $label, every tie net keeps its wire"
}

# Drive far loads on failing setup paths
# The resizer cannot buffer a net with extracted parasitics (RSZ-0075), and on
# route-2 the worst paths ran through weak gates whose loads lay across a
# macro column, 2 mm of detour away (294 fF on an xnor2_1). On each failing
# path, the loads of a driver that lie over 100 um away move behind a strong
# buffer beside the driver.
proc eco_drive_far_loads {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set far [expr {100.0 * $dbu}]
  set done [dict create]
  set count 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 \
                      -endpoint_path_count 1 -slack_max 0.0] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set name [get_full_name $pin]
      if {[dict exists $done $name]} {
        continue
      }
      dict set done $name 1
      set driver [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set box [$driver getBBox]
      set dx [expr {([$box xMin] + [$box xMax]) / 2}]
      set dy [expr {([$box yMin] + [$box yMax]) / 2}]
      set net [get_nets -of_objects $pin]
      if {[dict exists $::eco_clock_nets [get_full_name $net]]} {
        continue
      }
      set far_loads {}
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set load_box [[sta::sta_to_db_inst [get_cells -of_objects $load]] getBBox]
        set lx [expr {([$load_box xMin] + [$load_box xMax]) / 2}]
        set ly [expr {([$load_box yMin] + [$load_box yMax]) / 2}]
        if {abs($lx - $dx) + abs($ly - $dy) > $far} {
          lappend far_loads $load
        }
      }
      if {![llength $far_loads]} {
        continue
      }
      # Give each buffer at most eight loads, the Liberty fanout limit
      for {set first 0} {$first < [llength $far_loads]} {incr first 8} {
        insert_buffer -buffer_cell sg13g2_buf_8 -net $net \
          -load_pins [lrange $far_loads $first [expr {$first + 7}]] \
          -location [list [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}]] \
          -buffer_name eco_far -net_name eco_far_net
      }
      incr count
    }
  }
  puts "eco: $count drivers on failing paths got a buffer for their far loads"
}

# Split the loads of data drivers over the fanout limit
# Electrical repair left drivers with 9 to 17 loads on base's ECO (run
# eco-base-1), among them its own fanout buffers. Each group of up to seven
# loads, taken in order of position, moves behind a buf_4 at its centre,
# which the legalization of the changed cells then places. Antenna diodes
# are not loads, as at sign-off, and stay on the driver's net.
proc eco_split_fanout {limit} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] in {POWER GROUND CLOCK}
        || [dict exists $::eco_clock_nets [$net getName]]} {
      continue
    }
    set loads {}
    foreach term [$net getITerms] {
      if {[$term isInputSignal] && [[[$term getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        lassign [$term getAvgXY] found x y
        if {!$found} {
          lassign [[$term getInst] getLocation] x y
        }
        lappend loads [list $x $y $term]
      }
    }
    if {[llength $loads] <= $limit} {
      continue
    }
    set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]
    for {set first 0} {$first < [llength $loads]} {incr first 7} {
      set group [lrange $loads $first [expr {$first + 6}]]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] \
        "eco_fan_[incr ::eco_fan_count]"]
      set inner [odb::dbNet_create $block "eco_fan_net_$::eco_fan_count"]
      set sx 0
      set sy 0
      foreach load $group {
        lassign $load x y term
        incr sx $x
        incr sy $y
        $term disconnect
        $term connect $inner
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $inner
      set n [llength $group]
      $buffer setLocation [expr {$sx / $n}] [expr {$sy / $n}]
      $buffer setPlacementStatus PLACED
    }
    incr count
  }
  puts "eco: $count drivers over a fanout of $limit split"
}

# Find the drivers of nets over a slew or capacitance limit
proc eco_violating_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -no_line_splits
  set report [sta::redirect_string_end]
  set drivers [dict create]
  foreach line [split $report "\n"] {
    if {![string match "*(VIOLATED)*" $line]} {
      continue
    }
    set name [lindex [regexp -inline {\S+} $line] 0]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      puts "eco: violator $name not found"
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL} || [dict exists $::eco_clock_nets [get_full_name $net]]} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name $driver] $driver
    }
  }
  return [dict values $drivers]
}

# Find the next stronger cell of a driver's family, or NULL
proc eco_stronger_master {master} {
  if {![regexp {^(.+)_([0-9]+)$} [$master getName] -> family size]} {
    return NULL
  }
  foreach step {2 4 8 16} {
    set name ${family}_$step
    if {$step <= $size || [lsearch -glob $::env(DONT_USE_CELLS) $name] >= 0} {
      continue
    }
    set stronger [[ord::get_db] findMaster $name]
    if {$stronger ne "NULL"} {
      return $stronger
    }
  }
  return NULL
}

# Read the data slew limit from the constraints
proc eco_slew_limit {} {
  set file [open $::env(FLOW_SDC)]
  set text [read $file]
  close $file
  set found [regexp -all -inline -line {^\s*set_max_transition\s+([0-9.]+)\s+\[current_design\]} $text]
  if {[llength $found] != 2} {
    error "eco: $::env(FLOW_SDC) has no single set_max_transition on the design"
  }
  return [lindex $found 1]
}

# Tighten the design's slew limit by the ECO's slew margin, or restore it
# Round 2 sizes drivers against the extracted wires, and a driver sized just
# under the limit can end over it once its net is routed again: on dev-14 a
# buf_2 sized so read 0.78 ns against 0.75 after round 2's routes. Sizing and
# buffering therefore work to the limit less the margin.
proc eco_slew_target {tight} {
  set limit [eco_slew_limit]
  if {$tight} {
    set limit [expr {$limit * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
  }
  set_max_transition $limit [current_design]
  puts [format "eco: design slew limit %.3f ns" $limit]
}

# Size up the drivers of nets over a limit on the extracted wires
# A sized driver keeps its net's extracted wire, so that each pass is timed
# as routed.
proc eco_size_drivers {passes} {
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set drivers [eco_violating_drivers]
    set sized 0
    foreach driver $drivers {
      set cell [get_cells -of_objects $driver]
      set inst [sta::sta_to_db_inst $cell]
      if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
        continue
      }
      set stronger [eco_stronger_master [$inst getMaster]]
      if {$stronger ne "NULL"} {
        replace_cell $cell [$stronger getName]
        incr sized
      }
    }
    puts "eco: sizing pass $pass, [llength $drivers] drivers over a limit, $sized sized up"
    if {$sized == 0} {
      break
    }
  }
}

# Buffer the drivers that have no stronger size
# A buffer beside the driver takes over the routed wire. The timer keeps the
# extracted wire on the driver's pin until the next extraction, so the driver
# is not judged again in this session.
proc eco_buffer_drivers {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set scene [sta::find_scene [lindex $::env(CORNERS) 0]]
  set count 0
  foreach driver [eco_violating_drivers] {
    set cell [get_cells -of_objects $driver]
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
      puts "eco: [get_full_name $driver] left over its limit"
      continue
    }
    set net [get_nets -of_objects $driver]
    set load [$net capacitance $scene max]
    set buffer_cell [expr {$load > 400e-15 ? "sg13g2_buf_16" : "sg13g2_buf_8"}]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $buffer_cell -net $net -location [list $x $y] \
      -buffer_name eco_drive -net_name eco_drive_net
    puts [format "eco: %s (%s, %.0f fF) buffered by %s" [get_full_name $driver] \
            [get_property $cell ref_name] [expr {$load * 1e15}] $buffer_cell]
    incr count
  }
  puts "eco: $count drivers over a limit buffered"
}

# Pad early SRAMs on the extraction
# Each SRAM whose own lead over the registers' mean is above the window gets
# pad buffers before its own buffer, as the tree step's lead step places
# them, while a pad leaves it nearer the window's middle. The rule is judged
# per SRAM and not on the mean lead, because the clock tree report's skew is
# set by the earliest SRAM: in run closing-9 the mean lead read 0.222 ns, so
# no pad was placed, while u_lb0 led by 0.432 ns and the skew reached 0.736
# ns. SRAMs came up to 0.17 ns earlier on the extraction than at global
# route there (0.12 to 0.14 ns in dev-3), which the tree step cannot see. A
# late SRAM is reported and left as it is, since a pad cannot be removed
# under incremental global routing. The pads' nets are estimated until the
# stage routes them, and each pass times the pads before the next.
proc eco_pad_macros {} {
  set clock clk_core
  set pad_cell sg13g2_buf_2
  set pad_delay 0.11
  set lead_low 0.20
  set lead_high 0.25
  set middle [expr {($lead_low + $lead_high) / 2}]
  lassign [clock_balance::summary $clock "routed"] low high mean registers macros
  if {![dict size $macros]} {
    return
  }
  set block [ord::get_db_block]
  set buffers [dict create]
  foreach inst [$block getInsts] {
    if {![string match clktrunk_*_macro_*_buf [$inst getName]]} {
      continue
    }
    set macro_pin [lindex [lmap load [[[$inst findITerm X] getNet] getITerms] {
      expr {[[[$load getInst] getMaster] isBlock] ? $load : [continue]}}] 0]
    if {$macro_pin eq ""} {
      continue
    }
    set pin_name [string map {\\ ""} "[[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName]"]
    if {[dict exists $macros $pin_name]} {
      dict set buffers $pin_name $inst
    }
  }
  clock_balance::macro_leads $clock "routed" $lead_low $lead_high

  # Pad each early SRAM by the pads nearest its middle, then time them
  set count 0
  set index 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    set padded 0
    dict for {pin_name arrival} $macros {
      set pads [expr {int(round(($mean - $arrival - $middle) / $pad_delay))}]
      if {$mean - $arrival <= $lead_high || $pads < 1 || ![dict exists $buffers $pin_name]} {
        continue
      }
      set inst [dict get $buffers $pin_name]
      for {set pad_index 0} {$pad_index < $pads} {incr pad_index} {
        # Names go on from the last round's pads
        set name clktrunk_eco_lead_[incr index]
        while {[$block findNet $name] ne "NULL"} {
          set name clktrunk_eco_lead_[incr index]
        }
        set net [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        set pad [odb::dbInst_create $block [[ord::get_db] findMaster $pad_cell] ${name}_buf]
        $pad setLocation {*}[$inst getLocation]
        $pad setPlacementStatus PLACED
        set input [$inst findITerm A]
        [$pad findITerm A] connect [$input getNet]
        [$pad findITerm X] connect $net
        $input disconnect
        $input connect $net
        incr count
      }
      puts [format "eco: %s leads by %.3f ns, %d pad buffers" $pin_name [expr {$mean - $arrival}] $pads]
      incr padded
    }
    if {!$padded} {
      break
    }
    estimate_parasitics -placement
    eco_read_spef
    lassign [clock_balance::summary $clock "padded $pass"] low high mean registers macros
  }
  puts "eco: $count pad buffers put before early SRAMs"
  if {$count} {
    clock_balance::macro_leads $clock "padded" $lead_low $lead_high
  }
}

# Lift early fabric registers on the extraction
# On each leaf net of clk_fabric, the registers earlier than the latest less
# the tree step's skew goal move behind a new buffer at the net's driver, as
# the tree step's lift does on its estimates. The fabric spread grows by about
# 0.15 ns from the tree step to the final database, and in run dev-7 it
# reached 0.601 ns against the limit of 0.6. The buffers' nets are estimated
# until the stage routes them.
proc eco_lift_fabric {} {
  set clock clk_fabric
  set goal $::clock_balance::skew_goal
  lassign [clock_balance::summary $clock "routed"] low high mean registers macros
  set floor [expr {$high - $goal}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set leaf_nets [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[dict exists $registers $name] && [dict get $registers $name] < $floor} {
      set net [get_nets -of_objects $pin]
      dict set leaf_nets [get_full_name $net] $net
    }
  }
  set count 0
  foreach net [dict values $leaf_nets] {
    set early {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set name [get_full_name $load]
      if {[dict exists $registers $name] && [dict get $registers $name] < $floor} {
        lappend early $load
      }
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $early] || $driver eq ""} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set box [$inst getBBox]
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $early \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
      -buffer_name clklift_eco_fabric -net_name clklift_eco_fabric_net
    incr count
  }
  puts "eco: $count buffers lift early registers of $clock"
  if {$count} {
    estimate_parasitics -placement
    eco_read_spef
    clock_balance::summary $clock "lifted"
  }
}

# Load the clock-net search
source [file join [file dirname [info script]] clock_nets.tcl]

# Extract the start in a session of its own
# Extraction rewrites wire ends at pins as diagonal segments in the session's
# database, and the detailed router then stops on them (DRT-1010, run
# closing-2's first attempt), so the repair session reads the SPEF files that
# this first session writes and keeps the wires as they were routed.
if {[info exists ::env(ECO_PHASE)] && $::env(ECO_PHASE) eq "extract"} {
  eco_extract
  puts "eco: start extracted"
  exit
}
eco_read_spef
eco_report "round $eco_round, routed, extracted"

foreach clock [all_clocks] {
  clock_balance::summary [get_name $clock] "routed"
}

remove_fillers
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Repair on the extracted parasitics
# Buffers are never removed, since a removal under incremental global routing
# stops it (GRT-0703, route-2).
set snapshot [eco_snapshot]

# Pad early SRAMs in every round
# The first round's pads are timed on estimated nets, and its new routes
# move the arrivals, so a later round pads an SRAM that its own extraction
# still reads early.
eco_pad_macros
if {$eco_round == 1} {
  eco_lift_fabric
}

# Keep repair off the clock nets
# Closing-2's electrical repair put a buffer (wire26615) behind the ungated
# branch's fan buffer, which left the branch buffer before it at 10 loads.
set eco_fan_count 0
set eco_clock_nets [eco_find_clock_nets]
set clock_nets [dict values $eco_clock_nets]
set_dont_touch $clock_nets
puts "eco: [dict size $eco_clock_nets] clock nets kept from repair"

if {$eco_round == 1} {
  # Buffer loaded SRAM outputs
  # The SRAM inputs keep the tree step's delay stages. Stages added here would
  # be timed with no wire on their new nets, which the extraction lacks, and on
  # a test of this stage the calibration read negative hold gains for all but
  # the largest delay cell.
  namespace eval sram_inputs {
    variable stage eco
  }
  source [file join [file dirname [info script]] sram_inputs.tcl]

  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

  # Size the new buffers on estimated wires
  # Nets that repair makes have no extracted parasitics, so it sizes their
  # drivers for no wire at all. On the base run's ECO that left a buf_1 behind
  # repair driving 10 loads and 399 fF (1.8 ns, setup -1.076 ns). A second pass
  # on placement estimates sizes them, and the extraction is then read again.
  estimate_parasitics -placement
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  eco_read_spef
  eco_drive_far_loads
  # Repair to 0.05 ns, since sign-off's own extraction differs from the stage's
  # by a few tens of picoseconds.
  repair_timing -setup -setup_margin 0.05 -skip_pin_swap -skip_buffer_removal -verbose
  # No delay cell goes where it would leave less than 0.2 ns of setup slack
  # at the slow corner, since closing-3's ECO put a dlygate4sd3_1 of 1.21 ns
  # on its worst setup path.
  repair_timing -hold -setup_margin 0.2 -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

  # Repair slew, capacitance and fanout left by the hold buffers
  # Closing-2's 1,000 hold buffers left nine SRAM address pins over their slew
  # limit and two SRAM outputs over 64 fF, with no repair after them.
  # The hold buffers' nets have no extracted wire either, so this pass runs on
  # placement estimates.
  estimate_parasitics -placement
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  sram_inputs::buffer_outputs
} else {
  # Size before buffering
  # The second round times every wire as routed, so a driver is sized up
  # until its net passes, and only a driver of the strongest size gets a
  # buffer. Setup is repaired by sizing alone, so that no net is split.
  eco_slew_target 1
  eco_size_drivers 4
  repair_timing -setup -setup_margin 0.05 -skip_pin_swap -skip_gate_cloning \
    -skip_buffering -skip_buffer_removal -verbose
  eco_size_drivers 2
  eco_buffer_drivers
  eco_slew_target 0

  # Repair hold on the buffered paths
  # A buffer takes the slow edge off a path, and on closing-3's database one
  # such path fell to -0.15 ns of hold. The buffered nets are estimated and
  # the rest read from the extraction again.
  estimate_parasitics -placement
  eco_read_spef
  repair_timing -hold -setup_margin 0.2 -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}
eco_split_fanout 8
unset_dont_touch $clock_nets
eco_route $snapshot "round $eco_round"

# Write the database before the last extraction: extraction drops the
# router's min-area patches from the wires, which left route-2's database with
# 9,707 Metal2 to Metal4 min-area violations.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_$eco_round.odb
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
puts "eco: written"
eco_extract
eco_report "after round $eco_round, extracted"

# Check the electrical rules on the final extraction
source [file join [file dirname [file dirname [info script]]] scripts electrical_report.tcl]
puts "eco: done"
