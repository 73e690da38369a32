# Metal-only ECO wire pieces

namespace eval eco_metal {
  variable grid 10000
  variable allowed_layers {Metal1 Metal2 Metal3 Via1 Via2}
  variable script_dir [file normalize [file dirname [info script]]]
}

# Decode a net's wire into pieces
# The detailed router writes each segment, via and patch as a path of its
# own, so a piece is one path step: a segment between two points, a via at a
# point, or a patch at a point. Junctions, shorts and virtual wires never come
# from the router and are refused. The decoder cannot return a patch's
# offsets, so they are read from the wire's raw operands in the same order.
proc eco_metal::pieces {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set rects {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend rects [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
        [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set pieces {}
  set point {}
  set layer ""
  set type ""
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    switch -- $op {
      0 {
        set layer [[$decoder getLayer] getName]
        set type [$decoder getWireType]
        set point {}
      }
      4 - 5 {
        if {$op == 4} {
          set next [concat [lrange [$decoder getPoint] 0 1] [list ""]]
        } else {
          set next [lrange [$decoder getPoint_ext] 0 2]
        }
        if {[llength $point]} {
          lappend pieces [list seg $layer $type {*}$point {*}$next]
        }
        set point $next
      }
      6 - 7 {
        if {$op == 7} {
          set via [[$decoder getTechVia] getName]
          set kind via
        } else {
          set via [[$decoder getVia] getName]
          set kind blockvia
        }
        lappend pieces [list $kind $layer $type {*}[lrange $point 0 1] $via]
        set layer [[$decoder getLayer] getName]
        set point [concat [lrange $point 0 1] [list ""]]
      }
      8 {
        if {![llength $rects]} {
          error "eco_metal: [$net getName] has more patches than operands"
        }
        lappend pieces [list rect $layer $type {*}[lrange $point 0 1] {*}[lindex $rects 0]]
        set rects [lrange $rects 1 end]
      }
      9 - 10 {
      }
      default {
        error "eco_metal: [$net getName] has a wire step of kind $op, which is not a router path"
      }
    }
  }
  return $pieces
}

# Write pieces as the net's wire, one path each
proc eco_metal::encode {net pieces} {
  set tech [[ord::get_db] getTech]
  set block [$net getBlock]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {![llength $pieces]} {
    return
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach piece $pieces {
    lassign $piece kind layer type
    $encoder newPath [$tech findLayer $layer] $type
    switch -- $kind {
      seg {
        lassign [lrange $piece 3 end] x1 y1 e1 x2 y2 e2
        if {$e1 eq ""} {
          $encoder addPoint $x1 $y1
        } else {
          $encoder addPoint $x1 $y1 $e1
        }
        if {$e2 eq ""} {
          $encoder addPoint $x2 $y2
        } else {
          $encoder addPoint $x2 $y2 $e2
        }
      }
      via {
        lassign [lrange $piece 3 end] x y name
        $encoder addPoint $x $y
        $encoder addTechVia [$tech findVia $name]
      }
      blockvia {
        lassign [lrange $piece 3 end] x y name
        $encoder addPoint $x $y
        $encoder addVia [$block findVia $name]
      }
      rect {
        lassign [lrange $piece 3 end] x y dx1 dy1 dx2 dy2
        $encoder addPoint $x $y
        $encoder addRect $dx1 $dy1 $dx2 $dy2
      }
    }
  }
  $encoder end
}

# Find a via by name, tech first
proc eco_metal::via_boxes {kind name x y} {
  variable via_cache
  if {![info exists via_cache($kind,$name)]} {
    if {$kind eq "via"} {
      set via [[[ord::get_db] getTech] findVia $name]
    } else {
      set via [[ord::get_db_block] findVia $name]
    }
    set boxes {}
    foreach box [$via getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set via_cache($kind,$name) $boxes
  }
  return [lmap box $via_cache($kind,$name) {
    lassign $box layer x0 y0 x1 y1
    list $layer [expr {$x0 + $x}] [expr {$y0 + $y}] [expr {$x1 + $x}] [expr {$y1 + $y}]
  }]
}

proc eco_metal::half_width {layer} {
  variable widths
  if {![info exists widths($layer)]} {
    set widths($layer) [expr {[[[[ord::get_db] getTech] findLayer $layer] getWidth] / 2}]
  }
  return $widths($layer)
}

# Give the metal and cut boxes of a piece
proc eco_metal::boxes {piece} {
  lassign $piece kind layer type
  switch -- $kind {
    seg {
      lassign [lrange $piece 3 end] x1 y1 e1 x2 y2 e2
      set half [half_width $layer]
      if {$e1 eq ""} {
        set e1 $half
      }
      if {$e2 eq ""} {
        set e2 $half
      }
      if {$x1 > $x2 || $y1 > $y2} {
        lassign [list $x2 $y2 $e2 $x1 $y1 $e1] x1 y1 e1 x2 y2 e2
      }
      if {$y1 == $y2} {
        return [list [list $layer [expr {$x1 - $e1}] [expr {$y1 - $half}] [expr {$x2 + $e2}] [expr {$y2 + $half}]]]
      }
      return [list [list $layer [expr {$x1 - $half}] [expr {$y1 - $e1}] [expr {$x2 + $half}] [expr {$y2 + $e2}]]]
    }
    via - blockvia {
      lassign [lrange $piece 3 end] x y name
      return [via_boxes $kind $name $x $y]
    }
    rect {
      lassign [lrange $piece 3 end] x y dx1 dy1 dx2 dy2
      return [list [list $layer [expr {$x + min($dx1, $dx2)}] [expr {$y + min($dy1, $dy2)}] \
        [expr {$x + max($dx1, $dx2)}] [expr {$y + max($dy1, $dy2)}]]]
    }
  }
}

# Name the layers a piece occupies in the layer report
# A via counts on its cut layer, the rest on their metal.
proc eco_metal::piece_layer {piece} {
  lassign $piece kind layer
  if {$kind in {via blockvia}} {
    lassign $piece kind layer type x y name
    foreach box [via_boxes $kind $name 0 0] {
      set tech_layer [[[ord::get_db] getTech] findLayer [lindex $box 0]]
      if {[$tech_layer getType] eq "CUT"} {
        return [lindex $box 0]
      }
    }
  }
  return $layer
}

proc eco_metal::piece_layers {piece} {
  return [lsort -unique [concat [list [piece_layer $piece]] [lmap box [boxes $piece] {lindex $box 0}]]]
}

# Give the pin shapes of an instance or port terminal
proc eco_metal::term_boxes {term} {
  set boxes {}
  if {[string match *dbITerm* $term]} {
    set inst [$term getInst]
    set bbox [$inst getBBox]
    set left [$bbox xMin]
    set bottom [$bbox yMin]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
      error "eco_metal: [$inst getName] stands in orientation $orient"
    }
    foreach pin [[$term getMTerm] getMPins] {
      foreach geometry [$pin getGeometry] {
        set x0 [$geometry xMin]
        set y0 [$geometry yMin]
        set x1 [$geometry xMax]
        set y1 [$geometry yMax]
        if {$orient in {MY R180}} {
          lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
        }
        if {$orient in {MX R180}} {
          lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        lappend boxes [list [[$geometry getTechLayer] getName] [expr {$left + $x0}] [expr {$bottom + $y0}] \
          [expr {$left + $x1}] [expr {$bottom + $y1}]]
      }
    }
  } else {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc eco_metal::term_name {term} {
  if {[string match *dbITerm* $term]} {
    return "[[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  return [$term getName]
}

proc eco_metal::touch {a b} {
  lassign $a la ax0 ay0 ax1 ay1
  lassign $b lb bx0 by0 bx1 by1
  return [expr {$la eq $lb && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

# Build the connections between pieces and terminals
# Each terminal is given as its list of boxes. Boxes are bucketed on a 10 um
# grid. Returns the neighbours of each piece and the pieces on each terminal.
proc eco_metal::graph {pieces terms} {
  variable grid
  set buckets [dict create]
  set items {}
  set index 0
  foreach piece $pieces {
    foreach box [boxes $piece] {
      lappend items [list p $index $box]
    }
    incr index
  }
  set index 0
  foreach term_boxes $terms {
    foreach box $term_boxes {
      lappend items [list t $index $box]
    }
    incr index
  }
  set item_index 0
  foreach item $items {
    lassign [lindex $item 2] layer x0 y0 x1 y1
    for {set gx [expr {$x0 / $grid}]} {$gx <= $x1 / $grid} {incr gx} {
      for {set gy [expr {$y0 / $grid}]} {$gy <= $y1 / $grid} {incr gy} {
        dict lappend buckets "$layer,$gx,$gy" $item_index
      }
    }
    incr item_index
  }
  set neighbours [lrepeat [llength $pieces] {}]
  set on_term [lrepeat [llength $terms] {}]
  set seen [dict create]
  dict for {key members} $buckets {
    set count [llength $members]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $items [lindex $members $i]] kind_a index_a box_a
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $items [lindex $members $j]] kind_b index_b box_b
        if {$kind_a eq "t" && $kind_b eq "t"} {
          continue
        }
        if {$kind_a eq "p" && $kind_b eq "p" && $index_a == $index_b} {
          continue
        }
        set pair "$kind_a$index_a,$kind_b$index_b"
        if {[dict exists $seen $pair] || ![touch $box_a $box_b]} {
          continue
        }
        dict set seen $pair 1
        dict set seen "$kind_b$index_b,$kind_a$index_a" 1
        if {$kind_a eq "p" && $kind_b eq "p"} {
          lset neighbours $index_a [concat [lindex $neighbours $index_a] $index_b]
          lset neighbours $index_b [concat [lindex $neighbours $index_b] $index_a]
        } elseif {$kind_a eq "t"} {
          lset on_term $index_a [concat [lindex $on_term $index_a] $index_b]
        } else {
          lset on_term $index_b [concat [lindex $on_term $index_b] $index_a]
        }
      }
    }
  }
  return [list $neighbours $on_term]
}

# Find the stub that a net loses with some of its terminals
# Pieces are taken off from the leaving pins inward while they reach no
# remaining terminal and their other neighbours touch each other directly,
# as at a via on a pin that two segments of the same point also join. A segment that runs on past the point where
# the remaining tree meets it is shortened to that point. Returns the
# remaining pieces, the pieces removed and the pieces shortened (old and new).
# Extra boxes, such as the point where a new branch will join, count as
# remaining terminals.
proc eco_metal::cut_stub {net leaving {extra {}}} {
  set pieces [pieces $net]
  set terms [concat [$net getITerms] [$net getBTerms]]
  set leaving_index {}
  set index 0
  foreach term $terms {
    if {[term_name $term] in $leaving} {
      lappend leaving_index $index
    }
    incr index
  }
  if {[llength $leaving_index] != [llength $leaving]} {
    error "eco_metal: [$net getName] does not hold all of $leaving"
  }
  set term_box_lists [lmap term $terms {term_boxes $term}]
  foreach box $extra {
    lappend term_box_lists [list $box]
  }
  lassign [graph $pieces $term_box_lists] neighbours on_term
  set keep_term [lrepeat [llength $pieces] 0]
  set index 0
  foreach attached $on_term {
    if {$index ni $leaving_index} {
      foreach piece $attached {
        lset keep_term $piece 1
      }
    }
    incr index
  }
  set removed [lrepeat [llength $pieces] 0]
  set queue {}
  foreach index $leaving_index {
    lappend queue {*}[lindex $on_term $index]
  }
  set border [dict create]
  while {[llength $queue]} {
    set piece [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[lindex $removed $piece] || [lindex $keep_term $piece]} {
      continue
    }
    set live {}
    foreach other [lindex $neighbours $piece] {
      if {![lindex $removed $other]} {
        lappend live $other
      }
    }
    set live [lsort -unique $live]
    set joined 1
    foreach first $live {
      foreach second $live {
        if {$first < $second && [lsearch -exact -integer [lindex $neighbours $first] $second] < 0} {
          set joined 0
        }
      }
    }
    if {$joined} {
      lset removed $piece 1
      lappend queue {*}$live
    } else {
      dict set border $piece 1
    }
  }
  foreach index $leaving_index {
    foreach piece [lindex $on_term $index] {
      if {![lindex $removed $piece]} {
        dict set border $piece 1
      }
    }
  }

  # Shorten segments that run past the remaining tree
  set leaving_boxes {}
  foreach index $leaving_index {
    lappend leaving_boxes {*}[lindex $term_box_lists $index]
  }
  set shortened {}
  set result {}
  set removed_pieces {}
  set index 0
  foreach piece $pieces {
    if {[lindex $removed $index]} {
      lappend removed_pieces $piece
    } elseif {[dict exists $border $index] && [lindex $piece 0] eq "seg"} {
      set contacts {}
      foreach other [lindex $neighbours $index] {
        if {![lindex $removed $other]} {
          lappend contacts {*}[boxes [lindex $pieces $other]]
        }
      }
      set term_index 0
      foreach attached $on_term {
        if {$term_index ni $leaving_index && $index in $attached} {
          lappend contacts {*}[lindex $term_box_lists $term_index]
        }
        incr term_index
      }
      set new [shorten $piece $contacts]
      if {$new ne $piece} {
        lappend shortened [list $piece $new]
      }
      lappend result $new
    } else {
      lappend result $piece
    }
    incr index
  }

  # Check that the remaining wiring still joins the remaining terminals
  set kept_terms {}
  set index 0
  foreach boxes $term_box_lists {
    if {$index ni $leaving_index} {
      lappend kept_terms $boxes
    }
    incr index
  }
  if {![joins $result $kept_terms]} {
    error "eco_metal: [$net getName] would fall apart without $leaving; its stub cannot be cut"
  }

  # Check that nothing left touches a leaving pin
  foreach piece $result {
    foreach box [boxes $piece] {
      foreach pin $leaving_boxes {
        if {[touch $box $pin]} {
          error "eco_metal: [$net getName] keeps wiring on a leaving pin ([lindex $piece 1]\
            at [lrange $piece 3 4]); its stub cannot be cut"
        }
      }
    }
  }
  return [list $result $removed_pieces $shortened]
}

# Check that pieces join every terminal
# Terminals conduct too, since a route may pass through a pin's own metal.
proc eco_metal::joins {pieces terms} {
  if {[llength $terms] < 2} {
    return 1
  }
  lassign [graph $pieces $terms] neighbours on_term
  set piece_terms [dict create]
  set index 0
  foreach attached $on_term {
    foreach piece $attached {
      dict lappend piece_terms $piece $index
    }
    incr index
  }
  set reached_terms [dict create 0 1]
  set reached [dict create]
  set queue [lindex $on_term 0]
  while {[llength $queue]} {
    set piece [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $reached $piece]} {
      continue
    }
    dict set reached $piece 1
    lappend queue {*}[lindex $neighbours $piece]
    if {[dict exists $piece_terms $piece]} {
      foreach term [dict get $piece_terms $piece] {
        if {![dict exists $reached_terms $term]} {
          dict set reached_terms $term 1
          lappend queue {*}[lindex $on_term $term]
        }
      }
    }
  }
  return [expr {[dict size $reached_terms] == [llength $terms]}]
}

# Shorten a segment to the span of its contacts
# Each new end is the middle of a contact's overlap, put on the
# manufacturing grid: unrounded middles left ends such as 1066.037 um on
# touched tie nets, which the rule check after splicing marked Off Grid
# (closing-12's A).
proc eco_metal::shorten {piece contacts} {
  lassign $piece kind layer type x1 y1 e1 x2 y2 e2
  set segment_box [lindex [boxes $piece] 0]
  set axis [expr {$y1 == $y2 ? 0 : 1}]
  set grid [expr {max(1, [[[ord::get_db] getTech] getManufacturingGrid])}]
  set low ""
  set high ""
  foreach contact $contacts {
    if {![touch $segment_box $contact]} {
      continue
    }
    lassign $contact clayer cx0 cy0 cx1 cy1
    lassign $segment_box slayer sx0 sy0 sx1 sy1
    if {$axis == 0} {
      set position [expr {(max($cx0, $sx0) + min($cx1, $sx1)) / 2}]
    } else {
      set position [expr {(max($cy0, $sy0) + min($cy1, $sy1)) / 2}]
    }
    set position [expr {int(round(double($position) / $grid)) * $grid}]
    if {$low eq "" || $position < $low} {
      set low $position
    }
    if {$high eq "" || $position > $high} {
      set high $position
    }
  }
  if {$low eq ""} {
    return $piece
  }
  set first [expr {$axis == 0 ? $x1 : $y1}]
  set second [expr {$axis == 0 ? $x2 : $y2}]
  set ends [list [list $first $e1] [list $second $e2]]
  set ends [lsort -integer -index 0 $ends]
  lassign [lindex $ends 0] start start_ext
  lassign [lindex $ends 1] end end_ext
  if {$start >= $low && $end <= $high} {
    return $piece
  }
  if {$start < $low} {
    set start $low
    set start_ext ""
  }
  if {$end > $high} {
    set end $high
    set end_ext ""
  }
  if {$axis == 0} {
    return [list seg $layer $type $start $y1 $start_ext $end $y1 $end_ext]
  }
  return [list seg $layer $type $x1 $start $start_ext $x1 $end $end_ext]
}

# Count pieces by layer
proc eco_metal::layer_counts {pieces} {
  set counts [dict create]
  foreach piece $pieces {
    dict incr counts [piece_layer $piece]
  }
  return $counts
}

# Route nets in a scratch session and read their new wiring back
# Each entry of specs is {net terminals anchor}: the terminals that the
# branch must reach and, for a net that keeps its wiring, the temporary port
# box on it. Returns the new pieces of each net and the router's violations.
proc eco_metal::route_scratch {directory specs windows threads {blockages {}}} {
  file mkdir $directory
  file delete -force $directory/routed.tcl $directory/drc.rpt
  write_def $directory/patched.def
  set file [open $directory/nets.tcl w]
  puts $file [list set route_nets $specs]
  puts $file [list set windows $windows]
  puts $file [list set blockages $blockages]
  close $file
  set script [file join $::eco_metal::script_dir eco_metal_scratch.tcl]
  set ::env(ECO_METAL_SCRATCH) $directory
  puts "eco_metal: routing [llength $specs] nets in a scratch session ($directory/scratch.log)"
  set start [clock seconds]
  if {[catch {exec openroad -threads $threads -no_init -no_splash -exit $script \
                >& $directory/scratch.log} message]} {
    error "eco_metal: the scratch session failed, see $directory/scratch.log"
  }
  set routed_pieces [dict create]
  set held_boxes [dict create]
  source $directory/routed.tcl
  if {![file exists $directory/drc.rpt]} {
    error "eco_metal: the scratch session wrote no DRC report"
  }
  set markers [read_markers $directory/drc.rpt]
  puts "eco_metal: scratch routing took [expr {[clock seconds] - $start}] s,\
    [llength $markers] violations in its DRC report"
  return [list $routed_pieces $markers $held_boxes]
}

# Read a router DRC report
# Each marker is {type sources layer box text}, with the box in database
# units and the sources as net and instance names.
proc eco_metal::read_markers {path} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set file [open $path]
  set text [read $file]
  close $file
  set markers {}
  foreach block [regexp -all -inline {violation type:[^\n]*\n[^\n]*\n[^\n]*} $text] {
    set line [string map {"\n" " "} $block]
    if {![regexp {violation type:\s*(.*?)\s+srcs:(.*?)bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} \
            $line -> type sources x0 y0 x1 y1 layer]} {
      error "eco_metal: cannot read the marker \"$line\" in $path"
    }
    set names [lmap source [regexp -all -inline {\S+} $sources] {regsub {^[a-z]+:} $source ""}]
    set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    lappend markers [list $type $names $layer $box $line]
  }
  return $markers
}

# Pick the temporary port for a branch
# The port goes on the nearest Metal2 or Metal3 shape of the net: a square
# of the wire's width on a segment, or a via's pad, clear of the avoided
# boxes (the leaving pins and the pieces on them). Returns {layer x0 y0 x1
# y1} and the distance, or nothing when the net has no such shape.
proc eco_metal::anchor {pieces x y {avoid {}}} {
  set candidates [anchor_candidates $pieces $x $y $avoid]
  if {![llength $candidates]} {
    return {}
  }
  return [lindex $candidates 0]
}

# List the possible ports, nearest first, as {box distance}
proc eco_metal::anchor_candidates {pieces x y {avoid {}}} {
  set candidates {}
  foreach piece $pieces {
    lassign $piece kind layer type x1 y1 e1 x2 y2 e2
    if {[touches_any [boxes $piece] $avoid] && $kind ne "seg"} {
      continue
    }
    set found {}
    if {$kind eq "seg" && $layer in {Metal2 Metal3} && ($x1 != $x2 || $y1 != $y2)} {
      set half [half_width $layer]
      set horizontal [expr {$y1 == $y2}]
      set low [expr {$horizontal ? min($x1, $x2) : min($y1, $y2)}]
      set high [expr {$horizontal ? max($x1, $x2) : max($y1, $y2)}]
      set grid [[[ord::get_db] getTech] getManufacturingGrid]
      set near [expr {max($low, min($high, $horizontal ? $x : $y))}]
      set near [expr {max($low, min($high, round(double($near) / $grid) * $grid))}]
      # Slide the port along the segment until it clears the avoided shapes
      for {set step 0} {$step <= ($high - $low) / $half + 1} {incr step} {
        foreach position [list [expr {$near - $step * $half}] [expr {$near + $step * $half}]] {
          if {$position < $low || $position > $high || [llength $found]} {
            continue
          }
          if {$horizontal} {
            set box [list $layer [expr {$position - $half}] [expr {$y1 - $half}] \
              [expr {$position + $half}] [expr {$y1 + $half}]]
            set point [list $position $y1]
          } else {
            set box [list $layer [expr {$x1 - $half}] [expr {$position - $half}] \
              [expr {$x1 + $half}] [expr {$position + $half}]]
            set point [list $x1 $position]
          }
          if {![touches_any [list $box] $avoid]} {
            set found [list $box $point]
          }
        }
        if {[llength $found]} {
          break
        }
      }
    } elseif {$kind eq "via"} {
      foreach via_box [boxes $piece] {
        if {[lindex $via_box 0] in {Metal2 Metal3}} {
          set found [list $via_box [list $x1 $y1]]
        }
      }
    }
    if {![llength $found]} {
      continue
    }
    lassign $found box point
    lappend candidates [list $box [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]]
  }
  return [lsort -integer -index 1 $candidates]
}

# Tell whether a stub keeps off the held layers
proc eco_metal::stub_allowed {removed shortened} {
  variable allowed_layers
  foreach piece [concat $removed [lmap pair $shortened {lindex $pair 0}]] {
    foreach layer [piece_layers $piece] {
      if {$layer ni $allowed_layers} {
        return 0
      }
    }
  }
  return 1
}

proc eco_metal::touches_any {boxes others} {
  foreach box $boxes {
    foreach other $others {
      if {[touch $box $other]} {
        return 1
      }
    }
  }
  return 0
}

# Give the centre of a terminal
proc eco_metal::term_centre {term} {
  set sx 0
  set sy 0
  set boxes [term_boxes $term]
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    incr sx [expr {($x0 + $x1) / 2}]
    incr sy [expr {($y0 + $y1) / 2}]
  }
  return [list [expr {$sx / [llength $boxes]}] [expr {$sy / [llength $boxes]}]]
}

# Find the stubs of the nets that lose pins, before any edit
# leaving maps a net name to the terminal names that leave it, anchors a net
# name to the box where its new branch will join, and stops to the boxes
# where its stub ends on the far side of a climb. Returns, for
# each net, its remaining pieces, the pieces removed and the segments
# shortened, and a list of the nets whose stub reaches above Metal3.
proc eco_metal::stubs {leaving anchors {stops {}}} {
  variable allowed_layers
  set block [ord::get_db_block]
  set result [dict create]
  set refused {}
  dict for {name terms} $leaving {
    set net [$block findNet $name]
    # A net left with its driver alone loses all its wiring, since a stub
    # kept on the driver's pin broke the Metal2 minimum area (run closing-6)
    set remaining [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - [llength $terms]}]
    if {$remaining <= 1 && ![dict exists $anchors $name]} {
      set removed [pieces $net]
      dict set result $name [list {} $removed {}]
      set layers {}
      foreach piece $removed {
        foreach layer [piece_layers $piece] {
          if {$layer ni $allowed_layers} {
            lappend layers $layer
          }
        }
      }
      if {[llength $layers]} {
        lappend refused [list $name $terms [lsort -unique $layers]]
      }
      continue
    }
    set extra {}
    if {[dict exists $anchors $name]} {
      set extra [list [dict get $anchors $name]]
    }
    if {[dict exists $stops $name]} {
      lappend extra {*}[dict get $stops $name]
    }
    lassign [cut_stub $net $terms $extra] kept removed shortened
    if {[dict exists $stops $name]} {
      set kept_terms [lmap term [concat [$net getITerms] [$net getBTerms]] {
        expr {[term_name $term] in $terms ? [continue] : [term_boxes $term]}
      }]
      lassign [trim_stop_vias $kept [dict get $stops $name] $kept_terms] kept trimmed
      lappend removed {*}$trimmed
    }
    # Take off a via left alone on a remaining pin
    # Each tie branch starts with a Via1 of its own on the tie's pin, and
    # once the rest of the branch is cut its Metal2 pad would stay below the
    # minimum area.
    lassign [graph $kept {}] neighbours
    set alone {}
    set index 0
    foreach piece $kept {
      if {[lindex $piece 0] in {via blockvia} && ![llength [lindex $neighbours $index]]} {
        lappend alone $index
      }
      incr index
    }
    if {[llength $alone] && [llength $alone] < [llength $kept]} {
      foreach index [lsort -integer -decreasing $alone] {
        lappend removed [lindex $kept $index]
        set kept [lreplace $kept $index $index]
      }
    }
    dict set result $name [list $kept $removed $shortened]
    set layers {}
    foreach piece [concat $removed [lmap pair $shortened {lindex $pair 0}]] {
      foreach layer [piece_layers $piece] {
        if {$layer ni $allowed_layers} {
          lappend layers $layer
        }
      }
    }
    if {[llength $layers]} {
      lappend refused [list $name $terms [lsort -unique $layers]]
    }
  }
  return [list $result $refused]
}

# Take off the vias at a stop that lead down to nothing
# A stop box on a Metal3 wire also holds the via at the wire's end, whose
# Metal2 pad would stay alone below the minimum area (net26172 on
# closing-6's A). Returns the pieces kept and the vias taken off.
proc eco_metal::trim_stop_vias {pieces stops terms} {
  variable allowed_layers
  set result {}
  set trimmed {}
  set index 0
  foreach piece $pieces {
    set layers [piece_layers $piece]
    if {[lindex $piece 0] ne "via" || ![touches_any [boxes $piece] $stops]
        || [llength [lmap layer $layers {expr {$layer in $allowed_layers ? [continue] : $layer}}]]} {
      lappend result $piece
      incr index
      continue
    }
    set others [concat {*}$terms]
    set other_index 0
    foreach other $pieces {
      if {$other_index != $index} {
        lappend others {*}[boxes $other]
      }
      incr other_index
    }
    set dangling 0
    foreach box [boxes $piece] {
      if {[string match Metal* [lindex $box 0]] && ![touches_any [list $box] $others]} {
        set dangling 1
      }
    }
    if {$dangling} {
      lappend trimmed $piece
    } else {
      lappend result $piece
    }
    incr index
  }
  return [list $result $trimmed]
}

# Find a terminal by its name
proc eco_metal::find_term {name} {
  set block [ord::get_db_block]
  set split [string last / $name]
  if {$split < 0} {
    return [$block findBTerm $name]
  }
  set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm [string range $name [expr {$split + 1}] end]]
}

# Pick where each net's new branch joins its wiring
# joining maps a net name to the terminal names that join it, leaving to the
# names that leave it. A net with wiring gets a temporary port on the Metal2
# or Metal3 shape nearest to the centre of its new terminals, among the
# pieces that reach its driver on Metal1 to Metal3 and away from the pieces
# on its leaving pins. Returns the port box of each such net, and the stop
# boxes of the nets whose stub must end elsewhere.
# Give the special wiring on Metal2 and Metal3 near a box, grown by margin
# A power via counts with its whole outline on each of its layers that is
# Metal2 or Metal3.
proc eco_metal::special_near {box margin} {
  variable grid
  variable special_grid
  if {![info exists special_grid]} {
    set special_grid [dict create]
    foreach net [[ord::get_db_block] getNets] {
      if {![$net isSpecial]} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia]} {
            set via [$sbox getTechVia]
            if {$via eq "NULL"} {
              set via [$sbox getBlockVia]
            }
            set layers [lmap layer [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] {
              expr {$layer in {Metal2 Metal3} ? $layer : [continue]}
            }]
          } else {
            set layers [lsearch -all -inline -exact {Metal2 Metal3} [[$sbox getTechLayer] getName]]
          }
          foreach layer $layers {
            set shape [list $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            for {set gx [expr {[$sbox xMin] / $grid}]} {$gx <= [$sbox xMax] / $grid} {incr gx} {
              for {set gy [expr {[$sbox yMin] / $grid}]} {$gy <= [$sbox yMax] / $grid} {incr gy} {
                dict lappend special_grid $gx,$gy $shape
              }
            }
          }
        }
      }
    }
  }
  lassign $box layer x0 y0 x1 y1
  set found {}
  for {set gx [expr {($x0 - $margin) / $grid}]} {$gx <= ($x1 + $margin) / $grid} {incr gx} {
    for {set gy [expr {($y0 - $margin) / $grid}]} {$gy <= ($y1 + $margin) / $grid} {incr gy} {
      if {![dict exists $special_grid $gx,$gy]} {
        continue
      }
      foreach shape [dict get $special_grid $gx,$gy] {
        lassign $shape shape_layer sx0 sy0 sx1 sy1
        set grown [list $shape_layer [expr {$sx0 - $margin}] [expr {$sy0 - $margin}] \
          [expr {$sx1 + $margin}] [expr {$sy1 + $margin}]]
        if {$shape_layer in {Metal2 Metal3} && [touch [list $shape_layer $x0 $y0 $x1 $y1] $grown]} {
          lappend found $grown
        }
      }
    }
  }
  return [lsort -unique $found]
}

