# Floorplan and scan check

set failures 0
proc verdict {ok text} {
  if {$ok} {
    puts "check_floorplan: pass  $text"
  } else {
    puts "check_floorplan: FAIL  $text"
    incr ::failures
  }
}

# Read the placed design and the flow settings
foreach name {CHECK_ODB CORE_UTILIZATION MACRO_HALO MIN_ROUTING_LAYER MAX_ROUTING_LAYER FLOW_PIN_ORDER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "check_floorplan: $name is not set"
  }
}
if {![file readable $::env(CHECK_ODB)]} {
  error "check_floorplan: cannot read $::env(CHECK_ODB)"
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "check_floorplan: $::env(CHECK_ODB) holds no design"
}
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
puts "check_floorplan: reading $::env(CHECK_ODB)"

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {double([$core dx]) / [$core dy]}]
verdict [expr {abs($ratio - 1.5) < 0.015}] \
  [format "core %.1f x %.1f um is 3:2 with the long side horizontal (%.3f)" \
    [um [$core dx]] [um [$core dy]] $ratio]

# Starting utilization
# Placement adds port and repair buffers, so the figure may sit a little above
# the floorplan's.
set cell_area 0.0
set macros {}
set flops {}
set plain_flops {}
set fill 0
set trunk 0
set spare_cells {}
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  # Fill cells are not logic and stay out of the utilization
  if {[$master getType] eq "CORE_SPACER"} {
    incr fill
    continue
  }
  if {[string match clktrunk_* [$inst getName]]} {
    incr trunk
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  # Spares are counted apart, since the outline was sized without them
  if {[string match spare_* [$inst getName]]} {
    lappend spare_cells $inst
    set spare_area [expr {$spare_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[string match sg13g2_sdf* [$master getName]]} {
    lappend flops $inst
  } elseif {[string match sg13g2_df* [$master getName]]} {
    lappend plain_flops $inst
  }
}
set utilization [expr {100.0 * $cell_area / ([um [$core dx]] * [um [$core dy]])}]
if {$fill == 0 && $trunk == 0} {
  verdict [expr {$utilization >= $::env(CORE_UTILIZATION) - 1.0 && $utilization <= $::env(CORE_UTILIZATION) + 4.0}] \
    [format "utilization %.1f%% against a start of %s%%, spares aside" $utilization $::env(CORE_UTILIZATION)]
} else {
  # A database after the tree step is past its start: the tree, repair and
  # hold buffers have grown it, so only the lower bound is judged and the
  # growth is shown
  verdict [expr {$utilization >= $::env(CORE_UTILIZATION) - 1.0}] \
    [format "utilization %.1f%% after the tree step (%d fill cells and the spares left out), from a start of %s%%" \
       $utilization $fill $::env(CORE_UTILIZATION)]
}

# Macros and their keep-outs
verdict [expr {[llength $macros] == 16}] "[llength $macros] macros placed"
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $halo}]
  set y1 [expr {[$box yMin] - $halo}]
  set x2 [expr {[$box xMax] + $halo}]
  set y2 [expr {[$box yMax] + $halo}]
  set placed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  set rows_clear 1
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x2 && [$row_box xMax] > $x1 && [$row_box yMin] < $y2 && [$row_box yMax] > $y1} {
      set rows_clear 0
      break
    }
  }
  verdict [expr {$placed && $rows_clear}] \
    [format "%s is fixed and no row lies within its %.0f um keep-out" [$inst getName] $::env(MACRO_HALO)]
}

