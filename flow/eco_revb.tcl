# Revision B record-bus ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design revb_start.odb revb_start.sdc

# Cover the free spare pins for the ECO's routes
# Revision A's final database holds no obstructions.
set ::spares_procs_only 1
source [file join [file dirname [info script]] spares.tcl]
unset ::spares_procs_only
spares::make_obstructions
spares::check_round_trip "eco_revb, start"

# Constrain for revision B with the tree built
set ::env(FTRK_REVISION) B
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set ::record_ports [get_ports {trk_tdata[*] trk_tlast trk_tvalid trk_tready}]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc slack_line {label paths} {
  set worst ""
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      incr failing
    }
  }
  if {$worst eq ""} {
    error "eco_revb: no timed path for $label"
  }
  return [format "%s %.3f ns (%d paths, %d failing)" $label $worst [llength $paths] $failing]
}

# Report port timing
proc port_report {label} {
  set pixel_inputs [get_ports {pix_tdata[*] pix_tuser pix_tlast pix_tvalid}]
  set record_outputs [get_ports {trk_tdata[*] trk_tlast trk_tvalid}]
  set lines {}
  lappend lines [slack_line "pixel inputs" [find_timing_paths -from $pixel_inputs -path_delay max \
    -group_path_count 100 -endpoint_path_count 1 -corner slow]]
  lappend lines [slack_line "record outputs" [find_timing_paths -to $record_outputs -path_delay max \
    -group_path_count 100 -endpoint_path_count 1 -corner slow]]
  lappend lines [slack_line "record ready" [find_timing_paths -from [get_ports trk_tready] -path_delay max \
    -group_path_count 100 -endpoint_path_count 1 -corner slow]]
  lappend lines [slack_line "record outputs hold" [find_timing_paths -to $record_outputs -path_delay min \
    -group_path_count 100 -endpoint_path_count 1 -corner fast]]
  foreach line $lines {
    puts "eco_revb: $label, $line"
  }
  puts "eco_revb: $label, design setup [format %.3f [sta::worst_slack -max]] ns,\
    hold [format %.3f [sta::worst_slack -min]] ns"
}

proc read_corner_spef {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Remember cells, connections, pins and the clock network
proc snapshot {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  set nets [dict create]
  set clock_cells [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    dict set nets $name [lsort [lmap term [$net getITerms] {
      list [[$term getInst] getName] [[$term getMTerm] getName]}]]
    if {[$net getSigType] eq "CLOCK"} {
      foreach term [$net getITerms] {
        set inst [$term getInst]
        if {![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
          dict set clock_cells [$inst getName] [dict get $cells [$inst getName]]
        }
      }
    }
  }
  set pins [dict create]
  foreach term [$::block getBTerms] {
    set boxes {}
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set pins [$term getName] $boxes
  }
  return [dict create cells $cells nets $nets clock_cells $clock_cells pins $pins]
}

# Legalize what changed with every other cell locked
proc legalize {before} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# Read the pin order
source [file join [file dirname [file normalize [info script]]] north_pins.tcl]
set north_pins::tag eco_revb
set groups [north_pins::read_order $::env(FLOW_PIN_ORDER)]
set listed [dict create]
foreach group $groups {
  foreach name [lindex $group 2] {
    if {[$::block findBTerm $name] eq "NULL"} {
      error "eco_revb: $name in $::env(FLOW_PIN_ORDER) is not a port"
    }
    if {[dict exists $listed $name]} {
      error "eco_revb: $name is listed twice"
    }
    dict set listed $name [lindex $group 0]
  }
}
foreach term [$::block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND} && ![dict exists $listed [$term getName]]} {
    error "eco_revb: [$term getName] has no place in $::env(FLOW_PIN_ORDER)"
  }
}

# Time the start against revision B
# The start's own extraction is read back for both corners.
read_corner_spef $::env(RESULTS_DIR)/revb_start.spef
port_report "revision A layout"
set start [snapshot]
set start_cells [dict get $start cells]

