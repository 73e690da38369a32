# Core clock trunk

namespace eval clock_trunk {
  variable clock clk_core
  variable trunk_cell sg13g2_buf_16
  variable macro_cell sg13g2_buf_8
  # Longest trunk segment between two buffers (um), derived in the
  # specification's clock tree section from the Metal4 and Metal5 wire RC
  variable segment 800.0
  # Groups with fewer sinks join the nearest group of the same gate within
  # merge_reach (um) of their centre
  variable min_group 48
  variable merge_reach 300.0
  # Registers behind one tap, beyond which a group is cut into several taps
  variable tap_size 512
  variable max_fanout 8
  # Registers on one leaf net, so that the builder adds two levels below it
  variable leaf_size 64
  # Widest spread of the registers on one leaf net (um)
  variable leaf_span 300.0
  # The specification's lead of the SRAM clock pins over the registers' mean
  variable lead_low 0.20
  variable lead_high 0.25
  # Distance from its target within which a macro is left alone (ns)
  variable lead_tolerance 0.03
  # Extra lead of each SRAM at this step (ns)
  # The base ECO can only delay an SRAM, and the extraction read six SRAMs
  # later against the registers than this step's global route (run dev-14,
  # by up to 0.093 ns), so each SRAM is set early by its own lateness there
  # and 0.05 ns more, and the ECO pads it into the window on the extraction.
  variable lead_margins {
    u_back.u_table.u_td1.u_macro 0.057
    u_back.u_table.u_td2.u_macro 0.123
    u_back.u_table.u_td3.u_macro 0.073
    u_back.u_table.u_ts.u_macro 0.066
    u_front.u_queue.u_qc.u_macro 0.052
    u_front.u_queue.u_q2.u_macro 0.143
  }
  variable lead_margin_default 0.05
  variable lead_cell sg13g2_buf_2
  # Farthest tree net a macro buffer may move to (um)
  # A macro near the middle of a tap can have its nearest later net, the
  # tap's fan, about 430 um away.
  variable reach 450.0
  # Lateness of a fine gate's registers over the mean that moves the gate up
  variable gate_margin 0.10
  # Delay of one more buffer at a tap (ns)
  variable tap_step 0.10
  # Distance between the branches' vertical legs at the hub (um)
  variable stagger 10.0
  variable ndr clock_trunk_2w2s
  # Parasitics of the balance steps after the builder, placement or
  # global_route
  variable parasitics placement
  variable nets {}
  variable segment_nets {}
  variable leaf_nets {}
  variable coarse_nets {}
  variable count 0
}

# Time the tree again after a change
# On global-route parasitics, the changed nets are routed again first.
proc clock_trunk::refresh {} {
  variable parasitics
  if {$parasitics eq "global_route"} {
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    global_route -start_incremental
  } else {
    estimate_parasitics -placement
  }
}

proc clock_trunk::um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc clock_trunk::dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc clock_trunk::is_gate {inst} {
  return [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]
}

proc clock_trunk::pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [um $x] [um $y]]
}

proc clock_trunk::new_net {name} {
  variable nets
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  lappend nets $net
  return $net
}

# Place one buffer and wire its input and output
proc clock_trunk::new_buffer {name cell x y in_net out_net} {
  variable count
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  # Name the buffer apart from its output net, which the netlist needs
  set inst [odb::dbInst_create $block $master ${name}_buf]
  $inst setLocation [dbu [expr {$x - [um [$master getWidth]] / 2}]] [dbu [expr {$y - [um [$master getHeight]] / 2}]]
  $inst setPlacementStatus PLACED
  foreach mterm [$master getMTerms] {
    set iterm [$inst findITerm [$mterm getName]]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      $iterm connect $in_net
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      $iterm connect $out_net
    }
  }
  incr count
  return $inst
}

proc clock_trunk::move_load {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Keep a point off the macros
# A buffer dropped on a macro is pushed to the nearest row by legalization,
# which may be far from where its wire was planned, so the point moves out
# sideways first.
proc clock_trunk::clear_of_macros {x y} {
  set halo [expr {[info exists ::env(MACRO_HALO)] ? $::env(MACRO_HALO) : 10.0}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[um [$box xMin]] - $halo - 2.0}]
    set x1 [expr {[um [$box xMax]] + $halo + 2.0}]
    set y0 [expr {[um [$box yMin]] - $halo - 2.0}]
    set y1 [expr {[um [$box yMax]] + $halo + 2.0}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                   [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max($x, [um [$core xMin]] + 5.0), [um [$core xMax]] - 5.0)}]
  set y [expr {min(max($y, [um [$core yMin]] + 5.0), [um [$core yMax]] - 5.0)}]
  return [list $x $y]
}

# Macro outlines with their halo (um)
proc clock_trunk::macro_boxes {} {
  variable boxes
  if {[info exists boxes]} {
    return $boxes
  }
  set halo [expr {([info exists ::env(MACRO_HALO)] ? $::env(MACRO_HALO) : 10.0) + 2.0}]
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[um [$box xMin]] - $halo}] [expr {[um [$box yMin]] - $halo}] \
                       [expr {[um [$box xMax]] + $halo}] [expr {[um [$box yMax]] + $halo}]]
    }
  }
  return $boxes
}

proc clock_trunk::vertical_clear {x ya yb} {
  set low [expr {min($ya, $yb)}]
  set high [expr {max($ya, $yb)}]
  foreach box [macro_boxes] {
    lassign $box bx0 by0 bx1 by1
    if {$x > $bx0 && $x < $bx1 && $high > $by0 && $low < $by1} {
      return 0
    }
  }
  return 1
}

# Corners of a routable path between two points
# The macros block Metal1 to Metal4, so no vertical wire crosses them, and
# global routing took such legs round the macro column (run closing-3: a
# 380 um trunk segment was routed over 2.5 mm). The vertical leg runs at the
# start, moved by the offset, or failing that at the end or at the nearest
# macro edge, and the horizontal legs may cross macros on Metal5.
proc clock_trunk::route {x0 y0 x1 y1 {offset 0.0}} {
  set candidates [list [expr {$x0 + $offset}] $x1]
  set edges {}
  foreach box [macro_boxes] {
    lassign $box bx0 by0 bx1 by1
    foreach edge [list [expr {$bx0 - 1.0}] [expr {$bx1 + 1.0}]] {
      lappend edges [list [expr {abs($edge - $x0 - $offset) + abs($edge - $x1)}] $edge]
    }
  }
  foreach edge [lsort -real -index 0 $edges] {
    lappend candidates [lindex $edge 1]
  }
  foreach xv $candidates {
    if {[vertical_clear $xv $y0 $y1]} {
      break
    }
  }
  set points [list [list $x0 $y0]]
  foreach point [list [list $xv $y0] [list $xv $y1] [list $x1 $y1]] {
    if {[lindex $point 0] != [lindex $points end 0] || [lindex $point 1] != [lindex $points end 1]} {
      lappend points $point
    }
  }
  return $points
}