# Macro pins face streets
# The signal pins sit on one long edge. The strip in front of that edge must be
# inside the core and clear of other macros for at least the narrowest street.
set street [expr {round(150.0 * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set pins_x1 {}
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    foreach geometry [$pin getGeometries] {
      set rect [lindex $geometry 1]
      lappend pins_x1 [$rect xMin]
      lappend pins_x2 [$rect xMax]
      lappend pins_y1 [$rect yMin]
      lappend pins_y2 [$rect yMax]
    }
  }
  set edge unknown
  if {[tcl::mathfunc::min {*}$pins_y1] == [$box yMin] && [tcl::mathfunc::max {*}$pins_y2] < [$box yMin] + $dbu} {
    set edge south
    set front [list [$box xMin] [expr {[$box yMin] - $street}] [$box xMax] [$box yMin]]
  } elseif {[tcl::mathfunc::max {*}$pins_y2] == [$box yMax] && [tcl::mathfunc::min {*}$pins_y1] > [$box yMax] - $dbu} {
    set edge north
    set front [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $street}]]
  } elseif {[tcl::mathfunc::min {*}$pins_x1] == [$box xMin] && [tcl::mathfunc::max {*}$pins_x2] < [$box xMin] + $dbu} {
    set edge west
    set front [list [expr {[$box xMin] - $street}] [$box yMin] [$box xMin] [$box yMax]]
  } elseif {[tcl::mathfunc::max {*}$pins_x2] == [$box xMax] && [tcl::mathfunc::min {*}$pins_x1] > [$box xMax] - $dbu} {
    set edge east
    set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + $street}] [$box yMax]]
  }
  unset pins_x1 pins_x2 pins_y1 pins_y2
  set open [expr {$edge ne "unknown"}]
  if {$open} {
    lassign $front fx1 fy1 fx2 fy2
    if {$fx1 < [$core xMin] || $fy1 < [$core yMin] || $fx2 > [$core xMax] || $fy2 > [$core yMax]} {
      set open 0
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$other_box xMin] < $fx2 && [$other_box xMax] > $fx1
          && [$other_box yMin] < $fy2 && [$other_box yMax] > $fy1} {
        set open 0
      }
    }
  }
  verdict $open [format "%s (%s) has its pins on the %s edge facing a street" \
    [$inst getName] [$inst getOrient] $edge]
}

# Pin sides per interface
# Revision B moves the track-record pins to the north edge. Its make calls
# pass FTRK_REVISION=B with B's pin order, and the order file must agree.
set revision [expr {[info exists ::env(FTRK_REVISION)] ? $::env(FTRK_REVISION) : "A"}]
set record_sides {A east B north}
if {![dict exists $record_sides $revision]} {
  error "check_floorplan: unknown revision $revision"
}
set record_side [dict get $record_sides $revision]
set ::spares_procs_only 1
source [file join [file dirname [file normalize [info script]]] .. flow spares.tcl]
set order_sides {}
foreach group [north_pins::read_order $::env(FLOW_PIN_ORDER)] {
  lassign $group edge where names
  foreach name $names {
    if {[string match trk_* $name]} {
      lappend order_sides $edge
    }
  }
}
verdict [expr {[lsort -unique $order_sides] eq $record_side}] \
  "revision $revision, whose order file [file tail $::env(FLOW_PIN_ORDER)] puts [llength $order_sides] track-record pins on the [join [lsort -unique $order_sides] {, }] edge"
set sides [list \
  {pix_*} west \
  {cfg_*} east \
  {trk_*} $record_side \
  {clk_core rst_core_n} south \
  {clk_fabric rst_fabric_n} east \
  {scan_* test_mode} south]

proc pin_side {term} {
  set die [[ord::get_db_block] getDieArea]
  set found {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box xMin] == [$die xMin]} {
        lappend found west
      } elseif {[$box xMax] == [$die xMax]} {
        lappend found east
      } elseif {[$box yMin] == [$die yMin]} {
        lappend found south
      } elseif {[$box yMax] == [$die yMax]} {
        lappend found north
      } else {
        lappend found inside
      }
    }
  }
  return [lsort -unique $found]
}
set terms {}
foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] ni {POWER GROUND}} {
    dict set terms [$term getName] $term
  }
}
set matched {}
foreach {patterns side} $sides {
  set count 0
  set wrong {}
  dict for {name term} $terms {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        incr count
        dict set matched $name 1
        if {[pin_side $term] ne $side} {
          lappend wrong "$name ([pin_side $term])"
        }
      }
    }
  }
  verdict [expr {$count > 0 && ![llength $wrong]}] \
    "$count pins of $patterns on the $side edge [join [lrange $wrong 0 4] {, }]"
}
verdict [expr {[dict size $matched] == [dict size $terms]}] \
  "[dict size $matched] of [dict size $terms] signal pins belong to an interface"

