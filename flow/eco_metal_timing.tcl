# Metal-only ECO timing before routing

namespace eval eco_timing {
  # Mean of Metal2 and Metal3 in flow/layer_rc.tcl (fF/um) for a branch
  # that is not routed yet
  variable branch_cap 0.137
  # Extracted less estimated capacitance per um of estimated new wire
  # (nominal, fF/um), over the 76 changed nets of run dev-e5: the router's
  # wire is 4.9 % longer than the estimate and the ECO's wire reads 0.149
  # fF/um against the fitted 0.137, since it runs among routed neighbours.
  variable wire_error 0.019
  variable corner_scale {max 1.12 min 0.88}
  variable cap_limit 0.300
  variable fanout_limit 8
  variable pin_cap 3.0
  variable reach
  variable idle_allowance 2.0
  variable idle_cost {core 0.4 fabric 0.16}
  variable setup_target 0.3
  variable hold_target 0.05
  # The estimate reads up to 1.27 times below extraction, as global route's
  # does, so every changed pin works to its limit less global route's margin.
  variable slew_margin [expr {$::env(GRT_SLEW_MARGIN) / 100.0}]

  variable original [dict create]
  variable current [dict create]
  variable trial_nets [dict create]
  variable base_terms [dict create]
  variable base_cap [dict create]
  variable loaded [dict create]
  variable estimates [dict create]
  variable gate_high [dict create]
  variable changed [dict create]
  variable start_slew [dict create]
  variable slew_limit [dict create]
}

# Give the longest new wire that a spare buf_4 may drive (um)
# Its slew stays well inside the target up to the load limit, so the reach
# is the load limit less eight input pins, over the new wire's capacitance
# at the slow corner. It was about 1,800 um at the branch capacitance alone.
proc eco_timing::repeater_reach {} {
  variable reach
  variable cap_limit
  variable fanout_limit
  variable pin_cap
  variable branch_cap
  variable wire_error
  variable corner_scale
  if {![info exists reach]} {
    set reach [expr {($cap_limit * 1e3 - $fanout_limit * $pin_cap)
      / (($branch_cap + $wire_error) * [dict get $corner_scale max])}]
    puts [format "eco_metal: a spare buf_4 drives at most %.0f um of new wire" $reach]
  }
  return $reach
}

# List the spare buf_4 in use that drive more new wire than the reach
proc eco_timing::over_reach {assignment} {
  variable estimates
  set result {}
  dict for {item spare} $assignment {
    lassign [dict get $::spares $spare] island type inst
    if {$type ne "buf4"} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || ![dict exists $estimates [$net getName]]} {
      continue
    }
    set length [lindex [dict get $estimates [$net getName]] 0]
    if {$length > [repeater_reach]} {
      lappend result [list $spare [regsub {^eco_trial_} [$net getName] ""] $length]
    }
  }
  return $result
}

# Read the liberty, constraints and the start's extraction
proc eco_timing::load {sdc spef_stem} {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_sdc $sdc
  foreach corner $::env(CORNERS) {
    set path ${spef_stem}_$corner.spef
    if {![file exists $path]} {
      error "eco_metal: no extraction $path for the timing before routing"
    }
    read_spef -corner $corner $path
  }
}

proc eco_timing::point_um {term} {
  lassign [eco_metal::term_centre $term] x y
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# Give the route length between two points (um)
# A macro that lies across the whole span between the points blocks every
# short route on Metal2 and Metal3, so the route goes round its nearer end
# and back. Stacked macros count once, by the largest detour: eco_n17 on
# closing-6's A ran 1,045 um round two table macros against 307 um of
# straight distance.
proc eco_timing::distance {a b} {
  variable macro_boxes
  if {![info exists macro_boxes]} {
    set macro_boxes {}
    foreach inst [$::block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
          expr {double($value) / $::dbu}
        }]
      }
    }
  }
  lassign $a ax ay
  lassign $b bx by
  set low_x [expr {min($ax, $bx)}]
  set high_x [expr {max($ax, $bx)}]
  set low_y [expr {min($ay, $by)}]
  set high_y [expr {max($ay, $by)}]
  set detour 0.0
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x0 <= $low_x && $x1 >= $high_x && $y0 > $low_y && $y1 < $high_y} {
      set detour [expr {max($detour, 2.0 * min($low_x - $x0, $x1 - $high_x))}]
    } elseif {$y0 <= $low_y && $y1 >= $high_y && $x0 > $low_x && $x1 < $high_x} {
      set detour [expr {max($detour, 2.0 * min($low_y - $y0, $y1 - $high_y))}]
    }
  }
  return [expr {$high_x - $low_x + $high_y - $low_y + $detour}]
}

# Give a spanning tree's length over points (um)
proc eco_timing::tree_length {points} {
  set count [llength $points]
  if {$count < 2} {
    return 0.0
  }
  set inside [list [lindex $points 0]]
  set outside [lrange $points 1 end]
  set total 0.0
  while {[llength $outside]} {
    set best ""
    set index 0
    foreach point $outside {
      lassign $point x y
      foreach other $inside {
        set distance [distance $point $other]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $index]
        }
      }
      incr index
    }
    lassign $best distance index
    set total [expr {$total + $distance}]
    lappend inside [lindex $outside $index]
    set outside [lreplace $outside $index $index]
  }
  return $total
}

