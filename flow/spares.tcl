# Spare islands

namespace eval spares {
  # Farthest a logic cell may lie from spare flip-flops of its own clock (um)
  variable reach 250.0
  # Part of the reach kept for an island's own extent, the coverage samples
  # and legalization, so that the lattice pitch is the reach less this (um)
  variable allowance 25.0
  variable sample 10.0
  # Island half-size kept clear of macro halos and the core edge (um)
  variable pad_x 20.0
  variable pad_y 10.0
  variable clocks {clk_core clk_fabric}
  variable short {clk_core core clk_fabric fabric}
  # Units whose nearby islands carry flip-flops of both clocks
  variable units {u_config u_record_out}
  variable flop_cell sg13g2_sdfrbpq_1
  # Longest chain hop that a spare flip-flop drives unbuffered (um)
  variable hop 100.0
  # Combinational spares: kind, cell, tie of every input
  # Two ties of each value keep every tie within the Liberty fanout limit of
  # 8 (an island has 22 gate inputs and up to four flip-flop D pins).
  variable gates {
    nand2_0 sg13g2_nand2_1 lo
    nand2_1 sg13g2_nand2_1 lo
    nor2_0  sg13g2_nor2_1  hi
    nor2_1  sg13g2_nor2_1  hi
    inv_0   sg13g2_inv_1   lo
    inv_1   sg13g2_inv_1   lo
    a21oi_0 sg13g2_a21oi_1 hi_1
    o21ai_0 sg13g2_o21ai_1 hi_1
    mux2_0  sg13g2_mux2_1  lo_1
    xor2_0  sg13g2_xor2_1  hi
    buf4_0  sg13g2_buf_4   lo
  }
  variable ties {lo lo_1 hi hi_1}
  # Tie of the flip-flops' D pins
  variable flop_tie lo_1
  variable dir [file dirname [file normalize [info script]]]
}
source [file join $spares::dir north_pins.tcl]

proc spares::um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc spares::dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc spares::centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Macro outlines with their halo and a pad (um)
proc spares::macro_boxes {pad_x pad_y} {
  set halo [expr {[info exists ::env(MACRO_HALO)] ? $::env(MACRO_HALO) : 10.0}]
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[um [$box xMin]] - $halo - $pad_x}] [expr {[um [$box yMin]] - $halo - $pad_y}] \
                       [expr {[um [$box xMax]] + $halo + $pad_x}] [expr {[um [$box yMax]] + $halo + $pad_y}]]
    }
  }
  return $boxes
}

proc spares::is_free {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 0
    }
  }
  return 1
}

# Nearest point of free row space to a point
# The nearest free point outside a set of boxes lies on a line through the
# point or along a box edge, so only those crossings are tried.
proc spares::nearest_free {x y boxes} {
  variable pad_x
  variable pad_y
  set core [[ord::get_db_block] getCoreArea]
  set left [expr {[um [$core xMin]] + $pad_x}]
  set right [expr {[um [$core xMax]] - $pad_x}]
  set bottom [expr {[um [$core yMin]] + $pad_y}]
  set top [expr {[um [$core yMax]] - $pad_y}]
  set x [expr {min(max($x, $left), $right)}]
  set y [expr {min(max($y, $bottom), $top)}]
  if {[is_free $x $y $boxes]} {
    return [list $x $y]
  }
  set xs [list $x $left $right]
  set ys [list $y $bottom $top]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set best {}
  set best_distance 1e12
  foreach cx $xs {
    if {$cx < $left || $cx > $right} {
      continue
    }
    foreach cy $ys {
      if {$cy < $bottom || $cy > $top} {
        continue
      }
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance < $best_distance && [is_free $cx $cy $boxes]} {
        set best_distance $distance
        set best [list $cx $cy]
      }
    }
  }
  if {![llength $best]} {
    error "spares: no free row space near ($x $y)"
  }
  return $best
}

# Plan the islands from the outline and the macros
# Manhattan circles are squares turned 45 degrees, which tile the plane when
# centred on alternate points of a square lattice, so islands stand on the
# lattice points whose column and row add up to an even number. A point on a
# macro or its halo moves to the nearest free row space. Row space that the
# moved islands leave too far away gets an island on the nearest odd lattice
# point, moved in the same way. Returns the pitch, the lattice size and the
# islands as {column row x y}.
proc spares::plan {} {
  variable reach
  variable allowance
  variable sample
  variable pad_x
  variable pad_y
  set core [[ord::get_db_block] getCoreArea]
  set x0 [um [$core xMin]]
  set y0 [um [$core yMin]]
  set width [expr {[um [$core xMax]] - $x0}]
  set height [expr {[um [$core yMax]] - $y0}]
  set target [expr {$reach - $allowance}]
  set columns [expr {int(ceil($width / $target))}]
  set rows [expr {int(ceil($height / $target))}]
  set pitch_x [expr {$width / $columns}]
  set pitch_y [expr {$height / $rows}]
  set island_boxes [macro_boxes $pad_x $pad_y]
  set free_boxes [macro_boxes 0 0]

  # Place the even lattice points
  set islands {}
  set reserves {}
  set moved 0
  for {set column 0} {$column <= $columns} {incr column} {
    for {set row 0} {$row <= $rows} {incr row} {
      set x [expr {$x0 + $column * $pitch_x}]
      set y [expr {$y0 + $row * $pitch_y}]
      if {($column + $row) % 2} {
        lappend reserves [list $column $row $x $y]
        continue
      }
      lassign [nearest_free $x $y $island_boxes] fx fy
      if {abs($fx - $x) + abs($fy - $y) > 1.0 && ![is_free $x $y $free_boxes]} {
        incr moved
      }
      lappend islands [list $column $row $fx $fy]
    }
  }
  set lattice [llength $islands]

  # Sample the free row space
  set samples {}
  for {set x [expr {$x0 + $sample / 2}]} {$x < $x0 + $width} {set x [expr {$x + $sample}]} {
    for {set y [expr {$y0 + $sample / 2}]} {$y < $y0 + $height} {set y [expr {$y + $sample}]} {
      if {[is_free $x $y $free_boxes]} {
        lappend samples $x $y
      }
    }
  }
  set nearest [lrepeat [expr {[llength $samples] / 2}] 1e12]
  set pending $islands

  # Add reserve points where the row space is left too far away
  set added 0
  while 1 {
    foreach island $pending {
      lassign $island column row ix iy
      set index 0
      foreach {x y} $samples {
        set distance [expr {abs($x - $ix) + abs($y - $iy)}]
        if {$distance < [lindex $nearest $index]} {
          lset nearest $index $distance
        }
        incr index
      }
    }
    set worst 0.0
    set worst_index 0
    set index 0
    foreach distance $nearest {
      if {$distance > $worst} {
        set worst $distance
        set worst_index $index
      }
      incr index
    }
    if {$worst <= $target || ![llength $reserves]} {
      break
    }
    set wx [lindex $samples [expr {2 * $worst_index}]]
    set wy [lindex $samples [expr {2 * $worst_index + 1}]]
    set best 0
    set best_distance 1e12
    foreach reserve $reserves index [lsearch -all $reserves *] {
      lassign $reserve column row x y
      set distance [expr {abs($x - $wx) + abs($y - $wy)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
    }
    lassign [lindex $reserves $best] column row x y
    set reserves [lreplace $reserves $best $best]
    set pending [list [concat $column $row [nearest_free $x $y $island_boxes]]]
    lappend islands {*}$pending
    incr added
  }
  if {$worst > $target} {
    error [format "spares: free row space at (%.0f %.0f) lies %.0f um from the nearest island" $wx $wy $worst]
  }
  return [dict create pitch_x $pitch_x pitch_y $pitch_y columns $columns rows $rows \
            lattice $lattice moved $moved added $added worst $worst islands $islands]
}

# Clock port behind a clock net, and whether a clock gate stands before it
# The walk goes back through buffers, inverters and clock gates. The core
# clock's ungated registers sit behind a gate cell whose enable is tied high
# once the trunk is built, and that gate counts as no gate.
proc spares::clock_source {net} {
  variable clock_sources
  if {$net eq "NULL"} {
    return {"" 0}
  }
  set name [$net getName]
  if {[info exists clock_sources($name)]} {
    return $clock_sources($name)
  }
  set clock_sources($name) {"" 0}
  set result {"" 0}
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {[llength [$net getBTerms]]} {
    set result [list [[lindex [$net getBTerms] 0] getName] 0]
  } elseif {$driver ne "" && [$driver findITerm CLK] ne "NULL"} {
    lassign [clock_source [[$driver findITerm CLK] getNet]] port gated
    set enable [$driver findITerm GATE]
    if {$enable ne "NULL" && [tie_value [$enable getNet]] ne "hi"} {
      set gated 1
    }
    set result [list $port $gated]
  } elseif {$driver ne "" && ![[$driver getMaster] isBlock]} {
    set inputs [lmap term [$driver getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    if {[llength $inputs] == 1} {
      set result [clock_source [[lindex $inputs 0] getNet]]
    }
  }
  set clock_sources($name) $result
  return $result
}

proc spares::clock_path {iterm} {
  return [clock_source [$iterm getNet]]
}

# Value of a net that a tie cell drives: lo, hi, or empty
proc spares::tie_value {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      switch [[[$term getInst] getMaster] getName] {
        sg13g2_tielo {return lo}
        sg13g2_tiehi {return hi}
      }
    }
  }
  return ""
}

proc spares::is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# Driver behind a net's buffers: an instance, port:NAME, or empty
proc spares::root {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return port:[[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![is_buffer $driver]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Scan registers of each clock, with the nets that the spares share
# Returns per clock the registers, the ungated ones, and the synchronized
# reset, which is the non-tie driver behind the most reset pins.
proc spares::domains {} {
  variable clocks
  set block [ord::get_db_block]
  set result [dict create]
  foreach clock $clocks {
    dict set result $clock [dict create registers {} ungated {} reset "" resettable {}]
  }
  set reset_counts [dict create]
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    lassign [clock_path [$inst findITerm CLK]] clock gated
    if {$clock ni $clocks} {
      continue
    }
    dict with result $clock {
      lappend registers $inst
      if {!$gated} {
        lappend ungated $inst
      }
    }
    set reset_net [[$inst findITerm RESET_B] getNet]
    if {$reset_net ne "NULL" && [tie_value $reset_net] eq ""} {
      set driver [root $reset_net]
      if {$driver ne "" && ![string match port:* $driver]} {
        dict incr reset_counts [list $clock $driver]
      }
    }
  }
  foreach clock $clocks {
    set best ""
    set most 0
    dict for {key count} $reset_counts {
      lassign $key owner driver
      if {$owner eq $clock && $count > $most} {
        set most $count
        set best $driver
      }
    }
    if {$best eq ""} {
      error "spares: no synchronized reset found for $clock"
    }
    dict set result $clock reset $best
    dict set result $clock reset_count $most
    set resettable {}
    foreach inst [dict get $result $clock registers] {
      set reset_net [[$inst findITerm RESET_B] getNet]
      if {$reset_net ne "NULL" && [tie_value $reset_net] eq "" && [root $reset_net] eq $best} {
        lappend resettable $inst
      }
    }
    dict set result $clock resettable $resettable
  }
  return $result
}

proc spares::nearest {insts x y} {
  set best ""
  set best_distance 1e12
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    set distance [expr {abs([um $ix] - $x) + abs([um $iy] - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $inst
    }
  }
  return $best
}

# Centres of the units' cells
# Synthesis names the registers and clock gates after their unit, but not
# its combinational cells. The fabric clock serves only these two units and
# its own reset synchronizer, so every logic cell of the fabric clock counts
# as well, which takes in the repeaters on the units' long nets. Revision B
# inherits these islands and moves the record port buffers to the top row
# below its north pins, so the places they will take count too.
proc spares::unit_points {cells} {
  variable units
  set points {}
  foreach {inst found} $cells {
    set named 0
    foreach unit $units {
      if {[string match $unit.* [$inst getName]]} {
        set named 1
      }
    }
    if {$named || "clk_fabric" in $found} {
      lappend points {*}[centre $inst]
    }
  }
  foreach point [north_pins::buffer_points] {
    lappend points {*}[lrange $point 1 2]
  }
  return $points
}

# Distance from a point to the nearest of the units' cells
proc spares::near_units {x y points} {
  set best 1e12
  foreach {ux uy} $points {
    set best [expr {min($best, abs($ux - $x) + abs($uy - $y))}]
  }
  return $best
}

# Clocks of an island's flip-flops
# Near the units both, else the clock with more registers within reach.
proc spares::island_clocks {x y points domains} {
  variable reach
  variable clocks
  if {[near_units $x $y $points] <= $reach} {
    return $clocks
  }
  set counts [dict create]
  foreach clock $clocks {
    dict set counts $clock 0
    foreach inst [dict get $domains $clock registers] {
      lassign [$inst getLocation] ix iy
      if {abs([um $ix] - $x) + abs([um $iy] - $y) <= $reach} {
        dict incr counts $clock
      }
    }
  }
  return [list [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]]
}

# Clocks that a cell serves
# A register or clock gate belongs to the clock at its clock pin, a macro to
# the clock at its clock pin. A combinational cell belongs to the clocks of
# the registers, gates and macros whose data pins its outputs reach. A cell
# that reaches no data pin but a functional output port belongs to the
# clocks of the registers that feed it. A cell whose outputs reach only clock
# pins is part of a clock tree. The rest, which reach only reset, scan and
# test pins or the scan outputs, are tied to no clock.
proc spares::sequential_clock {inst} {
  variable sequential_clocks
  if {[info exists sequential_clocks($inst)]} {
    return $sequential_clocks($inst)
  }
  set clock ""
  foreach term [$inst getITerms] {
    if {[is_clock_pin $term]} {
      set clock [lindex [clock_path $term] 0]
      break
    }
  }
  set sequential_clocks($inst) $clock
  return $clock
}

proc spares::is_sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL"}]
}

proc spares::is_clock_pin {term} {
  set mterm [$term getMTerm]
  return [expr {[$mterm getName] eq "CLK" || [$mterm getSigType] eq "CLOCK"}]
}

proc spares::is_data_pin {term} {
  set inst [$term getInst]
  set name [[$term getMTerm] getName]
  if {[[$inst getMaster] isBlock]} {
    return [expr {![is_clock_pin $term] && ![string match *BIST* $name]}]
  }
  return [expr {$name in {D GATE}}]
}

# Clocks, "tree" and "port" that a cell's outputs reach
proc spares::load_clocks {inst} {
  variable load_clocks
  if {[info exists load_clocks($inst)]} {
    return $load_clocks($inst)
  }
  set load_clocks($inst) {}
  set found {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    foreach term [$net getBTerms] {
      if {![string match scan_out* [$term getName]]} {
        lappend found port
      }
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set load [$term getInst]
      if {[is_sequential $load]} {
        if {[is_clock_pin $term]} {
          lappend found tree
        } elseif {[is_data_pin $term]} {
          lappend found [sequential_clock $load]
        }
      } else {
        lappend found {*}[load_clocks $load]
      }
    }
  }
  set found [lsort -unique [lsearch -all -inline -not -exact $found ""]]
  set load_clocks($inst) $found
  return $found
}

proc spares::source_clocks {inst} {
  variable source_clocks
  if {[info exists source_clocks($inst)]} {
    return $source_clocks($inst)
  }
  set source_clocks($inst) {}
  set found {}
  foreach input [$inst getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
      continue
    }
    foreach term [[$input getNet] getITerms] {
      if {![$term isOutputSignal]} {
        continue
      }
      set driver [$term getInst]
      if {[is_sequential $driver]} {
        lappend found [sequential_clock $driver]
      } else {
        lappend found {*}[source_clocks $driver]
      }
    }
  }
  set found [lsort -unique [lsearch -all -inline -not -exact $found ""]]
  set source_clocks($inst) $found
  return $found
}

# Whether a cell's outputs reach an asynchronous reset or set pin
# The walk goes on through buffers and inverters only.
proc spares::reaches_reset {inst} {
  variable reaches_reset
  if {[info exists reaches_reset($inst)]} {
    return $reaches_reset($inst)
  }
  set reaches_reset($inst) 0
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach term [[$output getNet] getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set load [$term getInst]
      if {[is_sequential $load]} {
        if {[[$term getMTerm] getName] in {RESET_B SET_B}} {
          set reaches_reset($inst) 1
          return 1
        }
      } elseif {[regexp {^sg13g2_(buf|inv)_} [[$load getMaster] getName]] && [reaches_reset $load]} {
        set reaches_reset($inst) 1
        return 1
      }
    }
  }
  return 0
}

# Logic cells with their clocks
# Spares, macros, fill, taps, ties, antenna diodes and clock tree cells are
# left out, and so are reset tree cells, whose outputs reach an asynchronous
# reset or set pin. The core reset also feeds the fabric's synchronizer of
# it, so without that rule every buffer of the core reset tree counted as
# fabric logic, and in run dev-7 a reset buffer that the base ECO put at the
# south edge (fanout30561) lay 560 um from any fabric spare flip-flop.
# A cell tied to no clock gets "any".
proc spares::logic_cells {} {
  interp recursionlimit {} 20000
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]] || [$master isBlock] || [$master getType] ne "CORE"
        || [regexp {^sg13g2_(fill|decap|tie|antenna)} [$master getName]]} {
      continue
    }
    if {[is_sequential $inst]} {
      set found [sequential_clock $inst]
    } elseif {[reaches_reset $inst]} {
      continue
    } else {
      set reached [load_clocks $inst]
      set found [lsearch -all -inline -not -regexp $reached {^(tree|port)$}]
      if {![llength $found] && "port" in $reached} {
        set found [source_clocks $inst]
      } elseif {$reached eq "tree"} {
        continue
      }
    }
    if {![llength $found]} {
      set found any
    }
    lappend cells $inst $found
  }
  return $cells
}