# Mark the record nets
# These are the nets of the record ports and, for each port buffer, its net
# into the record logic. Only they may be buffered, and only the port buffers
# and the buffers added on these nets may be sized or moved.
# Diodes on a port net follow its buffer.
set record_nets [dict create]
set port_cells [dict create]
set port_buffers [dict create]
foreach port $::record_ports {
  set term [$::block findBTerm [get_full_name $port]]
  set net [$term getNet]
  dict set record_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    dict set port_cells [$inst getName] [get_full_name $port]
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    dict set port_buffers [$inst getName] [get_full_name $port]
    foreach other [$inst getITerms] {
      set inner [$other getNet]
      if {$inner ne "NULL" && ![$inner isSpecial] && $inner ne $net} {
        dict set record_nets [$inner getName] 1
      }
    }
  }
}
foreach name [dict keys $record_nets] {
  if {[[$::block findNet $name] getSigType] eq "CLOCK"} {
    error "eco_revb: record net $name is a clock net"
  }
}
puts "eco_revb: [dict size $port_buffers] port buffers, [dict size $record_nets] record nets"

# Check the wire ends on SRAM and port pins
# The detailed router reads a path that turns a corner and then ends inside
# an SRAM or a port pin with an extension of its own as one diagonal segment,
# and stops (DRT-1010). Route-2's database, written after extraction, held
# 4,355 such wires, and the rebuilt one, written before, none. Such a start is
# refused.
proc pin_end_turns {net} {
  set boxes {}
  foreach term [$net getITerms] {
    if {[[[$term getInst] getMaster] isBlock]} {
      lappend boxes [[$term getInst] getBBox]
    }
  }
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      lappend boxes {*}[$pin getBoxes]
    }
  }
  if {![llength $boxes]} {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set points {}
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                  $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set points {}
    } elseif {$op == $::odb::dbWireDecoder_POINT} {
      lappend points [lrange [$decoder getPoint] 0 1]
    } elseif {$op == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
      if {[llength $points] >= 2} {
        lassign [lindex $points end-1] x0 y0
        if {$x0 != $x && $y0 != $y} {
          foreach box $boxes {
            if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
              return 1
            }
          }
        }
      }
      lappend points [list $x $y]
    }
  }
  return 0
}

set turned 0
foreach net [$::block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && [pin_end_turns $net]} {
    incr turned
  }
}
if {$turned} {
  error "eco_revb: $turned wires turn into an SRAM or port pin; write the start before extraction"
}
puts "eco_revb: no wire turns into an SRAM or port pin"

# Start incremental global routing
# The router takes the wires in the database as they are and, at the end,
# routes only the nets that the edits below change.
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

remove_fillers