proc clock_trunk::path_length {points} {
  set length 0.0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  return $length
}

# Point at a distance along a path
proc clock_trunk::path_point {points distance} {
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    lassign $a ax ay
    lassign $b bx by
    set leg [expr {abs($bx - $ax) + abs($by - $ay)}]
    if {$distance <= $leg} {
      set fraction [expr {$leg > 0 ? $distance / $leg : 1.0}]
      return [list [expr {$ax + $fraction * ($bx - $ax)}] [expr {$ay + $fraction * ($by - $ay)}]]
    }
    set distance [expr {$distance - $leg}]
  }
  return [lindex $points end]
}

# Chain of trunk buffers from a point to a point
# The chain follows a routable path, vertical leg first, with the given number
# of equal segments. With first at 0, a buffer also stands at the start, so
# that the driver there sees one input and no wire. A chain shorter than the
# given length overshoots its tap by half the difference and turns back, with
# a buffer at the turn so that the routed wire keeps the length. Every branch
# then has the same wire and the same buffers, whatever the distance to its
# tap.
proc clock_trunk::chain {name in_net x0 y0 x1 y1 stages {first 1} {length 0.0} {offset 0.0}} {
  variable trunk_cell
  # Stand the first buffer at the foot of its own vertical leg, so that the
  # router cannot take the leg's first segment along the hub's row instead
  if {$first == 0} {
    set x0 [expr {$x0 + $offset}]
    set offset 0.0
  }
  set path [route $x0 $y0 $x1 $y1 $offset]
  set extra [expr {$length - [path_length $path]}]
  set turn {}
  if {$extra > 50.0 && $stages >= 2} {
    # Overshoot the tap's row, or failing that its column, where the core
    # has room and the wire back to the tap can be routed
    set core [[ord::get_db_block] getCoreArea]
    set half [expr {$extra / 2}]
    set sy [expr {$y1 >= $y0 ? 1 : -1}]
    set sx [expr {$x1 >= $x0 ? 1 : -1}]
    foreach try [list [list $x1 [expr {$y1 + $sy * $half}] y] [list $x1 [expr {$y1 - $sy * $half}] y] \
                   [list [expr {$x1 + $sx * $half}] $y1 x] [list [expr {$x1 - $sx * $half}] $y1 x]] {
      lassign $try tx ty axis
      if {$tx > [um [$core xMin]] + 5.0 && $tx < [um [$core xMax]] - 5.0
          && $ty > [um [$core yMin]] + 5.0 && $ty < [um [$core yMax]] - 5.0
          && ($axis eq "x" || [vertical_clear $tx $ty $y1])} {
        set turn $try
        break
      }
    }
  }
  set points {}
  if {[llength $turn]} {
    # Buffers at equal steps along the way to the turn, then the tap
    lassign $turn tx ty axis
    set path [route $x0 $y0 $tx $ty $offset]
    set total [path_length $path]
    for {set index 1} {$index < $stages} {incr index} {
      lappend points [path_point $path [expr {$total * $index / double($stages - 1)}]]
    }
  } else {
    set total [path_length $path]
    for {set index 1} {$index < $stages} {incr index} {
      lappend points [path_point $path [expr {$total * $index / double($stages)}]]
    }
  }
  lappend points [list $x1 $y1]
  if {$first == 0} {
    set points [concat [list [list $x0 $y0]] $points]
  }

  set net $in_net
  set previous $in_net
  set index $first
  foreach point $points {
    lassign $point x y
    if {$index < $stages} {
      lassign [clear_of_macros $x $y] x y
    }
    set out_net [new_net ${name}_$index]
    new_buffer ${name}_$index $trunk_cell $x $y $net $out_net
    if {$index < $stages} {
      lappend ::clock_trunk::segment_nets $out_net
    }
    set previous $net
    set net $out_net
    incr index
  }
  return [list $net $previous]
}

# Leaf sinks behind a net, through fine gates
# Returns register and macro clock pins, and the fine gates met on the way.
proc clock_trunk::cone {net} {
  set registers {}
  set macros {}
  set gates {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_gate $inst]} {
      lappend gates $iterm
    } elseif {[[$inst getMaster] isBlock]} {
      lappend macros $iterm
    } else {
      lappend registers $iterm
    }
  }
  return [list $registers $macros $gates]
}

# Region of a point
# Columns follow the macro columns and the logic columns between them, and
# each column is cut into bands: one for each face-to-face macro pair in a
# macro column, and as many as the widest macro column has in a logic
# column. A column narrower than a fifth of the widest macro column (the
# turned macros on the east edge) joins its western neighbour.
proc clock_trunk::plan_regions {} {
  variable columns
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set ranges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend ranges [list [um [$box xMin]] [um [$box xMax]]]
    }
  }
  set merged {}
  foreach range [lsort -real -index 0 $ranges] {
    lassign $range x0 x1
    if {[llength $merged] && $x0 <= [lindex $merged end 1] + 1.0} {
      set last [lindex $merged end]
      lset merged end [list [lindex $last 0] [expr {max([lindex $last 1], $x1)}] [expr {[lindex $last 2] + 1}]]
    } else {
      lappend merged [list $x0 $x1 1]
    }
  }
  set widest 0.0
  set most_bands 1
  foreach range $merged {
    set widest [expr {max($widest, [lindex $range 1] - [lindex $range 0])}]
    set most_bands [expr {max($most_bands, [lindex $range 2] / 2)}]
  }
  set columns {}
  set left [um [$core xMin]]
  foreach range $merged {
    lassign $range x0 x1 macros
    if {$x0 - $left > 1.0} {
      lappend columns [list $left $x0 $most_bands]
    }
    lappend columns [list $x0 $x1 [expr {max(1, $macros / 2)}]]
    set left $x1
  }
  if {[um [$core xMax]] - $left > 1.0} {
    lappend columns [list $left [um [$core xMax]] $most_bands]
  }
  set kept {}
  foreach column $columns {
    lassign $column x0 x1 bands
    if {[llength $kept] && $x1 - $x0 < 0.2 * $widest} {
      lset kept end 1 $x1
    } else {
      lappend kept $column
    }
  }
  set columns $kept
  foreach column $columns {
    puts [format "clock trunk: column %7.1f to %7.1f um, %d bands" {*}$column]
  }
}

proc clock_trunk::region {x y} {
  variable columns
  set core [[ord::get_db_block] getCoreArea]
  set bottom [um [$core yMin]]
  set height [expr {[um [$core yMax]] - $bottom}]
  set index 0
  foreach column $columns {
    lassign $column x0 x1 bands
    if {$x < $x1 || $index == [llength $columns] - 1} {
      set band [expr {min($bands - 1, max(0, int(($y - $bottom) / ($height / $bands))))}]
      return "$index.$band"
    }
    incr index
  }
}

proc clock_trunk::centre {iterms} {
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    lassign [pin_xy $iterm] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
}

