# Clock tree balance after the tree builder
#
# The tree builder pads short branches with delay buffers to match the
# longest branch, but it estimates their delay with its own model, and at the
# slow corner it overshoots: on the route-1 placement the padded branches of
# the configuration unit arrived 0.3 ns after the longest unpadded one (lane
# heads), and the macros, padded too, arrived after the registers' mean.
# This step works on the tree's own delay buffers only (delaybuf_*), with
# arrivals from the timing engine:
#   1. the wire from each clock port to the root buffer is buffered;
#   2. a delay buffer is removed while every register below it stays after the
#      earliest register, which pulls late branches in;
#   3. on each leaf net, the registers earlier than the latest less the skew
#      goal move behind a new buffer, which lifts branches that the builder
#      left unpadded; steps 2 and 3 then alternate, with late branches pulled
#      in down to 0.15 ns below the goal's window;
#   4. delay buffers that feed macros only are removed until each
#      macro clock pin leads the registers' mean by 0.2 to 0.25 ns (the
#      specification's macro lead, design review R9).
# flow/cts.tcl sources it and calls clock_balance::run with the constraints
# read and the clocks propagated, on every clock, or on the others only where
# flow/clock_trunk.tcl built the core clock's trunk. flow/eco.tcl uses its
# summary and each macro's lead to report the arrivals on the routed,
# extracted database.

namespace eval clock_balance {
  # The specification's window is 0.2 to 0.25 ns; legalization after this
  # step moved the lead by 13 ps on place-4, so the upper bound keeps room.
  variable lead_low 0.20
  variable lead_high 0.235
  # Registers may come no closer than this to the earliest after a removal
  variable floor_margin 0.0
  # Spread of the registers that needs no pulling in
  variable skew_goal 0.45
  variable max_rounds 40
  # Longest wire between port buffers
  variable max_span 400.0
}

# Leaf clock pins below one instance's output, through buffers, inverters and
# clock gates
proc clock_balance::leaves {inst} {
  set result {}
  set stack [list $inst]
  while {[llength $stack]} {
    set current [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach term [$current getITerms] {
      if {![$term isOutputSignal]} {
        continue
      }
      set net [$term getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set load_inst [$load getInst]
        set master [[$load_inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
            || [string match sg13g2_*lgcp_* $master]} {
          lappend stack $load_inst
        } else {
          # The database escapes brackets that the timing engine does not
          lappend result [string map {\\ ""} "[$load_inst getName]/[[$load getMTerm] getName]"]
        }
      }
    }
  }
  return $result
}

proc clock_balance::arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc clock_balance::delay_buffers {} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match delaybuf_* [$inst getName]]} {
      lappend result $inst
    }
  }
  return $result
}

# Delay through one buffer, input to output
proc clock_balance::stage_delay {inst} {
  set name [$inst getName]
  return [expr {[arrival $name/X] - [arrival $name/A]}]
}

# Register and macro clock pins of one clock, with arrivals
proc clock_balance::sinks {clock} {
  set registers {}
  set macros {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set pin_clocks [get_property $pin clocks]
    if {![llength $pin_clocks] || [get_name [lindex $pin_clocks 0]] ne $clock} {
      continue
    }
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    if {[string match RM_* [get_property $cell ref_name]]} {
      if {[get_property $pin lib_pin_name] eq "A_CLK"} {
        dict set macros $name [get_property $pin arrival_max_rise]
      }
    } else {
      dict set registers $name [get_property $pin arrival_max_rise]
    }
  }
  return [list $registers $macros]
}