# Distance from every logic cell to the spare flip-flops of its clocks
# Distances run between cell centres, in um. Returns per clock the number of
# cells, the worst distance, the cell there, and the cells beyond the reach.
proc spares::coverage {} {
  variable reach
  variable clocks
  set bin $reach
  set flops [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_\d+_\d+_flop_} [$inst getName]]} {
      lassign [centre $inst] x y
      set clock [lindex [clock_path [$inst findITerm CLK]] 0]
      foreach key [list $clock any] {
        dict lappend flops [list $key [expr {int(floor($x / $bin))}] [expr {int(floor($y / $bin))}]] $x $y
        dict lappend flops [list $key all] $x $y
      }
    }
  }
  set result [dict create]
  foreach key [concat $clocks any] {
    dict set result $key [dict create cells 0 worst 0.0 worst_cell "" beyond {}]
  }
  foreach {inst found} [logic_cells] {
    lassign [centre $inst] x y
    set bx [expr {int(floor($x / $bin))}]
    set by [expr {int(floor($y / $bin))}]
    foreach clock $found {
      set best 1e12
      for {set dx -1} {$dx <= 1} {incr dx} {
        for {set dy -1} {$dy <= 1} {incr dy} {
          set key [list $clock [expr {$bx + $dx}] [expr {$by + $dy}]]
          if {[dict exists $flops $key]} {
            foreach {fx fy} [dict get $flops $key] {
              set best [expr {min($best, abs($fx - $x) + abs($fy - $y))}]
            }
          }
        }
      }
      if {$best > $reach && [dict exists $flops [list $clock all]]} {
        foreach {fx fy} [dict get $flops [list $clock all]] {
          set best [expr {min($best, abs($fx - $x) + abs($fy - $y))}]
        }
      }
      dict with result $clock {
        incr cells
        if {$best > $worst} {
          set worst $best
          set worst_cell [$inst getName]
        }
        if {$best > $reach} {
          lappend beyond [list [$inst getName] $x $y $best]
        }
      }
    }
  }
  return $result
}

# Place a row of cells centred on a point
# The cells are placed FIRM on sites of the row, so that no later
# legalization moves an island from where its reach was planned (the tree
# step moved spares up to 44 um when they were left PLACED).
proc spares::place_row {insts x row} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[$row getSite] getWidth]
  set width 0
  foreach inst $insts {
    incr width [[$inst getMaster] getWidth]
  }
  set left [expr {[dbu $x] - $width / 2}]
  set left [expr {[$core xMin] + ($left - [$core xMin]) / $site * $site}]
  foreach inst $insts {
    $inst setOrient [$row getOrient]
    $inst setLocation $left [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    incr left [[$inst getMaster] getWidth]
  }
}