# Take the record pins' wires off
foreach name [dict keys $record_nets] {
  set net [$::block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Move the record pins to the north edge
# Every other group must stand in the database in the order the file gives.
set die [$::block getDieArea]
set moved_pins {}
foreach group [north_pins::positions $groups] {
  lassign $group where names first last positions
  foreach name $names position $positions {
    place_pin -pin_name $name -layer Metal2 -location [list [um $position] [um [$die yMax]]] \
      -pin_size {0.28 0.8} -force_to_die_boundary
    lappend moved_pins $name
  }
  puts [format "eco_revb: %d pins on the north edge from x %.2f to %.2f um" [llength $names] \
    [um $first] [um $last]]
}
if {[lsort $moved_pins] ne [lsort [lmap port $::record_ports {get_full_name $port}]]} {
  error "eco_revb: the north group must hold exactly the record bus"
}

proc pin_centre {name} {
  set box [lindex [[lindex [[$::block findBTerm $name] getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach group $groups {
  lassign $group edge where names
  set along [expr {$edge in {west east} ? 1 : 0}]
  set previous ""
  foreach name $names {
    set position [lindex [pin_centre $name] $along]
    if {$previous ne "" && $position <= $previous} {
      error "eco_revb: $name stands out of the order of the $edge group"
    }
    set previous $position
  }
}

# Put each port buffer beside its pin
set rows [$::block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set core [$::block getCoreArea]
dict for {name port} $port_cells {
  set inst [$::block findInst $name]
  lassign [pin_centre $port] x y
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {$x - $width / 2}] [expr {[$core yMax] - $row_height}]
}

# Drive the input record nets from a strong port buffer
# An input port's buffer drives its net into the record logic, whose loads
# are held, so repair cannot buffer that net before its loads. With the data
# slew limit of 0.75 ns, repair tried to on trk_tready's net12051 (two loads
# in the logic, from the north edge) and stopped with RSZ-3006 in run
# closing-9. A buf_8 drives the net within the limit without a new buffer.
set strong [[ord::get_db] findMaster sg13g2_buf_8]
foreach {name port} $port_buffers {
  set inst [$::block findInst $name]
  if {[get_property [get_ports $port] direction] eq "input"
      && [[$inst getMaster] getName] ne [$strong getName]} {
    puts "eco_revb: port buffer $name of $port from [[$inst getMaster] getName] to [$strong getName]"
    $inst swapMaster $strong
  }
}
legalize $start_cells

# Split the held loads off the long output record nets
# An output record net can also feed a held pin, such as the next scan
# flip-flop's SCD. With its port buffer on the north edge the net is long,
# and repair stopped with RSZ-3006 when it buffered the net together with
# the held pin (closing-12: net12102 of trk_tdata[53], with trk_tdata[47]'s
# SCD). A buffer beside the driver therefore takes over the port buffer, so
# that the held pin keeps a short net and repair works on the buffer's net.
set dbu [$::block getDbUnitsPerMicron]
set split_buffers [dict create]
foreach name [dict keys $record_nets] {
  set net [$::block findNet $name]
  set driver ""
  set held_loads 0
  set free_loads {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    } elseif {[$term isInputSignal]} {
      if {[dict exists $port_buffers [[$term getInst] getName]]} {
        lappend free_loads $term
      } else {
        incr held_loads
      }
    }
  }
  if {$driver eq "" || !$held_loads || ![llength $free_loads]
      || [dict exists $port_buffers [[$driver getInst] getName]]} {
    continue
  }
  lassign [[$driver getInst] getLocation] dx dy
  set far 0
  foreach term $free_loads {
    lassign [[$term getInst] getLocation] lx ly
    if {abs($lx - $dx) + abs($ly - $dy) > 100 * $dbu} {
      set far 1
    }
  }
  if {!$far} {
    continue
  }
  set pins [lmap term $free_loads {get_pins [[$term getInst] getName]/[[$term getMTerm] getName]}]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -load_pins $pins \
    -location [list [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}]] \
    -buffer_name revb_split -net_name revb_split_net
  set inner [[lindex $free_loads 0] getNet]
  dict set record_nets [$inner getName] 1
  foreach term [$inner getITerms] {
    if {[$term isOutputSignal]} {
      dict set split_buffers [[$term getInst] getName] 1
    }
  }
}
puts "eco_revb: [dict size $split_buffers] long output record nets split from their held loads"

# Buffer and size the record nets
# Every other net and cell is held with dont_touch, so that repair works on
# the record nets alone. The marks are taken off again before writing.
estimate_parasitics -placement
set held_cells {}
foreach inst [$::block getInsts] {
  if {![dict exists $port_buffers [$inst getName]] && ![dict exists $split_buffers [$inst getName]]
      && ![$inst isDoNotTouch]} {
    lappend held_cells [$inst getName]
    $inst setDoNotTouch 1
  }
}
set held_nets {}
foreach net [$::block getNets] {
  if {![$net isSpecial] && ![dict exists $record_nets [$net getName]] && ![$net isDoNotTouch]} {
    lappend held_nets [$net getName]
    $net setDoNotTouch 1
  }
}
puts "eco_revb: [llength $held_cells] cells and [llength $held_nets] nets held"

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
repair_design -slew_margin $::env(PLACE_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
port_report "record nets repaired, placement estimates"

# Repair setup on the record paths if they fail
set record_paths [find_timing_paths -to [get_ports {trk_tdata[*] trk_tlast trk_tvalid}] \
  -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0.0]
if {[llength $record_paths]} {
  repair_timing -setup -skip_pin_swap -skip_gate_cloning -max_passes 20 -verbose
  port_report "record paths repaired, placement estimates"
}
source [file join [file dirname [file normalize [info script]]] macro_diodes.tcl]
macro_diodes::add "revision B" accept
legalize $start_cells
macro_diodes::place "revision B" accept

foreach name $held_cells {
  [$::block findInst $name] setDoNotTouch 0
}
foreach name $held_nets {
  [$::block findNet $name] setDoNotTouch 0
}

# Find the nets that changed
set touched $record_nets
foreach inst [$::block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  if {![dict exists $start_cells $name]
      || [dict get $start_cells $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
}
set start_nets [dict get $start nets]
foreach net [$::block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set pins [lsort [lmap term [$net getITerms] {
    list [[$term getInst] getName] [[$term getMTerm] getName]}]]
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne $pins} {
    dict set touched $name 1
  }
}
foreach name [dict keys $touched] {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getSigType] eq "CLOCK"} {
    error "eco_revb: clock net $name would be routed again"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco_revb: [dict size $touched] nets to route"

# Route the changed nets
# The detailed router keeps the wires it finds, but for a few neighbours that
# it moves to clear its own violations.
global_route -end_incremental {*}$::env(GLOBAL_ROUTE_ARGS)

set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_revb_drc.rpt -verbose 1 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
# Give the spare tie nets back their fixed wiring
# The router cannot route a tie net again under the spare pins' obstructions,
# and antenna repair can drop a tie net's wire (base ECO of run dev-10). Before
# each detailed route a tie net without a wire gets the start's wire again.
proc keep_ties {label} {
  set restored [spares::restore_ties [file join $::env(RESULTS_DIR) revb_start.odb]]
  puts "eco_revb: $label, $restored tie nets given their wire back"
}
keep_ties "before routing"
spares::hold_for_routing
detailed_route {*}$route_args

# Repair antennas
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  keep_ties "after antenna repair [expr {$round + 1}]"
  detailed_route {*}$route_args
}
spares::release_ties
set mended [spares::mend_ties [file join $::env(RESULTS_DIR) revb_start.odb] \
  $::env(REPORTS_DIR)/5_eco_revb_drc.rpt $route_args]
puts "eco_revb: $mended tie mending rounds"
if {[check_antennas -report_file $::env(REPORTS_DIR)/5_eco_revb_antennas.log]} {
  puts "eco_revb: antenna violations remain after $round rounds"
}

# Fill and connect
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
set missing [lmap net [spares::tie_nets] {
  expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]}}]
if {[llength $missing]} {
  error "eco_revb: tie nets without wire after routing: [join $missing {, }]"
}
spares::check_round_trip "eco_revb, routed"
if {![design_is_routed -verbose]} {
  error "eco_revb: the design has unrouted nets"
}

# Check the frozen parts
set final [snapshot]
set errors 0
dict for {name place} [dict get $start clock_cells] {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"
      || [list [$inst getLocation] [[$inst getMaster] getName]] ne $place} {
    puts "eco_revb: clock cell $name changed"
    incr errors
  }
}
if {[dict size [dict get $final clock_cells]] != [dict size [dict get $start clock_cells]]} {
  puts "eco_revb: the clock network has [dict size [dict get $final clock_cells]] cells,\
    [dict size [dict get $start clock_cells]] at the start"
  incr errors
}
dict for {name boxes} [dict get $start pins] {
  if {[dict get $final pins $name] ne $boxes && $name ni $moved_pins} {
    puts "eco_revb: pin $name moved"
    incr errors
  }
}
if {$errors} {
  error "eco_revb: $errors frozen items changed"
}

# Count the changes
set final_cells [dict get $final cells]
set added 0
set moved 0
set resized 0
dict for {name place} $final_cells {
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] location master
  if {[lindex $place 0] ne $location} {
    incr moved
  }
  if {[lindex $place 1] ne $master} {
    incr resized
  }
}
set removed [llength [lmap name [dict keys $start_cells] {
  if {[dict exists $final_cells $name]} continue
  set name}]]
puts "eco_revb: cells [dict size $start_cells] at the start, added $added, removed $removed,\
  moved $moved, resized $resized"

# Write the database before extraction
# Extraction drops the router's min-area patches from the wires.
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_revb.spef
read_corner_spef $::env(RESULTS_DIR)/5_4_eco_revb.spef
port_report "revision B layout"
puts "eco_revb: done"
