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
foreach name {CHECK_ODB CORE_UTILIZATION MACRO_HALO MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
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
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  # Fill cells are not logic and stay out of the utilization
  if {[$master getType] eq "CORE_SPACER"} {
    incr fill
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[string match sg13g2_sdf* [$master getName]]} {
    lappend flops $inst
  } elseif {[string match sg13g2_df* [$master getName]]} {
    lappend plain_flops $inst
  }
}
set utilization [expr {100.0 * $cell_area / ([um [$core dx]] * [um [$core dy]])}]
if {$fill == 0} {
  verdict [expr {$utilization >= $::env(CORE_UTILIZATION) - 1.0 && $utilization <= $::env(CORE_UTILIZATION) + 4.0}] \
    [format "utilization %.1f%% against a start of %s%%" $utilization $::env(CORE_UTILIZATION)]
} else {
  # A filled database is past its start: the tree, repair and hold buffers
  # have grown it, so only the lower bound is judged and the growth is shown
  verdict [expr {$utilization >= $::env(CORE_UTILIZATION) - 1.0}] \
    [format "utilization %.1f%% on the filled database (%d fill cells left out), from a start of %s%%" \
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
set sides {
  {pix_*} west
  {cfg_*} east
  {trk_*} east
  {clk_core rst_core_n} south
  {clk_fabric rst_fabric_n} east
  {scan_* test_mode} south
}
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

# Verdict
if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