proc spares::insert {} {
  variable reach
  variable clocks
  variable short
  variable gates
  variable flop_cell
  set block [ord::get_db_block]
  set db [ord::get_db]

  # Plan the islands
  set plan [plan]
  dict with plan {}
  puts [format "spares: lattice of %d x %d steps at %.1f x %.1f um, %d islands on its even points (%d moved off macros), %d added on odd points" \
          $columns $rows $pitch_x $pitch_y $lattice $moved $added]
  puts [format "spares: every free row space within %.0f um of an island (samples every %.0f um)" \
          $worst $::spares::sample]

  # Find the nets that the spare flip-flops share
  set domains [domains]
  set scan_registers {}
  foreach clock $clocks {
    set info [dict get $domains $clock]
    puts [format "spares: %s has %d scan registers, %d ungated, reset from %s on %d of them" $clock \
            [llength [dict get $info registers]] [llength [dict get $info ungated]] \
            [[dict get $info reset] getName] [dict get $info reset_count]]
    lappend scan_registers {*}[dict get $info registers]
    if {![llength [dict get $info ungated]] || ![llength [dict get $info resettable]]} {
      error "spares: $clock has no ungated or no reset register to take nets from"
    }
  }
  set unit_points [unit_points [logic_cells]]

  # Rows by their lower edge
  set rows_at [dict create]
  foreach row [$block getRows] {
    dict set rows_at [[$row getBBox] yMin] $row
  }
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  set count 0
  set area 0.0
  set sinks [dict create clk_core 0 clk_fabric 0]
  set both 0
  foreach island $islands {
    lassign $island column row x y
    set prefix spare_${column}_${row}

    # Choose the island's clocks
    set island_clocks [island_clocks $x $y $unit_points $domains]
    if {[llength $island_clocks] > 1} {
      incr both
    }

    # Make the ties
    set ties [dict create]
    set tie_insts {}
    foreach value $spares::ties {
      set level [string range $value 0 1]
      set tie [odb::dbInst_create $block [$db findMaster sg13g2_tie$level] ${prefix}_tie$value]
      set net [odb::dbNet_create $block ${prefix}_$value]
      [$tie findITerm L_[string toupper $level]] connect $net
      dict set ties $value $net
      lappend tie_insts $tie
    }

    # Make the gates, inputs tied and outputs open
    set gate_insts {}
    foreach {kind cell value} $gates {
      set inst [odb::dbInst_create $block [$db findMaster $cell] ${prefix}_$kind]
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
          $term connect [dict get $ties $value]
        }
      }
      lappend gate_insts $inst
    }

    # Make the flip-flops
    set flop_rows {}
    foreach clock $island_clocks {
      set info [dict get $domains $clock]
      set clock_net [[[nearest [dict get $info ungated] $x $y] findITerm CLK] getNet]
      set reset_net [[[nearest [dict get $info resettable] $x $y] findITerm RESET_B] getNet]
      set enable_net [[[nearest $scan_registers $x $y] findITerm SCE] getNet]
      set flops {}
      foreach index {0 1} {
        set name ${prefix}_flop_[dict get $short $clock]_$index
        set inst [odb::dbInst_create $block [$db findMaster $flop_cell] $name]
        [$inst findITerm D] connect [dict get $ties $spares::flop_tie]
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm RESET_B] connect $reset_net
        [$inst findITerm SCE] connect $enable_net
        [$inst findITerm Q] connect [odb::dbNet_create $block ${name}_q]
        lappend flops $inst
        dict incr sinks $clock
      }
      lappend flop_rows $flops
    }

    # Place the island: flip-flops on the middle row and, for a second clock,
    # the row below, with the gates and ties on the row above
    set middle [expr {[$core yMin] + ([dbu $y] - [$core yMin]) / $row_height * $row_height}]
    set above [expr {$middle + $row_height}]
    set below [expr {$middle - $row_height}]
    foreach level [list $middle $above $below] {
      if {![dict exists $rows_at $level]} {
        error "spares: $prefix at ([format %.1f $x] [format %.1f $y]) has no row at [um $level] um"
      }
    }
    place_row [lindex $flop_rows 0] $x [dict get $rows_at $middle]
    place_row [concat $gate_insts $tie_insts] \
      $x [dict get $rows_at $above]
    if {[llength $flop_rows] > 1} {
      place_row [lindex $flop_rows 1] $x [dict get $rows_at $below]
    }
  }

  insert_gates $domains

  # Join the supplies before dont_touch, which global_connect skips (ODB-0383)
  global_connect

  # Keep repair away from the spare gates and ties
  # The flip-flops stay free. A dont_touch cell's pins cannot be moved
  # (ODB-0369, ODB-0370), and the chain stitching, the tree builder and every
  # repair that buffers a reset, scan enable or chain net move them: placement
  # repair stopped with RSZ-3006 on a spare's scan enable. The floorplan check
  # holds their cell, D pin and nets instead.
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      if {![string match spare_*_flop_* [$inst getName]] && ![is_spare_gate $inst]} {
        $inst setDoNotTouch 1
      }
      set area [expr {$area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
      incr count
    }
  }
  foreach net [$block getNets] {
    if {[regexp {^spare_\d+_\d+_(lo|hi)(_1)?$|^spare_clkgate_[a-z]+_\d+_(gate|high)$} [$net getName]]} {
      $net setDoNotTouch 1
    }
  }

  # Report the cost
  set logic 0
  set logic_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match spare_* [$inst getName]] && ![$master isBlock]} {
      incr logic
      set logic_area [expr {$logic_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  puts [format "spares: %d islands, %d with flip-flops of both clocks, %d cells, %.0f um2 (%.2f%% of %d cells, %.0f um2)" \
          [llength $islands] $both $count $area [expr {100.0 * $count / $logic}] $logic $logic_area]
  foreach clock $clocks {
    puts [format "spares: %s gets %d spare clock sinks beside %d scan registers" $clock \
            [dict get $sinks $clock] [llength [dict get $domains $clock registers]]]
  }

  # Check the reach for each clock
  set failed 0
  dict for {clock figures} [coverage] {
    dict with figures {
      puts [format "spares: %d logic cells %s, the farthest %.0f um from a spare flip-flop of %s (%s)" \
              $cells [expr {$clock eq "any" ? "tied to no clock" : "of $clock"}] $worst \
              [expr {$clock eq "any" ? "either clock" : "that clock"}] $worst_cell]
      if {[llength $beyond]} {
        incr failed
        foreach item [lrange $beyond 0 9] {
          puts [format "spares: %s at (%.0f %.0f) lies %.0f um from a %s spare" {*}$item $clock]
        }
      }
    }
  }
  if {$failed} {
    error "spares: logic cells beyond $reach um of a spare flip-flop of their clock"
  }
}

# Spare clock gates
# Every spare flip-flop hangs on a spare gate of its clock and of the tree's
# region that it lies in. GATE sits on a tie-low, so the branch is quiet in
# functional mode, and SCE on the gates' test enable, so the flip-flops
# shift with their chain. A tie-high beside each gate is left for the
# stepping that opens the branch. The tree step places the core gates at the
# hub and the fabric gates at the fabric root.
proc spares::is_spare_gate {inst} {
  return [regexp {^spare_clkgate_[a-z]+_\d+$} [$inst getName]]
}

proc spares::insert_gates {domains} {
  variable clocks
  variable short
  set block [ord::get_db_block]
  set db [ord::get_db]
  set ::clock_trunk_procs_only 1
  source [file join $spares::dir clock_trunk.tcl]
  unset ::clock_trunk_procs_only
  clock_trunk::plan_regions

  # Take the test enable from a clock gate that scan insertion joined
  set enable_net NULL
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [[$inst findITerm SCE] getNet] ne "NULL"} {
      set enable_net [[$inst findITerm SCE] getNet]
      break
    }
  }
  if {$enable_net eq "NULL"} {
    error "spares: no clock gate's test enable to join"
  }

  set gate_master [$db findMaster sg13g2_slgcp_1]
  set total 0
  foreach clock $clocks {
    # Group the clock's spare flip-flops by region
    set regions [dict create]
    foreach inst [$block getInsts] {
      if {[string match spare_*_flop_[dict get $short $clock]_* [$inst getName]]} {
        dict lappend regions [clock_trunk::region {*}[centre $inst]] $inst
      }
    }
    set port_net [[$block findBTerm $clock] getNet]

    # Make one closed gate a region
    set index 0
    foreach region [lsort -dictionary [dict keys $regions]] {
      set flops [dict get $regions $region]
      set name spare_clkgate_[dict get $short $clock]_$index
      set gate [odb::dbInst_create $block $gate_master $name]
      set gate_net [odb::dbNet_create $block ${name}_gclk]
      $gate_net setSigType CLOCK
      [$gate findITerm CLK] connect $port_net
      [$gate findITerm GCLK] connect $gate_net
      [$gate findITerm SCE] connect $enable_net
      set low [odb::dbInst_create $block [$db findMaster sg13g2_tielo] ${name}_lo]
      set high [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${name}_hi]
      set low_net [odb::dbNet_create $block ${name}_gate]
      set high_net [odb::dbNet_create $block ${name}_high]
      [$low findITerm L_LO] connect $low_net
      [$high findITerm L_HI] connect $high_net
      [$gate findITerm GATE] connect $low_net
      foreach flop $flops {
        set clock_pin [$flop findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $gate_net
      }

      # Stand the gate and its ties beside its first island
      lassign [[lindex $flops 0] getLocation] x y
      set x [expr {$x - [$gate_master getWidth]}]
      foreach inst [list $gate $low $high] {
        set x [expr {$x - [[$inst getMaster] getWidth]}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
      }
      puts [format "spares: %s closes %d flip-flops of %s in region %s" $name [llength $flops] $clock $region]
      incr index
    }
    incr total $index
  }
  puts "spares: $total spare clock gates, each with a tie-low on GATE and a tie-high beside it"
}

# Buffer the long chain hops that spare flip-flops drive
# The chains join flip-flops of one clock in bands across the die, so a
# spare can drive a hop of up to 2.7 mm to the next island or the scan
# output. Placement repair sized up 12 of 164 spares on hops of 750 um and
# more, so each hop over the limit gets a buffer beside its spare, which
# repair may size instead.
proc spares::buffer_hops {} {
  variable hop
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match spare_*_flop_* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm Q]
    set net [$output getNet]
    set box [$net getTermBBox]
    if {[um [expr {[$box dx] + [$box dy]}]] <= $hop} {
      continue
    }
    set name chainbuf_[string range [$inst getName] 6 end]
    set buffer [odb::dbInst_create $block $master $name]
    set inner [odb::dbNet_create $block ${name}_net]
    $output disconnect
    $output connect $inner
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
    lassign [$inst getLocation] x y
    $buffer setOrient [$inst getOrient]
    $buffer setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
    $buffer setPlacementStatus PLACED
    incr count
  }
  puts "spares: $count chain hops over [format %.0f $hop] um buffered beside their spare flip-flops"
}

# Kept pins
# A change may connect every signal pin of a spare but the flip-flops' and
# gates' clock, scan and reset pins, which carry base nets. The flip-flops'
# Q is left out as well: it drives the scan chain, whose routed net an
# obstruction would cut off from its own pin. Each kept pin is
# covered on Metal2 and Metal3 by an obstruction at its keep box, the
# bounding box of its Metal1 grown by keep_margin (um). The margin is zero
# because SCD of sg13g2_sdfrbpq_1 lies 0.18 um from D, and its access pad on
# the next Metal2 track must keep 0.21 um from the box.
namespace eval spares {
  variable keep_margin 0.0
  variable keep_layers {Metal2 Metal3}
  variable keep_gaps {Metal2 210 Metal3 210}
  variable tie_pattern {^spare_\d+_\d+_(lo|hi)(_1)?$|^spare_clkgate_[a-z]+_\d+_gate$}
}

# Pins of free spare cells
# A pin counts by its connection, not by its name: on a tie net, on no net,
# or alone on its net (the tie-high output that a stepping may open a spare
# clock gate with). A spare that a stepping has used keeps only the pins that
# it left tied.
proc spares::kept_pins {} {
  variable tie_pattern
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      set net [$term getNet]
      if {$net eq "NULL" || [regexp $tie_pattern [$net getName]]
          || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
        lappend kept $term
      }
    }
  }
  return $kept
}