proc clock_balance::summary {clock label} {
  lassign [sinks $clock] registers macros
  set values [dict values $registers]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set line [format "clock balance: %-10s %-7s registers %.3f to %.3f ns, mean %.3f" \
              $clock $label $low $high $mean]
  if {[dict size $macros]} {
    set macro_values [dict values $macros]
    set macro_mean [expr {[tcl::mathop::+ {*}$macro_values] / [llength $macro_values]}]
    append line [format ", macros %.3f to %.3f ns, lead %.3f" \
                   [tcl::mathfunc::min {*}$macro_values] [tcl::mathfunc::max {*}$macro_values] \
                   [expr {$mean - $macro_mean}]]
  }
  puts $line
  return [list $low $high $mean $registers $macros]
}

# Each macro's arrival and its own lead over the registers' mean
# The window is checked per macro, since one early macro sets the clock's
# skew while the mean lead can still lie in the window.
proc clock_balance::macro_leads {clock label low high} {
  lassign [sinks $clock] registers macros
  set values [dict values $registers]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set early 0
  set late 0
  foreach pin [lsort [dict keys $macros]] {
    set lead [expr {$mean - [dict get $macros $pin]}]
    if {$lead > $high} {
      set verdict early
      incr early
    } elseif {$lead < $low} {
      set verdict late
      incr late
    } else {
      set verdict "in window"
    }
    puts [format "clock balance: %-10s %-7s %-40s %.3f ns, lead %6.3f, %s" \
            $clock $label $pin [dict get $macros $pin] $lead $verdict]
  }
  puts [format "clock balance: %-10s %-7s %d of %d macros early, %d late, window %.2f to %.2f ns" \
          $clock $label $early [dict size $macros] $late $low $high]
  return [list $early $late]
}

proc clock_balance::refresh {} {
  estimate_parasitics -placement
}

# Step 2: pull late branches in
# A late branch is one whose latest register is after the target: the latest
# register that no delay buffer feeds (the longest branch as built), or the
# earliest register plus the skew goal if that is later. A delay buffer above
# such a branch is removed if every register below it stays after the
# earliest register plus a margin.
proc clock_balance::pull_in {clock {below 0.0}} {
  variable floor_margin
  variable skew_goal
  variable max_rounds
  set removed 0
  for {set round 0} {$round < $max_rounds} {incr round} {
    lassign [summary $clock "round $round"] low high mean registers macros
    # A removal may take registers down to the floor: the earliest register,
    # or, once the early branches can be lifted, the window's lower edge less
    # the given depth
    if {$below > 0.0} {
      set floor [expr {$high - $skew_goal - $below}]
    } else {
      set floor [expr {$low + $floor_margin}]
    }
    set cones {}
    set padded {}
    foreach inst [delay_buffers] {
      set cone_registers {}
      set only_registers 1
      foreach pin [leaves $inst] {
        if {[dict exists $registers $pin]} {
          lappend cone_registers $pin
          dict set padded $pin 1
        } else {
          set only_registers 0
        }
      }
      if {$only_registers && [llength $cone_registers]} {
        lappend cones [list $inst $cone_registers]
      }
    }
    set natural_high $low
    dict for {pin value} $registers {
      if {![dict exists $padded $pin] && $value > $natural_high} {
        set natural_high $value
      }
    }
    set target [expr {max($natural_high, $low + $skew_goal)}]
    puts [format "clock balance: %s latest unpadded register %.3f ns, target %.3f ns" \
            $clock $natural_high $target]
    set candidates {}
    foreach cone $cones {
      lassign $cone inst cone_registers
      set values [lmap pin $cone_registers {dict get $registers $pin}]
      set cone_low [tcl::mathfunc::min {*}$values]
      set cone_high [tcl::mathfunc::max {*}$values]
      set delay [stage_delay $inst]
      if {$cone_high > $target && $cone_low - $delay >= $floor} {
        lappend candidates [list $inst $cone_high $cone_registers]
      }
    }
    # Take the latest cone first, and one buffer per register in a round
    set taken {}
    set names {}
    foreach candidate [lsort -real -decreasing -index 1 $candidates] {
      lassign $candidate inst cone_high cone_registers
      set overlap 0
      foreach pin $cone_registers {
        if {[dict exists $taken $pin]} {
          set overlap 1
          break
        }
      }
      if {$overlap} {
        continue
      }
      foreach pin $cone_registers {
        dict set taken $pin 1
      }
      lappend names [$inst getName]
    }
    if {![llength $names]} {
      break
    }
    # remove_buffers with no argument strips every buffer, so it is only
    # called with names
    remove_buffers {*}[get_cells $names]
    incr removed [llength $names]
    refresh
  }
  puts "clock balance: $clock, $removed delay buffers removed from late branches"
}