# Track port above the configuration port
proc pin_y {term} {
  set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}
set lowest_track [tcl::mathfunc::min {*}[lmap name [dict keys $terms {trk_*}] {pin_y [dict get $terms $name]}]]
set highest_config [tcl::mathfunc::max {*}[lmap name [dict keys $terms {cfg_*}] {pin_y [dict get $terms $name]}]]
verdict [expr {$lowest_track > $highest_config}] \
  "the track port sits above the configuration port"

# Supply pins
foreach net {VDD VSS} {
  set layers {}
  foreach term [[$block findNet $net] getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  verdict [expr {[lsort -unique $layers] eq "TopMetal1"}] \
    "$net pins are TopMetal1 straps ([llength $layers] shapes)"
}

# Routing layers
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
verdict [expr {$::env(MIN_ROUTING_LAYER) in $signal_layers && $::env(MAX_ROUTING_LAYER) eq "Metal5"}] \
  "the flow routes signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
set max_layer [$block getMaxRoutingLayer]
if {$max_layer > 0} {
  verdict [expr {[[$tech findRoutingLayer $max_layer] getName] eq "Metal5"}] \
    "the database's top routing layer is [[$tech findRoutingLayer $max_layer] getName]"
}

# Nothing on TopMetal2
set top2 0
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set layer [[$via getTopLayer] getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      if {$layer eq "TopMetal2"} {
        incr top2
      }
    }
  }
}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        incr top2
      }
    }
  }
}
foreach blockage [$block getObstructions] {
  if {[[[$blockage getBBox] getTechLayer] getName] eq "TopMetal2"} {
    incr top2
  }
}
verdict [expr {$top2 == 0}] "$top2 shapes on TopMetal2"

# Scan flip-flops
verdict [expr {[llength $flops] > 0 && [llength $plain_flops] == 0}] \
  "[llength $flops] scan flip-flops, [llength $plain_flops] without scan"

# Scan chains
proc passes_through {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc sinks {net} {
  set found {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[passes_through $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend found {*}[sinks [$output getNet]]
        }
      }
    } else {
      lappend found [list pin $term]
    }
  }
  foreach term [$net getBTerms] {
    lappend found [list port $term]
  }
  return $found
}

proc clock_source {pin} {
  set net [$pin getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set input NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
          set input [$driver findITerm A]
        }
      }
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set on_chain {}
for {set chain 0} {$chain < 8} {incr chain} {
  set clock [expr {$chain < 7 ? "clk_core" : "clk_fabric"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  set problem ""
  while {$problem eq ""} {
    set next {}
    set ends 0
    foreach sink [sinks $net] {
      lassign $sink kind term
      if {$kind eq "port"} {
        if {[$term getName] eq "scan_out\[$chain\]"} {
          set ends 1
        }
      } elseif {[[$term getMTerm] getName] eq "SCD"} {
        lappend next [$term getInst]
      }
    }
    if {$ends && ![llength $next]} {
      break
    }
    if {[llength $next] != 1} {
      set problem "[llength $next] scan inputs after [llength $members] flip-flops"
      break
    }
    set inst [lindex $next 0]
    if {[dict exists $on_chain [$inst getName]]} {
      set problem "[$inst getName] is met twice"
      break
    }
    if {[clock_source [$inst findITerm CLK]] ne $clock} {
      set problem "[$inst getName] is not on $clock"
      break
    }
    dict set on_chain [$inst getName] $chain
    lappend members $inst
    set net [[$inst findITerm Q] getNet]
  }
  if {$problem eq "" && [llength $members] && [string match *stage1* [[lindex $members end] getName]]} {
    set problem "it ends on the synchronizer stage [[lindex $members end] getName]"
  }
  verdict [expr {$problem eq "" && [llength $members] > 0}] \
    "chain $chain on $clock runs from scan_in\[$chain\] through [llength $members] flip-flops to scan_out\[$chain\] $problem"
}
verdict [expr {[dict size $on_chain] == [llength $flops]}] \
  "[dict size $on_chain] of [llength $flops] scan flip-flops are on a chain"

# Scan enable
set enabled 0
set gates 0
foreach sink [sinks [[$block findBTerm scan_en] getNet]] {
  lassign $sink kind term
  if {$kind eq "pin" && [[$term getMTerm] getName] eq "SCE"} {
    incr enabled
  }
}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCE] ne "NULL"} {
    incr gates
  }
}
verdict [expr {$enabled == $gates}] "scan_en reaches $enabled of $gates test enables"