# Record a base net's wiring before its first trial change
# The capacitance is the start's extracted wire capacitance, taken back to
# nominal. The length on each layer at the fitted values missed it by -104
# to +69 fF on the tapped nets of run dev-e5. The boxes (um) of its wiring
# on the driver's side serve as the points a new branch may join.
proc eco_timing::remember {net} {
  variable base_terms
  variable base_cap
  variable corner_scale
  set name [$net getName]
  if {[dict exists $base_terms $name]} {
    return
  }
  dict set base_terms $name [lmap term [concat [$net getITerms] [$net getBTerms]] {eco_metal::term_name $term}]
  if {![is_tie $name]} {
    variable start_slew
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet [sta_name $name]]] {
      dict set start_slew [get_full_name $pin] [list $name [get_property $pin slew_max]]
    }
  }
  set cap [expr {[wire_cap $name] * 1e3 / [dict get $corner_scale max]}]
  set boxes {}
  set pieces [eco_metal::pieces $net]
  set driver_side [eco_metal::driver_side $net $pieces]
  foreach piece $pieces {
    foreach box [eco_metal::boxes $piece] {
      lassign $box layer x0 y0 x1 y1
      if {$layer in {Metal2 Metal3} && $piece in $driver_side} {
        lappend boxes [list [expr {double($x0) / $::dbu}] [expr {double($y0) / $::dbu}] \
          [expr {double($x1) / $::dbu}] [expr {double($y1) / $::dbu}]]
      }
    }
  }
  dict set base_cap $name [list $cap $boxes]
}

# Estimate a net's wire: length of new wiring (um) and capacitance (fF)
# A net of the base keeps its extracted wire and each new pin adds a branch
# to the nearest point of that wire or of a base pin. A new net is a
# spanning tree over its pins. New wire counts at the branch capacitance
# plus the measured wire error. Wire resistance is left out: a spare gate's
# drive is several kohm, against about 0.2 kohm for 500 um of Metal2.
proc eco_timing::wire {net} {
  variable base_terms
  variable base_cap
  variable branch_cap
  variable wire_error
  set name [$net getName]
  set terms [concat [$net getITerms] [$net getBTerms]]
  if {![dict exists $base_terms $name]} {
    set length [tree_length [lmap term $terms {point_um $term}]]
    return [list $length [expr {$length * ($branch_cap + $wire_error)}] $length]
  }
  lassign [dict get $base_cap $name] cap boxes
  set old [dict get $base_terms $name]
  set anchors $boxes
  foreach term $terms {
    if {[eco_metal::term_name $term] in $old && ([string match *dbITerm* $term] && [$term isOutputSignal] || ![llength $boxes])} {
      lassign [point_um $term] x y
      lappend anchors [list $x $y $x $y]
    }
  }
  set branches 0.0
  foreach term $terms {
    if {[eco_metal::term_name $term] in $old} {
      continue
    }
    lassign [point_um $term] x y
    set best ""
    foreach box $anchors {
      lassign $box x0 y0 x1 y1
      set near [list [expr {min(max($x, $x0), $x1)}] [expr {min(max($y, $y0), $y1)}]]
      set length [distance [list $x $y] $near]
      if {$best eq "" || $length < $best} {
        set best $length
      }
    }
    if {$best ne ""} {
      set branches [expr {$branches + $best}]
    }
  }
  return [list $branches [expr {$cap + $branches * ($branch_cap + $wire_error)}] $branches]
}