proc spares::term_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc spares::pin_rects {iterm} {
  set rects {}
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    if {[$layer getName] eq "Metal1"} {
      lappend rects [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $rects
}

proc spares::keep_box {iterm} {
  variable keep_margin
  set margin [dbu $keep_margin]
  set rects [pin_rects $iterm]
  if {![llength $rects]} {
    error "spares: [term_name $iterm] has no Metal1 shape"
  }
  set x0 [tcl::mathfunc::min {*}[lmap rect $rects {lindex $rect 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap rect $rects {lindex $rect 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap rect $rects {lindex $rect 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap rect $rects {lindex $rect 3}]]
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

# Keep boxes of a pin, one for each Metal1 rectangle
# An obstruction over an L-shaped pin's bounding box would cover the
# neighbouring input pins that it wraps (nor2 B, nand2 A, a21oi and o21ai
# B1), so a tie to those would always lie under another pin's obstruction.
proc spares::keep_rects {iterm} {
  variable keep_margin
  set margin [dbu $keep_margin]
  set rects [pin_rects $iterm]
  if {![llength $rects]} {
    error "spares: [term_name $iterm] has no Metal1 shape"
  }
  return [lsort -unique [lmap rect $rects {
    lassign $rect x0 y0 x1 y1
    list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
  }]]
}

# Shape index
# Boxes are filed in buckets of 5 um by kind: pin (Metal1 of signal pins),
# keep (Metal1 of kept pins), Metal2 and Metal3 (fixed wiring).
proc spares::index_add {kind box net {owner ""}} {
  variable shapes
  lassign $box x0 y0 x1 y1
  for {set gx [expr {$x0 / 5000}]} {$gx <= $x1 / 5000} {incr gx} {
    for {set gy [expr {$y0 / 5000}]} {$gy <= $y1 / 5000} {incr gy} {
      lappend shapes($kind,$gx,$gy) [list $x0 $y0 $x1 $y1 $net $owner]
    }
  }
}

# Whether a box comes closer than a gap to a shape of another net
# Shapes of the owner given are held to owner_gap instead, or left aside
# when it is negative.
proc spares::index_hits {kind box net gap {owner ""} {owner_gap -1}} {
  variable shapes
  lassign $box x0 y0 x1 y1
  for {set gx [expr {($x0 - $gap) / 5000}]} {$gx <= ($x1 + $gap) / 5000} {incr gx} {
    for {set gy [expr {($y0 - $gap) / 5000}]} {$gy <= ($y1 + $gap) / 5000} {incr gy} {
      if {![info exists shapes($kind,$gx,$gy)]} {
        continue
      }
      foreach entry $shapes($kind,$gx,$gy) {
        lassign $entry ex0 ey0 ex1 ey1 other entry_owner
        if {$other eq $net} {
          continue
        }
        set space $gap
        if {$owner ne "" && $entry_owner eq $owner} {
          if {$owner_gap < 0} {
            continue
          }
          set space $owner_gap
        }
        if {$x0 < $ex1 + $space && $x1 + $space > $ex0 && $y0 < $ey1 + $space && $y1 + $space > $ey0} {
          return 1
        }
      }
    }
  }
  return 0
}

# Vias of the tie wiring
# The technology's own vias serve, so that the design gains no via of its
# own. Via1 comes in two forms for the pin's Metal1, with the Metal2 pad
# along the vertical run.
proc spares::tie_vias {} {
  set tech [[ord::get_db] getTech]
  set vias [dict create]
  foreach {form name} {via1_v Via1_YY via1_h Via1_XY via2 Via2_YX} {
    set via [$tech findVia $name]
    if {$via eq "NULL"} {
      error "spares: the technology has no via $name"
    }
    dict set vias $form $via
  }
  return $vias
}

# Via points on a pin
# A point lies on a Metal2 track where the via's Metal1 fits inside one of
# the pin's rectangles, else at the middle of the room left in it. The ends
# of that room come last, for pins beside a supply via stack.
proc spares::via_points {iterm} {
  set block [ord::get_db_block]
  lassign [[$block findTrackGrid [[[ord::get_db] getTech] findLayer Metal2]] getGridPatternX 0] origin count step
  set points {}
  foreach rect [pin_rects $iterm] {
    lassign $rect x0 y0 x1 y1
    foreach {form half_x half_y} {v 105 145 h 145 105} {
      set left [expr {$x0 + $half_x}]
      set right [expr {$x1 - $half_x}]
      set bottom [expr {$y0 + $half_y}]
      set top [expr {$y1 - $half_y}]
      if {$left > $right || $bottom > $top} {
        continue
      }
      set y [expr {(($bottom + $top) / 2) / 5 * 5}]
      set track [expr {$origin + int(ceil(double($left - $origin) / $step)) * $step}]
      set found 0
      for {} {$track <= $right} {incr track $step} {
        lappend points [list 0 $track $y $form]
        set found 1
      }
      if {!$found} {
        lappend points [list 1 [expr {(($left + $right) / 2) / 5 * 5}] $y $form]
      }
      lappend points [list 2 [expr {($left + 4) / 5 * 5}] $y $form] [list 2 [expr {$right / 5 * 5}] $y $form]
    }
  }
  if {![llength $points]} {
    error "spares: no via fits on [term_name $iterm]"
  }
  return [lmap point [lsort -integer -index 0 $points] {lrange $point 1 3}]
}

# Whether a Via2 of a net at x, y keeps clear of the net's other Via2s
# The Via2 pad on Metal2 is 0.01 um wider than the wire, so two pads of one
# column with a gap under 0.21 um leave a notch on each side of the wire
# between them (170 M2.b misses and 24 Via2 spacing entries in run dev-11,
# at pads on neighbouring Metal3 tracks). Pads that overlap are one shape.
proc spares::via2_clear {net x y} {
  variable via2s
  if {![info exists via2s($net)]} {
    return 1
  }
  foreach point $via2s($net) {
    lassign $point px py
    if {$px == $x && $py != $y && abs($py - $y) < 500} {
      return 0
    }
  }
  return 1
}

# Find a branch from a tie's via point to a load's
# A branch climbs on Metal2 from each point to one Metal3 track and runs
# along it. No part may come within 0.21 um of another net's kept pin, no
# Metal2 within 0.15 um of another net's pin, and none nearer than 0.21 um to
# another net's fixed wiring. Every Metal2 and Metal3 piece stays at the
# minimum area of 0.144 um2, and its Via2s keep clear of the net's own. Tracks
# nearest the two points are tried first.
proc spares::find_branch {net from to {owner ""} {owner_gap -1}} {
  variable keep_gaps
  set block [ord::get_db_block]
  lassign [[$block findTrackGrid [[[ord::get_db] getTech] findLayer Metal3]] getGridPatternY 0] origin count step
  lassign $from fx fy
  lassign $to tx ty
  set gap 210
  # Keep Metal2 0.15 um off other pins
  # A tie wire ending 0.085 um above a flip-flop's SCE left the router's
  # access pad there 0.205 um from it, under the 0.21 um spacing (run
  # dev-obst, two markers). At 0.26 um the row-order search no longer ended
  # in 15 minutes on dev-obst's tree step; at 0.15 um every branch is drawn
  # in the same 74 s as without the gap.
  set pin_gap 150
  set low [expr {min($fy, $ty) - 8 * 3780}]
  set high [expr {max($fy, $ty) + 8 * 3780}]
  set tracks {}
  for {set y [expr {$origin + (($low - $origin) / $step) * $step}]} {$y <= $high} {incr y $step} {
    lappend tracks [list [expr {abs($y - $fy) + abs($y - $ty)}] $y]
  }
  set pieces_by_track {}
  if {$fx == $tx && abs($fy - $ty) >= 430} {
    lappend pieces_by_track [list [list Metal2 [list [expr {$fx - 105}] [expr {min($fy, $ty) - 145}] \
                                             [expr {$fx + 105}] [expr {max($fy, $ty) + 145}]]]]
  }
  if {abs($fx - $tx) >= 430} {
    foreach entry [lsort -integer -index 0 $tracks] {
      set y [lindex $entry 1]
      if {abs($y - $fy) < 430 || abs($y - $ty) < 430 || ![via2_clear $net $fx $y] || ![via2_clear $net $tx $y]} {
        continue
      }
      lappend pieces_by_track [list \
        [list Metal2 [list [expr {$fx - 105}] [expr {min($fy, $y) - 145}] [expr {$fx + 105}] [expr {max($fy, $y) + 145}]]] \
        [list Metal2 [list [expr {$tx - 105}] [expr {min($ty, $y) - 145}] [expr {$tx + 105}] [expr {max($ty, $y) + 145}]]] \
        [list Metal3 [list [expr {min($fx, $tx) - 145}] [expr {$y - 100}] [expr {max($fx, $tx) + 145}] [expr {$y + 100}]]]]
    }
  }
  foreach pieces $pieces_by_track {
    set clear 1
    foreach piece $pieces index {0 1 2} {
      lassign $piece layer box
      set skip [expr {$index == 1 || [llength $pieces] == 1 ? $owner : ""}]
      if {[index_hits keep $box $net [dict get $keep_gaps $layer] $skip $owner_gap] || [index_hits $layer $box $net $gap]
          || ($layer eq "Metal2" && [index_hits pin $box $net $pin_gap $skip $owner_gap])} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return $pieces
    }
  }
  return {}
}

# Draw one branch as a fixed special wire
proc spares::draw_branch {net vias from to pieces {owner ""}} {
  variable via2s
  set tech [[ord::get_db] getTech]
  lassign $from fx fy fform
  lassign $to tx ty tform
  set swire [odb::dbSWire_create $net FIXED]
  odb::dbSBox_create $swire [dict get $vias via1_$fform] $fx $fy NONE
  if {[llength $pieces] == 1} {
    odb::dbSBox_create $swire [$tech findLayer Metal2] [expr {$fx - 100}] [expr {min($fy, $ty) - 100}] \
      [expr {$fx + 100}] [expr {max($fy, $ty) + 100}] NONE
  } else {
    set y [expr {([lindex $pieces 2 1 1] + [lindex $pieces 2 1 3]) / 2}]
    odb::dbSBox_create $swire [$tech findLayer Metal2] [expr {$fx - 100}] [expr {min($fy, $y) - 100}] \
      [expr {$fx + 100}] [expr {max($fy, $y) + 100}] NONE
    odb::dbSBox_create $swire [dict get $vias via2] $fx $y NONE
    lappend via2s([$net getName]) [list $fx $y] [list $tx $y]
    odb::dbSBox_create $swire [$tech findLayer Metal3] [expr {min($fx, $tx) - 100}] [expr {$y - 100}] \
      [expr {max($fx, $tx) + 100}] [expr {$y + 100}] NONE
    odb::dbSBox_create $swire [dict get $vias via2] $tx $y NONE
    odb::dbSBox_create $swire [$tech findLayer Metal2] [expr {$tx - 100}] [expr {min($ty, $y) - 100}] \
      [expr {$tx + 100}] [expr {max($ty, $y) + 100}] NONE
  }
  odb::dbSBox_create $swire [dict get $vias via1_$tform] $tx $ty NONE
  foreach piece $pieces {
    lassign $piece layer box
    index_add $layer $box [$net getName] $owner
  }
}

proc spares::tie_nets {} {
  variable tie_pattern
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp $tie_pattern [$net getName]]} {
      lappend nets $net
    }
  }
  return $nets
}

# Gate row orders
# Runs on Metal3 across a gate row would cross the open outputs of gates on
# other ties, so the tree step lays each row out again, in its own span, as
# one stretch per tie net with the tie among its loads. The stretches then
# share the row's two outer tracks, which clear every pin. A stretch over a
# supply via stack on a rail loses the track on that side, so the row tries
# the stretches in three sequences, each way round.
namespace eval spares {
  variable row_blocks {
    {nand2_0 nand2_1 inv_0 inv_1 buf4_0 tielo}
    {tielo_1 mux2_0}
    {tiehi nor2_0 nor2_1 xor2_0}
    {tiehi_1 a21oi_0 o21ai_0}
  }
}

proc spares::row_orders {} {
  variable row_blocks
  lassign $row_blocks lo lo_1 hi hi_1
  set orders {}
  foreach sequence [list [list $lo $lo_1 $hi $hi_1] [list $hi_1 $hi $lo_1 $lo] [list $lo_1 $lo $hi_1 $hi]] {
    foreach flip {0 1 2 3} {
      set order {}
      foreach stretch $sequence index {0 1 2 3} {
        lappend order {*}[expr {$flip & (1 << ($index % 2)) ? [lreverse $stretch] : $stretch}]
      }
      lappend orders $order
    }
  }
  return $orders
}

# Gate row cells of each island, left to right, checked to abut
proc spares::gate_rows {} {
  set kinds [lindex [row_orders] 0]
  set rows [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_(\d+_\d+)_(\w+)$} [$inst getName] -> island kind] && $kind in $kinds} {
      dict set rows $island $kind $inst
    }
  }
  dict for {island cells} $rows {
    set insts [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} [dict values $cells]]
    lassign [[lindex $insts 0] getLocation] x y
    set orient [[lindex $insts 0] getOrient]
    foreach inst $insts {
      lassign [$inst getLocation] ix iy
      if {$ix != $x || $iy != $y || [$inst getOrient] ne $orient} {
        error "spares: the gate row of island $island is not one abutting stretch at [$inst getName]"
      }
      incr x [[$inst getMaster] getWidth]
    }
  }
  return $rows
}