# Registers behind one sink
# A fine gate counts with the registers it clocks.
proc clock_trunk::weight {iterm} {
  set inst [$iterm getInst]
  if {[is_gate $inst]} {
    return [llength [lindex [cone [[$inst findITerm GCLK] getNet]] 0]]
  }
  return 1
}

# Group the sinks of one gate by region
# Small groups join the group with the nearest centre, so that each tap has
# enough registers to be worth a branch. A small group with registers and no
# other group within reach keeps its own tap, because a leaf wire across a
# region comes out far later than the rest (the core reset synchronizer near
# the south edge, 1.5 mm from its gate's nearest tap) or slow (the pixel
# input registers at the west edge). Macros alone keep their own tap in the
# same way: a macro hung on a distant group's tap gets a long tap wire that
# makes it late, and no net of that tree lies within reach for the lead step
# to move it earlier. In run closing-12 the queue SRAMs u_q0 and u_q1 joined
# the queue gate's group 0.9 mm to the north and left the tree step late
# (lead 0.000 and 0.093 ns against 0.20 to 0.25), and re-routing that wire
# after the ECO's pads kept them late on the final database.
proc clock_trunk::group_sinks {iterms} {
  variable min_group
  variable merge_reach
  set groups [dict create]
  set weights [dict create]
  foreach iterm $iterms {
    lassign [pin_xy $iterm] x y
    set key [region $x $y]
    dict lappend groups $key $iterm
    dict incr weights $key [weight $iterm]
  }
  set alone {}
  while {[dict size $groups] > 1} {
    set smallest ""
    dict for {key members} $groups {
      set weight [dict get $weights $key]
      if {$weight < $min_group && $key ni $alone
          && ($smallest eq "" || $weight < [dict get $weights $smallest])} {
        set smallest $key
      }
    }
    if {$smallest eq ""} {
      break
    }
    lassign [centre [dict get $groups $smallest]] sx sy
    set nearest ""
    set best $merge_reach
    dict for {key members} $groups {
      if {$key eq $smallest} {
        continue
      }
      lassign [centre $members] cx cy
      set distance [expr {abs($cx - $sx) + abs($cy - $sy)}]
      if {$distance < $best} {
        set best $distance
        set nearest $key
      }
    }
    if {$nearest eq ""} {
      lappend alone $smallest
      continue
    }
    dict set groups $nearest [concat [dict get $groups $nearest] [dict get $groups $smallest]]
    dict incr weights $nearest [dict get $weights $smallest]
    dict unset groups $smallest
    dict unset weights $smallest
  }
  return [dict values $groups]
}

# Spread loads over buffers at one point, at most the fanout limit each
proc clock_trunk::fan {name in_net x y loads} {
  variable trunk_cell
  variable max_fanout
  set count [expr {int(ceil([llength $loads] / double($max_fanout)))}]
  set size [expr {int(ceil([llength $loads] / double($count)))}]
  set nets {}
  for {set index 0} {$index < $count} {incr index} {
    set out_net [new_net ${name}_$index]
    new_buffer ${name}_$index $trunk_cell $x $y $in_net $out_net
    foreach load [lrange $loads [expr {$index * $size}] [expr {($index + 1) * $size - 1}]] {
      move_load $load $out_net
    }
    lappend nets $out_net
  }
  return $nets
}

# Split pins into clusters of at most a given size and spread
# A cluster over the size is halved across its longer side. A cluster wider
# than leaf_span is cut at the widest gap along that side instead, so that a
# few registers far from the others get a leaf buffer beside them rather than
# a long leaf wire.
proc clock_trunk::bisect {iterms size} {
  variable leaf_span
  if {[llength $iterms] < 2} {
    return [list $iterms]
  }
  set points {}
  set x0 1e12
  set x1 -1e12
  set y0 1e12
  set y1 -1e12
  foreach iterm $iterms {
    lassign [pin_xy $iterm] x y
    lappend points [list $x $y $iterm]
    set x0 [expr {min($x0, $x)}]
    set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]
    set y1 [expr {max($y1, $y)}]
  }
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
  set spread [expr {max($x1 - $x0, $y1 - $y0)}]
  if {[llength $iterms] <= $size && $spread <= $leaf_span} {
    return [list $iterms]
  }
  set points [lsort -real -index $axis $points]
  set sorted [lmap point $points {lindex $point 2}]
  set half [expr {[llength $sorted] / 2}]
  if {[llength $iterms] <= $size} {
    set widest -1.0
    for {set index 1} {$index < [llength $points]} {incr index} {
      set gap [expr {[lindex $points $index $axis] - [lindex $points $index-1 $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set half $index
      }
    }
  }
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size] [bisect [lrange $sorted $half end] $size]]
}

# Cut a large group into taps of at most tap_size registers
# The cuts run across the group's longer side and leave equal weights.
proc clock_trunk::slice {members} {
  variable tap_size
  set total 0
  set points {}
  set x0 1e12
  set x1 -1e12
  set y0 1e12
  set y1 -1e12
  foreach iterm $members {
    lassign [pin_xy $iterm] x y
    set weight [weight $iterm]
    incr total $weight
    lappend points [list $x $y $weight $iterm]
    set x0 [expr {min($x0, $x)}]
    set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]
    set y1 [expr {max($y1, $y)}]
  }
  set count [expr {int(ceil($total / double($tap_size)))}]
  if {$count <= 1} {
    return [list $members]
  }
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
  set slices {}
  set current {}
  set sum 0
  foreach point [lsort -real -index $axis $points] {
    lassign $point x y weight iterm
    if {[llength $current] && [llength $slices] < $count - 1
        && $sum >= $total * ([llength $slices] + 1) / double($count)} {
      lappend slices $current
      set current {}
    }
    lappend current $iterm
    incr sum $weight
  }
  lappend slices $current
  puts "clock trunk: a group of $total registers cut into $count taps"
  return $slices
}

# Group the sinks behind one source net
proc clock_trunk::plan_taps {source_net} {
  lassign [cone $source_net] registers macros gates
  set taps {}
  foreach group [group_sinks [concat $registers $macros $gates]] {
    foreach members [slice $group] {
      lassign [centre $members] x y
      lassign [clear_of_macros $x $y] x y
      lappend taps [list $x $y $members]
    }
  }
  return $taps
}