# Move a pin for a trial, lifting dont_touch for the move
proc eco_timing::connect {term net} {
  variable original
  variable current
  set key [eco_metal::term_name $term]
  if {![dict exists $original $key]} {
    dict set original $key [list $term [$term getNet]]
  }
  if {[$term getNet] eq $net} {
    return
  }
  set held {}
  foreach object [list [$term getInst] [$term getNet] $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {[$term getNet] ne "NULL"} {
    $term disconnect
  }
  if {$net ne "NULL"} {
    $term connect $net
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
}

proc eco_timing::trial_net {signal} {
  variable trial_nets
  if {![dict exists $trial_nets $signal]} {
    set name eco_trial_[regsub -all {[^A-Za-z0-9_]} $signal _]
    dict set trial_nets $signal [odb::dbNet_create $::block $name]
  }
  return [dict get $trial_nets $signal]
}

# Give the tie net of a value in a spare's island, for a trial
proc eco_timing::tie_net {island value} {
  set net [$::block findNet spare_${island}_[expr {$value ? "hi" : "lo"}]]
  if {$net eq "NULL"} {
    error "eco_metal: island $island has no tie net of value $value"
  }
  return $net
}

# Connect an assignment for a trial
# Every pin the assignment uses gets its signal's net, every pin an earlier
# trial moved and this one does not use goes back to its base net, and the
# spare clock gates of the flops in use are opened.
proc eco_timing::apply {assignment} {
  variable original
  variable loaded
  set wanted [dict create]
  set q_nets [dict create]
  foreach register $::new_registers {
    set item reg:[dict get $register name]
    set spare [dict get $assignment $item]
    dict set q_nets [dict get $register q] [[[lindex [dict get $::spares $spare] 2] findITerm Q] getNet]
  }
  set net_of [dict create]
  dict for {signal net} $::chosen {
    dict set net_of $signal $net
  }
  dict for {signal net} $q_nets {
    dict set net_of $signal $net
  }
  set repeated [dict create]
  dict for {item spare} $assignment {
    if {[string match rep:* $item]} {
      dict set repeated [string range $item 4 end] 1
    }
  }
  dict for {item spare} $assignment {
    lassign [dict get $::items $item] type
    set pins [item_pins $item $spare]
    lassign [dict get $::spares $spare] island spare_type inst
    dict for {pin signal} $pins {
      set term [$inst findITerm $pin]
      if {[dict exists $::constants $signal]} {
        set net [tie_net $island [dict get $::constants $signal]]
      } elseif {$pin ni {X Y Q} && [dict exists $repeated $signal] && $item ne "rep:$signal"} {
        set net [trial_net ${signal}_rep]
      } elseif {[dict exists $net_of $signal]} {
        set net [dict get $net_of $signal]
      } else {
        set net [trial_net $signal]
      }
      if {$type in {flop_core flop_fabric} && $pin eq "Q"} {
        continue
      }
      dict set wanted [eco_metal::term_name $term] [list $term $net]
    }
    if {$type in {flop_core flop_fabric}} {
      set gate [::spare_clock_gate $inst]
      if {$gate ne "NULL" && [string match spare_clkgate_* [$gate getName]]} {
        variable gate_high
        if {![dict exists $gate_high [$gate getName]]} {
          dict set gate_high [$gate getName] [::gate_high_net $gate]
        }
        set high [dict get $gate_high [$gate getName]]
        set term [$gate findITerm GATE]
        dict set wanted [eco_metal::term_name $term] [list $term $high]
      }
    }
  }
  dict for {signal terms} $::rewire_terms {
    foreach term $terms {
      if {[dict exists $repeated $signal]} {
        set net [trial_net ${signal}_rep]
      } elseif {[dict exists $net_of $signal]} {
        set net [dict get $net_of $signal]
      } else {
        set net [trial_net $signal]
      }
      dict set wanted [eco_metal::term_name $term] [list $term $net]
    }
  }
  dict for {key entry} $original {
    if {![dict exists $wanted $key]} {
      lassign $entry term net
      connect $term $net
    }
  }
  dict for {key entry} $wanted {
    lassign $entry term net
    if {![dict exists $original $key] && [$term getNet] ne "NULL"} {
      remember [$term getNet]
    }
    if {[$net getName] ni [dict keys $loaded] && ![string match eco_trial_* [$net getName]]} {
      remember $net
    }
    connect $term $net
    dict set loaded [$net getName] $net
  }

  # Mark the nets that differ from the base
  variable changed
  set changed [dict create]
  dict for {key entry} $wanted {
    lassign $entry term net
    set base [lindex [dict get $original $key] 1]
    foreach object [list $net $base] {
      if {$object ne "NULL" && ![is_tie [$object getName]]} {
        dict set changed [$object getName] $object
      }
    }
  }
  set_loads
  return $wanted
}

proc eco_timing::is_tie {name} {
  return [regexp {^spare_[0-9]+_[0-9]+_(lo|hi)(_1)?$|^spare_clkgate_.*_(gate|high)$} $name]
}

# Put each changed net's estimated wire on it
# set_load on a net takes the place of its extracted parasitics in delay
# calculation, so the tapped nets read their base wire plus the branches.
proc eco_timing::set_loads {} {
  variable loaded
  variable corner_scale
  variable estimates
  variable cap_limit
  variable pin_cap
  variable over_cap
  variable over_cap_nets
  set estimates [dict create]
  set over_cap 0
  set over_cap_nets {}
  dict for {name net} $loaded {
    if {[is_tie $name]} {
      continue
    }
    lassign [wire $net] length cap branches
    dict set estimates $name [list $length $cap]
    set inputs [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    if {($cap * [dict get $corner_scale max] + $pin_cap * $inputs + 10.0) * 1e-3 > $cap_limit} {
      incr over_cap
      lappend over_cap_nets [regsub {^eco_trial_} $name ""]
    }
    set_load -max [expr {$cap * [dict get $corner_scale max] * 1e-3}] [get_nets -quiet [sta_name $name]]
    set_load -min [expr {$cap * [dict get $corner_scale min] * 1e-3}] [get_nets -quiet [sta_name $name]]
  }
}

proc eco_timing::sta_name {name} {
  return [string map {\\ ""} $name]
}

# Put every pin back on its base net and remove the trial nets
proc eco_timing::restore {} {
  variable original
  variable trial_nets
  variable loaded
  variable changed
  dict for {key entry} $original {
    lassign $entry term net
    connect $term $net
  }
  dict for {signal net} $trial_nets {
    odb::dbNet_destroy $net
  }
  set original [dict create]
  set trial_nets [dict create]
  set loaded [dict create]
  set changed [dict create]
}

# Give the worst slack of paths to some pins, or of the design
proc eco_timing::slack {check corner {pins {}}} {
  if {![llength $pins]} {
    return [sta::worst_slack -corner $corner -$check]
  }
  set worst ""
  foreach path [find_timing_paths -to $pins -path_delay $check -corner $corner -group_path_count 1 \
                  -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "untimed" : $worst}]
}

# Give the slack of each of some pins' worst paths
proc eco_timing::slacks {check corner pins} {
  set result {}
  foreach path [find_timing_paths -to $pins -path_delay $check -corner $corner -group_path_count 1000 \
                  -endpoint_path_count 1] {
    lappend result [get_property $path slack]
  }
  return $result
}

# List the endpoints of the new logic under an assignment
proc eco_timing::endpoints {assignment} {
  set pins {}
  dict for {signal terms} $::rewire_terms {
    foreach term $terms {
      lappend pins [get_pins [sta_name [eco_metal::term_name $term]]]
    }
  }
  foreach register $::new_registers {
    set spare [dict get $assignment reg:[dict get $register name]]
    lappend pins [get_pins $spare/D]
  }
  return $pins
}

# Give the idle cost (points of full load) of the gates an assignment opens
proc eco_timing::idle {assignment} {
  variable idle_cost
  set gates [dict create]
  dict for {item spare} $assignment {
    lassign [dict get $::spares $spare] island type inst
    if {$type ni {flop_core flop_fabric}} {
      continue
    }
    set gate [::spare_clock_gate $inst]
    if {$gate ne "NULL" && [string match spare_clkgate_* [$gate getName]]} {
      dict set gates [$gate getName] [dict get $idle_cost [string range $type 5 end]]
    }
  }
  set total 0.0
  foreach cost [dict values $gates] {
    set total [expr {$total + $cost}]
  }
  return [list $total [dict keys $gates]]
}

# Time a trial
# The score is compared item by item: the cost of misses, the idle cost, and
# the new logic's worst setup slack. Misses are the design's worst slack
# below zero, the shortfall of each new endpoint against its setup and hold
# targets, every changed net over the capacitance limit, every spare buf_4
# beyond its reach, the slew of every pin of the changed nets over its
# target, and idle cost over its allowance.
proc eco_timing::measure {assignment} {
  variable setup_target
  variable hold_target
  variable idle_allowance
  variable over_cap
  set pins [endpoints $assignment]
  set worst 0.0
  foreach corner $::env(CORNERS) {
    foreach check {max min} {
      set worst [expr {min($worst, [slack $check $corner])}]
    }
  }
  set setups [slacks max slow $pins]
  set holds [slacks min fast $pins]
  if {[llength $setups] < [llength $pins] || [llength $holds] < [llength $pins]} {
    set untimed {}
    foreach pin $pins {
      foreach {check corner} {max slow min fast} {
        if {![llength [find_timing_paths -to $pin -path_delay $check -corner $corner]]} {
          lappend untimed "[get_full_name $pin] ($corner [dict get {max setup min hold} $check])"
        }
      }
    }
    error "eco_metal: the new logic's endpoints are not all timed: [llength $setups] setup and [llength $holds]\
      hold paths for [llength $pins] pins, none to [join $untimed {, }]"
  }
  set short 0.0
  foreach value $setups {
    set short [expr {$short + max(0.0, $setup_target - $value)}]
  }
  foreach value $holds {
    set short [expr {$short + max(0.0, $hold_target - $value)}]
  }
  lassign [idle $assignment] cost gates
  set over [expr {max(0.0, $cost - $idle_allowance)}]
  set far [llength [over_reach $assignment]]
  set misses [expr {-10.0 * $worst + $short + $over_cap + $far + [slew_excess] + 10.0 * $over}]
  set setup [tcl::mathfunc::min {*}$setups]
  set hold [tcl::mathfunc::min {*}$holds]
  return [list [format %.3f [expr {-$misses}]] [format %.2f [expr {-$cost}]] [format %.3f $setup] \
    $worst $hold $cost $gates]
}

# Give a pin's slew limit (ns), or nothing for a pin without one
# The limit is the lower of the constraints' and the Liberty's, read for
# every pin of the pin's net at once.
proc eco_timing::pin_limit {pin} {
  variable slew_limit
  set name [get_full_name $pin]
  if {![dict exists $slew_limit $name]} {
    sta::redirect_string_begin
    report_check_types -max_slew -net [get_nets -of_objects $pin] -max_count 1000 -digits 3 -no_line_splits
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      if {[regexp {^(\S+)\s+([0-9.]+)\s+[0-9.]+\s+-?[0-9.]+ \((MET|VIOLATED)\)} $line -> other limit]} {
        dict set slew_limit $other $limit
      }
    }
    if {![dict exists $slew_limit $name]} {
      dict set slew_limit $name ""
    }
  }
  return [dict get $slew_limit $name]
}

# Give the slew of every pin of the changed nets against its target
# Each entry holds the pin, its net, its limit, its slew in the start on the
# same net (0 for a pin new to the net), its slew and its target (ns). The
# target is the limit less the margin, or the start's slew where that is
# higher, since the ECO cannot change a base net's own wiring or driver.
proc eco_timing::slews {} {
  variable changed
  variable start_slew
  variable slew_margin
  set result {}
  foreach name [lsort [dict keys $changed]] {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet [sta_name $name]]] {
      set limit [pin_limit $pin]
      if {$limit eq ""} {
        continue
      }
      set full [get_full_name $pin]
      set start 0.0
      if {[dict exists $start_slew $full] && [lindex [dict get $start_slew $full] 0] eq $name} {
        set start [lindex [dict get $start_slew $full] 1]
      }
      set target [expr {max($limit * (1.0 - $slew_margin), $start)}]
      lappend result [list $full [regsub {^eco_trial_} $name ""] $limit $start [get_property $pin slew_max] $target]
    }
  }
  return $result
}

