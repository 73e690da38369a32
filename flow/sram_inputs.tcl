# SRAM input delay and output buffers

namespace eval sram_inputs {
  # Delay stages, least delay first
  variable stage_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  variable max_stages 4
  variable output_cell sg13g2_buf_4
  # Functional inputs only: the A_BIST_ pins are tied off
  variable input_patterns {A_DIN* A_BM* A_ADDR* A_WEN A_REN A_MEN}
  # Setup slack kept at a delayed pin (ns)
  # Routed wires cost the tree step's estimates up to 0.6 ns of setup
  # (route-2), but the SRAM pins' own wires are short once a stage stands
  # beside each pin.
  variable setup_keep 0.3
  variable gains {}
  # At the tree step each change is estimated and legalized. The ECO stage
  # times on extracted wires and legalizes only its own new cells, and there
  # only the outputs are buffered.
  if {![info exists ::sram_inputs::stage]} {
    variable stage tree
  }
}

proc sram_inputs::hold_target {} {
  set target $::env(HOLD_SLACK_MARGIN)
  if {[info exists ::env(ECO_HOLD_MARGIN)]} {
    set target [expr {max($target, $::env(ECO_HOLD_MARGIN))}]
  }
  return $target
}

proc sram_inputs::macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [get_cells [$inst getName]]
    }
  }
  return $macros
}

proc sram_inputs::input_pins {} {
  variable input_patterns
  set pins {}
  foreach macro [macros] {
    foreach pattern $input_patterns {
      foreach pin [get_pins -quiet -of_objects $macro -filter "lib_pin_name =~ $pattern"] {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Short macro name for new cells: u_back.u_table.u_td2.u_macro gives td2
proc sram_inputs::short_name {macro} {
  set parts [split [get_full_name $macro] .]
  if {[lindex $parts end] eq "u_macro" && [llength $parts] > 1} {
    set parts [lrange $parts 0 end-1]
  }
  return [string map {u_ ""} [lindex $parts end]]
}

proc sram_inputs::pin_label {pin} {
  set macro [get_cells -of_objects $pin]
  set port [string map {[ _ ] ""} [get_property $pin lib_pin_name]]
  return [short_name $macro]_$port
}

# Slack at every timed SRAM input pin
# One search a scene and check covers every endpoint, because a search per
# pin takes about 0.15 s. Pins missing from the hold search have at least
# the hold target plus one nanosecond; from the setup search, at least 5 ns.
proc sram_inputs::slacks {pins} {
  if {[llength $pins] <= 4} {
    return [pin_slacks $pins]
  }
  set wanted [dict create]
  foreach pin $pins {
    dict set wanted [get_full_name $pin] 1
  }
  set table [dict create]
  foreach pin $pins {
    dict set table [get_full_name $pin] [dict create slow_hold inf fast_hold inf setup inf timed 0]
  }
  set hold_ceiling [expr {[hold_target] + 1.0}]
  foreach scene {slow fast} {
    foreach {delay key ceiling} [list min ${scene}_hold $hold_ceiling max setup 5.0] {
      foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max $ceiling] {
        set name [get_full_name [get_property $path_end endpoint]]
        if {![dict exists $wanted $name]} {
          continue
        }
        set slack [get_property $path_end slack]
        if {$slack < [dict get $table $name $key]} {
          dict set table $name $key $slack
        }
        dict set table $name timed 1
      }
    }
  }
  # A pin with no path below either ceiling is still timed if the timer sees
  # a finite slack there
  foreach pin $pins {
    set name [get_full_name $pin]
    if {![dict get $table $name timed]} {
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack < 1e20 && $slack > -1e20} {
        dict set table $name timed 1
        dict set table $name slow_hold [expr {max($slack, $hold_ceiling)}]
        dict set table $name fast_hold [expr {max($slack, $hold_ceiling)}]
        dict set table $name setup 5.0
      }
    }
  }
  return $table
}

proc sram_inputs::pin_slacks {pins} {
  set table [dict create]
  foreach pin $pins {
    set row [dict create slow_hold inf fast_hold inf setup inf timed 0]
    foreach scene {slow fast} {
      foreach {delay key} [list min ${scene}_hold max setup] {
        set path_end [find_timing_paths -to $pin -path_delay $delay -scenes $scene]
        if {$path_end ne ""} {
          dict set row $key [expr {min([dict get $row $key], [get_property $path_end slack])}]
          dict set row timed 1
        }
      }
    }
    dict set table [get_full_name $pin] $row
  }
  return $table
}

proc sram_inputs::refresh {} {
  variable stage
  if {$stage eq "tree"} {
    estimate_parasitics -placement
  }
}

# Point beside a pin, just outside the macro's halo on the pin's own edge
proc sram_inputs::beside {pin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set iterm [sta::sta_to_db_pin $pin]
  set box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [$box yMin]
  }
  set halo [expr {([info exists ::env(MACRO_HALO)] ? $::env(MACRO_HALO) : 10.0) + 2.0}]
  set edges [list [list [expr {$x - [$box xMin]}] west] [list [expr {[$box xMax] - $x}] east] \
               [list [expr {$y - [$box yMin]}] south] [list [expr {[$box yMax] - $y}] north]]
  set side [lindex [lsort -integer -index 0 $edges] 0 1]
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu}]
  switch $side {
    west {set x [expr {[$box xMin] / double($dbu) - $halo}]}
    east {set x [expr {[$box xMax] / double($dbu) + $halo}]}
    south {set y [expr {[$box yMin] / double($dbu) - $halo}]}
    north {set y [expr {[$box yMax] / double($dbu) + $halo}]}
  }
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin] / double($dbu) + 2.0), [$core xMax] / double($dbu) - 2.0)}]
  set y [expr {min(max($y, [$core yMin] / double($dbu) + 2.0), [$core yMax] / double($dbu) - 2.0)}]
  return [list $x $y]
}