proc spares::place_order {cells order} {
  set x ""
  foreach inst [dict values $cells] {
    lassign [$inst getLocation] ix y
    if {$x eq "" || $ix < $x} {
      set x $ix
    }
  }
  foreach kind $order {
    if {![dict exists $cells $kind]} {
      continue
    }
    set inst [dict get $cells $kind]
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
  }
}

# File a cell's signal pins, and its kept pins apart
proc spares::index_cell {inst kept_names} {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$term getNet]
    set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
    foreach rect [pin_rects $term] {
      index_add pin $rect $net_name [$inst getName]
    }
    if {[dict exists $kept_names [term_name $term]]} {
      foreach rect [keep_rects $term] {
        index_add keep $rect $net_name [$inst getName]
      }
    }
  }
}

# Drop the shapes of some owners within a box
proc spares::index_drop {box owners} {
  variable shapes
  lassign $box x0 y0 x1 y1
  foreach kind {pin keep Metal2 Metal3} {
    for {set gx [expr {$x0 / 5000}]} {$gx <= $x1 / 5000} {incr gx} {
      for {set gy [expr {$y0 / 5000}]} {$gy <= $y1 / 5000} {incr gy} {
        if {[info exists shapes($kind,$gx,$gy)]} {
          set shapes($kind,$gx,$gy) [lmap entry $shapes($kind,$gx,$gy) {
            expr {[lindex $entry 5] in $owners ? [continue] : $entry}}]
        }
      }
    }
  }
}

# Draw the branches of one tie net, nearest loads first
# The tie's via point is the one that reaches the most loads. A load that no
# clear branch reaches may climb over its own cell's other pins, and is
# listed. Returns the drawn, crossing and unreached loads.
proc spares::draw_net {net vias owner} {
  set driver ""
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    } else {
      lappend loads $term
    }
  }
  if {$driver eq "" || ![llength $loads]} {
    return {0 {} {}}
  }
  set name [$net getName]
  set froms [via_points $driver]
  lassign [lindex $froms 0] dx dy
  set loads [lmap entry [lsort -integer -index 0 [lmap term $loads {
    lassign [lindex [via_points $term] 0] lx ly
    list [expr {abs($lx - $dx) + abs($ly - $dy)}] $term}]] {lindex $entry 1}]

  # Take the tie's via point that reaches the most loads
  set from [lindex $froms 0]
  set most -1
  foreach candidate $froms {
    set reached 0
    foreach term $loads {
      foreach to [via_points $term] {
        if {[llength [find_branch $name $candidate $to]]} {
          incr reached
          break
        }
      }
    }
    if {$reached > $most} {
      set most $reached
      set from $candidate
    }
  }

  set drawn 0
  set crossing {}
  set unreached {}
  foreach term $loads {
    set done 0
    foreach pass {clear near own} {
      foreach to [via_points $term] {
        set load_cell [[$term getInst] getName]
        switch -- $pass {
          clear {set pieces [find_branch $name $from $to]}
          near {set pieces [find_branch $name $from $to $load_cell 0]}
          own {set pieces [find_branch $name $from $to $load_cell]}
        }
        if {[llength $pieces]} {
          draw_branch $net $vias $from $to $pieces $owner
          set done 1
          break
        }
      }
      if {$done} {
        break
      }
    }
    if {!$done} {
      lappend unreached [term_name $term]
    } elseif {$pass eq "own"} {
      lappend crossing [term_name $term]
    }
    incr drawn $done
  }
  return [list $drawn $crossing $unreached]
}

proc spares::undraw_net {net} {
  variable via2s
  unset -nocomplain via2s([$net getName])
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}

# Lay out an island's gate row in an order and draw its tie nets
proc spares::draw_island {island cells nets order region owners kept_names vias} {
  foreach net $nets {
    undraw_net $net
  }
  index_drop $region $owners
  place_order $cells $order
  foreach inst [dict values $cells] {
    index_cell $inst $kept_names
  }
  set drawn 0
  set crossing {}
  set unreached {}
  foreach net $nets {
    lassign [draw_net $net $vias branch_$island] net_drawn net_crossing net_unreached
    incr drawn $net_drawn
    lappend crossing {*}$net_crossing
    lappend unreached {*}$net_unreached
  }
  return [list $drawn $crossing $unreached]
}

# Remove the obstructions over spare pins
# Every Metal2 and Metal3 obstruction that lies inside a spare cell goes.
proc spares::remove_obstructions {} {
  variable keep_layers
  set block [ord::get_db_block]
  set spare_boxes [dict create]
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      set box [$inst getBBox]
      dict lappend spare_boxes [expr {[$box xMin] / 20000}],[expr {[$box yMin] / 20000}] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ni $keep_layers} {
      continue
    }
    set inside 0
    for {set gx [expr {[$box xMin] / 20000 - 1}]} {$gx <= [$box xMin] / 20000} {incr gx} {
      for {set gy [expr {[$box yMin] / 20000 - 1}]} {$gy <= [$box yMin] / 20000} {incr gy} {
        if {[dict exists $spare_boxes $gx,$gy]} {
          foreach cell [dict get $spare_boxes $gx,$gy] {
            lassign $cell x0 y0 x1 y1
            if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
              set inside 1
            }
          }
        }
      }
    }
    if {$inside} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  return $removed
}

# Cover the pins of free spare cells
# The obstructions are routing aids: every global and detailed route holds
# them, the ECOs' included, and the final database goes without them. A tie
# net given in open_nets was left to the router, so its pins stay uncovered.
# Obstructions from an earlier call go first, so that a pin that a stepping
# has connected is no longer covered.
proc spares::make_obstructions {{open_nets {}}} {
  variable keep_layers
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set removed [remove_obstructions]
  set count 0
  set covered 0
  foreach term [kept_pins] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getName] in $open_nets} {
      continue
    }
    foreach box [keep_rects $term] {
      foreach layer $keep_layers {
        odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box
        incr count
      }
    }
    incr covered
  }
  puts "spares: $covered kept pins covered by $count obstructions on [join $keep_layers { and }], $removed old obstructions removed"
  return $covered
}