# Give the sum of the changed pins' slews over their targets (ns)
proc eco_timing::slew_excess {} {
  set total 0.0
  foreach entry [slews] {
    lassign $entry pin name limit start slew target
    set total [expr {$total + max(0.0, $slew - $target)}]
  }
  return $total
}

proc eco_timing::better {a b} {
  foreach x [lrange $a 0 2] y [lrange $b 0 2] {
    if {$x > $y} {
      return 1
    }
    if {$x < $y} {
      return 0
    }
  }
  return 0
}

# Offer a spare buf_4 on every tapped and new signal
# Each starts left out, and the choice keeps it where a trial with it
# scores better, as on a tap whose base driver is weak and far from its
# loads.
proc eco_timing::offer_repeaters {} {
  set ::repeaters [dict create]
  set loads [dict create]
  dict for {item entry} $::items {
    lassign $entry type pins
    dict for {pin signal} $pins {
      if {$pin ni {X Y Q} && ![dict exists $::constants $signal]} {
        dict incr loads $signal
      }
    }
  }
  dict for {signal terms} $::rewire_terms {
    dict incr loads $signal [llength $terms]
  }
  dict for {signal count} $loads {
    dict set ::repeaters rep:$signal 1
    dict set ::items rep:$signal [list buf4 [dict create A $signal X ${signal}_rep]]
  }
  dict set ::constants eco_rep_select 0
  puts "eco_metal: [dict size $::repeaters] signals offered a repeater"
}