# Branches from the hub to the taps of one gate
# Each group of sinks gets a tap buffer at its centre, reached from the hub by
# a chain with the common stage count. Below the tap, registers hang on a leaf
# buffer whose net the tree builder completes. Fine gates and macros hang on
# the tap net itself, one level higher, because a fine gate and its own leaf
# buffer take about what the builder's levels take.
proc clock_trunk::branches {name source_net hub_x hub_y taps stages length} {
  variable trunk_cell
  variable macro_cell
  variable max_fanout
  variable leaf_nets
  variable leaf_size

  # Drive the chains from buffers at the hub, eight chains a buffer
  set count [expr {int(ceil([llength $taps] / double($max_fanout)))}]
  set drivers {}
  for {set driver 0} {$driver < $count} {incr driver} {
    set out_net [new_net ${name}_fan_$driver]
    new_buffer ${name}_fan_$driver $trunk_cell $hub_x $hub_y $source_net $out_net
    lappend drivers $out_net
  }

  set index 0
  foreach tap $taps {
    lassign $tap x y members offset
    set driver_net [lindex $drivers [expr {$index % $count}]]
    lassign [chain ${name}_b$index $driver_net $hub_x $hub_y $x $y $stages 0 $length $offset] tap_net feed_net

    # Split the tap's loads
    set tap_registers {}
    set tap_macros {}
    set tap_gates {}
    foreach iterm $members {
      set inst [$iterm getInst]
      if {[is_gate $inst]} {
        lappend tap_gates $iterm
      } elseif {[[$inst getMaster] isBlock]} {
        lappend tap_macros $iterm
      } else {
        lappend tap_registers $iterm
      }
    }
    set clusters {}
    if {[llength $tap_registers]} {
      set clusters [bisect $tap_registers $leaf_size]
    }
    set fan_count [expr {int(ceil([llength $clusters] / double($max_fanout)))}]

    # Hang registers on leaf buffers for the builder
    # Every tap has one level of fan buffers, and below it leaf nets of at
    # most leaf_size registers, so that the builder's trees below all taps
    # have about the same depth.
    if {[llength $tap_registers]} {
      set leaf_inputs {}
      set leaf_index 0
      foreach cluster $clusters {
        lassign [centre $cluster] rx ry
        lassign [clear_of_macros $rx $ry] rx ry
        set leaf_name ${name}_b${index}_leaf_$leaf_index
        set leaf_net [new_net $leaf_name]
        set leaf [new_buffer $leaf_name $trunk_cell $rx $ry $tap_net $leaf_net]
        if {[llength $cluster] < $max_fanout} {
          # The builder adds no level for a few registers, so two buffers
          # stand in for its two levels
          set pad_net $leaf_net
          foreach pad {0 1} {
            set pad_input $pad_net
            set pad_net [new_net ${leaf_name}_pad_$pad]
            new_buffer ${leaf_name}_pad_$pad $trunk_cell $rx $ry $pad_input $pad_net
          }
          foreach iterm $cluster {
            move_load $iterm $pad_net
          }
        } else {
          foreach iterm $cluster {
            move_load $iterm $leaf_net
          }
          lappend leaf_nets $leaf_name
        }
        lappend leaf_inputs [$leaf findITerm A]
        incr leaf_index
      }
      lassign [centre $tap_registers] rx ry
      lassign [clear_of_macros $rx $ry] rx ry
      fan ${name}_b${index}_fan $tap_net $rx $ry $leaf_inputs
    }

    # Hang fine gates on the tap
    # Gates beyond the tap's fanout go on further tap buffers beside it, fed
    # from the chain's last segment, so that every gate stays at tap level.
    set room [expr {$max_fanout - $fan_count - [llength $tap_macros]}]
    set extra_gates [lrange $tap_gates $room end]
    foreach iterm [lrange $tap_gates 0 [expr {$room - 1}]] {
      move_load $iterm $tap_net
    }
    set extra_index 0
    while {[llength $extra_gates]} {
      set extra_name ${name}_b${index}_gates_$extra_index
      set extra_net [new_net $extra_name]
      new_buffer $extra_name $trunk_cell $x $y $feed_net $extra_net
      foreach iterm [lrange $extra_gates 0 [expr {$max_fanout - 1}]] {
        move_load $iterm $extra_net
      }
      set extra_gates [lrange $extra_gates $max_fanout end]
      incr extra_index
    }

    # Give each macro its own buffer at its clock pin
    foreach iterm $tap_macros {
      lassign [pin_xy $iterm] mx my
      lassign [clear_of_macros $mx $my] mx my
      set macro_name ${name}_b${index}_macro_[[$iterm getInst] getId]
      set macro_net [new_net $macro_name]
      new_buffer $macro_name $macro_cell $mx $my $tap_net $macro_net
      move_load $iterm $macro_net
    }
    puts [format "clock trunk: %-32s tap %2d at (%5.0f %5.0f): %4d registers on %2d leaves, %2d gates, %d macros" \
            $name $index $x $y [llength $tap_registers] [llength $clusters] [llength $tap_gates] [llength $tap_macros]]
    incr index
  }
}

