# Tie cells beside the SRAM pins

# Share a tie cell among a few neighbouring pins
# The floorplan gives each tied pin a tie cell of its own, and global
# placement then left some of them 470 um from their pin (QC's A_BIST_ADDR[1]
# in run closing-3), on Metal2 wires long enough to break the antenna rule
# at A_BIST_DIN[46]. Each group of up to four pins of one value, in order
# along the macro's edge and within 20 um, gets a new tie cell just outside
# the edge, and the old tie cells go. Each pin keeps the value that the
# netlist gave it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pins_per_tie 4
set span [expr {20 * $dbu}]
set gap [expr {$dbu / 2}]
set tie_masters {sg13g2_tiehi sg13g2_tielo}
set ties_created 0
set ties_removed 0
set pins_tied 0

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]

  # Collect the tied pins by value and edge
  set groups [dict create]
  foreach term [$macro getITerms] {
    if {![$term isInputSignal] || [set net [$term getNet]] eq "NULL"} {
      continue
    }
    set tie ""
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] getName] in $tie_masters} {
        set tie [$other getInst]
      }
    }
    lassign [$term getAvgXY] found x y
    if {$tie eq "" || !$found} {
      continue
    }
    set distances [list [expr {$y - [$box yMin]}] bottom [expr {[$box yMax] - $y}] top \
                     [expr {$x - [$box xMin]}] left [expr {[$box xMax] - $x}] right]
    set edge [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
    set along [expr {$edge in {bottom top} ? $x : $y}]
    dict lappend groups [list [[$tie getMaster] getName] $edge] [list $along $x $y $term]
  }

  # Give each run of neighbouring pins its own tie cell
  dict for {key pins} $groups {
    lassign $key master_name edge
    set master [[ord::get_db] findMaster $master_name]
    set width [$master getWidth]
    set height [$master getHeight]
    set runs {}
    set run {}
    foreach pin [lsort -integer -index 0 $pins] {
      if {[llength $run] == $pins_per_tie
          || ([llength $run] && [lindex $pin 0] - [lindex $run 0 0] > $span)} {
        lappend runs $run
        set run {}
      }
      lappend run $pin
    }
    lappend runs $run

    foreach run $runs {
      set name sram_tie_[incr ties_created]
      set tie [odb::dbInst_create $block $master $name]
      set tie_net [odb::dbNet_create $block ${name}_net]
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $tie_net
        }
      }

      set sx 0
      set sy 0
      foreach pin $run {
        lassign $pin along x y term
        incr sx $x
        incr sy $y
        set old_net [$term getNet]
        $term disconnect
        $term connect $tie_net
        incr pins_tied

        # Remove the old tie cell once it drives nothing
        set left [$old_net getITerms]
        if {[llength $left] == 1
            && [[[[lindex $left 0] getInst] getMaster] getName] in $tie_masters} {
          odb::dbInst_destroy [[lindex $left 0] getInst]
          odb::dbNet_destroy $old_net
          incr ties_removed
        }
      }
      set cx [expr {$sx / [llength $run] - $width / 2}]
      set cy [expr {$sy / [llength $run] - $height / 2}]
      switch $edge {
        bottom {set cy [expr {[$box yMin] - $gap - $height}]}
        top {set cy [expr {[$box yMax] + $gap}]}
        left {set cx [expr {[$box xMin] - $gap - $width}]}
        right {set cx [expr {[$box xMax] + $gap}]}
      }
      $tie setLocation $cx $cy
      $tie setPlacementStatus PLACED
    }
  }
}
global_connect
puts "sram_ties: $pins_tied SRAM pins on $ties_created tie cells, $ties_removed old tie cells removed"
