# Macro supply check

set block [ord::get_db_block]

# Sort one net's grid shapes
# Vias from Metal4 join macro pins to the Metal5 straps, or to a via stack
# (turned macros), and vias from Metal5 join them to TopMetal1. Via stacks from the rails also leave short
# Metal5 pieces, which are not straps.
proc grid_shapes {net} {
  set shapes [dict create pin_vias {} top_vias {} straps {}]
  foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$wire getWires] {
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        switch [[$via getBottomLayer] getName] {
          Metal4 {dict lappend shapes pin_vias $rect}
          Metal5 {dict lappend shapes top_vias $rect}
        }
      } elseif {[[$box getTechLayer] getName] eq "Metal5" && [$box getDX] > [$box getDY]
                && [$box getDX] > 20 * [[ord::get_db_block] getDbUnitsPerMicron]} {
        dict lappend shapes straps $rect
      }
    }
  }
  return $shapes
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $ax2 > $bx1 && $ay1 < $by2 && $ay2 > $by1}]
}

# Find the straps that reach TopMetal1
foreach net {VDD VSS} {
  set net_shapes($net) [grid_shapes $net]
  set joined_straps($net) {}
  foreach strap [dict get $net_shapes($net) straps] {
    foreach via [dict get $net_shapes($net) top_vias] {
      if {[overlaps $strap $via]} {
        lappend joined_straps($net) $strap
        break
      }
    }
  }
  puts [format "pdn: %s has %d of %d Metal5 straps on TopMetal1" $net \
    [llength $joined_straps($net)] [llength [dict get $net_shapes($net) straps]]]
}

# Count the joined supply pin shapes of every macro
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set open 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  set box [$inst getBBox]
  set on_strap 0
  set on_top 0
  set shapes [supply_shapes $inst]
  foreach shape $shapes {
    lassign $shape net x1 y1 x2 y2
    set pin [list [expr {$x1 + [$box xMin]}] [expr {$y1 + [$box yMin]}] \
                  [expr {$x2 + [$box xMin]}] [expr {$y2 + [$box yMin]}]]
    set vias {}
    foreach via [dict get $net_shapes($net) pin_vias] {
      if {[overlaps $pin $via]} {
        lappend vias $via
      }
    }
    if {![llength $vias]} {
      continue
    }
    incr on_strap
    # A pin reaches TopMetal1 through a joined strap, or straight through a
    # via stack (the turned macros)
    set reached 0
    foreach via $vias {
      foreach top [dict get $net_shapes($net) top_vias] {
        if {[overlaps $top $via]} {
          set reached 1
          break
        }
      }
      if {$reached} {
        break
      }
    }
    foreach strap $joined_straps($net) {
      foreach via $vias {
        if {[overlaps $strap $via]} {
          set reached 1
          break
        }
      }
      if {$reached} {
        break
      }
    }
    incr on_top $reached
  }
  puts [format "pdn: %-26s %-4s %3d supply pin shapes, %3d with vias, %3d reach TopMetal1" \
    [$inst getName] [$inst getOrient] [llength $shapes] $on_strap $on_top]
  if {$on_top < [llength $shapes]} {
    incr open
  }
}
if {$open} {
  error "pdn: $open macros have supply pin shapes that do not reach TopMetal1"
}