# Step 3: lift early branches
# Where the tree builder left a branch unpadded, its registers can stand well
# ahead of the rest. On each leaf net, the registers earlier than the latest
# register less the skew goal move behind a new buffer at the net's driver.
proc clock_balance::lift {clock} {
  variable skew_goal
  variable max_rounds
  set added 0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  for {set round 0} {$round < $max_rounds} {incr round} {
    lassign [summary $clock "lift $round"] low high mean registers macros
    set floor [expr {$high - $skew_goal}]
    # Work on objects, since names with brackets do not survive a lookup
    set leaf_nets [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins] {
      set name [get_full_name $pin]
      if {[dict exists $registers $name] && [dict get $registers $name] < $floor} {
        set net [get_nets -of_objects $pin]
        dict set leaf_nets [get_full_name $net] $net
      }
    }
    set count 0
    foreach net [dict values $leaf_nets] {
      set early {}
      set late 0
      set all_loads [get_pins -of_objects $net -filter "direction == input"]
      foreach load $all_loads {
        set name [get_full_name $load]
        if {[dict exists $registers $name] && [dict get $registers $name] < $floor} {
          lappend early $load
        } elseif {![string match clkload* $name]} {
          # The tree builder's dummy loads (clkload*) balance capacitance only
          incr late
        }
      }
      if {$late == 0} {
        set early $all_loads
      }
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {![llength $early] || $driver eq ""} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      if {$inst eq "NULL"} {
        continue
      }
      set box [$inst getBBox]
      insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $early \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
        -buffer_name clklift_${clock} -net_name clklift_${clock}_net
      incr count
    }
    if {$count == 0} {
      break
    }
    incr added $count
    refresh
  }
  puts "clock balance: $clock, $added buffers lift early registers"
  return $added
}

# Lift macros that lead by more than the upper bound
proc clock_balance::lift_macros {clock} {
  variable lead_high
  lassign [summary $clock "macro lift"] low high mean registers macros
  set added 0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  dict for {pin value} $macros {
    if {$mean - $value <= $lead_high + 0.06} {
      continue
    }
    set net_name [get_full_name [get_nets -of_objects [get_pins $pin]]]
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
    lassign [[lindex [$inst getITerms] 0] getAvgXY] found x y
    set location [lindex [lmap term [$inst getITerms] {
      expr {[[$term getMTerm] getName] eq "A_CLK" ? [lrange [$term getAvgXY] 1 2] : [continue]}}] 0]
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net_name -load_pins [get_pins $pin] \
      -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
      -buffer_name clklift_${clock} -net_name clklift_${clock}_net
    incr added
  }
  if {$added} {
    refresh
  }
  puts "clock balance: $clock, $added buffers lift early macros"
}