# Spare islands
# The expected islands come from the insertion's own plan, which depends only
# on the outline and the macros.
set plan [spares::plan]
set reach $spares::reach
set expected {}
foreach island [dict get $plan islands] {
  lassign $island column row
  lappend expected ${column}_$row
}
set islands [dict create]
set clock_gate_cells {}
foreach inst $spare_cells {
  if {[string match spare_clkgate_* [$inst getName]]} {
    lappend clock_gate_cells $inst
    continue
  }
  if {![regexp {^spare_(\d+_\d+)_(\w+)$} [$inst getName] -> island kind]} {
    verdict 0 "[$inst getName] is named like no spare"
    continue
  }
  dict set islands $island $kind $inst
}
set missing [lmap island $expected {expr {[dict exists $islands $island] ? [continue] : "spare_$island"}}]
set extra [lmap island [dict keys $islands] {expr {$island in $expected ? [continue] : "spare_$island"}}]
verdict [expr {[dict size $islands] == [llength $expected] && ![llength $missing] && ![llength $extra]}] \
  [format "%d spare islands against %d planned (lattice %d x %d at %.1f x %.1f um) %s %s" \
     [dict size $islands] [llength $expected] [dict get $plan columns] [dict get $plan rows] \
     [dict get $plan pitch_x] [dict get $plan pitch_y] \
     [expr {[llength $missing] ? "missing [join $missing {, }]" : ""}] \
     [expr {[llength $extra] ? "not planned [join $extra {, }]" : ""}]]

# Island mix
set gate_kinds [dict create]
foreach {kind cell value} $spares::gates {
  dict set gate_kinds $kind [list $cell $value]
}
set flop_kinds {core {flop_core_0 flop_core_1} fabric {flop_fabric_0 flop_fabric_1}}
set wrong {}
set four 0
dict for {island kinds} $islands {
  set want [concat [dict keys $gate_kinds] [lmap tie $spares::ties {string cat tie $tie}]]
  set clocks {}
  dict for {clock names} $flop_kinds {
    if {[dict exists $kinds [lindex $names 0]] || [dict exists $kinds [lindex $names 1]]} {
      lappend want {*}$names
      lappend clocks $clock
    }
  }
  if {[llength $clocks] == 2} {
    incr four
  }
  set problems {}
  if {![llength $clocks]} {
    lappend problems "no flip-flops"
  }
  foreach kind $want {
    if {![dict exists $kinds $kind]} {
      lappend problems "no $kind"
      continue
    }
    set cell [[[dict get $kinds $kind] getMaster] getName]
    if {[dict exists $gate_kinds $kind]} {
      set expected_cell [lindex [dict get $gate_kinds $kind] 0]
    } elseif {[string match flop_* $kind]} {
      set expected_cell $spares::flop_cell
    } else {
      set expected_cell sg13g2_[string range $kind 0 4]
    }
    if {$cell ne $expected_cell} {
      lappend problems "$kind is $cell"
    }
  }
  foreach kind [dict keys $kinds] {
    if {$kind ni $want} {
      lappend problems "extra $kind"
    }
  }
  if {[llength $problems]} {
    lappend wrong "spare_$island ([join $problems {, }])"
  }
}
verdict [expr {![llength $wrong]}] \
  "[expr {[dict size $islands] - [llength $wrong]}] of [dict size $islands] islands hold the full mix of their cells, $four with flip-flops of both clocks [join [lrange $wrong 0 4] {; }]"