# Put one stage between a pin and whatever drives it
# The stage is made in the database directly: insert_buffer took about 0.7 s
# a call here, half an hour for the SRAM pins.
proc sram_inputs::add_stage {pin cell label} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  lassign [beside $pin] x y
  set inst [odb::dbInst_create $block $master $label]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  set out [odb::dbNet_create $block ${label}_net]
  $iterm disconnect
  $iterm connect $out
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $out
  return $inst
}

proc sram_inputs::stages_of {label} {
  set stages {}
  for {set index 0} {[[ord::get_db_block] findInst ${label}_$index] ne "NULL"} {incr index} {
    lappend stages [[ord::get_db_block] findInst ${label}_$index]
  }
  return $stages
}

# Measure what each stage cell adds at one pin
# The first stage at the pin with the most hold to gain is swapped through
# every stage cell, and the change of slack at the pin is taken as the
# cell's gain (hold at each corner) and cost (setup).
proc sram_inputs::calibrate {pin} {
  variable stage_cells
  variable gains
  set before [dict get [pin_slacks [list $pin]] [get_full_name $pin]]
  set label sram_hold_[pin_label $pin]_[llength [stages_of sram_hold_[pin_label $pin]]]
  set inst [add_stage $pin [lindex $stage_cells 0] $label]
  set gains [dict create]
  foreach cell $stage_cells {
    replace_cell [get_cells [$inst getName]] $cell
    refresh
    set after [dict get [slacks [list $pin]] [get_full_name $pin]]
    dict set gains $cell [list \
      [expr {[dict get $after slow_hold] - [dict get $before slow_hold]}] \
      [expr {[dict get $after fast_hold] - [dict get $before fast_hold]}] \
      [expr {[dict get $before setup] - [dict get $after setup]}]]
    puts [format "sram inputs: %-22s adds %.3f ns hold (slow), %.3f ns (fast), costs %.3f ns setup" \
            $cell {*}[dict get $gains $cell]]
  }
  return $inst
}