# Step 4: macro lead
# Each round removes, from every cone of macros only that is late, the delay
# buffer nearest the root, if no macro below it then leads by more than the
# upper bound.
proc clock_balance::macro_lead {clock} {
  variable lead_low
  variable lead_high
  variable max_rounds
  set removed 0
  for {set round 0} {$round < $max_rounds} {incr round} {
    lassign [summary $clock "macros"] low high mean registers macros
    set candidates {}
    foreach inst [delay_buffers] {
      set cone [leaves $inst]
      if {![llength $cone]} {
        continue
      }
      set macro_cone 1
      foreach pin $cone {
        if {![dict exists $macros $pin]} {
          set macro_cone 0
          break
        }
      }
      if {!$macro_cone} {
        continue
      }
      set values [lmap pin $cone {dict get $macros $pin}]
      set latest [tcl::mathfunc::max {*}$values]
      set earliest [tcl::mathfunc::min {*}$values]
      set delay [stage_delay $inst]
      if {$mean - $latest < $lead_low && $mean - ($earliest - $delay) <= $lead_high} {
        lappend candidates [list $inst [llength $cone] $cone]
      }
    }
    set taken {}
    set names {}
    foreach candidate [lsort -integer -decreasing -index 1 $candidates] {
      lassign $candidate inst count cone
      set overlap 0
      foreach pin $cone {
        if {[dict exists $taken $pin]} {
          set overlap 1
          break
        }
      }
      if {$overlap} {
        continue
      }
      foreach pin $cone {
        dict set taken $pin 1
      }
      lappend names [$inst getName]
    }
    if {![llength $names]} {
      break
    }
    remove_buffers {*}[get_cells $names]
    incr removed [llength $names]
    refresh
  }
  puts "clock balance: $clock, $removed delay buffers removed ahead of macros"
}

# Step 1: buffer the wire from each clock port to its loads
# The tree builder leaves the port driving its root buffers, which stand at
# the middle of the sinks, far from the edge. A strong buffer stands at the
# port and others at equal steps towards the middle of the loads, and every
# load moves to the end of the chain, so that the branches stay balanced.
proc clock_balance::buffer_port {port_name} {
  variable max_span
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {![llength $loads]} {
    puts "clock balance: $port_name drives nothing"
    return
  }
  set box [$bterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set lx 0
  set ly 0
  set pin_names {}
  foreach load $loads {
    lassign [$load getAvgXY] found x y
    set lx [expr {$lx + double($x) / [llength $loads]}]
    set ly [expr {$ly + double($y) / [llength $loads]}]
    lappend pin_names [string map {\\ ""} "[[$load getInst] getName]/[[$load getMTerm] getName]"]
  }
  set length [expr {abs($lx - $px) + abs($ly - $py)}]
  set count [expr {max(1, int(ceil($length / ($max_span * $dbu))))}]
  set net_name [$net getName]
  for {set index 0} {$index < $count} {incr index} {
    set fraction [expr {double($index) / $count}]
    set x [expr {($px + $fraction * ($lx - $px)) / $dbu}]
    set y [expr {($py + $fraction * ($ly - $py)) / $dbu}]
    insert_buffer -buffer_cell sg13g2_buf_16 -net $net_name -load_pins [get_pins $pin_names] \
      -location [list [expr {max($x, 12.0)}] [expr {max($y, 12.0)}]] \
      -buffer_name clkport_${port_name} -net_name clkport_${port_name}_net
    set net_name [get_full_name [get_nets -of_objects [get_pins [lindex $pin_names 0]]]]
  }
  puts [format "clock balance: %s, %.0f um to the middle of %d loads, %d port buffers" \
          $port_name [expr {$length / $dbu}] [llength $loads] $count]
}

proc clock_balance::run {{clocks {}}} {
  if {![llength $clocks]} {
    set clocks [lmap clock [all_clocks] {get_name $clock}]
  }
  foreach clock $clocks {
    foreach source [get_property [get_clocks $clock] sources] {
      buffer_port [get_full_name $source]
    }
  }
  refresh
  foreach clock $clocks {
    if {![llength [lindex [sinks $clock] 0]]} {
      continue
    }
    summary $clock before
    pull_in $clock
    for {set pass 0} {$pass < 4} {incr pass} {
      if {![lift $clock]} {
        break
      }
      pull_in $clock 0.15
    }
    lift $clock
    macro_lead $clock
    lift_macros $clock
    macro_lead $clock
    summary $clock after
  }
}