proc clock_trunk::build {} {
  variable clock
  variable trunk_cell
  variable segment
  variable nets
  variable leaf_nets
  variable coarse_nets
  variable segment_nets
  variable ndr
  set block [ord::get_db_block]

  # Find the port and what it drives
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL"} {
    error "clock trunk: no port $clock"
  }
  set port_net [$bterm getNet]
  set box [$bterm getBBox]
  lassign [clear_of_macros [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
             [um [expr {([$box yMin] + [$box yMax]) / 2}]]] pin_x pin_y

  # Split the port's loads into coarse gates and the rest
  # A coarse gate is a gate cell named in the RTL (u_*gate*.u_cell), where
  # synthesis numbers its own fine gates.
  set coarse {}
  set direct_loads {}
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_gate $inst] && ([string match *gate*.u_cell [$inst getName]] || [string match spare_clkgate_* [$inst getName]])} {
      lappend coarse $iterm
    } else {
      lappend direct_loads $iterm
    }
  }
  puts "clock trunk: $clock drives [llength $coarse] coarse gates and [llength $direct_loads] other loads"

  # Put the hub at the middle of the sinks
  set sources {}
  foreach iterm $coarse {
    set inst [$iterm getInst]
    regsub -all {[^A-Za-z0-9]+} [string map {.u_cell ""} [$inst getName]] _ short
    set gate_net [[$inst findITerm GCLK] getNet]
    lappend coarse_nets [$gate_net getName]
    lappend sources [list clktrunk_$short $gate_net]
  }
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  set all_sinks $direct_loads
  foreach source $sources {
    set all_sinks [concat $all_sinks {*}[cone [lindex $source 1]]]
  }
  foreach iterm $all_sinks {
    lassign [pin_xy $iterm] x y
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  lassign [clear_of_macros [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] hub_x hub_y
  puts [format "clock trunk: sinks span (%.0f %.0f) to (%.0f %.0f), hub at (%.0f %.0f)" \
          $x0 $y0 $x1 $y1 $hub_x $hub_y]

  # Take the port's loads off and put the ungated ones behind a stand-in
  # The stand-in is a gate cell like the coarse gates, with its enable tied
  # high and its test enable on scan_en as theirs, so that the ungated branch
  # has the same cell delay as the gated ones at every corner.
  foreach iterm [concat $coarse $direct_loads] {
    $iterm disconnect
  }
  set root_net [new_net clktrunk_root]
  new_buffer clktrunk_root $trunk_cell $pin_x $pin_y $port_net $root_net
  lappend segment_nets $root_net
  set stand_in_net [new_net clktrunk_ungated]
  set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
  set stand_in [odb::dbInst_create $block $gate_master clktrunk_ungated_gate]
  $stand_in setLocation [dbu [expr {$hub_x - [um [$gate_master getWidth]] / 2}]] [dbu [expr {$hub_y + 10.0}]]
  $stand_in setPlacementStatus PLACED
  [$stand_in findITerm CLK] connect $root_net
  [$stand_in findITerm GCLK] connect $stand_in_net
  set tie_x [expr {$hub_x + [um [$gate_master getWidth]]}]
  set tie_net [odb::dbNet_create $block clktrunk_ungated_high]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] clktrunk_ungated_high_tie]
  $tie setLocation [dbu $tie_x] [dbu [expr {$hub_y + 10.0}]]
  $tie setPlacementStatus PLACED
  [$tie findITerm L_HI] connect $tie_net
  [$stand_in findITerm GATE] connect $tie_net
  # Take the test enable from a gate that scan insertion joined, which lies
  # behind the scan_en port buffer
  set scan_enable NULL
  foreach inst [$block getInsts] {
    if {$inst ne $stand_in && [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      set scan_enable [[$inst findITerm SCE] getNet]
      break
    }
  }
  if {$scan_enable eq "NULL"} {
    error "clock trunk: no gate's test enable to join"
  }
  [$stand_in findITerm SCE] connect $scan_enable
  foreach iterm $direct_loads {
    $iterm connect $stand_in_net
  }
  lappend sources [list clktrunk_ungated $stand_in_net]
  lappend coarse_nets clktrunk_ungated

  # Move each fine gate to the middle of its registers
  # The placer leaves a gate near its enable logic, which can be far from the
  # registers it clocks, and the gate's own tree would then start there.
  set moved 0
  foreach source $sources {
    foreach gate [lindex [cone [lindex $source 1]] 2] {
      set inst [$gate getInst]
      set loads [lindex [cone [[$inst findITerm GCLK] getNet]] 0]
      if {![llength $loads]} {
        continue
      }
      lassign [centre $loads] gx gy
      lassign [pin_xy $gate] px py
      if {abs($gx - $px) + abs($gy - $py) > 100.0} {
        lassign [clear_of_macros $gx $gy] gx gy
        $inst setLocation [dbu $gx] [dbu $gy]
        incr moved
      }
    }
  }
  puts "clock trunk: $moved fine gates moved to their registers"

  # Plan the taps and the common stage count
  # The farthest tap sets the count, and every branch gets the same, so that
  # each sink passes the same number of trunk buffers. A detour needs two
  # segments at least.
  plan_regions
  set plans {}
  foreach source $sources {
    lassign $source name net
    lappend plans [list $name $net [plan_taps $net]]
  }

  # Spread the branches' vertical legs
  # Every branch leaves the hub, and with their vertical legs on one line
  # global routing overflowed there and sent the trunk round the macro column
  # (run closing-3). Each leg up or down takes its own track column, stepping
  # towards the farther core edge, the farthest taps on the other side
  # nearest.
  variable stagger
  set legs {}
  foreach plan $plans plan_index [lsearch -all $plans *] {
    foreach tap [lindex $plan 2] tap_index [lsearch -all [lindex $plan 2] *] {
      lassign $tap x y
      lappend legs [list $plan_index $tap_index $x [expr {$y >= $hub_y ? "up" : "down"}]]
    }
  }
  set steps [dict create up 0 down 0]
  set side [expr {$hub_x - [um [[$block getCoreArea] xMin]] > [um [[$block getCoreArea] xMax]] - $hub_x ? -1 : 1}]
  set order [expr {$side < 0 ? "-decreasing" : "-increasing"}]
  foreach leg [lsort -real $order -index 2 $legs] {
    lassign $leg plan_index tap_index x direction
    set offset [expr {$side * $stagger * [dict get $steps $direction]}]
    dict incr steps $direction
    set taps [lindex $plans $plan_index 2]
    lset taps $tap_index [concat [lrange [lindex $taps $tap_index] 0 2] $offset]
    lset plans $plan_index 2 $taps
  }
  set longest 0.0
  foreach plan $plans {
    foreach tap [lindex $plan 2] {
      lassign $tap x y members offset
      set longest [expr {max($longest, [path_length [route [expr {$hub_x + $offset}] $hub_y $x $y]])}]
    }
  }
  set branch_stages [expr {max(2, int(ceil($longest / $segment)))}]
  set ::clock_trunk::branch_stages $branch_stages
  set spine [expr {abs($hub_x - $pin_x) + abs($hub_y - $pin_y)}]
  set spine_stages [expr {max(1, int(ceil($spine / $segment)))}]
  puts [format "clock trunk: spine %.0f um in %d stages, taps up to %.0f um from the hub in %d stages" \
          $spine $spine_stages $longest $branch_stages]

  # Run the spine to the hub and stand the coarse gates there
  [$stand_in findITerm CLK] disconnect
  set hub_net [lindex [chain clktrunk_spine $root_net $pin_x $pin_y $hub_x $hub_y $spine_stages] 0]
  set hub_loads [list [$stand_in findITerm CLK]]
  foreach iterm $coarse {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    $inst setLocation [dbu [expr {$hub_x - [um [$master getWidth]] / 2}]] [dbu [expr {$hub_y - 10.0}]]
    $inst setPlacementStatus PLACED
    lappend hub_loads $iterm
    if {[string match spare_clkgate_* [$inst getName]]} {
      stand_spare $inst $hub_x [expr {$hub_y - 10.0}]
    }
  }
  fan clktrunk_hub $hub_net $hub_x $hub_y $hub_loads

  # Branch out from each gate and from the stand-in
  foreach plan $plans {
    lassign $plan name net taps
    branches $name $net $hub_x $hub_y $taps $branch_stages $longest
  }

  # Give the trunk wide, widely spaced wires
  # The rule goes on the segments of the spine and the branches, whose wires
  # run hundreds of microns. Local nets at the pin, the hub and the taps keep
  # the default rule. The global-route hook finds these nets again by their
  # clktrunk_ prefix and the rule.
  if {[$block findNonDefaultRule $ndr] eq "NULL"} {
    create_ndr -name $ndr -spacing {Metal4 0.42 Metal5 0.42} -width {Metal4 0.4 Metal5 0.4}
  }
  foreach net $segment_nets {
    assign_ndr -ndr $ndr -net [$net getName]
  }
  puts "clock trunk: $::clock_trunk::count buffers, [llength $segment_nets] nets on $ndr, [llength $leaf_nets] leaf nets for the builder"
}

# Nets the tree builder completes
# The builder builds a tree only on listed nets: the trunk's leaf nets, every
# gate's output, and the other clocks' roots, which it then builds in full.
proc clock_trunk::builder_nets {} {
  variable leaf_nets
  set names $leaf_nets
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[is_gate $inst] && ![string match spare_clkgate_* [$inst getName]]} {
      set net [[$inst findITerm GCLK] getNet]
      if {$net ne "NULL" && [lsearch -exact $::clock_trunk::coarse_nets [$net getName]] < 0} {
        lappend names [$net getName]
      }
    }
  }
  foreach clock [all_clocks] {
    if {[get_name $clock] eq $::clock_trunk::clock} {
      continue
    }
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL"} {
        lappend names [[$bterm getNet] getName]
      }
    }
  }
  return $names
}

