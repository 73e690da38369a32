# Metal-only ECO scratch routing session

# This session reads the patched design from DEF, since the same edits on a
# session read from the .odb crashed the router. Every net that keeps its
# wires becomes special, with its wires as special wires, so that the router
# treats them as fixed shapes. A net that gains a branch routes only the
# branch, from its new pins to a temporary port on its existing Metal2 or
# Metal3 wiring, which a special net holds meanwhile.

source [file join [file dirname [info script]] eco_metal_wires.tcl]
set scratch_dir $::env(ECO_METAL_SCRATCH)
set start [clock seconds]

# Read the design
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $scratch_dir/patched.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
source $scratch_dir/nets.tcl

# Turn wires into special wires
# The router reads a special wire's box as a path between the box's ends and
# extends it by half its width at each end. A held segment is therefore
# entered shortened by that much, or the router sees every neighbour 0.1 um
# nearer than it stands, as at the wrong-way Metal2 stubs beside flip-flop
# D pins.
proc add_special_piece {swire piece} {
  set tech [[ord::get_db] getTech]
  lassign $piece kind layer type x y
  if {$kind eq "via"} {
    odb::dbSBox_create $swire [$tech findVia [lindex $piece 5]] $x $y NONE
  } elseif {$kind eq "blockvia"} {
    odb::dbSBox_create $swire [[ord::get_db_block] findVia [lindex $piece 5]] $x $y NONE
  } elseif {$kind eq "seg"} {
    lassign [lindex [eco_metal::boxes $piece] 0] box_layer x0 y0 x1 y1
    set half [eco_metal::half_width $box_layer]
    if {[lindex $piece 4] == [lindex $piece 7] && $x1 - $x0 > 2 * $half} {
      set x0 [expr {$x0 + $half}]
      set x1 [expr {$x1 - $half}]
    } elseif {[lindex $piece 4] != [lindex $piece 7] && $y1 - $y0 > 2 * $half} {
      set y0 [expr {$y0 + $half}]
      set y1 [expr {$y1 - $half}]
    }
    odb::dbSBox_create $swire [$tech findLayer $box_layer] $x0 $y0 $x1 $y1 NONE
  } else {
    foreach box [eco_metal::boxes $piece] {
      lassign $box box_layer x0 y0 x1 y1
      odb::dbSBox_create $swire [$tech findLayer $box_layer] $x0 $y0 $x1 $y1 NONE
    }
  }
}

proc make_special_wires {net} {
  set pieces [eco_metal::pieces $net]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {![llength $pieces]} {
    return 0
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach piece $pieces {
    add_special_piece $swire $piece
  }
  return [llength $pieces]
}

proc overlaps_window {box} {
  lassign $box x0 y0 x1 y1
  foreach window $::windows {
    lassign $window wx0 wy0 wx1 wy1
    if {$x0 <= $wx1 && $wx0 <= $x1 && $y0 <= $wy1 && $wy0 <= $y1} {
      return 1
    }
  }
  return 0
}

# Set up the nets to route
# The global router skips a net that has special wires, so a routed net's
# own wiring becomes special only after global routing.
set routed [dict create]
set own_wiring [dict create]
set anchor_pieces [dict create]
set anchor_count 0
foreach spec $route_nets {
  lassign $spec name keep anchors
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_metal scratch: no net $name in the DEF"
  }
  dict set routed $name 1
  if {[$net getWire] ne "NULL"} {
    dict set own_wiring $name [eco_metal::pieces $net]
    odb::dbWire_destroy [$net getWire]
  }
  foreach term [$net getITerms] {
    if {[eco_metal::term_name $term] ni $keep} {
      $term disconnect
    }
  }
  foreach term [$net getBTerms] {
    if {[$term getName] ni $keep} {
      error "eco_metal scratch: port [$term getName] of $name would be left unrouted"
    }
  }
  # Widen each port to the whole shape that holds it
  set pieces [expr {[dict exists $own_wiring $name] ? [dict get $own_wiring $name] : {}}]
  foreach anchor $anchors {
    set spec_anchor $anchor
    lassign $anchor anchor_layer ax0 ay0 ax1 ay1
    set index 0
    foreach piece $pieces {
      set found ""
      foreach box [eco_metal::boxes $piece] {
        lassign $box layer x0 y0 x1 y1
        if {$layer eq $anchor_layer && $x0 <= $ax0 && $ax1 <= $x1 && $y0 <= $ay0 && $ay1 <= $y1} {
          set found $box
        }
      }
      if {$found ne ""} {
        set anchor $found
        dict lappend anchor_pieces $name $index
        break
      }
      incr index
    }
    # Keep the widened port inside the window around the anchor, since the
    # wires outside the windows are dropped and the router put a patch
    # beside a port's far end on another net's dropped wire (run closing-6)
    set cx [expr {([lindex $spec_anchor 1] + [lindex $spec_anchor 3]) / 2}]
    set cy [expr {([lindex $spec_anchor 2] + [lindex $spec_anchor 4]) / 2}]
    lassign $anchor layer x0 y0 x1 y1
    foreach window $::windows {
      lassign $window wx0 wy0 wx1 wy1
      if {$cx >= $wx0 && $cx <= $wx1 && $cy >= $wy0 && $cy <= $wy1} {
        set grid [$tech getManufacturingGrid]
        set x0 [expr {max($x0, $grid * int(ceil(double($wx0) / $grid)))}]
        set y0 [expr {max($y0, $grid * int(ceil(double($wy0) / $grid)))}]
        set x1 [expr {min($x1, $grid * int(floor(double($wx1) / $grid)))}]
        set y1 [expr {min($y1, $grid * int(floor(double($wy1) / $grid)))}]
        break
      }
    }
    # Stop the widened port short of the obstructions on its layer
    # The keep obstructions over spare pins are blockages here, and a tie's
    # base wire may run through one; the router joined such a port inside
    # the blockage and shorted there (stand-in copy of closing-7's A).
    set tech_layer [$tech findLayer $layer]
    set gap [expr {[$tech_layer getSpacing] + [$tech_layer getWidth]}]
    set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] ne $tech_layer || [$box xMin] >= $x1 + $gap || [$box xMax] <= $x0 - $gap
          || [$box yMin] >= $y1 + $gap || [$box yMax] <= $y0 - $gap} {
        continue
      }
      if {$horizontal} {
        if {[$box xMax] <= $cx} {
          set x0 [expr {max($x0, [$box xMax] + $gap)}]
        } else {
          set x1 [expr {min($x1, [$box xMin] - $gap)}]
        }
      } elseif {[$box yMax] <= $cy} {
        set y0 [expr {max($y0, [$box yMax] + $gap)}]
      } else {
        set y1 [expr {min($y1, [$box yMin] - $gap)}]
      }
    }
    lassign $spec_anchor spec_layer sx0 sy0 sx1 sy1
    if {$x0 > $sx0 || $x1 < $sx1 || $y0 > $sy0 || $y1 < $sy1} {
      lassign [list $sx0 $sy0 $sx1 $sy1] x0 y0 x1 y1
    }
    set port [odb::dbBTerm_create $net eco_anchor_[incr anchor_count]]
    $port setIoType INOUT
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin [$tech findLayer $layer] $x0 $y0 $x1 $y1
    $pin setPlacementStatus FIRM
  }
  puts "eco_metal scratch: $name routes\
    [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}] terminals"
}