# Islands near the configuration and record units
# Cells move in legalization and repair after the insertion decided, so an
# island within 20 um of the reach either way may hold either count. The
# unit points are the insertion's own: the units' cells and fabric cells of
# this database, and the places of revision B's record port buffers. On
# revision B, whose ECO moved A's record port buffers away, their places in
# revision A's database (CHECK_A_ODB) are added, so that both revisions are
# judged against the same union.
set logic_cells [spares::logic_cells]
set unit_points [spares::unit_points $logic_cells]
if {$revision eq "B"} {
  if {![info exists ::env(CHECK_A_ODB)] || ![file readable $::env(CHECK_A_ODB)]} {
    error "check_floorplan: revision B needs CHECK_A_ODB, a readable database of revision A"
  }
  set a_db [odb::dbDatabase_create]
  odb::read_db $a_db $::env(CHECK_A_ODB)
  set a_buffers 0
  foreach inst [[[$a_db getChip] getBlock] getInsts] {
    if {[regexp {^port_(in|out)_trk_} [$inst getName]]} {
      lappend unit_points {*}[spares::centre $inst]
      incr a_buffers
    }
  }
  odb::dbDatabase_destroy $a_db
  if {!$a_buffers} {
    error "check_floorplan: no record port buffer in $::env(CHECK_A_ODB)"
  }
  puts "check_floorplan: $a_buffers record port buffers of revision A added to the unit points"
}
set wrong {}
dict for {island kinds} $islands {
  set xs {}
  set ys {}
  dict for {kind inst} $kinds {
    lassign [spares::centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set distance [spares::near_units $x $y $unit_points]
  set both [expr {[dict exists $kinds flop_core_0] && [dict exists $kinds flop_fabric_0]}]
  if {$distance < $reach - 20.0 && !$both} {
    lappend wrong [format "spare_%s lies %.0f um from a unit cell with one clock" $island $distance]
  } elseif {$distance > $reach + 20.0 && $both} {
    lappend wrong [format "spare_%s lies %.0f um from any unit cell with both clocks" $island $distance]
  }
}
verdict [expr {![llength $wrong]}] \
  "islands within $reach um of the configuration or record unit, or of revision B's record port buffers, hold both clocks and the rest one [join [lrange $wrong 0 4] {; }]"

# Spare flip-flop pins
# On a stepping (CHECK_STEPPING=1) a spare that the ECO used is listed, and
# its D or output may leave the ties. Clock, reset, scan enable and chain are
# held on every spare flip-flop all the same.
set stepping [expr {[info exists ::env(CHECK_STEPPING)] && $::env(CHECK_STEPPING) eq "1"}]
set used {}
set domains [spares::domains]
set wrong [dict create tie {} clock {} reset {} enable {} chain {}]
set gate_flops [dict create]
set flop_count 0
foreach inst $spare_cells {
  if {![regexp {^spare_(\d+_\d+)_flop_(core|fabric)_\d$} [$inst getName] -> island short]} {
    continue
  }
  incr flop_count
  set clock clk_$short
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  if {[spares::root $data] ne [$block findInst spare_${island}_tie$spares::flop_tie]} {
    if {$stepping} {
      lappend used $name
    } else {
      dict lappend wrong tie $name
    }
  }
  lassign [spares::clock_path [$inst findITerm CLK]] port gated
  set gate [spares::root [[$inst findITerm CLK] getNet]]
  if {$gate eq "" || [string match port:* $gate]} {
    set gate_name "'$gate'"
  } else {
    set gate_name [$gate getName]
  }
  if {$port ne $clock || ![regexp "^spare_clkgate_${short}_\\d+\$" $gate_name]} {
    dict lappend wrong clock "$name (behind $gate_name from '$port')"
  } else {
    dict lappend gate_flops $gate_name $name
  }
  if {[spares::root [[$inst findITerm RESET_B] getNet]] ne [dict get $domains $clock reset]} {
    dict lappend wrong reset $name
  }
  if {[spares::root [[$inst findITerm SCE] getNet]] ne "port:scan_en"} {
    dict lappend wrong enable $name
  }
  set chain [expr {[dict exists $on_chain $name] ? [dict get $on_chain $name] : -1}]
  if {$chain < 0 || ($short eq "core") != ($chain < 7)} {
    dict lappend wrong chain "$name (chain $chain)"
  }
}
verdict [expr {$flop_count > 0 && ![llength [dict get $wrong tie]]}] \
  "[expr {$flop_count - [llength [dict get $wrong tie]]}] of $flop_count spare flip-flops have D on their island's tie low [join [lrange [dict get $wrong tie] 0 4] {, }]"
verdict [expr {$flop_count > 0 && ![llength [dict get $wrong clock]]}] \
  "[expr {$flop_count - [llength [dict get $wrong clock]]}] of $flop_count spare flip-flops hang, through clock buffers only, on a spare clock gate of their own clock [join [lrange [dict get $wrong clock] 0 4] {, }]"
set reset_names [lmap clock $spares::clocks {[dict get $domains $clock reset] getName}]
verdict [expr {$flop_count > 0 && ![llength [dict get $wrong reset]]}] \
  "[expr {$flop_count - [llength [dict get $wrong reset]]}] of $flop_count spare flip-flops take their clock's synchronized reset ([join $reset_names {, }]) [join [lrange [dict get $wrong reset] 0 4] {, }]"
verdict [expr {$flop_count > 0 && ![llength [dict get $wrong enable]]}] \
  "[expr {$flop_count - [llength [dict get $wrong enable]]}] of $flop_count spare flip-flops take scan_en [join [lrange [dict get $wrong enable] 0 4] {, }]"
verdict [expr {$flop_count > 0 && ![llength [dict get $wrong chain]]}] \
  "[expr {$flop_count - [llength [dict get $wrong chain]]}] of $flop_count spare flip-flops are on a chain of their clock [join [lrange [dict get $wrong chain] 0 4] {, }]"

# Spare clock gates
# Each gate takes its clock ungated from the port, holds GATE on its own
# tie-low (on a stepping, an opened gate's GATE is on its tie-high and is
# listed), has the tie-high beside it, and takes scan_en on SCE.
set wrong {}
set opened {}
set gate_count 0
foreach inst $clock_gate_cells {
  if {![regexp {^spare_clkgate_(core|fabric)_\d+$} [$inst getName] -> short]} {
    continue
  }
  incr gate_count
  set name [$inst getName]
  set problems {}
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    lappend problems "is [[$inst getMaster] getName]"
  }
  lassign [spares::clock_path [$inst findITerm CLK]] port gated
  if {$port ne "clk_$short" || $gated} {
    lappend problems "clock [expr {$gated ? "gated " : ""}]from '$port'"
  }
  if {![dict exists $gate_flops $name]} {
    lappend problems "clocks no spare flip-flop"
  }
  if {[spares::root [[$inst findITerm SCE] getNet]] ne "port:scan_en"} {
    lappend problems "SCE not on scan_en"
  }
  lassign [spares::centre $inst] gx gy
  foreach {suffix cell} {lo sg13g2_tielo hi sg13g2_tiehi} {
    set tie [$block findInst ${name}_$suffix]
    if {$tie eq "NULL" || [[$tie getMaster] getName] ne $cell} {
      lappend problems "no $cell ${name}_$suffix"
      continue
    }
    if {![$tie isDoNotTouch]} {
      lappend problems "${name}_$suffix not dont_touch"
    }
    lassign [spares::centre $tie] tx ty
    if {abs($tx - $gx) + abs($ty - $gy) > 50.0} {
      lappend problems [format "${name}_$suffix %.0f um away" [expr {abs($tx - $gx) + abs($ty - $gy)}]]
    }
  }
  set enable [spares::root [[$inst findITerm GATE] getNet]]
  set enable_name [expr {$enable eq "" || [string match port:* $enable] ? "'$enable'" : [$enable getName]}]
  if {$stepping && $enable_name eq "${name}_hi"} {
    lappend opened $name
  } elseif {$enable_name ne "${name}_lo"} {
    lappend problems "GATE on $enable_name"
  }
  if {[llength $problems]} {
    lappend wrong "$name ([join $problems {, }])"
  }
}
verdict [expr {$gate_count > 0 && ![llength $wrong]}] \
  "$gate_count spare clock gates closed by their tie-low, tie-high beside, clocked from their port, SCE on scan_en [join [lrange $wrong 0 4] {; }]"
if {$stepping} {
  verdict [expr {[llength $opened] > 0}] "[llength $opened] spare clock gates opened by the stepping's ECO: [join [lsort $opened] {, }]"
}

# Spare gates, ties and holds
set wrong {}
set held 0
set island_others 0
foreach inst $spare_cells {
  if {![regexp {^spare_(\d+_\d+)_(\w+)$} [$inst getName] -> island kind]} {
    continue
  }
  if {[string match flop_* $kind]} {
    continue
  }
  incr island_others
  if {![$inst isDoNotTouch]} {
    lappend wrong "[$inst getName] not dont_touch"
  } else {
    incr held
  }
  if {![dict exists $gate_kinds $kind]} {
    continue
  }
  set tie [$block findInst spare_${island}_tie[lindex [dict get $gate_kinds $kind] 1]]
  set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? [$term getNet] : [continue]}}] 0]
  if {$stepping && $output ni {"" NULL}} {
    lappend used [$inst getName]
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {[$term isInputSignal] && ($net eq "NULL" || [spares::root $net] ne $tie || [$net getName] ne "spare_${island}_[lindex [dict get $gate_kinds $kind] 1]")} {
      lappend wrong "[$inst getName]/[[$term getMTerm] getName] off its tie"
    }
    if {[$term isOutputSignal] && $net ne "NULL"} {
      lappend wrong "[$inst getName]/[[$term getMTerm] getName] connected"
    }
  }
}
verdict [expr {![llength $wrong]}] \
  "$held of $island_others spare gates and ties are dont_touch, and every spare gate input sits on its island's tie net with the output open [join [lrange $wrong 0 4] {; }]"