proc eco_metal::anchors {joining {leaving {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set result [dict create]
  set stops [dict create]
  dict for {name terms} $joining {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    set points [lmap term $terms {term_centre [find_term $term]}]
    lassign [centre $points] cx cy
    set pieces [pieces $net]
    set clear [kept_clear $pieces]
    set avoid $clear
    if {[dict exists $leaving $name]} {
      set pins {}
      foreach term [dict get $leaving $name] {
        lappend pins {*}[term_boxes [find_term $term]]
      }
      set avoid $pins
      foreach piece $pieces {
        set piece_boxes [boxes $piece]
        if {[touches_any $piece_boxes $pins]} {
          lappend avoid {*}$piece_boxes
        }
      }

      # Keep the port off the Metal2 and Metal3 above a leaving pin, or the
      # shape it holds stays over the pin that another net must reach
      # The end of a stub that climbs to Metal4 may still stay on the Metal3
      # above the pin, since the pin's new net reaches it on Metal1 and
      # Metal2. On closing-12's A the D pin of header_data[4] sits under its
      # net's via stack to Metal4, and no other end kept the held layers.
      set margin [[[[ord::get_db] getTech] findLayer Metal2] getSpacing]
      set stop_avoid $avoid
      foreach box $pins {
        lassign $box layer x0 y0 x1 y1
        foreach upper {Metal2 Metal3} {
          lappend avoid [list $upper [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
            [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
        }
        lappend stop_avoid [list Metal2 [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
          [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
      }

      # Keep the port off the keep boxes that stay, as on a net that only
      # gains pins
      # spare_7_5_lo, which loses the input of spare_7_5_buf4_0 and gains B
      # of spare_7_5_nor2_1, took its port on the Metal2 down to
      # spare_7_5_nand2_0/B, under that pin's obstruction, and the router's
      # Metal2 from it shorted there and on spare_7_5_mux2_0/X (closing-13).
      lappend avoid {*}$clear
    }
    set choices [driver_side $net $pieces]
    if {[llength $choices] < [llength $pieces]} {
      puts "eco_metal: $name takes its branch on the [llength $choices] of [llength $pieces] pieces that reach its driver on Metal1 to Metal3"
    }
    # Keep the port 1 um off power wiring on Metal2 and Metal3
    # A tap at its driver's Via2 under a power via stack left the router's
    # Metal2 0.175 um from the stack's pad (_35849_ on closing-7's A).
    set special {}
    foreach piece $choices {
      foreach box [boxes $piece] {
        if {[lindex $box 0] in {Metal2 Metal3}} {
          lappend special {*}[special_near [lreplace $box 0 0 Metal2] $dbu]
          lappend special {*}[special_near [lreplace $box 0 0 Metal3] $dbu]
        }
      }
    }
    set candidates [anchor_candidates $choices $cx $cy [concat $avoid [lsort -unique $special]]]
    if {![llength $candidates]} {
      set candidates [anchor_candidates $choices $cx $cy $avoid]
    } elseif {[llength $special] && [lindex $candidates 0 0] ne [lindex [anchor_candidates $choices $cx $cy $avoid] 0 0]} {
      lassign [lindex $candidates 0 0] layer x0 y0 x1 y1
      puts [format "eco_metal: %s takes its branch at %s (%.1f, %.1f), 1 um off power wiring" \
        $name $layer [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
    }
    if {![llength $candidates]} {
      continue
    }
    set choice [lindex $candidates 0 0]
    if {![dict exists $leaving $name]} {
      dict set result $name $choice
      continue
    }

    # Take the nearest port whose stub to the leaving pins keeps off the
    # held layers
    set found 0
    foreach candidate [lrange $candidates 0 299] {
      set box [lindex $candidate 0]
      if {[catch {cut_stub $net [dict get $leaving $name] [list $box]} cut]} {
        continue
      }
      lassign $cut kept removed shortened
      if {[stub_allowed $removed $shortened]} {
        set choice $box
        set found 1
        break
      }
    }

    # End the stub on the held layers' side instead
    # Where the leaving pin's wiring climbs to Metal4 before it meets the
    # driver's side, the stub ends at the nearest Metal3 wire below the climb
    # and the rest stays on the net without a load. A branch joined there
    # hung its gate on Metal2 and Metal3 that reach the driver only through
    # Via3 (antenna ratios 360 to 530 on closing-6's A).
    if {!$found} {
      set pin_points [lmap term [dict get $leaving $name] {term_centre [find_term $term]}]
      lassign [centre $pin_points] px py
      set metal3 [lmap piece $pieces {
        expr {[lindex $piece 0] eq "seg" && [lindex $piece 1] eq "Metal3" ? $piece : [continue]}
      }]
      set stop ""
      foreach group [list $metal3 $pieces] {
        foreach candidate [lrange [anchor_candidates $group $px $py $stop_avoid] 0 299] {
          set box [lindex $candidate 0]
          if {[catch {cut_stub $net [dict get $leaving $name] [list $choice $box]} cut]} {
            continue
          }
          lassign $cut kept removed shortened
          if {[stub_allowed $removed $shortened]} {
            set stop $box
            break
          }
        }
        if {$stop ne ""} {
          break
        }
      }
      # The held-layer precheck stops on a stub with no such end
      if {$stop ne ""} {
        dict set stops $name [list $stop]
        lassign $stop layer x0 y0 x1 y1
        puts [format "eco_metal: %s keeps its wiring up to %s at (%.1f, %.1f), so that its stub stays on Metal1 to Metal3" \
          $name $layer [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
      }
    }
    dict set result $name $choice
  }
  return [list $result $stops]
}

# Give the keep boxes near some pieces that must stay clear
# keep_clear holds the Metal2 and Metal3 keep boxes of the kept spare pins
# that the stepping leaves obstructed. A port there would lie under an
# obstruction that the router cannot enter.
proc eco_metal::kept_clear {pieces} {
  variable keep_clear
  if {![info exists keep_clear] || ![llength $keep_clear] || ![llength $pieces]} {
    return {}
  }
  set all [concat {*}[lmap piece $pieces {boxes $piece}]]
  set x0 [tcl::mathfunc::min {*}[lmap box $all {lindex $box 1}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $all {lindex $box 2}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $all {lindex $box 3}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $all {lindex $box 4}]]
  set result {}
  foreach box $keep_clear {
    lassign $box layer bx0 by0 bx1 by1
    if {$bx0 <= $x1 && $x0 <= $bx1 && $by0 <= $y1 && $y0 <= $by1} {
      lappend result $box
    }
  }
  return $result
}

# Give the pieces that reach a net's driver on Metal1 to Metal3
# A tap on wiring that meets its driver only through Via3 or above leaves
# the new gate's Metal2 and Metal3 unprotected until those layers are made,
# which broke the antenna ratio on closing-6's A (net26173). Returns all
# pieces where the net has no such driver side.
proc eco_metal::driver_side {net pieces} {
  variable allowed_layers
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    }
  }
  if {$driver eq ""} {
    foreach term [$net getBTerms] {
      set driver $term
    }
  }
  if {$driver eq "" || ![llength $pieces]} {
    return $pieces
  }
  lassign [graph $pieces [list [term_boxes $driver]]] neighbours on_term
  set low {}
  foreach piece $pieces {
    set ok 1
    foreach layer [piece_layers $piece] {
      if {$layer ni $allowed_layers} {
        set ok 0
      }
    }
    lappend low $ok
  }
  set reached [dict create]
  set queue {}
  foreach index [lindex $on_term 0] {
    if {[lindex $low $index]} {
      dict set reached $index 1
      lappend queue $index
    }
  }
  while {[llength $queue]} {
    set index [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach next [lindex $neighbours $index] {
      if {[lindex $low $next] && ![dict exists $reached $next]} {
        dict set reached $next 1
        lappend queue $next
      }
    }
  }
  if {![dict size $reached]} {
    return $pieces
  }
  return [lmap index [lsort -integer [dict keys $reached]] {lindex $pieces $index}]
}

proc eco_metal::centre {points} {
  set sx 0
  set sy 0
  foreach point $points {
    incr sx [lindex $point 0]
    incr sy [lindex $point 1]
  }
  return [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}

# Route the joining terminals of each changed net and splice the branches in
# kept maps a net name to the pieces it keeps after its stub is cut, anchors
# a net name to its branch's ports, and rejoin a net whose kept wiring was
# cut apart to the terminals that stand for parts without a port. A net
# without wiring is routed whole. Every other wire of those nets stays as
# it is.
proc eco_metal::route_changes {joining kept anchors rejoin directory threads {blockages {}}} {
  set block [ord::get_db_block]
  set margin 50000
  set specs {}
  set windows {}
  dict for {name pieces} $kept {
    encode [$block findNet $name] $pieces
  }
  set names [lsort -unique [concat [dict keys $joining] [dict keys $rejoin]]]
  foreach name $names {
    set net [$block findNet $name]
    set pieces [pieces $net]
    set terms [expr {[dict exists $joining $name] ? [dict get $joining $name] : {}}]
    set points [lmap term $terms {term_centre [find_term $term]}]
    set ports {}
    set keep $terms
    if {[dict exists $rejoin $name]} {
      set ports [dict get $anchors $name]
      foreach term [dict get $rejoin $name] {
        lappend keep $term
        lappend points [term_centre [find_term $term]]
      }
      foreach box $ports {
        lassign $box layer x0 y0 x1 y1
        lappend points [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
      }
    } elseif {[llength $pieces]} {
      if {[dict exists $anchors $name]} {
        set ports [dict get $anchors $name]
        lassign [lindex $ports 0] layer x0 y0 x1 y1
        lappend points [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
      } else {
        lassign [centre $points] cx cy
        set nearest ""
        foreach term [$net getITerms] {
          if {[term_name $term] ni $terms} {
            lassign [term_centre $term] x y
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$nearest eq "" || $distance < [lindex $nearest 1]} {
              set nearest [list [term_name $term] $distance [list $x $y]]
            }
          }
        }
        lappend keep [lindex $nearest 0]
        lappend points [lindex $nearest 2]
        puts "eco_metal: $name has no Metal2 or Metal3 shape, its branch goes to [lindex $nearest 0]"
      }
    } else {
      set keep [lmap term [concat [$net getITerms] [$net getBTerms]] {term_name $term}]
      set points [lmap term [concat [$net getITerms] [$net getBTerms]] {term_centre $term}]
      if {[llength $keep] < 2} {
        puts "eco_metal: $name is left with [llength $keep] terminal and no wiring"
        continue
      }
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    lappend windows [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
      [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
    lappend specs [list $name $keep $ports]
  }
  lassign [route_scratch $directory $specs $windows $threads $blockages] routed markers held
  set added [dict create]
  foreach spec $specs {
    set name [lindex $spec 0]
    set net [$block findNet $name]
    set new [dict get $routed $name]
    if {![llength $new]} {
      error "eco_metal: the scratch session left $name without a branch"
    }
    dict set added $name $new
    encode $net [concat [pieces $net] $new]
  }
  return [list $added $markers $specs $held $windows]
}

# Give a checksum of every cell, wire and special wire of the block
proc eco_metal::signature {} {
  set block [ord::get_db_block]
  set crc 0
  foreach inst [$block getInsts] {
    set crc [zlib crc32 [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]] $crc]
  }
  foreach net [$block getNets] {
    set crc [zlib crc32 [list [$net getName] [lsort [lmap term [$net getITerms] {term_name $term}]]] $crc]
    if {[$net isSpecial]} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          set crc [zlib crc32 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $crc]
        }
      }
    } else {
      set crc [zlib crc32 [pieces $net] $crc]
    }
  }
  return [format %08x $crc]
}

# Take kept wiring off the pins that leave a net
# A kept Metal2 shape over a leaving pin blocks the via that the pin's new
# net needs, so the part of the shape within margin of the pin is removed. A
# segment keeps its parts beyond the window, and a via or patch that reaches
# into the window goes whole. Returns the new kept pieces and, for each
# removed piece, {piece window}.
proc eco_metal::clear_pins {pieces pin_boxes margin} {
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set windows {}
  foreach box $pin_boxes {
    lassign $box layer x0 y0 x1 y1
    lappend windows [list Metal2 [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
      [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  }
  set result {}
  set removed {}
  foreach piece $pieces {
    set hit ""
    foreach box [boxes $piece] {
      foreach window $windows {
        if {[touch $box $window]} {
          set hit $window
        }
      }
    }
    if {$hit eq ""} {
      lappend result $piece
      continue
    }
    lappend removed [list $piece $hit]
    if {[lindex $piece 0] ne "seg"} {
      continue
    }
    lassign $piece kind layer type x1 y1 e1 x2 y2 e2
    lassign $hit window_layer wx0 wy0 wx1 wy1
    set half [half_width $layer]
    set horizontal [expr {$y1 == $y2}]
    set ends [lsort -integer -index 0 [list \
      [list [expr {$horizontal ? $x1 : $y1}] $e1] [list [expr {$horizontal ? $x2 : $y2}] $e2]]]
    lassign [lindex $ends 0] low low_ext
    lassign [lindex $ends 1] high high_ext
    set cut_low [expr {(($horizontal ? $wx0 : $wy0) - $half) / $grid * $grid}]
    set cut_high [expr {(($horizontal ? $wx1 : $wy1) + $half + $grid - 1) / $grid * $grid}]
    foreach span [list [list $low $low_ext $cut_low ""] [list $cut_high "" $high $high_ext]] {
      lassign $span from from_ext to to_ext
      if {$to <= $from} {
        continue
      }
      if {$horizontal} {
        lappend result [list seg $layer $type $from $y1 $from_ext $to $y1 $to_ext]
      } else {
        lappend result [list seg $layer $type $x1 $from $from_ext $x1 $to $to_ext]
      }
    }
  }
  return [list $result $removed]
}

# Split pieces and terminals into connected groups
# Returns one {piece indices} {terminal indices} pair for each group.
proc eco_metal::components {pieces terms} {
  lassign [graph $pieces $terms] neighbours on_term
  set term_pieces $on_term
  set piece_terms [lrepeat [llength $pieces] {}]
  set index 0
  foreach attached $on_term {
    foreach piece $attached {
      lset piece_terms $piece [concat [lindex $piece_terms $piece] $index]
    }
    incr index
  }
  set seen_pieces [dict create]
  set seen_terms [dict create]
  set groups {}
  set starts {}
  for {set index 0} {$index < [llength $pieces]} {incr index} {
    lappend starts [list p $index]
  }
  for {set index 0} {$index < [llength $terms]} {incr index} {
    lappend starts [list t $index]
  }
  foreach start $starts {
    lassign $start kind index
    if {($kind eq "p" && [dict exists $seen_pieces $index]) || ($kind eq "t" && [dict exists $seen_terms $index])} {
      continue
    }
    set group_pieces {}
    set group_terms {}
    set queue [list $start]
    while {[llength $queue]} {
      lassign [lindex $queue 0] kind index
      set queue [lrange $queue 1 end]
      if {$kind eq "p"} {
        if {[dict exists $seen_pieces $index]} {
          continue
        }
        dict set seen_pieces $index 1
        lappend group_pieces $index
        foreach other [lindex $neighbours $index] {
          lappend queue [list p $other]
        }
        foreach term [lindex $piece_terms $index] {
          lappend queue [list t $term]
        }
      } else {
        if {[dict exists $seen_terms $index]} {
          continue
        }
        dict set seen_terms $index 1
        lappend group_terms $index
        foreach piece [lindex $term_pieces $index] {
          lappend queue [list p $piece]
        }
      }
    }
    lappend groups [list $group_pieces $group_terms]
  }
  return $groups
}

# Merge boxes that overlap until none do
proc eco_metal::merge_boxes {boxes} {
  set merged 1
  while {$merged} {
    set merged 0
    set result {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set index 0
      set joined 0
      foreach other $result {
        lassign $other ox0 oy0 ox1 oy1
        if {$x0 <= $ox1 && $ox0 <= $x1 && $y0 <= $oy1 && $oy0 <= $y1} {
          lset result $index [list [expr {min($x0, $ox0)}] [expr {min($y0, $oy0)}] \
            [expr {max($x1, $ox1)}] [expr {max($y1, $oy1)}]]
          set joined 1
          set merged 1
          break
        }
        incr index
      }
      if {!$joined} {
        lappend result $box
      }
    }
    set boxes $result
  }
  return $boxes
}

# Take a box out of a list of boxes, all as {x0 y0 x1 y1}
proc eco_metal::subtract {boxes cut} {
  lassign $cut cx0 cy0 cx1 cy1
  set result {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$cx1 <= $x0 || $x1 <= $cx0 || $cy1 <= $y0 || $y1 <= $cy0} {
      lappend result $box
      continue
    }
    if {$x0 < $cx0} {
      lappend result [list $x0 $y0 $cx0 $y1]
    }
    if {$cx1 < $x1} {
      lappend result [list $cx1 $y0 $x1 $y1]
    }
    set mx0 [expr {max($x0, $cx0)}]
    set mx1 [expr {min($x1, $cx1)}]
    if {$y0 < $cy0} {
      lappend result [list $mx0 $y0 $mx1 $cy0]
    }
    if {$cy1 < $y1} {
      lappend result [list $mx0 $cy1 $mx1 $y1]
    }
  }
  return $result
}

# Take off wiring left dangling
# A piece with at most one neighbour that touches no terminal ends nowhere,
# as the rest of a segment cut beside a pin does. Such pieces are removed
# until none is left, except on the held layers. Returns the remaining
# pieces and the removed ones.
proc eco_metal::prune {pieces terms} {
  variable allowed_layers
  set removed {}
  while {1} {
    lassign [graph $pieces $terms] neighbours on_term
    set on_terminal [lrepeat [llength $pieces] 0]
    foreach attached $on_term {
      foreach piece $attached {
        lset on_terminal $piece 1
      }
    }
    set keep {}
    set dropped 0
    set index 0
    foreach piece $pieces {
      set layers [piece_layers $piece]
      set held [expr {[llength [lmap layer $layers {expr {$layer in $allowed_layers ? [continue] : $layer}}]] > 0}]
      if {![lindex $on_terminal $index] && [llength [lsort -unique [lindex $neighbours $index]]] <= 1 && !$held} {
        lappend removed $piece
        incr dropped
      } else {
        lappend keep $piece
      }
      incr index
    }
    set pieces $keep
    if {!$dropped} {
      return [list $pieces $removed]
    }
  }
}

# Give the Metal2 ring that makes a branch climb to Metal3 at a gate pin
# The ring leaves a hole over the pin, wide enough for the pin's via, a via
# to Metal3 and a minimum-area patch between them. Returns the ring's four
# boxes, or nothing when another of the net's terminals lies within it.
proc eco_metal::antenna_ring {term} {
  set hole_margin 600
  set ring_width 2000
  set xs {}
  set ys {}
  foreach box [term_boxes $term] {
    lassign $box layer x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set hx0 [expr {[tcl::mathfunc::min {*}$xs] - $hole_margin}]
  set hy0 [expr {[tcl::mathfunc::min {*}$ys] - $hole_margin}]
  set hx1 [expr {[tcl::mathfunc::max {*}$xs] + $hole_margin}]
  set hy1 [expr {[tcl::mathfunc::max {*}$ys] + $hole_margin}]
  set ox0 [expr {$hx0 - $ring_width}]
  set oy0 [expr {$hy0 - $ring_width}]
  set ox1 [expr {$hx1 + $ring_width}]
  set oy1 [expr {$hy1 + $ring_width}]
  foreach other [concat [[$term getNet] getITerms] [[$term getNet] getBTerms]] {
    if {$other eq $term} {
      continue
    }
    foreach box [term_boxes $other] {
      if {[touch [list Metal2 $ox0 $oy0 $ox1 $oy1] [lreplace $box 0 0 Metal2]]} {
        return {}
      }
    }
  }
  return [list [list Metal2 $ox0 $oy0 $ox1 $hy0] [list Metal2 $ox0 $hy1 $ox1 $oy1] \
    [list Metal2 $ox0 $hy0 $hx0 $hy1] [list Metal2 $hx1 $hy0 $ox1 $hy1]]
}