# Buffer-only nets below one net, with their drivers
proc clock_trunk::buffer_cone {net} {
  set result {}
  set stack [list $net]
  while {[llength $stack]} {
    set current [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend result [list $current [$iterm getInst]]
        continue
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} {
          lappend stack $out
        }
      }
    }
  }
  return $result
}

# Arrival at an instance's output
proc clock_trunk::arrival {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set name [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        error "clock trunk: no timing pin $name"
      }
      return [get_property $pin arrival_max_rise]
    }
  }
  error "clock trunk: [$inst getName] has no output"
}

# Move late fine gates up one stage
# The builder gives a fine gate's net a level more than a leaf net once the
# gate clocks more than leaf_size registers, and a gate's slow output adds to
# that. A gate whose registers arrive later than the registers' mean by more
# than gate_margin moves from its tap net to the net that feeds the tap
# buffer, where there is room under the fanout limit, which takes one
# buffer stage off its registers.
proc clock_trunk::advance_gates {} {
  variable clock
  variable max_fanout
  variable gate_margin
  lassign [clock_balance::summary $clock "gates"] low high mean registers macros
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_gate $inst]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set tap_net [$clock_pin getNet]
    if {$tap_net eq "NULL" || ![string match clktrunk_* [$tap_net getName]]} {
      continue
    }
    set driver [lindex [lmap term [$tap_net getITerms] {
      expr {[$term isOutputSignal] ? [$term getInst] : [continue]}}] 0]
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      continue
    }
    set feed_net [[$driver findITerm A] getNet]
    if {![string match clktrunk_* [$feed_net getName]]
        || [llength [$feed_net getITerms]] > $max_fanout} {
      continue
    }
    set values [lmap pin [clock_balance::leaves $inst] {
      expr {[dict exists $registers $pin] ? [dict get $registers $pin] : [continue]}}]
    if {![llength $values]} {
      continue
    }
    set gate_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    if {$gate_mean - $mean > $gate_margin} {
      move_load $clock_pin $feed_net
      incr moved
    }
  }
  puts "clock trunk: $moved late fine gates moved up one stage"

  if {$moved} {
    refresh
    clock_balance::summary $clock "gates up"
  }
}

# Remove trunk buffers left with no load
# A tap that held only gates drives nothing once they have moved up. This
# runs outside incremental global routing, which stops on a removed cell
# (GRT-0703).
proc clock_trunk::remove_idle {} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match clktrunk_*_buf [$inst getName]]} {
        continue
      }
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL" && [llength [lmap term [$out getITerms] {
            expr {[$term isInputSignal] ? $term : [continue]}}]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
        incr removed
        set found 1
      }
    }
  }
  puts "clock trunk: $removed trunk buffers without a load removed"
}

# Delay early taps
# Branches of equal length still differ by a few tenths of a nanosecond once
# the builder has made the leaf trees, from the spread of the tap nets and
# the coarse gates' loads. The buffers that feed a tap's overflow of fine
# gates from the stage before it count as taps here, since their registers
# came 0.25 ns ahead of the mean in closing-5's second development run. A tap whose registers' latest arrival leaves room
# under the latest register by more than tap_step, and whose mean is ahead
# of the registers' mean, gets one more buffer after its tap buffer. Its
# macro buffers stay on the tap net, since the lead step sets each macro on
# its own and a tap that holds few registers would otherwise take its macros
# past the latest register. The arrivals are measured again after each
# round.
proc clock_trunk::delay_taps {} {
  variable clock
  variable trunk_cell
  variable tap_step
  variable branch_stages
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^clktrunk_.*_b\\d+_(${branch_stages}|gates_\\d+)_buf\$" [$inst getName]]} {
      lappend taps $inst
    }
  }
  set added 0
  for {set round 0} {$round < 6} {incr round} {
    lassign [clock_balance::summary $clock "taps $round"] low high mean registers macros
    set count 0
    foreach inst $taps {
      set values [lmap pin [clock_balance::leaves $inst] {
        expr {[dict exists $registers $pin] ? [dict get $registers $pin] : [continue]}}]
      if {![llength $values]} {
        continue
      }
      set tap_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      if {[tcl::mathfunc::max {*}$values] + $tap_step > $high || $tap_mean + $tap_step / 2 > $mean} {
        continue
      }
      set tap_net [[$inst findITerm X] getNet]
      set loads [lmap iterm [$tap_net getITerms] {
        expr {[$iterm isInputSignal] && ![string match *_macro_* [[$iterm getInst] getName]] ? $iterm : [continue]}}]
      set name [$tap_net getName]_delay_$round
      set net [new_net $name]
      lassign [$inst getLocation] x y
      set delay [new_buffer $name $trunk_cell [um $x] [um $y] $tap_net $net]
      $delay setLocation $x $y
      foreach iterm $loads {
        move_load $iterm $net
      }
      incr count
    }
    if {!$count} {
      break
    }
    incr added $count
    refresh
  }
  puts "clock trunk: $added buffers delay early taps"
  clock_balance::summary $clock "taps set"
}

# Split tree buffers over the fanout limit
# The builder's root buffer on a leaf net can drive 16 loads. A copy of the
# buffer at the same place, on the same input, takes half of them.
proc clock_trunk::split_fanout {} {
  variable max_fanout
  set split 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    set input [[$inst findITerm A] getNet]
    if {$output eq "NULL" || $input eq "NULL"} {
      continue
    }
    set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] <= $max_fanout
        || ![llength [get_property [get_pins [string map {\\ ""} [$inst getName]]/X] clocks]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set name [$inst getName]_split
    set net [new_net $name]
    set copy [new_buffer $name $master [um $x] [um $y] $input $net]
    $copy setLocation $x $y
    foreach iterm [lrange $loads [expr {[llength $loads] / 2}] end] {
      move_load $iterm $net
    }
    incr split
  }
  puts "clock trunk: $split buffers over a fanout of $max_fanout split"
  if {$split} {
    refresh
  }
}

# Target arrival of one macro pin, from the common target
proc clock_trunk::macro_target {target pin_name} {
  variable lead_margins
  variable lead_margin_default
  set inst [lindex [split $pin_name /] 0]
  set margin [expr {[dict exists $lead_margins $inst] ? [dict get $lead_margins $inst] : $lead_margin_default}]
  return [expr {$target - $margin}]
}