# Give the pins of an item on a spare
# A repeater may also stand on a spare mux2, with its signal on both data
# inputs and its select on a tie-low. An island holds one buf_4, and the
# islands beside the configuration unit need more repeaters than that.
proc eco_timing::item_pins {item spare} {
  lassign [dict get $::items $item] type pins
  if {[string match rep:* $item] && [lindex [dict get $::spares $spare] 1] eq "mux2"} {
    set signal [string range $item 4 end]
    set pins [dict create A0 $signal A1 $signal S eco_rep_select X ${signal}_rep]
  }
  return $pins
}

# Give the points a repeater may stand near: its signal's driver and the
# centre of its loads
proc eco_timing::repeater_points {item assignment} {
  set signal [string range $item 4 end]
  set points {}
  set loads {}
  dict for {other spare} $assignment {
    lassign [dict get $::items $other] type pins
    set location [[lindex [dict get $::spares $spare] 2] getLocation]
    dict for {pin name} $pins {
      if {$name ne $signal} {
        continue
      }
      if {$pin in {X Y Q}} {
        lappend points $location
      } elseif {$other ne $item} {
        lappend loads $location
      }
    }
  }
  if {[dict exists $::chosen $signal]} {
    lappend points [::driver_point [dict get $::chosen $signal]]
  }
  if {[dict exists $::rewire_terms $signal]} {
    foreach term [dict get $::rewire_terms $signal] {
      lappend loads [eco_metal::term_centre $term]
    }
  }
  if {[llength $loads]} {
    lappend points [::centroid $loads]
  }
  return $points
}

# Take the repeaters that the choice kept into the plan
# The loads of a repeated signal move to the repeater's output, and a
# repeater left out is dropped.
proc eco_timing::keep_repeaters {assignment} {
  dict for {item entry} $::repeaters {
    set signal [string range $item 4 end]
    if {![dict exists $assignment $item]} {
      dict unset ::items $item
      continue
    }
    set output ${signal}_rep
    set spare [dict get $assignment $item]
    if {[lindex [dict get $::spares $spare] 1] eq "mux2"} {
      dict set ::items $item [list mux2 [item_pins $item $spare]]
    }
    dict set ::signals $output [dict create kind new]
    dict for {other other_entry} $::items {
      if {$other eq $item} {
        continue
      }
      lassign $other_entry type pins
      dict for {pin name} $pins {
        if {$name eq $signal && $pin ni {X Y Q}} {
          dict set pins $pin $output
        }
      }
      dict set ::items $other [list $type $pins]
    }
    if {[dict exists $::rewire_terms $signal]} {
      dict set ::rewire_terms $output [dict get $::rewire_terms $signal]
      dict unset ::rewire_terms $signal
    }
    puts "eco_metal: $signal is repeated by [dict get $assignment $item] on $output"
  }
}

proc eco_timing::report_score {what score} {
  lassign $score misses cost setup worst hold
  puts [format "eco_metal: timed choice %s: misses %.3f, worst %.3f ns, new logic setup %.3f ns and hold %.3f ns,\
    idle %.2f points" $what [expr {-$misses}] $worst $setup $hold [expr {-$cost}]]
}

# Buffer every tap that breaks its slew target on the driver's side
# A tapped base net whose pins go over their target gets its repeater on
# one of the buf_4 nearest its driver, so that the base net gains only a
# short branch and the buffer drives the new loads. Each candidate net of
# the tap that stays within eight loads is tried with the buffers nearest
# its own driver, and the trial with the fewest misses stays if it has
# fewer than the assignment. A buffer held by the repeater of a new signal
# may be taken, and that repeater is then left out. This runs at the end of
# each pass, so that the pass can first move the tap's loads toward its
# driver. The taps go worst first, because on closing-9's A about ten taps
# and new gates near the configuration unit shared six buffers within 500
# um of its drivers.
proc eco_timing::buffer_taps {assignment score options_per_item} {
  variable fanout_limit
  apply $assignment
  set excess [dict create]
  foreach entry [slews] {
    lassign $entry pin name limit start slew target
    if {$slew > $target} {
      dict set excess $name [expr {[dict exists $excess $name] ? [dict get $excess $name] : 0.0} + $slew - $target]
    }
  }
  set taps {}
  dict for {signal net} $::chosen {
    if {[dict exists $::repeaters rep:$signal] && [dict exists $excess [$net getName]]} {
      lappend taps [list [dict get $excess [$net getName]] $signal]
    }
  }
  foreach entry [lsort -real -decreasing -index 0 $taps] {
    set signal [lindex $entry 1]
    set item rep:$signal
    set present [dict get $::chosen $signal]
    set best ""
    set used [dict create]
    set holder [dict create]
    dict for {other spare} $assignment {
      if {$other eq $item} {
        continue
      }
      if {[string match rep:* $other] && ![dict exists $::chosen [string range $other 4 end]]} {
        dict set holder $spare $other
      } else {
        dict set used $spare 1
      }
    }
    lassign [dict get $::items $item] type pins
    foreach net [dict get $::candidates $signal] {
      dict set ::chosen $signal $net
      lassign [::driver_point $net] x y
      foreach option [::spare_options $type $x $y $pins [expr {max(2, $options_per_item / 2)}] $used] {
        set trial $assignment
        if {[dict exists $holder $option]} {
          set trial [dict remove $trial [dict get $holder $option]]
        }
        set trial [dict replace $trial $item $option]
        apply $trial
        set inputs [llength [get_pins -quiet -of_objects [get_nets -quiet [sta_name [$net getName]]] \
          -filter "direction == input"]]
        if {$inputs > $fanout_limit} {
          continue
        }
        set trial_score [measure $trial]
        if {[lindex $trial_score 0] > [lindex $score 0] && ($best eq "" || [better $trial_score [lindex $best 2]])} {
          set best [list $trial $net $trial_score $option]
        }
      }
    }
    if {$best eq ""} {
      dict set ::chosen $signal $present
      puts "eco_metal: no buf_4 near the drivers of $signal lowers the misses"
      continue
    }
    lassign $best trial net score option
    dict set ::chosen $signal $net
    if {$trial ne $assignment} {
      set assignment $trial
      report_score "buffers $signal ([$net getName]) on $option beside its driver" $score
    }
    if {$net ne $present} {
      lappend ::candidate_notes "$signal: [$net getName] taken by the timed choice, with its repeater beside the driver"
    }
  }
  apply $assignment
  return [list $assignment $score]
}