# Cheapest chain that meets both corners' hold within the setup room
# Failing that, the chain with the most hold that fits the room.
proc sram_inputs::choose {slow_need fast_need room limit} {
  variable stage_cells
  variable gains
  set chains {{}}
  set all {}
  for {set length 1} {$length <= $limit} {incr length} {
    set longer {}
    foreach chain $chains {
      set first [expr {[llength $chain] ? [lsearch $stage_cells [lindex $chain end]] : 0}]
      foreach cell [lrange $stage_cells $first end] {
        lappend longer [concat $chain [list $cell]]
      }
    }
    set chains $longer
    set all [concat $all $chains]
  }
  set best {}
  set best_cost 1e9
  set partial {}
  set partial_gain -1e9
  foreach chain $all {
    set slow 0.0
    set fast 0.0
    set cost 0.0
    foreach cell $chain {
      lassign [dict get $gains $cell] s f c
      set slow [expr {$slow + $s}]
      set fast [expr {$fast + $f}]
      set cost [expr {$cost + $c}]
    }
    if {$cost > $room} {
      continue
    }
    set cost [expr {$cost + 0.001 * [llength $chain]}]
    if {$slow >= $slow_need && $fast >= $fast_need} {
      if {$cost < $best_cost} {
        set best $chain
        set best_cost $cost
      }
    } elseif {min($slow - $slow_need, $fast - $fast_need) > $partial_gain} {
      set partial $chain
      set partial_gain [expr {min($slow - $slow_need, $fast - $fast_need)}]
    }
  }
  if {[llength $best]} {
    return $best
  }
  return $partial
}

proc sram_inputs::summary {label} {
  set table [slacks [input_pins]]
  set target [hold_target]
  set worst [dict create slow_hold inf fast_hold inf setup inf]
  set short 0
  set timed 0
  dict for {name row} $table {
    if {![dict get $row timed]} {
      continue
    }
    incr timed
    foreach key {slow_hold fast_hold setup} {
      if {[dict get $row $key] < [dict get $worst $key]} {
        dict set worst $key [dict get $row $key]
      }
    }
    if {min([dict get $row slow_hold], [dict get $row fast_hold]) < $target} {
      incr short
    }
  }
  set stages [llength [lsearch -all [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] sram_hold_*]]
  puts [format "sram inputs: %s, %d timed pins, %d below %.2f ns hold, worst hold %.3f ns (slow) %.3f ns (fast), worst setup %.3f ns, %d delay stages" \
          $label $timed $short $target [dict get $worst slow_hold] [dict get $worst fast_hold] [dict get $worst setup] $stages]
  return $table
}