# Draw the tie wiring
# Made at the end of the tree step, once the spare clock gates and their ties
# stand where they stay. Tie wiring made before goes first. Each tie net
# becomes special with one fixed branch per load, so that both routers leave
# it as drawn. A net that some load cannot reach is left to the router and
# returned, so that its pins stay uncovered.
proc spares::draw_ties {} {
  variable shapes
  variable via2s
  variable keep_layers
  variable tie_pattern
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  array unset shapes
  array unset via2s

  set ties [tie_nets]
  foreach net $ties {
    undraw_net $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearSpecial
  }

  # File the pins, kept pins and fixed wiring round the spares
  set kept_names [dict create]
  set near [dict create]
  foreach term [kept_pins] {
    dict set kept_names [term_name $term] 1
    set box [[$term getInst] getBBox]
    for {set gx [expr {[$box xMin] / 20000 - 2}]} {$gx <= [$box xMax] / 20000 + 2} {incr gx} {
      for {set gy [expr {[$box yMin] / 20000 - 2}]} {$gy <= [$box yMax] / 20000 + 2} {incr gy} {
        dict set near $gx,$gy 1
      }
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[dict exists $near [expr {[$box xMin] / 20000}],[expr {[$box yMin] / 20000}]]} {
      index_cell $inst $kept_names
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [expr {[$sbox getBlockVia] ne "NULL" ? [$sbox getBlockVia] : [$sbox getTechVia]}]
          lassign [$sbox getViaXY] vx vy
          if {![dict exists $near [expr {$vx / 20000}],[expr {$vy / 20000}]]} {
            continue
          }
          foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] in {Metal2 Metal3}} {
              index_add [$layer getName] [list [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] \
                                          [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]] [$net getName]
            }
          }
        } elseif {[[$sbox getTechLayer] getName] in {Metal2 Metal3}} {
          index_add [[$sbox getTechLayer] getName] [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] [$net getName]
        }
      }
    }
  }

  # Draw each island with the first row order that reaches every load
  # clear, else with the order that leaves the fewest loads unreached and
  # then the fewest climbs over their own cell
  set vias [tie_vias]
  set orders [row_orders]
  set rows [gate_rows]
  set island_nets [dict create]
  set gate_nets {}
  foreach net $ties {
    if {[regexp {^spare_(\d+_\d+)_} [$net getName] -> island]} {
      dict lappend island_nets $island $net
    } else {
      lappend gate_nets $net
    }
  }
  set branches 0
  set crossing {}
  set unreached {}
  set reordered 0
  dict for {island nets} $island_nets {
    set cells [expr {[dict exists $rows $island] ? [dict get $rows $island] : {}}]
    set region_x0 1e12
    set region_y0 1e12
    set region_x1 0
    set region_y1 0
    foreach inst [$block getInsts] {
      if {[string match spare_${island}_* [$inst getName]]} {
        set box [$inst getBBox]
        set region_x0 [expr {min($region_x0, [$box xMin] - 40000)}]
        set region_y0 [expr {min($region_y0, [$box yMin] - 40000)}]
        set region_x1 [expr {max($region_x1, [$box xMax] + 40000)}]
        set region_y1 [expr {max($region_y1, [$box yMax] + 40000)}]
      }
    }
    set region [lmap value [list $region_x0 $region_y0 $region_x1 $region_y1] {expr {int($value)}}]
    set owners [concat [lmap inst [dict values $cells] {$inst getName}] [list branch_$island]]
    set best ""
    set best_score ""
    foreach order $orders {
      set result [draw_island $island $cells $nets $order $region $owners $kept_names $vias]
      set score [list [llength [lindex $result 2]] [llength [lindex $result 1]]]
      if {$best eq "" || [lindex $score 0] < [lindex $best_score 0]
          || ([lindex $score 0] == [lindex $best_score 0] && [lindex $score 1] < [lindex $best_score 1])} {
        set best $order
        set best_score $score
      }
      if {$score eq {0 0}} {
        break
      }
    }
    if {$order ne $best} {
      set order $best
      set result [draw_island $island $cells $nets $order $region $owners $kept_names $vias]
    }
    lassign $result result_drawn result_crossing result_unreached
    if {$order ne [lindex $orders 0]} {
      incr reordered
    }
    incr branches $result_drawn
    lappend crossing {*}$result_crossing
    lappend unreached {*}$result_unreached
  }
  foreach net $gate_nets {
    lassign [draw_net $net $vias branch_gate] drawn net_crossing net_unreached
    incr branches $drawn
    lappend crossing {*}$net_crossing
    lappend unreached {*}$net_unreached
  }
  puts "spares: gate rows of [dict size $rows] islands ordered by tie net, $reordered of them in another order than the first"
  if {[llength $crossing]} {
    puts "spares: [llength $crossing] branches climb over another pin of their own cell: [join $crossing {, }]"
  }

  # Leave a net with an unreached load to the router, uncovered
  set open_nets [dict create]
  foreach name $unreached {
    lassign [split $name /] inst_name pin
    dict set open_nets [[[[$block findInst $inst_name] findITerm $pin] getNet] getName] 1
  }
  foreach net $ties {
    if {[dict exists $open_nets [$net getName]]} {
      incr branches -[llength [$net getSWires]]
      undraw_net $net
    } else {
      $net setSpecial
    }
  }
  if {[llength $unreached]} {
    puts "spares: FAIL no clear branch to [llength $unreached] tied pins, so [dict size $open_nets] tie nets are left to the router with their pins uncovered: [join $unreached {, }]"
  }

  puts "spares: [expr {[llength $ties] - [dict size $open_nets]}] tie nets drawn as fixed special wiring with $branches branches"
  return [dict keys $open_nets]
}

# Sort the wiring against the obstructions over spare pins
# Each Metal2 or Metal3 box of a routed net that overlaps an obstruction over
# a kept pin, or comes within the layer's spacing of it, counts as an entry,
# on the pin's own net or on another net. A tie's own branch lies under the
# obstruction over its pin, so own-net entries are expected, and the final
# database goes without the obstructions. An entry from another net is a
# fault. Needs eco_metal::pieces and eco_metal::boxes. Returns the number of
# other-net entries, and writes them to the report.
proc spares::obstruction_entries {report} {
  variable keep_layers
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]

  # Owners of the obstructions
  set owners [dict create]
  foreach term [kept_pins] {
    set net [$term getNet]
    foreach box [keep_rects $term] {
      foreach layer $keep_layers {
        dict set owners [list $layer {*}$box] \
          [list [term_name $term] [expr {$net eq "NULL" ? "" : [$net getName]}]]
      }
    }
  }
  set grid [dict create]
  set unowned 0
  set total 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    if {$layer ni $keep_layers} {
      continue
    }
    set key [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![dict exists $owners $key]} {
      incr unowned
      continue
    }
    incr total
    set space [[$tech findLayer $layer] getSpacing]
    lassign $key layer x0 y0 x1 y1
    for {set gx [expr {($x0 - $space) / 5000}]} {$gx <= ($x1 + $space) / 5000} {incr gx} {
      for {set gy [expr {($y0 - $space) / 5000}]} {$gy <= ($y1 + $space) / 5000} {incr gy} {
        dict lappend grid $layer,$gx,$gy [list $x0 $y0 $x1 $y1 $space {*}[dict get $owners $key]]
      }
    }
  }

  # Wiring boxes against them
  set counts [dict create]
  array set listed {cell {} other {}}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set name [$net getName]
    set seen [dict create]
    set cells [dict create]
    foreach term [$net getITerms] {
      dict set cells [[$term getInst] getName] 1
    }
    foreach piece [eco_metal::pieces $net] {
      foreach box [eco_metal::boxes $piece] {
        lassign $box layer bx0 by0 bx1 by1
        if {$layer ni $keep_layers} {
          continue
        }
        for {set gx [expr {$bx0 / 5000}]} {$gx <= $bx1 / 5000} {incr gx} {
          for {set gy [expr {$by0 / 5000}]} {$gy <= $by1 / 5000} {incr gy} {
            if {![dict exists $grid $layer,$gx,$gy]} {
              continue
            }
            foreach entry [dict get $grid $layer,$gx,$gy] {
              lassign $entry x0 y0 x1 y1 space pin pin_net
              set dx [expr {max(0, $bx0 - $x1, $x0 - $bx1)}]
              set dy [expr {max(0, $by0 - $y1, $y0 - $by1)}]
              if {$dx * $dx + $dy * $dy >= $space * $space} {
                continue
              }
              set kind [expr {$dx == 0 && $dy == 0 ? "overlap" : "spacing"}]
              set side [expr {$name eq $pin_net ? "own" : [dict exists $cells [lindex [split $pin /] 0]] ? "cell" : "other"}]
              if {[dict exists $seen $layer,$kind,$pin]} {
                continue
              }
              dict set seen $layer,$kind,$pin 1
              dict incr counts "$layer $kind $side"
              if {$side ne "own"} {
                lappend listed($side) [format "%s %s: %s against the obstruction over %s (%s) at (%.3f, %.3f)" \
                  $layer $kind $name $pin [expr {$pin_net eq "" ? "no net" : $pin_net}] \
                  [expr {($x0 + $x1) / 2000.0}] [expr {($y0 + $y1) / 2000.0}]]
              }
            }
          }
        }
      }
    }
  }
  set lines [list "Wiring against the obstructions over spare pins" \
    "Net: own is the pin's net, cell another net that enters the pin's cell, other any other net." \
    "Obstructions over kept pins: $total, others on [join $keep_layers { and }]: $unowned" "" \
    "layer entry net count"]
  foreach layer $keep_layers {
    foreach kind {overlap spacing} {
      foreach side {own cell other} {
        set count [expr {[dict exists $counts "$layer $kind $side"] ? [dict get $counts "$layer $kind $side"] : 0}]
        lappend lines "$layer $kind $side $count"
      }
    }
  }
  set faults $listed(other)
  lappend lines "" "Entries of other nets: [llength $faults]" {*}$faults \
    "" "Entries of nets in the pin's own cell: [llength $listed(cell)]" {*}$listed(cell)
  set channel [open $report w]
  puts $channel [join $lines \n]
  close $channel
  set own [tcl::mathop::+ 0 {*}[lmap {key value} $counts {expr {[string match "* own" $key] ? $value : 0}}]]
  set cell [tcl::mathop::+ 0 {*}[lmap {key value} $counts {expr {[string match "* cell" $key] ? $value : 0}}]]
  if {[llength $faults]} {
    puts "spares: FAIL [llength $faults] entries of other nets against the obstructions over spare pins, $cell of nets in the pin's own cell, $own of the pins' own nets, see $report"
  } else {
    puts "spares: 0 entries of other nets against the $total obstructions over spare pins, $cell of nets in the pin's own cell, $own of the pins' own nets, see $report"
  }
  return [llength $faults]
}

# Turn the tie branches into ordinary wiring, or back
# Sign-off reads every signal net as routed and extracted, so the final
# database holds the tie nets as ordinary nets with a wire of the same
# shapes, one path a branch. Revision B's ECO holds them again before it
# routes.
proc spares::release_ties {} {
  set tech [[ord::get_db] getTech]
  set count 0
  foreach net [tie_nets] {
    if {![$net isSpecial] || ![llength [$net getSWires]]} {
      continue
    }
    # Write the merged geometry, one path a straight run and one a via
    # Branches share runs and vias, and paths that repeat a shared run or
    # end on another path's via read to the extractor as a loop that it
    # cuts: in closing-12, 38 tie nets lost pins from their parasitics so.
    # Each run of a layer is written once, as its two ends, and each via
    # once, as the detailed router writes its segments. A cut drawn twice
    # reads as a Cut Short of the net with itself (dev-13).
    lassign [held_geometry $net] vias lines
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach line $lines {
      lassign $line layer direction at low high
      $encoder newPath [$tech findLayer $layer] FIXED
      if {$direction eq "v"} {
        $encoder addPoint $at $low
        $encoder addPoint $at $high
      } else {
        $encoder addPoint $low $at
        $encoder addPoint $high $at
      }
    }
    foreach via $vias {
      lassign $via name x y
      set tech_via [$tech findVia $name]
      $encoder newPath [$tech_via getBottomLayer] FIXED
      $encoder addPoint $x $y
      $encoder addTechVia $tech_via
    }
    $encoder end
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    incr count
  }
  puts "spares: $count tie nets released to ordinary wiring"
  return $count
}

# Layer across a via from the layer given
proc spares::via_far_layer {name layer} {
  set via [[[ord::get_db] getTech] findVia $name]
  set bottom [[$via getBottomLayer] getName]
  set top [[$via getTopLayer] getName]
  if {$layer eq $bottom} {
    return $top
  }
  if {$layer eq $top} {
    return $bottom
  }
  error "spares: via $name ($bottom to $top) met on $layer"
}

# A path read either way, whichever reads first in order
# A path is its first layer and its stations, each a point with the via
# placed there or nothing. Read back to front, a via leads from the layer
# that it led to.
proc spares::canonical_path {path} {
  lassign $path layer stations
  foreach station $stations {
    set via [lindex $station 2]
    if {$via ne ""} {
      set layer [via_far_layer $via $layer]
    }
  }
  set reversed [list $layer [lreverse $stations]]
  return [lindex [lsort [list $path $reversed]] 0]
}