# Choose spares by timing
# Starting from the distance choice, each item tries the nearest free clear
# spares of its type, and the one whose trial scores best stays. Passes
# let a chain settle once its neighbours have moved.
proc eco_timing::choose {assignment options_per_item passes} {
  apply $assignment
  set score [measure $assignment]
  report_score starts $score
  set trials 0
  set start [clock seconds]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set moved 0
    foreach item [lsort [dict keys $assignment]] {
      set used [dict create]
      dict for {other spare} $assignment {
        if {$other ne $item} {
          dict set used $spare 1
        }
      }
      lassign [dict get $::items $item] type pins
      set placed [dict create]
      dict for {other spare} $assignment {
        dict set placed $other [[lindex [dict get $::spares $spare] 2] getLocation]
      }
      lassign [::item_points $item $placed] known points
      lassign [::centroid $points] x y
      set current [dict get $assignment $item]
      foreach option [::spare_options $type $x $y $pins $options_per_item $used] {
        if {$option eq $current} {
          continue
        }
        set trial [dict replace $assignment $item $option]
        apply $trial
        set trial_score [measure $trial]
        incr trials
        if {[better $trial_score $score]} {
          set assignment $trial
          set score $trial_score
          incr moved
          report_score "moves $item to $option" $score
        }
      }
      apply $assignment
    }
    foreach item [lsort [dict keys $::repeaters]] {
      if {[dict exists $assignment $item]} {
        set trial [dict remove $assignment $item]
        apply $trial
        set trial_score [measure $trial]
        incr trials
        if {[better $trial_score $score]} {
          set assignment $trial
          set score $trial_score
          incr moved
          report_score "leaves out $item" $score
        }
        continue
      }
      set used [dict create]
      dict for {other spare} $assignment {
        dict set used $spare 1
      }
      set options {}
      lassign [dict get $::items $item] type pins
      foreach point [repeater_points $item $assignment] {
        lassign $point x y
        foreach option [::spare_options $type $x $y $pins [expr {max(2, $options_per_item / 2)}] $used] {
          if {$option ni $options} {
            lappend options $option
          }
        }
      }
      foreach option $options {
        set trial [dict replace $assignment $item $option]
        apply $trial
        set trial_score [measure $trial]
        incr trials
        if {[better $trial_score $score]} {
          set assignment $trial
          set score $trial_score
          incr moved
          report_score "puts $item on $option" $score
        }
      }
      apply $assignment
    }
    set before $assignment
    lassign [buffer_taps $assignment $score $options_per_item] assignment score
    lassign [repair_slews $assignment $score $options_per_item] assignment score
    if {$assignment ne $before} {
      incr moved
    }
    puts "eco_metal: timed choice pass $pass moved $moved items"
    if {!$moved} {
      break
    }
  }
  puts "eco_metal: timed choice took $trials trials in [expr {[clock seconds] - $start}] s"
  return [list $assignment $score]
}

# Check an applied assignment against every stop condition
# Returns the problems, the report lines, the estimate of each changed net
# and the slew of each changed pin.
proc eco_timing::check {assignment} {
  variable estimates
  variable cap_limit
  variable fanout_limit
  variable idle_allowance
  set problems {}
  set lines {}
  foreach corner $::env(CORNERS) {
    foreach check {max min} {
      set value [slack $check $corner]
      set name [dict get {max setup min hold} $check]
      lappend lines [format "%s %s %.3f" $corner $name $value]
      if {$value < 0} {
        lappend problems [format "%s %s slack %.3f ns" $corner $name $value]
      }
    }
  }
  set pins [endpoints $assignment]
  foreach {check corner} {max slow min fast max fast min slow} {
    set value [slack $check $corner $pins]
    lappend lines [format "new logic %s %s %.3f" $corner [dict get {max setup min hold} $check] $value]
  }
  lassign [idle $assignment] cost gates
  lappend lines [format "idle cost %.2f points (%s)" $cost [join $gates {, }]]
  sta::redirect_string_begin
  report_checks -to $pins -path_delay max -corner slow -fields {cap slew fanout} -digits 3
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    lappend lines "path: $line"
  }
  if {$cost > $idle_allowance} {
    lappend problems [format "idle cost %.2f points over the allowance of %.1f" $cost $idle_allowance]
  }
  foreach entry [over_reach $assignment] {
    lassign $entry spare name length
    lappend problems [format "%s drives %.0f um of new wire on %s, more than its reach of %.0f um" \
      $spare $length $name [repeater_reach]]
  }
  set nets {}
  set changed_pins [dict create]
  dict for {name estimate} $estimates {
    set net [get_nets -quiet [sta_name $name]]
    if {$net eq ""} {
      continue
    }
    lassign $estimate length cap
    set fanout 0
    set driver ""
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] eq "input"} {
        incr fanout
      } else {
        set driver $pin
      }
    }
    incr fanout [llength [get_ports -quiet -of_objects $net]]
    set total [net_cap $name]
    foreach pin [get_pins -quiet -of_objects $net] {
      dict set changed_pins [get_full_name $pin] 1
    }
    set slew [expr {$driver eq "" ? 0.0 : [get_property $driver slew_max]}]
    set driver_name [expr {$driver eq "" ? "-" : [get_full_name $driver]}]
    set shown [regsub {^eco_trial_} $name ""]
    lappend nets [list $shown $driver_name $fanout $length [expr {$total * 1e3}] $slew]
    if {$fanout > $fanout_limit} {
      lappend problems "$shown drives $fanout inputs, more than $fanout_limit"
    }
    if {$total > $cap_limit} {
      lappend problems [format "%s carries %.1f fF, more than %.0f fF" $shown [expr {$total * 1e3}] \
        [expr {$cap_limit * 1e3}]]
    }
  }
  # Read the Liberty limits on the changed nets' pins
  # Spare pins that a trial connected and gave back read stale slews in this
  # session (unused spares over 3 ns on closing-6's A), so only the changed
  # nets' pins count.
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set kind ""
  set counts [dict create slew 0 capacitance 0]
  foreach line [split $text "\n"] {
    if {[regexp {^max (slew|capacitance)} $line -> kind]} {
      continue
    }
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin] && [dict exists $changed_pins $pin]} {
      dict incr counts $kind
      lappend lines "limit $kind: [string trim $line]"
      lappend problems "$pin over the Liberty $kind limit"
    }
  }
  lappend lines "Liberty slew violations on the changed nets [dict get $counts slew]"
  lappend lines "Liberty capacitance violations on the changed nets [dict get $counts capacitance]"

  # Hold every changed pin to its slew target
  set pins [slews]
  set over 0
  foreach entry $pins {
    lassign $entry pin name limit start slew target
    if {$slew > $target} {
      incr over
      lappend lines [format "slew over target: %s on %s %.3f ns, target %.3f ns" $pin $name $slew $target]
      lappend problems [format "%s at %.3f ns, over its target of %.3f ns" $pin $slew $target]
    }
  }
  lappend lines [format "Changed pins over their slew target before routing %d of %d" $over [llength $pins]]
  return [list $problems $lines $nets $pins]
}