# Delay each SRAM input that needs hold on its own wire
# Every stage drives only its pin and stands beside it, so no other
# endpoint's setup path runs through it, and the pin's wire stays short
# enough for the SRAM's 0.595 ns slew limit.
proc sram_inputs::delay_inputs {} {
  variable setup_keep
  variable max_stages
  variable gains
  variable stage
  set target [hold_target]
  set pins [input_pins]
  set table [summary "before delay"]

  # A second round tops up the pins that the first left short, from the
  # slack that the placed stages give
  foreach round {1 2} {
    set wanted {}
    foreach pin $pins {
      set row [dict get $table [get_full_name $pin]]
      if {![dict get $row timed]} {
        continue
      }
      set slow_need [expr {$target - [dict get $row slow_hold]}]
      set fast_need [expr {$target - [dict get $row fast_hold]}]
      if {max($slow_need, $fast_need) > 0.0} {
        lappend wanted [list $pin $slow_need $fast_need [expr {[dict get $row setup] - $setup_keep}]]
      }
    }
    puts "sram inputs: round $round, [llength $wanted] pins need delay"
    if {![llength $wanted]} {
      return
    }

    # Calibrate on the pin with the most to gain
    set wanted [lsort -real -decreasing -index 1 $wanted]
    set first ""
    if {![dict size $gains]} {
      set first [lindex $wanted 0 0]
      set probe [calibrate $first]
    }

    # Plan and insert every chain
    set stages 0
    set partial 0
    set skipped 0
    foreach entry $wanted {
      lassign $entry pin slow_need fast_need room
      set label sram_hold_[pin_label $pin]
      set existing [llength [stages_of $label]]
      if {$pin eq $first} {
        incr existing -1
      }
      set chain [choose $slow_need $fast_need $room [expr {$max_stages - $existing}]]
      if {![llength $chain]} {
        if {$pin eq $first} {
          remove_buffers [list [get_cells [$probe getName]]]
        }
        incr skipped
        continue
      }
      set slow 0.0
      set fast 0.0
      foreach cell $chain {
        lassign [dict get $gains $cell] slow_gain fast_gain
        set slow [expr {$slow + $slow_gain}]
        set fast [expr {$fast + $fast_gain}]
      }
      if {$slow < $slow_need || $fast < $fast_need} {
        incr partial
      }
      foreach cell $chain {
        if {$pin eq $first && $cell eq [lindex $chain 0]} {
          # A resize after timing leaves the estimates inconsistent for the
          # next insertion (EST-0104) until they are made again
          replace_cell [get_cells [$probe getName]] $cell
          refresh
        } else {
          add_stage $pin $cell ${label}_[llength [stages_of $label]]
        }
        incr stages
      }
    }
    puts "sram inputs: round $round, $stages stages on [expr {[llength $wanted] - $skipped}] pins, $partial of them short of the target, $skipped pins left to hold repair"

    if {$stage eq "tree"} {
      detailed_placement
    }
    refresh
    set table [summary "after delay round $round"]
  }
}

# Buffer SRAM outputs over their load limit
# The Liberty limit is 64 fF. A buffer beside the pin takes every load, so
# the macro drives only its short wire.
proc sram_inputs::buffer_outputs {} {
  variable output_cell
  variable stage
  set margin [expr {[info exists ::env(CAP_MARGIN)] ? $::env(CAP_MARGIN) / 100.0 : 0.0}]
  set limit [expr {64e-15 * (1.0 - $margin)}]
  set count 0
  set worst 0.0
  foreach macro [macros] {
    foreach pin [get_pins -quiet -of_objects $macro -filter "lib_pin_name =~ A_DOUT*"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
        continue
      }
      set load 0.0
      foreach scene {slow fast} {
        set load [expr {max($load, [$net capacitance [sta::find_scene $scene] max])}]
      }
      set worst [expr {max($worst, $load)}]
      if {$load <= $limit} {
        continue
      }
      set loads [get_pins -of_objects $net -filter "direction == input"]
      set label sram_out_[pin_label $pin]
      set inst [insert_buffer -buffer_cell $output_cell -net $net -load_pins $loads \
                  -location [beside $pin] -buffer_name $label -net_name ${label}_net]
      set db_inst [sta::sta_to_db_inst $inst]
      if {[[ord::get_db_block] findInst $label] eq "NULL"} {
        $db_inst rename $label
        [[$db_inst findITerm X] getNet] rename ${label}_net
      }
      puts [format "sram outputs: %s drives %.1f fF, buffered" [get_full_name $pin] [expr {$load * 1e15}]]
      incr count
    }
  }
  puts [format "sram outputs: %d pins buffered, worst load before %.1f fF, limit %.1f fF with margin" \
          $count [expr {$worst * 1e15}] [expr {$limit * 1e15}]]
  if {$count && $stage eq "tree"} {
    detailed_placement
  }
  if {$count} {
    refresh
  }
}

if {$sram_inputs::stage eq "tree"} {
  sram_inputs::delay_inputs
}
sram_inputs::buffer_outputs