# Centre-line ends of a wire box
proc spares::wire_ends {sbox} {
  set half [expr {[[$sbox getTechLayer] getWidth] / 2}]
  lassign [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] x0 y0 x1 y1
  if {$x1 - $x0 < $y1 - $y0} {
    set x [expr {($x0 + $x1) / 2}]
    return [list [list $x [expr {$y0 + $half}]] [list $x [expr {$y1 - $half}]]]
  }
  set y [expr {($y0 + $y1) / 2}]
  return [list [list [expr {$x0 + $half}] $y] [list [expr {$x1 - $half}] $y]]
}

# Paths of one special wire, its boxes in either order
# The boxes of a special wire come back in the reverse of the order in which
# they were made, so the walk takes them as a chain from whichever end comes
# first. It starts a new path wherever the chain breaks.
proc spares::swire_paths {sboxes} {
  set items {}
  foreach sbox $sboxes {
    if {[$sbox isVia]} {
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        error "spares: a tie wire holds a via that is not the technology's"
      }
      lappend items [list via [$via getName] [$sbox getViaXY] \
        [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      lappend items [list wire [[$sbox getTechLayer] getName] [wire_ends $sbox]]
    }
  }
  set paths {}
  set layer ""
  set stations {}
  set point {}
  for {set index 0} {$index < [llength $items]} {incr index} {
    set item [lindex $items $index]
    set next [lindex $items [expr {$index + 1}]]
    if {[lindex $item 0] eq "wire"} {
      lassign $item kind wire_layer ends
      lassign $ends first second
      if {[llength $point] && $wire_layer eq $layer && ($point eq $first || $point eq $second)} {
        set far [expr {$point eq $first ? $second : $first}]
        lappend stations [list {*}$far ""]
        set point $far
        continue
      }
      if {[llength $stations]} {
        lappend paths [list $start_layer $stations]
      }
      # Start at the end away from the next piece
      set toward [expr {$next eq "" ? $second : [piece_point $next $first]}]
      if {[distance $first $toward] < [distance $second $toward]} {
        lassign [list $second $first] first second
      }
      set start_layer $wire_layer
      set layer $wire_layer
      set stations [list [list {*}$first ""] [list {*}$second ""]]
      set point $second
    } else {
      lassign $item kind name xy bottom top
      if {![llength $point] || $point ne $xy || $layer ni [list $bottom $top]} {
        if {[llength $stations]} {
          lappend paths [list $start_layer $stations]
        }
        # Enter from the side away from the next piece
        set layer $bottom
        if {$next ne "" && ([piece_layers $next] eq $bottom || $bottom in [piece_layers $next])} {
          set layer $top
        }
        set start_layer $layer
        set stations {}
        set point $xy
        lappend stations [list {*}$xy ""]
      }
      if {[lindex $stations end 2] eq ""} {
        lset stations end 2 $name
      } else {
        lappend stations [list {*}$xy $name]
      }
      set layer [expr {$layer eq $bottom ? $top : $bottom}]
    }
  }
  if {[llength $stations]} {
    lappend paths [list $start_layer $stations]
  }
  return [lmap path $paths {
    expr {[llength [lindex $path 1]] > 1 || [lindex $path 1 0 2] ne "" ? $path : [continue]}}]
}

# Nearest point of a chain piece to a point
proc spares::piece_point {item point} {
  if {[lindex $item 0] eq "via"} {
    return [lindex $item 2]
  }
  lassign [lindex $item 2] first second
  return [expr {[distance $first $point] <= [distance $second $point] ? $first : $second}]
}

proc spares::piece_layers {item} {
  if {[lindex $item 0] eq "via"} {
    return [lrange $item 3 4]
  }
  return [list [lindex $item 1]]
}

proc spares::distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc spares::hold_ties {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set count 0
  foreach net [tie_nets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set paths {}
    set path {}
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION} {
        if {[llength $path]} {
          lappend paths $path
        }
        set path [list [list layer [$decoder getLayer]]]
      } elseif {$op == $::odb::dbWireDecoder_POINT} {
        lappend path [list point {*}[lrange [$decoder getPoint] 0 1]]
      } elseif {$op == $::odb::dbWireDecoder_VIA} {
        lappend path [list via [$decoder getVia]]
      } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
        lappend path [list via [$decoder getTechVia]]
      } elseif {$op == $::odb::dbWireDecoder_ITERM || $op == $::odb::dbWireDecoder_BTERM} {
        # Extraction marks the pins on the wire, which holds no shape
      } else {
        error "spares: [$net getName] holds a wire piece other than paths, points and vias"
      }
    }
    if {[llength $path]} {
      lappend paths $path
    }
    odb::dbWire_destroy [$net getWire]
    foreach path $paths {
      # A lone point holds no shape
      if {[llength $path] < 3 && [lindex $path end 0] ne "via"} {
        continue
      }
      set swire [odb::dbSWire_create $net FIXED]
      set layer [lindex $path 0 1]
      set last {}
      foreach item [lrange $path 1 end] {
        if {[lindex $item 0] eq "point"} {
          lassign $item kind x y
          if {[llength $last]} {
            lassign $last lx ly
            set half [expr {[$layer getWidth] / 2}]
            odb::dbSBox_create $swire $layer [expr {min($x, $lx) - $half}] [expr {min($y, $ly) - $half}] \
              [expr {max($x, $lx) + $half}] [expr {max($y, $ly) + $half}] NONE
          }
          set last [list $x $y]
        } else {
          set via [lindex $item 1]
          odb::dbSBox_create $swire $via {*}$last NONE
          set layer [expr {[$layer getName] eq [[$via getBottomLayer] getName] ? [$via getTopLayer] : [$via getBottomLayer]}]
        }
      }
    }
    $net setSpecial
    incr count
  }
  puts "spares: $count tie nets held as fixed special wiring"
  return $count
}

# Pieces of a net's ordinary wire, one entry a decoder op
proc spares::wire_pieces {net} {
  if {[$net getWire] eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set pieces {}
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    # A broken wire can hold a piece that the decoder cannot name
    if {[catch {wire_piece $decoder $op} piece]} {
      lappend pieces [list unreadable $op]
    } else {
      lappend pieces $piece
    }
  }
  return $pieces
}

proc spares::wire_piece {decoder op} {
  if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION} {
    return [list path [[$decoder getLayer] getName]]
  } elseif {$op == $::odb::dbWireDecoder_ITERM || $op == $::odb::dbWireDecoder_BTERM} {
    return [list pin]
  } elseif {$op == $::odb::dbWireDecoder_POINT} {
    return [list point {*}[lrange [$decoder getPoint] 0 1]]
  } elseif {$op == $::odb::dbWireDecoder_TECH_VIA || $op == $::odb::dbWireDecoder_VIA} {
    set via [expr {$op == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
    return [list via [$via getName] [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
  }
  return [list op $op]
}

# First fault of a tie wire, or nothing
# A via that does not touch its path's layer crashes the database's wire
# readers (design_is_routed in run closing-10), so it is caught here by name.
proc spares::wire_fault {pieces} {
  set layer ""
  set point {}
  set index 0
  foreach piece $pieces {
    switch -- [lindex $piece 0] {
      path {
        set layer [lindex $piece 1]
        set point {}
      }
      pin {
      }
      point {
        lassign $piece kind x y
        if {$layer eq ""} {
          return "piece $index: a point before any path"
        }
        if {[llength $point] && [lindex $point 0] != $x && [lindex $point 1] != $y} {
          return "piece $index: a diagonal step from ($point) to ($x $y) on $layer"
        }
        set point [list $x $y]
      }
      via {
        lassign $piece kind name bottom top
        if {![llength $point]} {
          return "piece $index: via $name with no point before it on $layer"
        }
        if {$layer eq $bottom} {
          set layer $top
        } elseif {$layer eq $top} {
          set layer $bottom
        } else {
          return "piece $index: via $name ($bottom to $top) at ($point) on a path of $layer"
        }
      }
      unreadable {
        # The decoder cannot read a via whose layers miss the path's
        if {[lindex $piece 1] in [list $::odb::dbWireDecoder_TECH_VIA $::odb::dbWireDecoder_VIA]} {
          return "piece $index: a via that cannot be read at ($point) on a path of $layer"
        }
        return "piece $index: a piece that cannot be read (op [lindex $piece 1]) on a path of $layer"
      }
      default {
        return "piece $index: a piece other than a path, a point or a via ([lindex $piece 1])"
      }
    }
    incr index
  }
  return ""
}

# Geometry of a held tie net, independent of how its boxes are cut
# Each wire becomes its centre line, merged with the others on the same
# layer and line, and each via its name and place. A wire of no length
# counts only where no other shape of its layer covers it.
proc spares::held_geometry {net} {
  set vias {}
  set lines [dict create]
  set dots {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        lappend vias [list [$via getName] {*}[$sbox getViaXY] \
          [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      lassign [wire_ends $sbox] first second
      lassign $first x0 y0
      lassign $second x1 y1
      if {$x0 == $x1 && $y0 == $y1} {
        lappend dots [list $layer $x0 $y0]
      } elseif {$x0 == $x1} {
        dict lappend lines [list $layer v $x0] [list [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]
      } else {
        dict lappend lines [list $layer h $y0] [list [expr {min($x0, $x1)}] [expr {max($x0, $x1)}]]
      }
    }
  }
  set merged {}
  dict for {key spans} $lines {
    set runs {}
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {[llength $runs] && $low <= [lindex $runs end 1]} {
        lset runs end 1 [expr {max($high, [lindex $runs end 1])}]
      } else {
        lappend runs [list $low $high]
      }
    }
    foreach run $runs {
      lappend merged [list {*}$key {*}$run]
    }
  }
  set kept {}
  foreach dot [lsort -unique $dots] {
    lassign $dot layer x y
    set covered 0
    foreach via $vias {
      if {[lindex $via 1] == $x && [lindex $via 2] == $y && $layer in [lrange $via 3 4]} {
        set covered 1
      }
    }
    foreach line $merged {
      lassign $line line_layer direction at low high
      if {$line_layer eq $layer && (($direction eq "v" && $at == $x && $low <= $y && $y <= $high)
                                   || ($direction eq "h" && $at == $y && $low <= $x && $x <= $high))} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend kept $dot
    }
  }
  return [list [lsort -unique [lmap via $vias {lrange $via 0 2}]] [lsort $merged] $kept]
}

# Shapes of a held tie net, sorted
proc spares::held_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        lappend shapes [list [$via getName] {*}[$sbox getViaXY]]
      } else {
        lappend shapes [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  return [lsort -unique $shapes]
}

# Check that the tie wiring keeps its shapes through a hold and a release
# Every tie net is released, checked piece by piece, held, released and held
# again: the second hold must give the shapes of the first, and the second
# release the pieces of the first. The nets end in the form they came in.
# The stage stops on the first net that fails, with its name.
proc spares::check_round_trip {label} {
  set held [llength [lmap net [tie_nets] {expr {[$net isSpecial] ? 1 : [continue]}}]]
  release_ties
  set pieces [dict create]
  foreach net [tie_nets] {
    if {[$net getWire] eq "NULL"} {
      continue
    }
    set fault [wire_fault [set first [wire_pieces $net]]]
    if {$fault ne ""} {
      error "spares: $label, tie net [$net getName] has a bad wire, $fault"
    }
  }
  hold_ties
  set shapes [dict create]
  foreach net [tie_nets] {
    dict set shapes [$net getName] [held_geometry $net]
  }
  release_ties
  foreach net [tie_nets] {
    set fault [wire_fault [set released [wire_pieces $net]]]
    if {$fault ne ""} {
      error "spares: $label, tie net [$net getName] has a bad wire after a hold and a release, $fault"
    }
    dict set pieces [$net getName] $released
  }
  hold_ties
  set count 0
  foreach net [tie_nets] {
    if {[held_geometry $net] ne [dict get $shapes [$net getName]]} {
      error "spares: $label, tie net [$net getName] changes its shapes in a hold and a release"
    }
    incr count
  }
  release_ties
  foreach net [tie_nets] {
    if {[wire_pieces $net] ne [dict get $pieces [$net getName]]} {
      error "spares: $label, tie net [$net getName] changes its wire in a second release"
    }
  }
  if {$held} {
    hold_ties
  }
  puts "spares: $label, $count tie nets keep their shapes through a hold and a release"
  return $count
}

# Hold the tie wiring as special wiring for a detailed route
# The detailed router takes a tie net's fixed ordinary wire as the net's route
# but not as an obstacle to other nets: closing-9's routed database held
# Metal2 shorts between tie wires and other nets while the router reported 0
# violations. Special wiring is a fixed obstacle, like the supply grid. A
# special net with route guides crashed the route stage in global route's
# segment merge, so the tie nets' guides go first. spares::release_ties
# turns the wiring back after the route.
proc spares::hold_for_routing {} {
  foreach net [tie_nets] {
    $net clearGuides
  }
  return [hold_ties]
}

# Remove spare cells from a copy of a database
# This makes the bad inputs on which the floorplan check must fail.
proc spares::remove_cells {pattern} {
  set block [ord::get_db_block]
  set removed 0

  # Free the nets of the cells, and hold again the ones that stay
  set held {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
          $net setDoNotTouch 0
          lappend held [$net getName]
        }
      }
    }
  }

  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    # Close the scan chain round a flip-flop
    set scan_in [$inst findITerm SCD]
    if {$scan_in ne "NULL" && [$scan_in getNet] ne "NULL"} {
      set before [$scan_in getNet]
      set after [[$inst findITerm Q] getNet]
      foreach term [$after getITerms] {
        if {[$term isInputSignal]} {
          $term disconnect
          $term connect $before
        }
      }
      foreach term [$after getBTerms] {
        error "spares: [$inst getName] drives the port [$term getName]"
      }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
  foreach net [$block getNets] {
    if {[string match $pattern [$net getName]] && ![llength [$net getITerms]]} {
      odb::dbNet_destroy $net
    }
  }
  foreach name [lsort -unique $held] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
    }
  }
  return $removed
}