# Give a net's total capacitance (pF) at the slow corner's load
proc eco_timing::net_cap {name} {
  sta::redirect_string_begin
  report_net -digits 5 [sta_name $name]
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
    error "eco_metal: no total capacitance in the report of net $name"
  }
  return [expr {$high eq "" ? $low : max($low, $high)}]
}

# Give a net's extracted wire capacitance (pF) at the slow corner
# Only a net without a trial load reads its extraction here.
proc eco_timing::wire_cap {name} {
  sta::redirect_string_begin
  report_net -corner slow -digits 5 [sta_name $name]
  set text [sta::redirect_string_end]
  if {![regexp {Wire capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
    error "eco_metal: no wire capacitance in the report of net $name"
  }
  return [expr {$high eq "" ? $low : max($low, $high)}]
}

proc eco_timing::base_limits {} {
  variable base_violations
  sta::worst_slack -max
  set base_violations [dict create slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count]]
  repeater_reach
  puts "eco_metal: Liberty violations in the start: [join [lmap {k v} $base_violations {format "%s %d" $k $v}] {, }]"
}

# Give each changed net's slew over its targets (ns), a buf_4 beyond its
# reach counting 1, and with_cap set, a net over the capacitance limit
# counting 1 too
proc eco_timing::net_excess {assignment {with_cap 0}} {
  variable over_cap_nets
  set excess [dict create]
  foreach entry [slews] {
    lassign $entry pin name limit start slew target
    if {$slew > $target} {
      dict set excess $name [expr {([dict exists $excess $name] ? [dict get $excess $name] : 0.0) + $slew - $target}]
    }
  }
  foreach entry [over_reach $assignment] {
    lassign $entry spare name length
    dict set excess $name [expr {([dict exists $excess $name] ? [dict get $excess $name] : 0.0) + 1.0}]
  }
  if {$with_cap} {
    foreach name $over_cap_nets {
      dict set excess $name [expr {([dict exists $excess $name] ? [dict get $excess $name] : 0.0) + 1.0}]
    }
  }
  return $excess
}

proc eco_timing::worst_net {excess {skip {}}} {
  set worst ""
  dict for {name value} $excess {
    if {![dict exists $skip $name] && ($worst eq "" || $value > [dict get $excess $worst])} {
      set worst $name
    }
  }
  return $worst
}

# List the trials that move the ends of a net, on the applied assignment
# Every spare on the net tries the spares of its type nearest the net's
# other end, free ones or one that another item holds (the two then swap),
# and the net's signal tries its repeater on the buf_4 spares and the two
# mux2 spares nearest its driver, or none.
proc eco_timing::end_trials {assignment name count} {
  set net [$::block findNet eco_trial_$name]
  if {$net eq "NULL"} {
    set net [$::block findNet $name]
  }
  if {$net eq "NULL"} {
    return {}
  }
  set driver ""
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [eco_metal::term_centre $term]
    } else {
      lappend loads [eco_metal::term_centre $term]
    }
  }
  set on_net {}
  set signal ""
  set holders [dict create]
  dict for {item spare} $assignment {
    dict set holders $spare $item
    set pins [item_pins $item $spare]
    set inst [lindex [dict get $::spares $spare] 2]
    dict for {pin other} $pins {
      set term [$inst findITerm $pin]
      if {$term ne "NULL" && [$term getNet] eq $net} {
        set output [expr {$pin in {X Y Q}}]
        lappend on_net [list $item $output]
        if {$output} {
          set signal $other
        }
      }
    }
  }
  dict for {other chosen} $::chosen {
    if {$chosen eq $net} {
      set signal $other
    }
  }
  set trials {}
  foreach entry $on_net {
    lassign $entry item output
    lassign [dict get $::items $item] type pins
    set current [dict get $assignment $item]
    if {[lindex [dict get $::spares $current] 1] ne $type} {
      continue
    }
    set points [expr {$output ? $loads : [list $driver]}]
    if {![llength $points] || $points eq [list {}]} {
      continue
    }
    lassign [::centroid $points] x y
    foreach option [::spare_options $type $x $y $pins $count [dict create $current 1]] {
      if {![dict exists $holders $option]} {
        lappend trials [dict replace $assignment $item $option]
        continue
      }
      set other [dict get $holders $option]
      lassign [dict get $::items $other] other_type other_pins
      if {$other_type eq $type && [lindex [dict get $::spares $option] 1] eq $type
          && [::spare_clear $current $other_pins]} {
        lappend trials [dict replace $assignment $item $option $other $current]
      }
    }
  }
  set item rep:$signal
  if {$signal ne "" && [dict exists $::repeaters $item] && $driver ne ""} {
    set used [dict create]
    if {[dict exists $assignment $item]} {
      lappend trials [dict remove $assignment $item]
      dict set used [dict get $assignment $item] 1
    }
    lassign $driver x y
    lassign [dict get $::items $item] type pins
    set mux_pins [dict create A0 $signal A1 $signal S eco_rep_select X ${signal}_rep]
    foreach option [concat [::spare_options $type $x $y $pins $count $used] \
                      [::spare_options mux2 $x $y $mux_pins 2 $used]] {
      set trial $assignment
      if {[dict exists $holders $option]} {
        set other [dict get $holders $option]
        if {![string match rep:* $other]} {
          continue
        }
        set trial [dict remove $trial $other]
      }
      lappend trials [dict replace $trial $item $option]
    }
  }
  return $trials
}