# Hold every other net
# Every wire is held, since a branch that the global router led outside the
# windows crossed dropped wires there (three nets on closing-6's A). The
# cells more than 50 um outside the windows are dropped, which saves most of
# the router's pin access, and the rule check after splicing covers any
# branch over a dropped cell's pins.
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    make_special_wires $net
    incr held
  }
  $net setSpecial
}
set removed 0
set cell_margin 50000
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![overlaps_window [list [expr {[$box xMin] - $cell_margin}] [expr {[$box yMin] - $cell_margin}] \
                           [expr {[$box xMax] + $cell_margin}] [expr {[$box yMax] + $cell_margin}]]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "eco_metal scratch: $held nets held as special wires, $removed far cells dropped"

# Ring the gate pins of a second round with Metal2 blockages
# A branch whose gate broke an antenna ratio on Metal2 is routed again with
# Metal2 barred from a ring around each such pin, so that the route climbs
# to Metal3 at the pin and its Metal2 further on joins the gate only once
# Metal3 is made.
if {![info exists blockages]} {
  set blockages {}
}
foreach box $blockages {
  lassign $box layer x0 y0 x1 y1
  odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
}
if {[llength $blockages]} {
  puts "eco_metal scratch: [llength $blockages] blockages around antenna pins"
}

# Route the changed nets on Metal2 and Metal3
# Metal1 is left to pin access: a branch's Metal1 over a dropped cell
# shorted its pins once spliced (net26179 on closing-6's A).
set_routing_layers -signal Metal2-Metal3 -clock Metal2-Metal3
global_route -allow_congestion -verbose

# Add layer jumpers on the new routes where a gate would collect too much
# Metal2 before its driver joins it. The antenna check after splicing stays
# the stop, so a failed repair only leaves the misses to that check.
if {[catch {repair_antennas -jumper_only -allow_congestion} message]} {
  puts "eco_metal scratch: antenna jumpers not added: $message"
}

# Hold the branched nets' own wiring on nets of their own
# The router ignores special wires on a net that it routes, so each such
# net's wiring goes to a special net of its own, all but the shape that
# carries the temporary port. The port's shape stays a fixed shape of the net
# itself, which other nets keep clear of.
dict for {name pieces} $own_wiring {
  set holder [odb::dbNet_create $block ${name}__held]
  $holder setSpecial
  set swire [odb::dbSWire_create $holder ROUTED]
  set index 0
  foreach piece $pieces {
    if {![dict exists $anchor_pieces $name] || $index ni [dict get $anchor_pieces $name]} {
      add_special_piece $swire $piece
    }
    incr index
  }
}
puts "eco_metal scratch: global route done at [expr {[clock seconds] - $start}] s"

# End the detailed route after its 16th iteration
# The markers against the held wiring never clear, so the router runs to
# its last iteration. On closing-14's A iterations 6 to 16 left only those
# markers, and the 17th, which rips up whole regions again, drew eco_n17_rep
# across the Metal2 of a base net, a short that the last three kept.
detailed_route -output_drc $scratch_dir/drc.rpt -droute_end_iter 16 -verbose 1
puts "eco_metal scratch: detailed route done at [expr {[clock seconds] - $start}] s"

# Write the new wiring
set file [open $scratch_dir/routed.tcl w]
foreach spec $route_nets {
  set name [lindex $spec 0]
  puts $file [list dict set routed_pieces $name [eco_metal::pieces [$block findNet $name]]]
}
dict for {name pieces} $own_wiring {
  set boxes {}
  set index 0
  foreach piece $pieces {
    if {![dict exists $anchor_pieces $name] || $index ni [dict get $anchor_pieces $name]} {
      lappend boxes {*}[eco_metal::boxes $piece]
    }
    incr index
  }
  puts $file [list dict set held_boxes ${name}__held $boxes]
}
close $file
puts "eco_metal scratch: done"