proc spares::remove_island {island} {
  set removed [remove_cells spare_${island}_*]
  puts "spares: $removed cells of island $island removed"
  return $removed
}

# Leave an island with flip-flops of the core clock alone
proc spares::strip_fabric {island} {
  if {[[ord::get_db_block] findInst spare_${island}_flop_core_0] eq "NULL"} {
    error "spares: island $island has no core flip-flops"
  }
  set removed [remove_cells spare_${island}_flop_fabric_*]
  puts "spares: $removed fabric flip-flops of island $island removed"
  return $removed
}

# Move one spare flip-flop to an ungated leaf of a copy of a database
# This makes the bad input on which the check of the spare clock gates must
# fail.
proc spares::ungate_flop {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![regexp {_flop_(core|fabric)_\d$} $name -> short]} {
    error "spares: no spare flip-flop $name"
  }
  lassign [centre $inst] x y
  set register [nearest [dict get [domains] clk_$short ungated] $x $y]
  set net [[$register findITerm CLK] getNet]
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $net
  puts "spares: $name moved to [$net getName], the clock net of [$register getName]"
}

# Copy lost tie wiring back from the tree step's database
# The global-route stage takes the tie wiring off (flow/global_route.tcl),
# and antenna repair also dropped the fixed wire of five tie nets
# (island 2_8 and spare_4_4_lo_1) in run dev-obst, so each tie net without
# a wire gets its wire back, path by path, from the database given.
proc spares::restore_ties {path} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set missing {}
  foreach net [tie_nets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"} {
      lappend missing $net
    }
  }
  if {![llength $missing]} {
    puts "spares: every tie net keeps its wire"
    return 0
  }
  set source [odb::dbDatabase_create]
  odb::read_db $source $path
  set source_block [[$source getChip] getBlock]
  foreach net $missing {
    set original [$source_block findNet [$net getName]]
    if {$original eq "NULL" || [$original getWire] eq "NULL"} {
      error "spares: [$net getName] has no wire in $path either"
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$original getWire]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$op == $::odb::dbWireDecoder_PATH} {
        $encoder newPath [$tech findLayer [[$decoder getLayer] getName]] FIXED
      } elseif {$op == $::odb::dbWireDecoder_POINT} {
        $encoder addPoint {*}[lrange [$decoder getPoint] 0 1]
      } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
        $encoder addTechVia [$tech findVia [[$decoder getTechVia] getName]]
      } elseif {$op == $::odb::dbWireDecoder_VIA} {
        $encoder addVia [$block findVia [[$decoder getVia] getName]]
      } else {
        error "spares: [$net getName] in $path holds a wire piece other than paths, points and vias"
      }
    }
    $encoder end
  }
  odb::dbDatabase_destroy $source
  puts "spares: [llength $missing] tie nets got their wire back from [file tail $path]: [join [lmap net $missing {$net getName}] {, }]"
  return [llength $missing]
}

# Box of a net's wire from its path points, with a micron about it (dbu)
proc spares::wire_box {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set xs {}
  set ys {}
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set margin [dbu 1.0]
  if {![llength $xs]} {
    return [list 1 1 0 0]
  }
  return [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
}

# Mend tie nets that the detailed router left without a wire
# The detailed router rips up a net on either side of a spacing marker, fixed
# wire or not, and cannot route a tie net again under the obstructions over
# its own pins. In run dev-10 the base ECO's new net30411 ran beside
# spare_8_4_lo_1's Metal2, and the tie net ended without a wire (ODB-0232).
# Each round puts the lost tie wires back from the database given, takes the
# wires off the nets that the router's report (drc_report) names against
# them, or else off every net whose wire box meets the tie wire's box, and
# routes those again around the tie wiring. It returns the number of rounds,
# and stops after three with the tie nets still unrouted.
proc spares::mend_ties {path drc_report route_args} {
  variable tie_pattern
  set block [ord::get_db_block]
  for {set round 0} {1} {incr round} {
    set missing [lmap net [tie_nets] {
      expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]}}]
    if {![llength $missing]} {
      return $round
    }
    if {$round == 3} {
      error "spares: tie nets without wire after three mending rounds: [join $missing {, }]"
    }
    # Nets named against a lost tie net in the router's report
    set others [dict create]
    if {[file exists $drc_report]} {
      set names {}
      foreach line [split [read [set channel [open $drc_report]]] \n] {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
          set names [lmap source [split [string trim $sources]] {
            expr {[string match net:* $source] ? [string range $source 4 end] : [continue]}}]
          if {[llength [lmap name $names {expr {$name in $missing ? 1 : [continue]}}]]} {
            foreach name $names {
              if {$name ni $missing} {
                dict set others $name 1
              }
            }
          }
        }
      }
      close $channel
    }
    restore_ties $path
    # Without a marker, every net whose wire box meets a lost tie wire's box
    if {![dict size $others]} {
      set boxes [lmap name $missing {wire_box [$block findNet $name]}]
      foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getName] in $missing} {
          continue
        }
        lassign [wire_box $net] x0 y0 x1 y1
        foreach box $boxes {
          lassign $box bx0 by0 bx1 by1
          if {$x0 <= $bx1 && $bx0 <= $x1 && $y0 <= $by1 && $by0 <= $y1} {
            dict set others [$net getName] 1
          }
        }
      }
    }
    set cleared 0
    foreach name [dict keys $others] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ ""} $name]]
      }
      if {$net ne "NULL" && [$net getWire] ne "NULL" && ![regexp $tie_pattern [$net getName]]} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    puts "spares: mending round [expr {$round + 1}]: [llength $missing] tie nets given their wire back ([join $missing {, }]), $cleared nets beside them routed again"
    hold_for_routing
    detailed_route {*}$route_args
    release_ties
  }
}

# Shift the Metal2 obstruction of one kept pin in a copy of a database
# This makes the bad input on which the check of the kept pins must fail.
proc spares::shift_keep {name {distance 2.0}} {
  set block [ord::get_db_block]
  lassign [split $name /] inst_name pin
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    error "spares: no pin $name"
  }
  set box [lindex [keep_rects [$inst findITerm $pin]] 0]
  foreach obstruction [$block getObstructions] {
    set rect [$obstruction getBBox]
    if {[[$rect getTechLayer] getName] eq "Metal2"
        && [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] eq $box} {
      set layer [$rect getTechLayer]
      odb::dbObstruction_destroy $obstruction
      lassign $box x0 y0 x1 y1
      set shift [dbu $distance]
      odb::dbObstruction_create $block $layer [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1
      puts "spares: the Metal2 obstruction of $name shifted [format %.1f $distance] um off its keep box"
      return
    }
  }
  error "spares: $name has no Metal2 obstruction at its keep box"
}

# Insert the islands, or change a copy for one of the check's bad inputs
# The floorplan check sets spares_procs_only to read the procedures alone.
if {[info exists ::env(SPARES_SHIFT)]} {
  read_db $::env(SPARES_IN)
  spares::shift_keep $::env(SPARES_SHIFT)
  write_db $::env(SPARES_OUT)
} elseif {[info exists ::env(SPARES_UNGATE)]} {
  read_db $::env(SPARES_IN)
  spares::ungate_flop $::env(SPARES_UNGATE)
  write_db $::env(SPARES_OUT)
} elseif {[info exists ::env(SPARES_ONE_CLOCK)]} {
  read_db $::env(SPARES_IN)
  if {![spares::strip_fabric $::env(SPARES_ONE_CLOCK)]} {
    error "spares: island $::env(SPARES_ONE_CLOCK) in $::env(SPARES_IN) has no fabric flip-flops"
  }
  write_db $::env(SPARES_OUT)
} elseif {[info exists ::env(SPARES_DROP)]} {
  read_db $::env(SPARES_IN)
  if {![spares::remove_island $::env(SPARES_DROP)]} {
    error "spares: no island $::env(SPARES_DROP) in $::env(SPARES_IN)"
  }
  write_db $::env(SPARES_OUT)
} elseif {![info exists ::spares_procs_only]} {
  spares::insert
}