# Give the changed nets over the fanout limit
proc eco_timing::over_fanout {} {
  variable changed
  variable fanout_limit
  set result {}
  dict for {name net} $changed {
    set inputs [llength [get_pins -quiet -of_objects [get_nets -quiet [sta_name $name]] -filter "direction == input"]]
    if {$inputs > $fanout_limit} {
      lappend result $name
    }
  }
  return $result
}

# Leave out each repeater whose signal's driver and loads stand in one island
# A move that brings a net's ends together leaves its repeater as a detour
# to another island, and the buffer may serve a signal that still crosses.
proc eco_timing::drop_idle_repeaters {assignment} {
  set driver_island [dict create]
  set load_islands [dict create]
  dict for {item spare} $assignment {
    if {[string match rep:* $item]} {
      continue
    }
    set island [lindex [dict get $::spares $spare] 0]
    lassign [dict get $::items $item] type pins
    dict for {pin signal} $pins {
      if {$pin in {X Y Q}} {
        dict set driver_island $signal $island
      } else {
        dict lappend load_islands $signal $island
      }
    }
  }
  dict for {item spare} $assignment {
    set signal [string range $item 4 end]
    if {![string match rep:* $item] || ![dict exists $driver_island $signal] || ![dict exists $load_islands $signal]
        || [dict exists $::rewire_terms $signal]} {
      continue
    }
    if {[lsort -unique [dict get $load_islands $signal]] eq [list [dict get $driver_island $signal]]} {
      set assignment [dict remove $assignment $item]
    }
  }
  return $assignment
}

# Move the ends of each changed net that breaks its slew target or the
# capacitance limit
# Worst net first, the trials of end_trials are timed, each with the
# repeaters that it leaves idle taken out. Where none has fewer misses than
# the assignment, the six best trials that lower the net's own excess are
# tried again with the trials of the worst net each leaves over its target,
# down to three moves. The passes move one item at a time toward the centre
# of all its pins, and on closing-12's A that left gates of drive 1 driving
# 400 um between two islands, which only several moves together could close.
proc eco_timing::repair_slews {assignment score options_per_item} {
  set count [expr {max(2, $options_per_item / 2)}]
  set tried [dict create]
  while {1} {
    apply $assignment
    set with_cap 0
    set worst [worst_net [net_excess $assignment] $tried]

    # Repair the nets over the capacitance limit once no slew is left
    # The measure counts such a net as a miss, but no other step moved its
    # ends. On closing-14's A the tap net26221 kept 207 fF of base wire and
    # took a 900 um branch to the repeater of tap_2. Taken after the slew
    # repairs, these moves leave the slew repairs as they were.
    if {$worst eq ""} {
      set with_cap 1
      set worst [worst_net [net_excess $assignment 1] $tried]
    }
    if {$worst eq ""} {
      break
    }
    dict set tried $worst 1
    set best ""
    set trials 0
    set level [list [list $assignment $worst]]
    for {set depth 1} {$depth <= 3 && $best eq "" && [llength $level]} {incr depth} {
      set next {}
      foreach state $level {
        lassign $state base target
        apply $base
        set excess [net_excess $base $with_cap]
        set before [expr {[dict exists $excess $target] ? [dict get $excess $target] : 0.0}]
        foreach trial [end_trials $base $target $count] {
          set trial [drop_idle_repeaters $trial]
          apply $trial
          if {[llength [over_fanout]]} {
            continue
          }
          set trial_score [measure $trial]
          incr trials
          if {[lindex $trial_score 0] > [lindex $score 0] && ($best eq "" || [better $trial_score [lindex $best 1]])} {
            set best [list $trial $trial_score]
          }
          set excess [net_excess $trial $with_cap]
          set after [expr {[dict exists $excess $target] ? [dict get $excess $target] : 0.0}]
          set following [worst_net $excess]
          if {$after < $before && $following ne ""} {
            lappend next [list $trial $following [lindex $trial_score 0]]
          }
        }
      }
      set level [lrange [lsort -decreasing -real -index 2 $next] 0 5]
    }
    if {$best eq ""} {
      puts "eco_metal: no move in $trials trials lowers the misses of $worst"
      continue
    }
    lassign $best assignment score
    set tried [dict create $worst 1]
    report_score "repairs $worst in $trials trials" $score
  }
  apply $assignment
  return [list $assignment $score]
}
