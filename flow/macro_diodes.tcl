# Diodes at the SRAM edges

# OpenROAD's antenna check reads only the gate area of an SRAM pin, not the
# metal inside the SRAM, which the kit's rule counts too. A gate that an SRAM
# drives joins the SRAM's driver only through the SRAM's own wires. So every live SRAM input gets an sg13g2_antennanp
# beside it, and so does every cell input on a net that an SRAM drives. The
# diode joins the net through the short wire at the pin, before the long
# wires above it are laid. An input driven by a tie cell is left out, since
# the tie cell's drain stands beside the pin already (flow/sram_ties.tcl).
#
# The halo keeps every cell 10 um off an SRAM, and along the busiest edges
# the free sites nearest a pin lie up to 46.5 um from it (closing-14's global
# route, 2,240 diodes). In the ECO's first round a window register's input
# found none nearer than 32 um, and an SRAM input 49.8 um. A pin gets a
# diode of its own unless one lies within 50 um of an SRAM pin or 25 um of a
# cell input, and a diode that legalization leaves within 60 and 40 um
# stands.
namespace eval macro_diodes {
  variable master_name sg13g2_antennanp
  variable tie_masters {sg13g2_tiehi sg13g2_tielo}
  variable reach [dict create add [dict create sram 50.0 cell 25.0] \
                    accept [dict create sram 60.0 cell 40.0]]
  variable count 0
}

# Tell whether an instance is a diode
proc macro_diodes::is_diode {inst} {
  variable master_name
  return [expr {[[$inst getMaster] getName] eq $master_name}]
}

# Find the pins that need a diode beside them
# Returns a list of {term net x y side}, where side is the macro edge that a
# macro pin lies on, or "cell" for a cell input.
proc macro_diodes::targets {} {
  variable tie_masters
  set block [ord::get_db_block]
  set found {}
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set box [$macro getBBox]
    foreach term [$macro getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$term isInputSignal]} {
        set tied 0
        foreach other [$net getITerms] {
          if {[[[$other getInst] getMaster] getName] in $tie_masters} {
            set tied 1
          }
        }
        lassign [$term getAvgXY] located x y
        if {$tied || !$located} {
          continue
        }
        set distances [list [expr {$y - [$box yMin]}] bottom [expr {[$box yMax] - $y}] top \
                         [expr {$x - [$box xMin]}] left [expr {[$box xMax] - $x}] right]
        set side [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
        lappend found [list $term $net $x $y $side]
      } elseif {[$term isOutputSignal]} {
        foreach load [$net getITerms] {
          set inst [$load getInst]
          if {![$load isInputSignal] || [[$inst getMaster] isBlock] || [is_diode $inst]} {
            continue
          }
          lassign [$load getAvgXY] located x y
          if {!$located} {
            lassign [$inst getLocation] x y
          }
          lappend found [list $load $net $x $y cell]
        }
      }
    }
  }
  return $found
}

# Find the distance from a point to the nearest diode on a net
# Distances are Manhattan, to the diode's centre, in database units.
proc macro_diodes::nearest {net x y} {
  set best 1e18
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {![is_diode $inst]} {
      continue
    }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set best [expr {min($best, abs($cx - $x) + abs($cy - $y))}]
  }
  return $best
}

# Find a pin's reach in database units
# Mode is add or accept.
proc macro_diodes::reach_of {mode side} {
  variable reach
  set kind [expr {$side eq "cell" ? "cell" : "sram"}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {round([dict get $reach $mode $kind] * $dbu)}]
}

# Tell whether a net has a diode within reach of a pin
proc macro_diodes::covered {net x y side mode} {
  return [expr {[nearest $net $x $y] <= [reach_of $mode $side]}]
}

# Add the missing diodes
# A diode for a macro pin starts just outside the macro's edge and one for a
# cell input on the cell itself; the legalization that follows moves it to
# the nearest free site. Mode add gives a pin a diode unless one lies within
# the add reach. The ECOs use mode accept, so that a pin whose nearest free
# site lay beyond the add reach gets no further diode at every call (closing-14:
# four more at each ECO round for one register input). Returns the new
# instances.
proc macro_diodes::add {label {mode add}} {
  variable master_name
  variable count
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set width [$master getWidth]
  set height [$master getHeight]
  set gap [expr {$dbu / 2}]
  set added {}
  set macro_pins 0
  set cell_pins 0
  foreach target [targets] {
    lassign $target term net x y side
    if {[covered $net $x $y $side $mode]} {
      continue
    }
    while {[$block findInst [set name macro_diode_[incr count]]] ne "NULL"} {}
    set diode [odb::dbInst_create $block $master $name]
    set held [$net isDoNotTouch]
    if {$held} {
      $net setDoNotTouch 0
    }
    [$diode findITerm A] connect $net
    if {$held} {
      $net setDoNotTouch 1
    }
    set cx [expr {$x - $width / 2}]
    set cy [expr {$y - $height / 2}]
    if {$side ne "cell"} {
      set box [[$term getInst] getBBox]
      switch $side {
        bottom {set cy [expr {[$box yMin] - $gap - $height}]}
        top {set cy [expr {[$box yMax] + $gap}]}
        left {set cx [expr {[$box xMin] - $gap - $width}]}
        right {set cx [expr {[$box xMax] + $gap}]}
      }
      incr macro_pins
    } else {
      incr cell_pins
    }
    $diode setLocation $cx $cy
    $diode setPlacementStatus PLACED
    lappend added $diode
  }
  puts "macro_diodes: $label, [llength $added] diodes added, $macro_pins at SRAM inputs and $cell_pins at inputs that SRAMs drive"
  return $added
}

# Add the missing diodes and legalize them alone
# Every other placed cell is locked around the legalization. A diode that
# serves several cell inputs can land out of reach of some, so those get one
# of their own in a further pass.
proc macro_diodes::place {label {mode add}} {
  set block [ord::get_db_block]
  set total 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    set added [add "$label, pass $pass" $mode]
    if {![llength $added]} {
      break
    }
    incr total [llength $added]
    set new [dict create]
    foreach inst $added {
      dict set new [$inst getName] 1
    }
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement
  global_connect
  report_missing $label
  return $total
}

# Count the pins still without a diode in reach
# A diode that legalization moved out of reach counts as missing, and a
# missing diode stops the stage.
proc macro_diodes::report_missing {label} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set missing {}
  set worst [dict create sram 0 cell 0]
  foreach target [targets] {
    lassign $target term net x y side
    set distance [nearest $net $x $y]
    if {$distance > [reach_of accept $side]} {
      lappend missing "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }
    set kind [expr {$side eq "cell" ? "cell" : "sram"}]
    if {$distance < 1e15 && $distance > [dict get $worst $kind]} {
      dict set worst $kind $distance
    }
  }
  puts [format "macro_diodes: %s, farthest diode %.1f um from an SRAM input, %.1f um from a cell input" \
          $label [expr {[dict get $worst sram] / double($dbu)}] [expr {[dict get $worst cell] / double($dbu)}]]
  if {[llength $missing]} {
    error "macro_diodes: $label, [llength $missing] pins without a diode in reach: [join [lrange $missing 0 19] {, }]"
  }
  puts "macro_diodes: $label, every SRAM input and every input that an SRAM drives has a diode in reach"
}