if {$stepping} {
  verdict [expr {[llength $used] > 0}] "[llength $used] spares used by the stepping's ECO: [join [lsort $used] {, }]"
}

# Spare pin obstructions
# From the tree step to the final report, every kept pin of every spare has
# one obstruction on Metal2 and one on Metal3 at each keep box, and every
# obstruction lies on a kept pin's box. A placed database, which holds no
# clock trunk cell yet, has none, and neither has a final database
# (CHECK_FINAL=1), which goes without them. On a stepping the spares that
# its ECO used may have lost theirs.
set final [expr {[info exists ::env(CHECK_FINAL)] && $::env(CHECK_FINAL) eq "1"}]
set tree_built 0
foreach inst [$block getInsts] {
  if {[string match clktrunk_* [$inst getName]]} {
    set tree_built 1
    break
  }
}
set obstructions [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict incr obstructions [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set obstruction_count [llength [$block getObstructions]]
if {!$tree_built || $final} {
  set stage [expr {$final ? "in the final database" : "before the tree step"}]
  verdict [expr {$obstruction_count == 0}] "$obstruction_count obstructions $stage"
} else {
  set expected [dict create]
  set kinds [dict create]
  set missing {}
  set kept [spares::kept_pins]
  foreach term $kept {
    set name [spares::term_name $term]
    set cell [[[$term getInst] getMaster] getName]
    if {$cell eq $spares::flop_cell} {
      set kind "flip-flop D"
    } elseif {$cell eq "sg13g2_slgcp_1"} {
      set kind "clock gate GATE"
    } elseif {[string match sg13g2_tie* $cell]} {
      set kind "tie output"
    } else {
      set kind [expr {[$term isOutputSignal] ? "gate output" : "gate input"}]
    }
    dict incr kinds $kind
    foreach box [spares::keep_rects $term] {
      foreach layer $spares::keep_layers {
        dict lappend expected [list $layer {*}$box] $name
      }
    }
  }
  dict for {key names} $expected {
    set found [expr {[dict exists $obstructions $key] ? [dict get $obstructions $key] : 0}]
    if {$found != [llength $names]} {
      foreach name $names {
        if {$stepping && [lindex [split $name /] 0] in $used} {
          continue
        }
        lappend missing [format "%s on %s (%d at its keep box)" $name [lindex $key 0] $found]
      }
    }
  }
  set stray {}
  dict for {key count} $obstructions {
    if {![dict exists $expected $key]} {
      lassign $key layer x0 y0 x1 y1
      lappend stray [format "%s (%.3f %.3f %.3f %.3f)" $layer [um $x0] [um $y0] [um $x1] [um $y1]]
    }
  }
  verdict [expr {[llength $kept] > 0 && ![llength $missing]}] \
    "[llength $kept] kept spare pins ([join [lmap {kind count} $kinds {format "%d %s" $count $kind}] {, }]) each have one obstruction on [join $spares::keep_layers { and }] at their keep box [expr {[llength $missing] ? "[llength $missing] not: [join [lrange $missing 0 4] {; }]" : ""}]"
  verdict [expr {![llength $stray]}] \
    "$obstruction_count obstructions lie on a kept pin's keep box [expr {[llength $stray] ? "[llength $stray] on none: [join [lrange $stray 0 4] {; }]" : ""}]"
}

# Reach of the spares
# Distances run between cell centres, Manhattan.
set coverage [spares::coverage]
dict for {clock figures} $coverage {
  dict with figures {
    set names [lmap item [lrange [lsort -real -decreasing -index 3 $beyond] 0 4] {
      format "%s at (%.0f %.0f) %.0f um" {*}$item}]
    verdict [expr {$cells > 0 && ![llength $beyond]}] \
      [format "%d logic cells %s within %.0f um of a spare flip-flop of %s, the farthest %.0f um (%s) %s" \
         $cells [expr {$clock eq "any" ? "tied to no clock" : "of $clock"}] $reach \
         [expr {$clock eq "any" ? "either clock" : "that clock"}] $worst $worst_cell \
         [expr {[llength $beyond] ? "[llength $beyond] beyond: [join $names {, }]" : ""}]]
  }
}

# Spare cost
set logic_count 0
set logic_area 0.0
set registers [dict create clk_core 0 clk_fabric 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match spare_* [$inst getName]]} {
    continue
  }
  incr logic_count
  set logic_area [expr {$logic_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
foreach clock $spares::clocks {
  dict set registers $clock [llength [dict get $domains $clock registers]]
}
set sinks [dict create clk_core 0 clk_fabric 0]
foreach inst $spare_cells {
  if {[regexp {_flop_(core|fabric)_} [$inst getName] -> short]} {
    dict incr sinks clk_$short
  }
}
puts [format "check_floorplan: spares %d cells, %.0f um2, against %d cells and %.0f um2 of other standard cells (%.2f%% and %.2f%%)" \
        [llength $spare_cells] $spare_area $logic_count $logic_area \
        [expr {100.0 * [llength $spare_cells] / $logic_count}] [expr {100.0 * $spare_area / $logic_area}]]
foreach clock $spares::clocks {
  puts [format "check_floorplan: spares %d clock sinks on %s, beside %d scan registers" \
          [dict get $sinks $clock] $clock [dict get $registers $clock]]
}

# Verdict
if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
