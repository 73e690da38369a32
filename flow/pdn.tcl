# Feature tracker power grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# The TopMetal1 straps are the block's supply pins. Each net repeats every
# 50.4 um, so both nets cross even the narrow turned queue macro.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -pitch 50.4 -offset 12.6 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Collect each macro's supply pin shapes relative to its lower-left corner
proc supply_shapes {inst} {
  set box [$inst getBBox]
  set shapes {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach geometry [$pin getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] ne "Metal4"} {
        continue
      }
      lappend shapes [list [$net getName] \
        [expr {[$rect xMin] - [$box xMin]}] [expr {[$rect yMin] - [$box yMin]}] \
        [expr {[$rect xMax] - [$box xMin]}] [expr {[$rect yMax] - [$box yMin]}]]
    }
  }
  return $shapes
}

# Add one Metal5 strap to a macro grid
proc add_strap {grid net low high} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  add_pdn_stripe -grid $grid -layer Metal5 -nets $net -number_of_straps 1 -pitch 1000 \
    -width [expr {double($high - $low) / $dbu}] -offset [expr {double($low + $high) / 2 / $dbu}]
}

# Build one grid for each macro and orientation
set kinds {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend kinds "[[$inst getMaster] getName] [$inst getOrient]" $inst
  }
}
set strap_width [expr {round(4.0 * $dbu)}]
dict for {kind insts} $kinds {
  lassign $kind master orientation
  set grid "${master}_${orientation}"
  define_pdn_grid -macro -name $grid -cells $master -orient $orientation -grid_over_boundary
  set shapes [supply_shapes [lindex $insts 0]]
  set upright [expr {[lindex $shapes 0 4] - [lindex $shapes 0 2] > [lindex $shapes 0 3] - [lindex $shapes 0 1]}]

  if {$upright} {
    # Cross upright pins with one strap through the middle of each span
    # VDD! and VDDARRAY! share columns but split them in height, so VDD needs
    # a strap in each part. Strap centres sit on a 10 nm grid.
    set spans {}
    foreach shape $shapes {
      lassign $shape net x1 y1 x2 y2
      dict set spans "$net $y1 $y2" 1
    }
    set straps {}
    foreach span [lsort -integer -index 2 [dict keys $spans]] {
      lassign $span net y1 y2
      set crossed 0
      foreach strap $straps {
        lassign $strap strap_net low high
        if {$strap_net eq $net && $low >= $y1 && $high <= $y2} {
          set crossed 1
        }
      }
      if {!$crossed} {
        set middle [expr {($y1 + $y2) / 2 / 10 * 10}]
        lappend straps [list $net [expr {$middle - $strap_width / 2}] [expr {$middle + $strap_width / 2}]]
      }
    }
    foreach strap $straps {
      add_strap $grid {*}$strap
    }
    add_pdn_connect -grid $grid -layers {Metal4 Metal5}
    add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
  } else {
    # Join each flat pin of a turned macro straight to the TopMetal1 straps
    # The flat pins stand 3.75 um apart, so a Metal5 strap on each of them
    # (route-1) left no Metal5 track across the track state macro, and the
    # nets of the south quarter streets overflowed round it at global route.
    # A via stack where each TopMetal1 strap crosses a pin of its own net
    # leaves Metal5 free but for the landing pads, and every pin is crossed
    # at least once, since each net repeats every 50.4 um.
    set straps {}
    add_pdn_connect -grid $grid -layers {Metal4 TopMetal1}
  }
  puts "pdn: grid $grid, [llength $insts] macros, [llength $straps] Metal5 straps"
}