# Set the macros' lead after the builder
# Each macro has its own buffer at its clock pin, and each macro is set on
# its own towards the registers' mean less the middle of the window. The
# buffer first moves to the net of its gate's tree, within reach of the
# macro and with room under the fanout limit, whose arrival leaves the macro
# nearest its target without passing it. The trunk's long segments are no
# candidates, since a load there moves a whole branch. The predicted arrival
# is the net's arrival plus the buffer's present delay, and a move that left
# its macro further from the target is taken back. Pad buffers beside the
# macro buffer then close the rest, one a round, each taking back the last
# pad where the macro passed its target by more than half a pad.
proc clock_trunk::macro_lead {} {
  variable clock
  variable max_fanout
  variable reach
  variable lead_low
  variable lead_high
  variable lead_tolerance
  variable lead_cell
  variable segment_nets
  set block [ord::get_db_block]
  set middle [expr {($lead_low + $lead_high) / 2}]
  if {![dict size [lindex [clock_balance::sinks $clock] 1]]} {
    puts "clock trunk: $clock clocks no macro"
    return
  }

  # Collect each macro buffer with the nets of its gate's tree
  set buffers {}
  foreach source_name $::clock_trunk::coarse_nets {
    set source [$block findNet $source_name]
    if {$source eq "NULL"} {
      continue
    }
    set cone [buffer_cone $source]
    set nets {}
    foreach entry $cone {
      lassign $entry net driver
      # A macro buffer's own net is no candidate, since hanging one macro
      # buffer behind another could close a loop
      if {![string match *_macro_* [$driver getName]] && $net ni $segment_nets} {
        lappend nets $entry
      }
    }
    foreach entry $cone {
      lassign $entry net driver
      if {[string match *_macro_* [$driver getName]]} {
        set macro_pin [lindex [lmap load [[[$driver findITerm X] getNet] getITerms] {
          expr {[[[$load getInst] getMaster] isBlock] ? $load : [continue]}}] 0]
        set pin_name [string map {\\ ""} "[[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName]"]
        lappend buffers [list $driver $nets $pin_name [pin_xy $macro_pin]]
      }
    }
  }

  # Move each macro buffer to the latest net that leaves its macro early
  set tried [dict create]
  set moves {}
  for {set round 0} {$round < 5} {incr round} {
    lassign [clock_balance::summary $clock "lead $round"] low high mean registers macros
    set target [expr {$mean - $middle}]

    # Take back the last round's moves that did not help
    set undone 0
    foreach move $moves {
      lassign $move inst old_net pin_name before
      set own [macro_target $target $pin_name]
      if {abs([dict get $macros $pin_name] - $own) > abs($before - $own) + 0.002} {
        move_load [$inst findITerm A] $old_net
        incr undone
      }
    }
    if {$undone} {
      puts "clock trunk: $undone macro buffer moves taken back"
      refresh
      lassign [clock_balance::summary $clock "lead $round"] low high mean registers macros
      set target [expr {$mean - $middle}]
    }
    set moves {}
    if {$round == 4} {
      break
    }

    set added {}
    foreach entry $buffers {
      lassign $entry inst nets pin_name macro_xy
      set now [dict get $macros $pin_name]
      set input_net [[$inst findITerm A] getNet]
      set input_driver [lindex [lmap term [$input_net getITerms] {
        expr {[$term isOutputSignal] ? [$term getInst] : [continue]}}] 0]
      if {[catch {arrival $input_driver} input_arrival]} {
        continue
      }
      set delay [expr {$now - $input_arrival}]
      lassign $macro_xy mx my
      set own [macro_target $target $pin_name]
      # A macro that pads can bring to its target stays where it is
      if {$now <= $own + $lead_tolerance && $now > $own - 0.4} {
        continue
      }
      # A late macro takes the net that brings it earliest short of its
      # point, or else the one that brings it nearest, by 0.02 ns at least
      set best ""
      set best_error [expr {$now > $own + $lead_tolerance ? 1e3 + $now - $own - 0.02 : $own - $now - 0.02}]
      foreach candidate $nets {
        lassign $candidate net driver
        set taken [expr {[dict exists $added $net] ? [dict get $added $net] : 0}]
        if {$net eq $input_net || [llength [$net getITerms]] + $taken > $max_fanout
            || [dict exists $tried "$inst $net"]} {
          continue
        }
        set box [$driver getBBox]
        if {abs([um [$box xMin]] - $mx) + abs([um [$box yMin]] - $my) > $reach} {
          continue
        }
        # Drivers the timing graph does not know are passed over
        if {[catch {arrival $driver} candidate_arrival]} {
          continue
        }
        set predicted [expr {$candidate_arrival + $delay}]
        set error [expr {$predicted > $own + $lead_tolerance ? 1e3 + $predicted - $own : $own - $predicted}]
        if {$error < $best_error} {
          set best_error $error
          set best $net
        }
      }
      if {$best eq ""} {
        continue
      }
      lappend moves [list $inst $input_net $pin_name $now]
      dict set tried "$inst $best" 1
      dict incr added $best
      move_load [$inst findITerm A] $best
    }
    puts [format "clock trunk: target %.3f ns, %d macro buffers moved" $target [llength $moves]]
    if {![llength $moves]} {
      break
    }
    refresh
  }

  # Pad each early macro
  # A pad goes between the macro buffer and its net, at the buffer's place.
  # Pads cannot be removed while global routing is incremental, so a pad
  # that overshot is bypassed and removed with the idle trunk buffers.
  set pads [dict create]
  set settled [dict create]
  set pad_count 0
  set pad_delays {}
  set previous [dict create]
  for {set round 0} {$round < 8} {incr round} {
    lassign [clock_balance::summary $clock "pads $round"] low high mean registers macros
    set target [expr {$mean - $middle}]
    dict for {pin_name before} $previous {
      lappend pad_delays [expr {[dict get $macros $pin_name] - $before}]
    }
    set previous [dict create]
    set pad [expr {[llength $pad_delays] ? [tcl::mathop::+ {*}$pad_delays] / [llength $pad_delays] : 0.08}]
    set step [expr {max($lead_tolerance, $pad / 2)}]
    set changed 0
    foreach entry $buffers {
      lassign $entry inst nets pin_name
      set now [dict get $macros $pin_name]
      set chain [expr {[dict exists $pads $pin_name] ? [dict get $pads $pin_name] : {}}]
      if {[dict exists $settled $pin_name]} {
        continue
      }
      set own [macro_target $target $pin_name]
      if {$now < $own - $step} {
        set input_net [[$inst findITerm A] getNet]
        lassign [$inst getLocation] x y
        set name clktrunk_lead_[incr pad_count]
        set net [new_net $name]
        set buffer [new_buffer $name $lead_cell [um $x] [um $y] $input_net $net]
        $buffer setLocation $x $y
        move_load [$inst findITerm A] $net
        dict lappend pads $pin_name $buffer
        dict set previous $pin_name $now
        incr changed
      } elseif {$now > $own + $step && [llength $chain]} {
        move_load [$inst findITerm A] [[[lindex $chain end] findITerm A] getNet]
        dict set pads $pin_name [lrange $chain 0 end-1]
        dict set settled $pin_name 1
        incr changed
      }
    }
    puts [format "clock trunk: target %.3f ns, pad %.3f ns, %d macros padded or unpadded" $target $pad $changed]
    if {!$changed} {
      break
    }
    refresh
  }
  set count 0
  dict for {pin_name chain} $pads {
    incr count [llength $chain]
  }
  puts "clock trunk: $count pad buffers set the macros' lead"
  lassign [clock_balance::summary $clock "lead set"] low high mean registers macros
  set values [dict values $macros]
  puts [format "clock trunk: macros' spread %.3f ns" \
          [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}

# Stand a spare gate and its ties in a row of their own
# The hub and the fabric root are crowded, and legalization took the ties of
# stacked gates up to 107 um from their gate (run dev-s3). Each gate and its
# tie-low and tie-high therefore take a free stretch of one row near the
# point, on the site grid, placed FIRM so that legalization moves the cells
# around them instead. The search walks away from the point row by row.
proc clock_trunk::stand_spare {gate x y} {
  variable spare_boxes
  set block [ord::get_db_block]
  if {![info exists spare_boxes]} {
    set spare_boxes {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} || [[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend spare_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    foreach box [macro_boxes] {
      lappend spare_boxes [lmap value $box {dbu $value}]
    }
  }
  set cells [list $gate]
  foreach suffix {lo hi} {
    set tie [$block findInst [$gate getName]_$suffix]
    if {$tie ne "NULL"} {
      lappend cells $tie
    }
  }
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set rows [lsort -command {apply {{a b} {
    expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]]
  set target [dbu $y]
  set order [lsort -integer -index 0 [lmap row $rows {
    list [expr {abs([[$row getBBox] yMin] - $target)}] $row}]]
  foreach entry $order {
    set row [lindex $entry 1]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set left [expr {[$box xMin] + (([dbu $x] - $width / 2 - [$box xMin]) / $site) * $site}]
    foreach shift {0 -1 1 -2 2 -3 3} {
      set x0 [expr {$left + $shift * $width}]
      set x0 [expr {[$box xMin] + (($x0 - [$box xMin]) / $site) * $site}]
      set x1 [expr {$x0 + $width}]
      if {$x0 < [$box xMin] || $x1 > [$box xMax]} {
        continue
      }
      set free 1
      foreach other $spare_boxes {
        lassign $other ox0 oy0 ox1 oy1
        if {$x0 < $ox1 && $x1 > $ox0 && [$box yMin] < $oy1 && [$box yMax] > $oy0} {
          set free 0
          break
        }
      }
      if {!$free} {
        continue
      }
      set cx $x0
      foreach inst $cells {
        $inst setOrient [$row getOrient]
        $inst setLocation $cx [$box yMin]
        $inst setPlacementStatus FIRM
        incr cx [[$inst getMaster] getWidth]
      }
      lappend spare_boxes [list $x0 [$box yMin] $x1 [$box yMax]]
      return
    }
  }
  error "clock trunk: no free row stretch for [$gate getName] near ([format %.0f $x] [format %.0f $y])"
}

# Build the fabric clock's spare branches
# The builder hung the fabric spare flip-flops of three islands on one
# unbuffered leaf 1,976 um across (run dev-s2), so nothing below a fabric
# spare gate is left to it. Each gate stands near the clock port, where the
# builder's root lies, and drives a chain of segments of at most 800 um to
# the middle of its islands. From that tap each island gets a leaf buffer of
# its own. Closed gates hide these branches in functional mode, and the flow
# times them with scan_en free, as in scan shift.
proc clock_trunk::spare_branches {} {
  variable segment
  variable segment_nets
  variable max_fanout
  variable trunk_cell
  variable ndr
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[is_gate $inst] && [string match spare_clkgate_fabric_* [$inst getName]]} {
      lappend gates $inst
    }
  }
  if {![llength $gates]} {
    return
  }
  set bterm [$block findBTerm clk_fabric]
  set box [$bterm getBBox]
  lassign [clear_of_macros [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
             [um [expr {([$box yMin] + [$box yMax]) / 2}]]] root_x root_y
  set root_x [expr {$root_x - 20.0}]
  set first_segment [llength $segment_nets]

  # Stand the gates one above the other at the root
  # The builder dropped five of eight sinks that stood on one point (run
  # dev-s3), leaving their CLK pins unconnected.
  set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
  set index 0
  foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
    set name clkspare_[string range [$gate getName] 14 end]
    set master [$gate getMaster]
    set gate_y [expr {$root_y + 2 * $row_height * ($index - [llength $gates] / 2)}]
    stand_spare $gate $root_x $gate_y
    incr index

    # Group the flip-flops by island
    set gate_net [[$gate findITerm GCLK] getNet]
    set islands [dict create]
    set all {}
    foreach iterm [$gate_net getITerms] {
      if {[$iterm isInputSignal]} {
        regexp {^(spare_\d+_\d+)_} [[$iterm getInst] getName] -> island
        dict lappend islands $island $iterm
        lappend all $iterm
      }
    }
    if {![llength $all]} {
      error "clock trunk: [$gate getName] clocks no spare flip-flop"
    }

    # Run the chain to the tap
    lassign [clear_of_macros {*}[centre $all]] tap_x tap_y
    set length [path_length [route $root_x $root_y $tap_x $tap_y]]
    set stages [expr {max(1, int(ceil($length / $segment)))}]
    set tap_net [lindex [chain $name $gate_net $root_x $root_y $tap_x $tap_y $stages 0] 0]

    # Give each island a leaf buffer
    set leaf_inputs {}
    dict for {island iterms} $islands {
      lassign [clear_of_macros {*}[centre $iterms]] leaf_x leaf_y
      set leaf_net [new_net ${name}_leaf_[string range $island 6 end]]
      set leaf [new_buffer [$leaf_net getName] sg13g2_buf_4 $leaf_x $leaf_y $tap_net $leaf_net]
      foreach iterm $iterms {
        move_load $iterm $leaf_net
      }
      lappend leaf_inputs [$leaf findITerm A]
    }
    if {[llength $leaf_inputs] > $max_fanout} {
      fan ${name}_fan $tap_net $tap_x $tap_y $leaf_inputs
    }
    puts [format "clock trunk: %s from (%.0f %.0f) to its tap at (%.0f %.0f), %.0f um in %d segments, %d islands, %d flip-flops" \
            [$gate getName] $root_x $root_y $tap_x $tap_y $length $stages [dict size $islands] [llength $all]]
  }

  # Give the long segments the trunk's wide wires
  foreach net [lrange $segment_nets $first_segment end] {
    assign_ndr -ndr $ndr -net [$net getName]
  }
}

# Build the trunk ahead of the tree builder
if {[info exists ::clock_trunk_procs_only]} {
  return
}
clock_trunk::build
clock_trunk::spare_branches
set ::clock_trunk_built 1

# Hand the builder its nets
# CTS_ARGS replaces the flow's arguments, so the base flags come from there.
set builder_nets [clock_trunk::builder_nets]
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $builder_nets { }]}"
puts "clock trunk: the builder completes [llength $builder_nets] nets"
