# Metal-only ECO on spare cells

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_metal_wires.tcl]
package require json

set phase $::env(ECO_METAL_PHASE)
set report_dir $::env(REPORTS_DIR)
file mkdir $report_dir

# Extract a database for the timing phase
# The extraction rules are nominal, so each corner's SPEF is written with the
# capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one, as
# flow/eco.tcl does. Extraction rewrites wire ends in the session's database,
# and timing in the same session crashed on the ECO's database (signal 11 in
# find_timing_paths), so the SPEFs are written here and read by a session of
# their own.
if {$phase eq "extract"} {
  set label $::env(ECO_METAL_LABEL)
  load_design $::env(ECO_METAL_ODB) $::env(ECO_METAL_SDC)
  set spef_stem $::env(RESULTS_DIR)/eco_metal_$label
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set applied 1.0
  foreach corner $::env(CORNERS) {
    set scale [dict get {slow 1.12 fast 0.88} $corner]
    set step [expr {$scale / $applied}]
    adjust_rc -res_factor 1.0 -cc_factor $step -gndc_factor $step
    set applied $scale
    write_spef ${spef_stem}_$corner.spef
  }
  puts "eco_metal: extraction done"
  exit
}

# Time a database on its extraction
if {$phase eq "timing"} {
  set label $::env(ECO_METAL_LABEL)
  load_design $::env(ECO_METAL_ODB) $::env(ECO_METAL_SDC)
  set signature [eco_metal::signature]
  puts "eco_metal: $::env(ECO_METAL_ODB) has checksum $signature"
  set spef_stem $::env(RESULTS_DIR)/eco_metal_$label
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner ${spef_stem}_$corner.spef
  }

  # Collect the worst slack and the failing endpoints at each corner
  # The worst and total slack come from the timer's own totals. The first
  # path of a one-path search belongs to the first path group only, and
  # reading the slack of each failing path crashed on the ECO's database.
  set lines {}
  foreach corner $::env(CORNERS) {
    foreach check {max min} {
      set paths [find_timing_paths -path_delay $check -corner $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]
      set slack [worst_slack -corner $corner -$check]
      set total [total_negative_slack -corner $corner -$check]
      lappend lines [format "%s %s %s %.3f %d %.3f" $label $corner \
        [dict get {max setup min hold} $check] $slack [llength $paths] $total]
    }
  }

  # Time the paths through the ECO's pins
  set eco_lines {}
  if {[file exists $::env(ECO_METAL_PINS)]} {
    set file [open $::env(ECO_METAL_PINS)]
    set pin_names [read $file]
    close $file
    foreach {kind name} $pin_names {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        lappend eco_lines "$label $name not found"
        continue
      }
      foreach corner $::env(CORNERS) {
        foreach check {max min} {
          if {$kind eq "to"} {
            set path [find_timing_paths -to $pin -path_delay $check -corner $corner]
          } else {
            set path [find_timing_paths -from $pin -path_delay $check -corner $corner]
          }
          if {![llength $path]} {
            lappend eco_lines [format "%s %s %s %s %s untimed" $label $kind $name $corner \
              [dict get {max setup min hold} $check]]
          } else {
            lappend eco_lines [format "%s %s %s %s %s %.3f" $label $kind $name $corner \
              [dict get {max setup min hold} $check] [get_property [lindex $path 0] slack]]
          }
        }
      }
    }
  }
  # Time each changed net on the extraction
  # The wire delay is the latest arrival at a load less the driver's, over
  # both edges and both corners.
  set net_file $::env(RESULTS_DIR)/eco_metal_nets.txt
  if {$label eq "after"} {
    if {![file exists $net_file]} {
      error "eco_metal: no list of changed nets $net_file"
    }
    set file [open $net_file]
    set net_names [read $file]
    close $file
    set delay_lines {}
    foreach name $net_names {
      set net [get_nets -quiet $name]
      if {$net eq ""} {
        lappend delay_lines [format "%-60s %-44s %9s %9s" $name - "not found" -]
        continue
      }
      set driver ""
      set loads {}
      foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output"} {
          set driver $pin
        } else {
          lappend loads $pin
        }
      }
      if {$driver eq "" || ![llength $loads]} {
        lappend delay_lines [format "%-60s %-44s %9s %9s" $name \
          [expr {$driver eq "" ? "-" : [get_full_name $driver]}] "no load" -]
        continue
      }
      set wire ""
      foreach edge {rise fall} {
        set start [get_property $driver arrival_max_$edge]
        foreach pin $loads {
          set end [get_property $pin arrival_max_$edge]
          if {[string is double -strict $start] && [string is double -strict $end] && abs($start) < 1e6
              && abs($end) < 1e6 && ($wire eq "" || $end - $start > $wire)} {
            set wire [expr {$end - $start}]
          }
        }
      }
      lappend delay_lines [format "%-60s %-44s %9s %9.3f" $name [get_full_name $driver] \
        [expr {$wire eq "" ? "untimed" : [format %.3f $wire]}] [get_property $driver slew_max]]
    }
    set file [open $report_dir/eco_metal_delay_after.txt w]
    puts $file [join $delay_lines "\n"]
    close $file
    puts "eco_metal: wire delay of [llength $delay_lines] changed nets timed"

    # Compare each changed net's estimated load with its extraction
    set estimate_file $::env(RESULTS_DIR)/eco_metal_estimates.txt
    if {![file exists $estimate_file]} {
      error "eco_metal: no estimates of the changed nets $estimate_file"
    }
    set file [open $estimate_file]
    set estimates [split [string trim [read $file]] "\n"]
    close $file
    set load_lines {}
    set total_length 0.0
    set total_error 0.0
    foreach entry $estimates {
      lassign $entry name length estimate
      if {[get_nets -quiet $name] eq ""} {
        error "eco_metal: estimated net $name is not in the result"
      }
      sta::redirect_string_begin
      report_net -corner slow -digits 5 $name
      set text [sta::redirect_string_end]
      if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
        error "eco_metal: no total capacitance in the report of net $name"
      }
      set extracted [expr {1e3 * ($high eq "" ? $low : max($low, $high))}]
      set difference [expr {$extracted - $estimate}]
      set total_length [expr {$total_length + $length}]
      set total_error [expr {$total_error + $difference}]
      lappend load_lines [format "%-60s %9.1f %9.1f %9.1f %9.1f %9s" $name $length $estimate $extracted $difference \
        [expr {$length > 0 ? [format %.4f [expr {$difference / $length}]] : "-"}]]
    }
    if {[llength $load_lines]} {
      lappend load_lines [format "%-60s %9.1f %9s %9s %9.1f %9.4f" "All [llength $load_lines] nets" $total_length \
        "" "" $total_error [expr {$total_length > 0 ? $total_error / $total_length : 0.0}]]
    } else {
      lappend load_lines "No estimate: the ECO was not timed."
    }
    set file [open $report_dir/eco_metal_load_after.txt w]
    puts $file [join $load_lines "\n"]
    close $file
    puts "eco_metal: estimated and extracted load of [expr {[llength $load_lines] - 1}] changed nets compared,\
      [format %.1f $total_error] fF more extracted over [format %.0f $total_length] um of new wire"

    # Compare each changed pin's slew with its estimate and its target
    # After routing the target is the limit less the ECO's margin, or the
    # start's slew on the same net where that is higher.
    set slew_file $::env(RESULTS_DIR)/eco_metal_slews.txt
    if {![file exists $slew_file]} {
      error "eco_metal: no estimated slews of the changed pins $slew_file"
    }
    set file [open $slew_file]
    set estimated [dict create]
    foreach entry [split [string trim [read $file]] "\n"] {
      if {[llength $entry] == 5} {
        dict set estimated [lindex $entry 0] [lrange $entry 1 4]
      }
    }
    close $file
    set margin [expr {$::env(ECO_SLEW_MARGIN) / 100.0}]
    set slew_lines {}
    set slew_over 0
    set slew_count 0
    foreach name $net_names {
      set net [get_nets -quiet $name]
      if {$net eq ""} {
        continue
      }
      set limits [dict create]
      sta::redirect_string_begin
      report_check_types -max_slew -net $net -max_count 1000 -digits 3 -no_line_splits
      set text [sta::redirect_string_end]
      foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+([0-9.]+)\s+[0-9.]+\s+-?[0-9.]+ \((MET|VIOLATED)\)} $line -> pin limit]} {
          dict set limits $pin $limit
        }
      }
      set objects [dict create]
      foreach object [get_pins -quiet -of_objects $net] {
        dict set objects [get_full_name $object] $object
      }
      foreach pin [lsort [dict keys $objects]] {
        if {![dict exists $limits $pin]} {
          continue
        }
        set limit [dict get $limits $pin]
        set start 0.0
        set shown_start -
        set before -
        if {[dict exists $estimated $pin] && [lindex [dict get $estimated $pin] 0] eq $name} {
          lassign [dict get $estimated $pin] estimate_net estimate_limit start before
          set shown_start [format %.3f $start]
          set before [format %.3f $before]
        }
        set slew [get_property [dict get $objects $pin] slew_max]
        set target [expr {max($limit * (1.0 - $margin), $start)}]
        set status ok
        if {$slew > $target} {
          set status over
          incr slew_over
        }
        incr slew_count
        lappend slew_lines [format "%-48s %-32s %6.3f %6s %9s %9.3f %6.3f %s" $pin $name $limit $shown_start $before \
          $slew $target $status]
      }
    }
    set file [open $report_dir/eco_metal_slew_after.txt w]
    puts $file [join $slew_lines "\n"]
    close $file
    puts "eco_metal: slew of $slew_count changed pins compared, $slew_over over their target after routing"
  }

  # Count the Liberty limits broken
  lappend lines [format "%s liberty slew %d" $label [sta::max_slew_violation_count]]
  lappend lines [format "%s liberty capacitance %d" $label [sta::max_capacitance_violation_count]]

  set file [open $report_dir/eco_metal_timing_$label.txt w]
  puts $file [join $lines "\n"]
  if {[llength $eco_lines]} {
    puts $file [join $eco_lines "\n"]
  }
  close $file
  foreach line [concat $lines $eco_lines] {
    puts "eco_metal: $line"
  }

  # Write the report after the ECO
  # The database the flow finished must be the one the ECO wrote.
  if {$label eq "after"} {
    set file [open $report_dir/eco_metal_checksum.txt]
    set written [string trim [read $file]]
    close $file
    if {$written ne $signature} {
      error "eco_metal: $::env(ECO_METAL_ODB) differs from the database the ECO wrote ($written)"
    }
    set file [open $report_dir/eco_metal_body.txt]
    set body [read $file]
    close $file
    set slack [dict create]
    foreach name {before after} {
      set file [open $report_dir/eco_metal_timing_$name.txt]
      foreach line [split [read $file] "\n"] {
        if {[llength $line] == 6 && [lindex $line 2] in {setup hold}} {
          dict set slack [lindex $line 1],[lindex $line 2],$name [lrange $line 3 5]
        } elseif {[llength $line] == 4 && [lindex $line 1] eq "liberty"} {
          dict set slack liberty,[lindex $line 2],$name [lindex $line 3]
        } elseif {[llength $line] == 6 || [llength $line] == 5} {
          dict lappend slack paths,$name $line
        }
      }
      close $file
    }
    set lines [list "Metal-only ECO" "" $body "Timing on the extraction (slow capacitance x1.12, fast x0.88)" ""]
    lappend lines [format "%-6s %-6s %10s %10s %8s %8s %10s %10s" Corner Check "WNS before" "WNS after" \
      "Fails b." "Fails a." "TNS before" "TNS after"]
    foreach corner $::env(CORNERS) {
      foreach check {setup hold} {
        lassign [dict get $slack $corner,$check,before] wns_before fails_before tns_before
        lassign [dict get $slack $corner,$check,after] wns_after fails_after tns_after
        lappend lines [format "%-6s %-6s %10s %10s %8s %8s %10s %10s" $corner $check $wns_before $wns_after \
          $fails_before $fails_after $tns_before $tns_after]
      }
    }
    lappend lines "" "Paths through the ECO's pins (slack in ns)" ""
    foreach name {before after} {
      if {[dict exists $slack paths,$name]} {
        foreach line [dict get $slack paths,$name] {
          lappend lines [join $line " "]
        }
      }
    }
    lappend lines "" "Changed nets on the extraction (worst wire delay to a load and driver slew in ns)" ""
    lappend lines [format "%-60s %-44s %9s %9s" "Net" "Driver" "Wire" "Slew"]
    set file [open $report_dir/eco_metal_delay_after.txt]
    lappend lines {*}[split [string trimright [read $file]] "\n"]
    close $file
    lappend lines "" "Changed nets' load, estimated before routing against extracted (slow corner, fF; error per um\
      of estimated new wire)" ""
    lappend lines [format "%-60s %9s %9s %9s %9s %9s" "Net" "New (um)" "Estimate" "Extracted" "Error" "Per um"]
    set file [open $report_dir/eco_metal_load_after.txt]
    lappend lines {*}[split [string trimright [read $file]] "\n"]
    close $file
    lappend lines "" "Changed pins' slew, estimated before routing against extracted (slow corner, ns; the start's\
      slew on the same net, 0 for a pin new to its net, - for a pin without an estimate; the target after\
      routing is the limit less $::env(ECO_SLEW_MARGIN)%, or the start's slew where higher)" ""
    lappend lines [format "%-48s %-32s %6s %6s %9s %9s %6s %s" "Pin" "Net" "Limit" "Start" "Estimate" "Extracted" \
      "Target" "Status"]
    set file [open $report_dir/eco_metal_slew_after.txt]
    set slew_text [string trimright [read $file]]
    close $file
    lappend lines {*}[split $slew_text "\n"]
    lappend lines "" [format "%-26s %8s %8s" "Liberty limit" "Before" "After"]
    set stops {}
    set slew_over [llength [lsearch -all [split $slew_text "\n"] "* over"]]
    if {$slew_over} {
      lappend stops "$slew_over changed pins over their slew target after routing"
    }
    foreach kind {slew capacitance} {
      set before [dict get $slack liberty,$kind,before]
      set after [dict get $slack liberty,$kind,after]
      lappend lines [format "%-26s %8d %8d" "$kind violations" $before $after]
      if {$after > $before} {
        lappend stops "Liberty $kind violations rise from $before to $after"
      }
    }
    foreach corner $::env(CORNERS) {
      foreach check {setup hold} {
        set value [lindex [dict get $slack $corner,$check,after] 0]
        if {$value < 0} {
          lappend stops "$corner $check slack $value ns"
        }
      }
    }
    lappend lines "" "The final database's checksum equals the ECO's ($signature)."
    if {[llength $stops]} {
      lappend lines "" "Stopped after routing:" {*}[lmap stop $stops {format "  %s" $stop}]
    } else {
      lappend lines "" "Timing after routing meets every limit."
    }
    set file [open $report_dir/eco_metal.rpt w]
    puts $file [join $lines "\n"]
    close $file
    puts "eco_metal: report $report_dir/eco_metal.rpt"
    if {[llength $stops]} {
      foreach stop $stops {
        puts "eco_metal: STOP: timing after routing: $stop"
      }
      exit 1
    }
  }
  puts "eco_metal: timing done"
  exit
}

# Read the base and the plan
# A final database goes without the obstructions over the free spare pins,
# so they are made again before the base is judged by them.
read_db $::env(ECO_METAL_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::spares_procs_only 1
source [file join [file dirname [info script]] spares.tcl]
spares::make_obstructions
spares::check_round_trip "eco_metal, start"
set timed [expr {[info exists ::env(ECO_METAL_TIMED)] && $::env(ECO_METAL_TIMED)}]
if {$timed} {
  source [file join [file dirname [info script]] eco_metal_timing.tcl]
  eco_timing::load $::env(ECO_METAL_SDC) $::env(ECO_METAL_SPEF)
  eco_timing::base_limits
} else {
  puts "eco_metal: untimed: spares are chosen by distance and nothing is timed before routing"
}
# Run the block check alone on a base without a plan
# ECO_METAL_BLOCK_CHECK stops after the block report, and fails when any
# free spare has a kept pin under another net's wiring.
set block_check [expr {[info exists ::env(ECO_METAL_BLOCK_CHECK)] && $::env(ECO_METAL_BLOCK_CHECK)}]
if {[info exists ::env(ECO_METAL_PLAN)] && $::env(ECO_METAL_PLAN) ne ""} {
  set file [open $::env(ECO_METAL_PLAN)]
  set plan [json::json2dict [read $file]]
  close $file
  puts "eco_metal: base $::env(ECO_METAL_ODB), plan $::env(ECO_METAL_PLAN)"
} elseif {$block_check} {
  set plan [dict create]
  puts "eco_metal: base $::env(ECO_METAL_ODB), no plan, block check only"
} else {
  error "eco_metal: no plan given in ECO_METAL_PLAN"
}

proc um {value} {
  return [format %.1f [expr {double($value) / $::dbu}]]
}

# Find a net or an instance by its netlist name
# The database keeps bus brackets escaped, the netlist does not.
proc find_object {kind name} {
  foreach candidate [list $name [string map {\[ \\\[ \] \\\]} $name] [string map {\\ ""} $name]] {
    set object [$::block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return NULL
}

proc plan_get {key {default {}}} {
  if {[dict exists $::plan $key]} {
    return [dict get $::plan $key]
  }
  return $default
}

# List the spares by island
set spare_types {
  nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 inv sg13g2_inv_1 a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1
  mux2 sg13g2_mux2_1 xor2 sg13g2_xor2_1 buf4 sg13g2_buf_4 flop_core sg13g2_sdfrbpq_1
  flop_fabric sg13g2_sdfrbpq_1
}
set islands [dict create]
set spares [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_([0-9]+)_(.+)$} [$inst getName] -> col row kind]} {
    continue
  }
  set island ${col}_$row
  lassign [$inst getLocation] x y
  dict lappend islands $island [list $x $y]
  if {[regexp {^(.+)_[0-9]+$} $kind -> type] && [dict exists $spare_types $type]} {
    dict set spares [$inst getName] [list $island $type $inst]
  }
}
set island_centre [dict create]
dict for {island points} $islands {
  set sx 0
  set sy 0
  foreach point $points {
    incr sx [lindex $point 0]
    incr sy [lindex $point 1]
  }
  dict set island_centre $island [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}
if {![dict size $spares]} {
  error "eco_metal: the base holds no spare cells"
}
puts "eco_metal: [dict size $islands] islands, [dict size $spares] spare gates and flops"

# Decide which spares are free
# A gate is free when its output drives nothing. A flop is free when its D
# is still on one of its island's low ties: its Q always drives the scan
# chain.
proc output_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

proc spare_is_free {name} {
  lassign [dict get $::spares $name] island type inst
  if {[string match flop_* $type]} {
    set d_net [[$inst findITerm D] getNet]
    return [expr {$d_net ne "NULL" && [regexp "^spare_${island}_lo(_1)?\$" [$d_net getName]]}]
  }
  set net [[output_term $inst] getNet]
  if {$net eq "NULL"} {
    return 1
  }
  return [expr {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0}]
}

set free [dict create]
dict for {name entry} $spares {
  if {[spare_is_free $name]} {
    dict set free $name 1
  }
}
puts "eco_metal: [dict size $free] spares free"

# Read the keep obstructions over the kept spare pins
# A base with them carries exactly one obstruction on Metal2 and one on
# Metal3 over each keep box of a kept pin, and its tie nets
# run one branch to each tied pin. A stepping removes the two over each pin
# it connects and cuts only a leaving pin's own branch. A base without them
# (closing-8 and before) routes every touched tie net again whole instead.
set keep_boxes [dict create]
foreach term [spares::kept_pins] {
  dict set keep_boxes [eco_metal::term_name $term] [spares::keep_rects $term]
}
set obstruction_index [dict create]
set obstruction_count 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  if {$layer in {Metal2 Metal3}} {
    dict lappend obstruction_index [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $obstruction
    incr obstruction_count
  }
}
set keep_obstructions [dict create]
set keep_owner [dict create]
set keep_missing {}
set keep_doubled {}
dict for {name rects} $keep_boxes {
  foreach box $rects {
    foreach layer {Metal2 Metal3} {
      set key [list $layer {*}$box]
      set found [expr {[dict exists $obstruction_index $key] ? [dict get $obstruction_index $key] : {}}]
      if {[llength $found] == 1} {
        dict lappend keep_obstructions $name [lindex $found 0]
        dict set keep_owner [lindex $found 0] $name
      } elseif {![llength $found]} {
        lappend keep_missing "$name on $layer"
      } else {
        lappend keep_doubled "$name on $layer"
      }
    }
  }
}
set keep_base [expr {[dict size $keep_obstructions] > 0}]
puts "eco_metal: [dict size $keep_boxes] kept spare pins, [dict size $keep_owner] keep obstructions over them,\
  [expr {$obstruction_count - [dict size $keep_owner]}] other obstructions on Metal2 and Metal3"
if {$keep_base && ([llength $keep_missing] || [llength $keep_doubled])} {
  foreach entry [lrange $keep_missing 0 9] {
    puts "eco_metal: FAIL: no keep obstruction over $entry"
  }
  foreach entry [lrange $keep_doubled 0 9] {
    puts "eco_metal: FAIL: more than one keep obstruction over $entry"
  }
  error "eco_metal: [llength $keep_missing] keep obstructions missing and [llength $keep_doubled] doubled"
}
set reroute_ties [expr {!$keep_base}]
if {$keep_base} {
  puts "eco_metal: the base keeps its spare pins clear, so a touched tie net loses only the branches of its leaving pins"
} else {
  puts "eco_metal: the base has no keep obstructions, so every touched tie net is routed again whole"
}

# Find the spare pins under other nets' Metal2 and Metal3
# Another net's Metal2 over any part of a pin, or nearer than the Metal2
# spacing, blocks it, since the router takes the pin at an access point of
# the cell's own choosing and shorts there rather than move (dev-s2 and
# dev-e1, output Y of two o21ai spares), and a Via1 pad there breaks the
# 0.21 um spacing. Metal3 blocks a pin only where it leaves no point of the pin
# clear by spacing and half a wire width, since the route can leave the pin
# on Metal2. Where the ECO routes every tie net it touches again whole, the
# island tie nets do not count, except in the block check. A spare with a
# blocked pin is never chosen.
proc grid_keys {box} {
  lassign $box layer x0 y0 x1 y1
  set keys {}
  for {set gx [expr {$x0 / 10000}]} {$gx <= $x1 / 10000} {incr gx} {
    for {set gy [expr {$y0 / 10000}]} {$gy <= $y1 / 10000} {incr gy} {
      lappend keys $gx,$gy
    }
  }
  return $keys
}
set pin_grid [dict create]
set pin_boxes [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_([0-9]+_[0-9]+|clkgate)_} $name]} {
    continue
  }
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$term getNet]
    set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
    set pin [[$term getMTerm] getName]
    foreach box [eco_metal::term_boxes $term] {
      dict lappend pin_boxes $name,$pin $box
      foreach key [grid_keys $box] {
        dict lappend pin_grid $key [list $name $pin $net_name $box]
      }
    }
  }
}
set keep_out [dict create]
set metal2 [[$db getTech] findLayer Metal2]
set metal3 [[$db getTech] findLayer Metal3]
dict set keep_out Metal2 [expr {[$metal2 getSpacing] - 1}]
dict set keep_out Metal3 [expr {[$metal3 getSpacing] + [$metal3 getWidth] / 2}]
set covers [dict create]
set cover_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set net_cells [dict create]
  if {[string match spare_* [$net getName]]} {
    foreach term [$net getITerms] {
      dict set net_cells [[$term getInst] getName] 1
    }
  }
  foreach piece [eco_metal::pieces $net] {
    foreach box [eco_metal::boxes $piece] {
      lassign $box layer x0 y0 x1 y1
      if {$layer ni {Metal2 Metal3}} {
        continue
      }
      set margin [dict get $keep_out $layer]
      set grown [list Metal1 [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
        [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
      foreach key [grid_keys $grown] {
        if {![dict exists $pin_grid $key]} {
          continue
        }
        foreach entry [dict get $pin_grid $key] {
          lassign $entry spare pin net_name pin_box
          # A tie's riser to one input of a cell may pass nearer than the
          # spacing to the cell's free output (nor2 B lies 0.205 um from Y),
          # so a tie that enters the cell blocks its pins on Metal2 only where
          # it lies over them.
          # On Metal2 the spacing is measured corner to corner, as the rule
          # is, since a box grown by it flagged diagonal neighbours 0.21 to
          # 0.23 um away (dev-13)
          if {$layer eq "Metal2"} {
            lassign $pin_box pin_layer px0 py0 px1 py1
            set dx [expr {max(0, $x0 - $px1, $px0 - $x1)}]
            set dy [expr {max(0, $y0 - $py1, $py0 - $y1)}]
            set space [expr {[dict exists $net_cells $spare] ? 1 : $margin + 1}]
            set near [expr {$dx * $dx + $dy * $dy < $space * $space}]
          } else {
            set near [eco_metal::touch $grown $pin_box]
          }
          if {$net_name ne [$net getName] && $near
              && !($reroute_ties && !$block_check && [regexp {^spare_[0-9]+_[0-9]+_(lo|hi)(_1)?$} [$net getName]])} {
            dict lappend covers $spare,$pin,$layer [lrange $grown 1 4]
            dict set cover_nets $spare,$pin,$layer [$net getName] 1
          }
        }
      }
    }
  }
}
set blocked [dict create]
set blocked_by [dict create]
dict for {key boxes} $covers {
  lassign [split $key ,] spare pin layer
  set reachable [lmap box [dict get $pin_boxes $spare,$pin] {lrange $box 1 4}]
  foreach box [lsort -unique $boxes] {
    set reachable [eco_metal::subtract $reachable $box]
  }
  if {$layer eq "Metal2" || ![llength $reachable]} {
    dict set blocked $spare $pin $layer
    dict set blocked_by $spare,$pin [lsort [dict keys [dict get $cover_nets $key]]]
  }
}
set wire_blocked $blocked

# Find the spare pins under obstructions
# The keep obstructions of a spare's own kept pins are no block, since a
# stepping that takes the spare removes those over the pins it connects.
# Any other obstruction on Metal2 or Metal3 blocks a pin only where it
# leaves no point of the pin clear, as Metal3 does, since the router sees
# obstructions when it places its access points.
set own_covered [dict create]
set obstruction_covers [dict create]
dict for {key obstructions} $obstruction_index {
  lassign $key layer x0 y0 x1 y1
  set margin [dict get $keep_out $layer]
  set grown [list Metal1 [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  foreach obstruction $obstructions {
    set owner [expr {[dict exists $keep_owner $obstruction] ? [dict get $keep_owner $obstruction] : ""}]
    foreach grid_key [grid_keys $grown] {
      if {![dict exists $pin_grid $grid_key]} {
        continue
      }
      foreach entry [dict get $pin_grid $grid_key] {
        lassign $entry spare pin net_name pin_box
        if {![eco_metal::touch $grown $pin_box]} {
          continue
        }
        if {$owner ne "" && [lindex [split $owner /] 0] eq $spare} {
          dict set own_covered $spare,$pin 1
        } else {
          dict lappend obstruction_covers $spare,$pin [list [lrange $grown 1 4] \
            [expr {$owner eq "" ? "an obstruction on $layer" : "the keep box of $owner on $layer"}]]
        }
      }
    }
  }
}
set obstruction_blocked 0
dict for {key entries} $obstruction_covers {
  lassign [split $key ,] spare pin
  set reachable [lmap box [dict get $pin_boxes $spare,$pin] {lrange $box 1 4}]
  foreach entry $entries {
    set reachable [eco_metal::subtract $reachable [lindex $entry 0]]
  }
  if {![llength $reachable] && ![dict exists $blocked $spare $pin]} {
    dict set blocked $spare $pin obstruction
    dict set blocked_by $spare,$pin [lsort -unique [lmap entry $entries {lindex $entry 1}]]
    incr obstruction_blocked
  }
}
puts "eco_metal: [dict size $own_covered] spare pins under their own cell's keep obstructions, no block;\
  [dict size $obstruction_covers] touched by other obstructions, $obstruction_blocked of them left without a clear point"
set blocked_spares 0
set blocked_layers [dict create]
dict for {spare pins} $blocked {
  if {![dict exists $spares $spare]} {
    continue
  }
  incr blocked_spares
  foreach layer [lsort -unique [dict values $pins]] {
    dict incr blocked_layers $layer
  }
}
puts "eco_metal: $blocked_spares spares have a pin under another net's Metal2 or Metal3\
  ([join [lmap {layer count} $blocked_layers {format "%s %d" $layer $count}] {, }])"

# Mark the tie nets with a pin under other nets' Metal2
# A tie net that is routed again whole must reach every pin it keeps. Those
# pins keep their cells' function and only need a Metal2 stub, so Metal3 over
# them is no block.
set tie_blocked [dict create]
dict for {spare pins} $blocked {
  set inst [$block findInst $spare]
  dict for {pin layer} $pins {
    set net [[$inst findITerm $pin] getNet]
    if {$layer eq "Metal2" && $net ne "NULL" && [regexp {^spare_[0-9]+_[0-9]+_(lo|hi)(_1)?$} [$net getName]]} {
      dict set tie_blocked [$net getName] "$spare/$pin under [join [dict get $blocked_by $spare,$pin] {, }]"
    }
  }
}
puts "eco_metal: [dict size $tie_blocked] island tie nets have a pin under another net's Metal2"

# Mark the tie nets with wiring above Metal3
# A tie net that is routed again whole loses all its wiring, which must lie
# on Metal1 to Metal3 (spare_10_8_lo on closing-7's A climbs to Metal4).
set tie_high_layers 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![regexp {^spare_[0-9]+_[0-9]+_(lo|hi)(_1)?$|^spare_clkgate_[a-z]+_[0-9]+_(gate|high)$} $name]
      || [eco_metal::stub_allowed [eco_metal::pieces $net] {}]} {
    continue
  }
  if {![dict exists $tie_blocked $name]} {
    dict set tie_blocked $name "wiring above Metal3"
  }
  incr tie_high_layers
}
puts "eco_metal: $tie_high_layers tie nets have wiring above Metal3"

# Resolve the signals
set signals [plan_get signals]
set constants [plan_get constants]
set cells [plan_get cells]
set new_registers [plan_get new_registers]
set rewires [plan_get rewire]
set bad_rewire {}
if {[info exists ::env(ECO_METAL_BAD_PIN)] && $::env(ECO_METAL_BAD_PIN) ne ""} {
  set bad_rewire $::env(ECO_METAL_BAD_PIN)
}

set cell_masters {
  sg13g2_nand2_1 nand2 sg13g2_nor2_1 nor2 sg13g2_inv_1 inv sg13g2_a21oi_1 a21oi sg13g2_o21ai_1 o21ai
  sg13g2_mux2_1 mux2 sg13g2_xor2_1 xor2 sg13g2_buf_4 buf4
}
set candidates [dict create]
dict for {signal entry} $signals {
  if {[dict get $entry kind] eq "existing"} {
    set nets {}
    foreach name [dict get $entry candidates] {
      set net [find_object Net $name]
      if {$net eq "NULL"} {
        puts "eco_metal: candidate $name of $signal is not a net of the base"
      } else {
        lappend nets $net
      }
    }
    if {![llength $nets]} {
      error "eco_metal: no candidate net of $signal is in the base"
    }
    dict set candidates $signal $nets
  } elseif {[dict get $entry kind] ne "new" && ![dict exists $constants $signal]} {
    error "eco_metal: signal $signal has kind [dict get $entry kind]"
  }
}
set chosen [dict create]
dict for {signal nets} $candidates {
  dict set chosen $signal [lindex $nets 0]
}

# List the items to place: plan cells and new registers
# Each item has its type and its pins with their signals.
set items [dict create]
foreach cell $cells {
  set type [dict get $cell type]
  if {![dict exists $cell_masters $type]} {
    error "eco_metal: cell [dict get $cell name] has type $type, which no island holds"
  }
  dict set items cell:[dict get $cell name] [list [dict get $cell_masters $type] [dict get $cell pins]]
}
foreach register $new_registers {
  set clock [dict get $register clock]
  set type [dict get {clk_core flop_core clk_fabric flop_fabric} $clock]
  dict set items reg:[dict get $register name] [list $type [dict create D [dict get $register d] Q [dict get $register q]]]
}

# Find where each signal is needed by the registers the plan rewires
proc term_point {term} {
  return [eco_metal::term_centre $term]
}
set rewire_terms [dict create]
foreach entry $rewires {
  set inst [find_object Inst [dict get $entry inst]]
  if {$inst eq "NULL"} {
    error "eco_metal: rewired register [dict get $entry inst] is not in the base"
  }
  set term [$inst findITerm [dict get $entry pin]]
  if {$term eq "NULL"} {
    error "eco_metal: [dict get $entry inst] has no pin [dict get $entry pin]"
  }
  dict lappend rewire_terms [dict get $entry signal] $term
}

proc nearest_term_point {net x y} {
  set best ""
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    lassign [term_point $term] tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $tx $ty]
    }
  }
  return [lrange $best 1 2]
}

proc driver_point {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [term_point $term]
    }
  }
  foreach term [$net getBTerms] {
    return [term_point $term]
  }
  return [term_point [lindex [$net getITerms] 0]]
}

# Tell whether a net's driver is of drive 1 or 2
proc weak_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [regexp {_[12]$} [[[$term getInst] getMaster] getName]]
    }
  }
  return 0
}

# Give the points an item's pins will reach
# Rewired register pins and placed items are known points, and so is the
# driver of a tapped net whose driver is weak. Such a driver reaches only
# about 300 um of new wire within the slew target. Counted as one point
# among many, the configuration unit's flip-flops and gates on closing-12's
# A let the new fabric logic settle in islands 8_5 to 10_4, 350 to 1,000 um
# from them. Any other existing net counts with its terminal nearest to the
# known points, or its driver.
proc item_points {item placed} {
  lassign [dict get $::items $item] type pins
  set known {}
  dict for {pin signal} $pins {
    if {[dict exists $::chosen $signal] && [weak_driver [dict get $::chosen $signal]]} {
      lappend known [driver_point [dict get $::chosen $signal]]
    }
    if {[dict exists $::rewire_terms $signal]} {
      foreach term [dict get $::rewire_terms $signal] {
        lappend known [term_point $term]
      }
    }
    dict for {other location} $placed {
      if {$other eq $item} {
        continue
      }
      lassign [dict get $::items $other] other_type other_pins
      if {$signal in [dict values $other_pins]} {
        lappend known $location
      }
    }
  }
  set points $known
  dict for {pin signal} $pins {
    if {[dict exists $::chosen $signal] && ![weak_driver [dict get $::chosen $signal]]} {
      set net [dict get $::chosen $signal]
      if {[llength $known]} {
        lassign [centroid $known] cx cy
        lappend points [nearest_term_point $net $cx $cy]
      } else {
        lappend points [driver_point $net]
      }
    }
  }
  return [list [llength $known] $points]
}

proc centroid {points} {
  set sx 0
  set sy 0
  foreach point $points {
    incr sx [lindex $point 0]
    incr sy [lindex $point 1]
  }
  return [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}

# Tell whether the router can reach a spare's pins
# A pin is blocked by another net's Metal2 or Metal3 over it, or by its own
# tie net's Metal2 that stays over it once its stub is cut, as where the
# tie's route branches at the pin's via. When tie nets are routed again,
# every pin of a tie net that the spare leaves or joins must be clear
# instead. A flop whose spare clock gate has its GATE or its tie-high's pin
# blocked is not taken either, since opening the gate routes both. pins maps
# each pin to its signal.
proc spare_block {name pins} {
  lassign [dict get $::spares $name] island type inst
  if {[string match flop_* $type]} {
    set gate [spare_clock_gate $inst]
    if {$gate ne "NULL" && [string match spare_clkgate_* [$gate getName]]} {
      set gate_name [$gate getName]
      if {[dict exists $::blocked $gate_name GATE]} {
        return "gate $gate_name/GATE under [dict get $::blocked $gate_name GATE] of\
          [join [dict get $::blocked_by $gate_name,GATE] {, }]"
      }
      set gate_net [[$gate findITerm GATE] getNet]
      if {$gate_net ne "NULL" && [dict exists $::tie_blocked [$gate_net getName]]} {
        return "gate $gate_name/GATE on tie net [$gate_net getName], [dict get $::tie_blocked [$gate_net getName]]"
      }
      if {[gate_high $gate] eq ""} {
        return "tie-high [high_block ${gate_name}_hi], no clear tie-high within [um $::gate_high_reach] um"
      }
    }
  }
  dict for {pin signal} $pins {
    if {[dict exists $::blocked $name $pin]} {
      return "pin $pin under [dict get $::blocked $name $pin] of [join [dict get $::blocked_by $name,$pin] {, }]"
    }
    set term [$inst findITerm $pin]
    set net [$term getNet]
    if {$::reroute_ties && $net ne "NULL" && [dict exists $::tie_blocked [$net getName]]} {
      return "pin $pin on tie net [$net getName], [dict get $::tie_blocked [$net getName]]"
    }
    if {$::reroute_ties && [dict exists $::constants $signal]} {
      set value [expr {[dict get $::constants $signal] ? "hi" : "lo"}]
      set usable 0
      foreach tie [list spare_${island}_$value spare_${island}_${value}_1] {
        if {[$::block findNet $tie] ne "NULL" && ![dict exists $::tie_blocked $tie]} {
          set usable 1
        }
      }
      if {!$usable} {
        return "pin $pin needs a clear $value tie in island $island"
      }
    }
    if {$net eq "NULL" || ![$term isInputSignal] || $::reroute_ties
        || ([dict exists $::constants $signal] && ![dict get $::constants $signal])} {
      continue
    }
    if {![dict exists $::stays_over "$name/$pin"]} {
      set over 0
      if {[catch {eco_metal::cut_stub $net [list [eco_metal::term_name $term]]} cut]} {
        set over 1
      } else {
        set pin_boxes [lmap box [eco_metal::term_boxes $term] {lreplace $box 0 0 Metal2}]
        foreach piece [lindex $cut 0] {
          if {[eco_metal::touches_any [eco_metal::boxes $piece] $pin_boxes]} {
            set over 1
          }
        }
      }
      dict set ::stays_over "$name/$pin" $over
    }
    if {[dict get $::stays_over "$name/$pin"]} {
      return "pin $pin under its own net's kept Metal2"
    }
  }
  return ""
}

proc spare_clear {name pins} {
  expr {[spare_block $name $pins] eq ""}
}
set stays_over [dict create]

# Find the spare clock gate of a flop
# A spare flop's CLK reaches its gate's GCLK through clock buffers only. The
# gate's GATE pin moves from its tie-low's net to the unloaded net of the
# tie-high beside it, and the tie-low is left without a load.
proc spare_clock_gate {flop} {
  set net [[$flop findITerm CLK] getNet]
  set seen [dict create]
  while {$net ne "NULL" && ![dict exists $seen [$net getName]]} {
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1" && [[$driver getMTerm] getName] eq "GCLK"} {
      return $inst
    }
    if {![string match sg13g2_buf_* $master]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# Choose the tie-high that opens a spare clock gate
# The gate's own tie-high is taken when its pin is clear. Otherwise GATE goes
# to the nearest other spare clock gate's tie-high with a clear pin, within
# gate_high_reach of GATE, since the gates stand in rows near their clock
# roots where a signal's Metal3 often crosses a whole row of tie-high pins
# (closing-7's A, cfg_tdata[0] over five fabric tie-highs). Several opened
# gates may share one tie-high.
set gate_high_reach [expr {80 * $dbu}]
set gate_high_choice [dict create]
proc high_block {name} {
  if {[dict exists $::blocked $name L_HI]} {
    return "$name/L_HI is under [dict get $::blocked $name L_HI] of [join [dict get $::blocked_by $name,L_HI] {, }]"
  }
  set net [[output_term [$::block findInst $name]] getNet]
  return "$name drives [$net getName], [dict get $::tie_blocked [$net getName]]"
}
proc gate_high {gate} {
  set name [$gate getName]
  if {[dict exists $::gate_high_choice $name]} {
    return [dict get $::gate_high_choice $name]
  }
  set gate_net [[$gate findITerm GATE] getNet]
  set low [expr {$gate_net eq "NULL" ? "NULL" : [$gate_net getFirstOutput]}]
  if {$low eq "NULL" || [[[$low getInst] getMaster] getName] ne "sg13g2_tielo"} {
    error "eco_metal: GATE of $name is not driven by a tie-low"
  }
  set own_name [regsub {_lo$} [[$low getInst] getName] _hi]
  set own [$::block findInst $own_name]
  if {$own eq "NULL" || [[$own getMaster] getName] ne "sg13g2_tiehi"} {
    error "eco_metal: $name has no tie-high $own_name beside its tie-low"
  }
  set chosen ""
  set own_net [[output_term $own] getNet]
  if {![dict exists $::blocked $own_name] && $own_net ne "NULL" && ![dict exists $::tie_blocked [$own_net getName]]} {
    set chosen $own
  } else {
    lassign [eco_metal::term_centre [$gate findITerm GATE]] gx gy
    set best ""
    foreach inst [$::block getInsts] {
      set high_name [$inst getName]
      if {![regexp {^spare_clkgate_[a-z]+_[0-9]+_hi$} $high_name] || [dict exists $::blocked $high_name]
          || [[$inst getMaster] getName] ne "sg13g2_tiehi"} {
        continue
      }
      set net [[output_term $inst] getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]]
          || [dict exists $::tie_blocked [$net getName]]} {
        continue
      }
      lassign [eco_metal::term_centre [output_term $inst]] hx hy
      set distance [expr {abs($hx - $gx) + abs($hy - $gy)}]
      if {$distance <= $::gate_high_reach && ($best eq "" || $distance < [lindex $best 0])} {
        set best [list $distance $inst]
      }
    }
    if {$best ne ""} {
      set chosen [lindex $best 1]
      puts "eco_metal: $name takes tie-high [$chosen getName], [um [lindex $best 0]] um away, since\
        [high_block $own_name]"
    }
  }
  set result ""
  if {$chosen ne ""} {
    set net [[output_term $chosen] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} {
      error "eco_metal: the net of tie-high [$chosen getName] is missing or already has a load"
    }
    set result $net
  }
  dict set ::gate_high_choice $name $result
  return $result
}

proc gate_high_net {gate} {
  set net [gate_high $gate]
  if {$net eq ""} {
    error "eco_metal: [$gate getName] has no clear tie-high"
  }
  return $net
}

# Choose every gate's tie-high before any trial connects a pin
set moved_highs 0
foreach inst [$block getInsts] {
  if {[string match spare_clkgate_* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    set net [gate_high $inst]
    if {$net ne "" && [$net getName] ne "[$inst getName]_high"} {
      incr moved_highs
    }
  }
}
puts "eco_metal: $moved_highs spare clock gates take another gate's tie-high,\
  [llength [lsearch -all -exact [dict values $gate_high_choice] {}]] have no clear tie-high"

# Pick the nearest free spare of a type: nearest island first
proc pick_spare {type x y pins} {
  set options {}
  dict for {name entry} $::spares {
    lassign $entry island spare_type inst
    if {$spare_type ne $type || ![dict exists $::free $name]} {
      continue
    }
    lassign [dict get $::island_centre $island] ix iy
    lassign [$inst getLocation] sx sy
    lappend options [list [expr {abs($ix - $x) + abs($iy - $y)}] [expr {abs($sx - $x) + abs($sy - $y)}] \
      $name $island]
  }
  if {![llength $options]} {
    error "eco_metal: no free spare of type $type is left"
  }
  set options [lsort -integer -index 1 $options]
  set options [lsort -integer -index 0 $options]
  set skipped 0
  foreach option $options {
    lassign $option island_distance distance name island
    if {[spare_clear $name $pins]} {
      if {$skipped} {
        puts "eco_metal: $type taken from island $island, [um $island_distance] um away, past $skipped blocked spares"
      }
      return $name
    }
    incr skipped
  }
  error "eco_metal: every free spare of type $type is blocked"
}

# List the nearest free clear spares of a type, nearest island first
proc spare_options {type x y pins count used} {
  set options {}
  dict for {name entry} $::spares {
    lassign $entry island spare_type inst
    if {$spare_type ne $type || ![dict exists $::free $name] || [dict exists $used $name]} {
      continue
    }
    lassign [dict get $::island_centre $island] ix iy
    lassign [$inst getLocation] sx sy
    lappend options [list [expr {abs($ix - $x) + abs($iy - $y)}] [expr {abs($sx - $x) + abs($sy - $y)}] $name]
  }
  set options [lsort -integer -index 1 $options]
  set options [lsort -integer -index 0 $options]
  set result {}
  foreach option $options {
    set name [lindex $option 2]
    if {[spare_clear $name $pins]} {
      lappend result $name
      if {[llength $result] >= $count} {
        break
      }
    }
  }
  return $result
}

# Place every item on a spare
# Items with the most known points go first, so that a chain of new cells
# grows from the registers it feeds.
proc place_items {} {
  set placed [dict create]
  set assignment [dict create]
  set free_before $::free
  while {[dict size $placed] < [dict size $::items]} {
    set best ""
    foreach item [lsort [dict keys $::items]] {
      if {[dict exists $placed $item]} {
        continue
      }
      lassign [item_points $item $placed] known points
      if {![llength $points]} {
        continue
      }
      if {$best eq "" || $known > [lindex $best 1]} {
        set best [list $item $known $points]
      }
    }
    if {$best eq ""} {
      foreach item [lsort [dict keys $::items]] {
        if {![dict exists $placed $item]} {
          error "eco_metal: $item reaches no existing net, register or placed cell"
        }
      }
    }
    lassign $best item known points
    lassign [centroid $points] x y
    lassign [dict get $::items $item] type pins
    set spare [pick_spare $type $x $y $pins]
    dict unset ::free $spare
    dict set assignment $item $spare
    dict set placed $item [[lindex [dict get $::spares $spare] 2] getLocation]
  }
  set ::free $free_before
  return $assignment
}

# Report what blocks each spare flop and spare clock gate
set file [open $report_dir/eco_metal_blocks.txt w]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set name [$inst getName]
  if {![string match spare_clkgate_* $name]} {
    continue
  }
  set lines {}
  if {[dict exists $blocked $name]} {
    dict for {pin layer} [dict get $blocked $name] {
      lappend lines "$pin under $layer of [join [dict get $blocked_by $name,$pin] {, }]"
    }
  }
  set line "spare gate $name: [expr {[llength $lines] ? [join $lines {; }] : {clear}}]"
  puts $file $line
  puts "eco_metal: $line"
}
set flop_counts [dict create]
dict for {name entry} $spares {
  lassign $entry island type inst
  if {![string match flop_* $type] || ![dict exists $free $name]} {
    continue
  }
  set reason [spare_block $name {D {} Q {}}]
  set line "spare $type $name: [expr {$reason eq {} ? {clear} : $reason}]"
  puts $file $line
  if {$type eq "flop_fabric"} {
    puts "eco_metal: $line"
  }
  dict incr flop_counts "$type [expr {$reason eq {} ? {clear} : {blocked}}]"
}

# Report the kept pins of every free spare cell
# A spare clock gate is free while GATE is on its tie-low, and its ties with
# it. The island ties always count, since any stepping may join them.
proc cell_is_free {name} {
  if {[dict exists $::spares $name]} {
    return [dict exists $::free $name]
  }
  if {[regexp {^(spare_clkgate_[a-z]+_[0-9]+)(_lo|_hi)?$} $name -> gate]} {
    set inst [$::block findInst $gate]
    set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm GATE] getNet]}]
    return [expr {$net ne "NULL" && [$net getName] eq "${gate}_gate"}]
  }
  return [regexp {^spare_[0-9]+_[0-9]+_tie(lo|hi)(_1)?$} $name]
}
set kept_cells [dict create]
dict for {term_name box} $keep_boxes {
  lassign [split $term_name /] cell pin
  dict lappend kept_cells $cell $pin
}
set cell_counts [dict create clear 0 wiring 0 obstruction 0]
set wired_cells {}
foreach cell [lsort -dictionary [dict keys $kept_cells]] {
  if {![cell_is_free $cell]} {
    continue
  }
  set wires {}
  set others {}
  foreach pin [dict get $kept_cells $cell] {
    if {[dict exists $wire_blocked $cell $pin]} {
      lappend wires "$pin under [dict get $wire_blocked $cell $pin] of [join [dict get $blocked_by $cell,$pin] {, }]"
    } elseif {[dict exists $blocked $cell $pin]} {
      lappend others "$pin under [join [dict get $blocked_by $cell,$pin] {, }]"
    }
  }
  if {[llength $wires]} {
    dict incr cell_counts wiring
    lappend wired_cells "$cell: [join $wires {; }]"
    puts $file "kept pins of $cell: [join [concat $wires $others] {; }]"
  } elseif {[llength $others]} {
    dict incr cell_counts obstruction
    puts $file "kept pins of $cell: [join $others {; }]"
  } else {
    dict incr cell_counts clear
    puts $file "kept pins of $cell: clear"
  }
}
close $file
dict for {key count} $flop_counts {
  puts "eco_metal: $key: $count"
}
puts "eco_metal: free spare cells by kept pins: [dict get $cell_counts clear] clear,\
  [dict get $cell_counts wiring] under other nets' wiring, [dict get $cell_counts obstruction] under obstructions alone"

if {$block_check} {
  foreach line $wired_cells {
    puts "eco_metal: FAIL: $line"
  }
  if {[llength $wired_cells]} {
    puts "eco_metal: block check failed, [llength $wired_cells] free spare cells have a kept pin under other nets' wiring"
    exit 1
  }
  puts "eco_metal: block check passed, every free spare cell is clear of other nets' wiring"
  exit
}

# Judge the inputs of every free spare before any trial
# A trial moves spare pins onto nets without wiring, where the stub check
# fails, and a pin first judged during a trial read as blocked for the rest
# of the choice (the buf_4 and mux2 of island 12_4 after they had held a
# repeater).
set judge_start [clock seconds]
dict for {name entry} $spares {
  lassign $entry island type inst
  if {![dict exists $free $name]} {
    continue
  }
  foreach term [$inst getITerms] {
    set pin [[$term getMTerm] getName]
    if {[$term isInputSignal] && ($type ni {flop_core flop_fabric} || $pin eq "D")} {
      spare_block $name [dict create $pin {}]
    }
  }
}
puts "eco_metal: [dict size $stays_over] free spare inputs judged in [expr {[clock seconds] - $judge_start}] s"

set assignment [place_items]

# Choose among candidate nets
# The first candidate stands unless a later one lies at less than half its
# distance from the pins it will drive and at least 20 um nearer. The items
# are then placed again with the nets chosen.
proc consumer_points {signal assignment} {
  set points {}
  if {[dict exists $::rewire_terms $signal]} {
    foreach term [dict get $::rewire_terms $signal] {
      lappend points [term_point $term]
    }
  }
  dict for {item spare} $assignment {
    lassign [dict get $::items $item] type pins
    if {$signal in [dict values $pins]} {
      lappend points [[lindex [dict get $::spares $spare] 2] getLocation]
    }
  }
  return $points
}
set switched 0
set candidate_notes {}
dict for {signal nets} $candidates {
  if {[llength $nets] < 2} {
    continue
  }
  set points [consumer_points $signal $assignment]
  if {![llength $points]} {
    continue
  }
  lassign [centroid $points] cx cy
  set distances {}
  foreach net $nets {
    lassign [nearest_term_point $net $cx $cy] x y
    lappend distances [expr {abs($x - $cx) + abs($y - $cy)}]
  }
  # Leave out a candidate whose loads would go over the fanout limit
  # A tap adds its loads to the base net's, and a base net with eight loads
  # already cannot take one more (closing-6's A, net24148 for tap_14).
  set eligible {}
  foreach net $nets {
    set loads [llength [lsearch -all -not -exact [lmap term [$net getITerms] {$term isOutputSignal}] 1]]
    incr loads [llength [$net getBTerms]]
    lappend eligible [expr {$loads + [llength $points] <= 8}]
  }
  set first [lindex $distances 0]
  set pick 0
  if {![lindex $eligible 0]} {
    for {set index 1} {$index < [llength $nets]} {incr index} {
      if {[lindex $eligible $index] && (![lindex $eligible $pick]
          || [lindex $distances $index] < [lindex $distances $pick])} {
        set pick $index
      }
    }
  } else {
    for {set index 1} {$index < [llength $nets]} {incr index} {
      set distance [lindex $distances $index]
      if {[lindex $eligible $index] && $distance < $first / 2 && $first - $distance >= 20 * $::dbu
          && $distance < [lindex $distances $pick]} {
        set pick $index
      }
    }
  }
  if {$pick} {
    dict set chosen $signal [lindex $nets $pick]
    incr switched
  }
  lappend candidate_notes [format "%s: %s chosen of %d candidates (distances %s um)" $signal \
    [[dict get $chosen $signal] getName] [llength $nets] [join [lmap d $distances {um $d}] ", "]]
}
if {$switched} {
  set assignment [place_items]
}

# Choose spares by timing, and stop on a miss before routing
# Each trial connects the whole assignment in the session with estimated
# wires on the changed nets and times it on the start's extraction. The
# connections are taken back before the edit proper.
set estimate_lines {}
set estimate_nets {}
set estimate_pins {}
if {$timed} {
  set options_per_item [expr {[info exists ::env(ECO_METAL_OPTIONS)] ? $::env(ECO_METAL_OPTIONS) : 20}]
  if {$options_per_item > 1} {
    eco_timing::offer_repeaters
    lassign [eco_timing::choose $assignment $options_per_item 3] assignment score
    eco_timing::keep_repeaters $assignment
  }
  eco_timing::apply $assignment
  lassign [eco_timing::check $assignment] stops estimate_lines estimate_nets estimate_pins
  foreach line $estimate_lines {
    puts "eco_metal: estimate: $line"
  }
  foreach entry $estimate_nets {
    puts [format "eco_metal: estimate: net %s driver %s fanout %d new wire %.1f um load %.1f fF slew %.3f ns" {*}$entry]
  }
  eco_timing::restore
  if {[llength $stops]} {
    foreach stop $stops {
      puts "eco_metal: STOP: timing before routing: $stop"
    }
    puts "eco_metal: stopped before routing, nothing written"
    exit 1
  }
  puts "eco_metal: timing before routing meets every limit"
}
dict for {item spare} $assignment {
  dict unset free $spare
  puts "eco_metal: $item on $spare"
}

# Work out each pin's net
# New signals get nets named after them. A new register's Q keeps the net of
# its spare flop's Q, which carries the scan chain, and that net gains the
# new loads as a tap.
proc net_name_for {signal} {
  set base [regsub -all {[^A-Za-z0-9_]} $signal _]
  if {![string match eco_* $base]} {
    set base eco_$base
  }
  set name $base
  set count 0
  while {[$::block findNet $name] ne "NULL"} {
    set name ${base}_[incr count]
  }
  return $name
}
set signal_net [dict create]
dict for {signal net} $chosen {
  dict set signal_net $signal [$net getName]
}
set new_nets {}
foreach register $new_registers {
  set spare [dict get $assignment reg:[dict get $register name]]
  set q_net [[[lindex [dict get $spares $spare] 2] findITerm Q] getNet]
  set signal [dict get $register q]
  if {$q_net ne "NULL" && ![dict exists $signal_net $signal]} {
    dict set signal_net $signal [$q_net getName]
  }
}
dict for {signal entry} $signals {
  if {[dict get $entry kind] eq "new" && ![dict exists $signal_net $signal] && ![dict exists $constants $signal]} {
    set name [net_name_for $signal]
    dict set signal_net $signal $name
    lappend new_nets $name
  }
}

# List every pin that changes net
# A constant keeps its pin on its present tie net when the value matches.
# Otherwise it takes a tie net of that value in the island that holds the
# pin's cell, or the nearest island for a register pin, one with fewer than
# eight pins if there is one (the Liberty fanout limit), else the least
# loaded.
set moves {}
set tie_load [dict create]
proc tie_load {name} {
  if {![dict exists $::tie_load $name]} {
    set net [$::block findNet $name]
    dict set ::tie_load $name [expr {$net eq "NULL" ? -1 : [llength [$net getITerms]] - 1}]
  }
  return [dict get $::tie_load $name]
}
proc target_net {signal term} {
  set inst [$term getInst]
  if {[dict exists $::constants $signal]} {
    set value [expr {[dict get $::constants $signal] ? "hi" : "lo"}]
    set island ""
    if {[dict exists $::spares [$inst getName]]} {
      set island [lindex [dict get $::spares [$inst getName]] 0]
    } else {
      lassign [$inst getLocation] x y
      set best ""
      dict for {name centre} $::island_centre {
        set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $name]
        }
      }
      set island [lindex $best 1]
    }
    set current [$term getNet]
    if {$current ne "NULL" && [regexp "^spare_${island}_${value}(_1)?\$" [$current getName]]} {
      return [$current getName]
    }
    set best ""
    set ties [list spare_${island}_$value spare_${island}_${value}_1]
    set clear_ties {}
    foreach name $ties {
      if {![dict exists $::tie_blocked $name]} {
        lappend clear_ties $name
      }
    }
    if {[llength $clear_ties]} {
      set ties $clear_ties
    }
    foreach name $ties {
      set load [tie_load $name]
      if {$load < 0} {
        continue
      }
      if {$best eq "" || ($load < 8 && [lindex $best 1] >= 8) || ($load < [lindex $best 1] && [lindex $best 1] >= 8)} {
        set best [list $name $load]
      }
    }
    if {$best eq ""} {
      error "eco_metal: island $island has no tie net for $value"
    }
    dict incr ::tie_load [lindex $best 0]
    return [lindex $best 0]
  }
  if {![dict exists $::signal_net $signal]} {
    error "eco_metal: signal $signal is neither a net, a new signal nor a constant"
  }
  return [dict get $::signal_net $signal]
}
dict for {item spare} $assignment {
  lassign [dict get $items $item] type pins
  set inst [lindex [dict get $spares $spare] 2]
  dict for {pin signal} $pins {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
      error "eco_metal: $spare has no pin $pin"
    }
    lappend moves [list $term [target_net $signal $term]]
  }
}
dict for {signal terms} $rewire_terms {
  foreach term $terms {
    lappend moves [list $term [target_net $signal $term]]
  }
}

set opened_gates {}
dict for {item spare} $assignment {
  if {![string match reg:* $item]} {
    continue
  }
  set gate [spare_clock_gate [lindex [dict get $spares $spare] 2]]
  if {$gate eq "NULL" || ![string match spare_clkgate_* [$gate getName]]} {
    continue
  }
  puts "eco_metal: $spare hangs on [$gate getName]"
  if {[lsearch -exact -index 0 $opened_gates [$gate getName]] >= 0} {
    continue
  }
  set gate_term [$gate findITerm GATE]
  set gate_net [$gate_term getNet]
  set low [expr {$gate_net eq "NULL" ? "NULL" : [$gate_net getFirstOutput]}]
  if {$low eq "NULL" || [[[$low getInst] getMaster] getName] ne "sg13g2_tielo"} {
    error "eco_metal: GATE of [$gate getName] is not driven by a tie-low"
  }
  set high_net [gate_high_net $gate]
  lappend moves [list $gate_term [$high_net getName]]
  lappend opened_gates [list [$gate getName] $spare [$gate_net getName] [$high_net getName]]
  puts "eco_metal: $spare opens [$gate getName], GATE from [$gate_net getName] to [$high_net getName]"
}
if {![llength $opened_gates]} {
  puts "eco_metal: no spare clock gate on the flops in use"
}

# Add the bad rewire that the precheck must refuse
# The first register D pin, in database order, whose stub climbs above
# Metal3 moves to the first moved pin's net.
if {$bad_rewire ne ""} {
  set bad_term ""
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [dict exists $spares [$inst getName]]} {
      continue
    }
    set term [$inst findITerm D]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      continue
    }
    set net [$term getNet]
    lassign [eco_metal::cut_stub $net [list [eco_metal::term_name $term]]] kept removed shortened
    foreach piece [concat $removed [lmap pair $shortened {lindex $pair 0}]] {
      foreach layer [eco_metal::piece_layers $piece] {
        if {$layer ni $eco_metal::allowed_layers} {
          set bad_term $term
        }
      }
    }
    if {$bad_term ne ""} {
      break
    }
  }
  if {$bad_term eq ""} {
    error "eco_metal: no register D pin has a stub above Metal3"
  }
  set target [lindex [lindex $moves 0] 1]
  lappend moves [list $bad_term $target]
  puts "eco_metal: bad input, [eco_metal::term_name $bad_term] on [[$bad_term getNet] getName] moved to $target"
}

set leaving [dict create]
set joining [dict create]
set changes {}
foreach move $moves {
  lassign $move term target
  set current [$term getNet]
  set current_name [expr {$current eq "NULL" ? "" : [$current getName]}]
  if {$current_name eq $target} {
    continue
  }
  set name [eco_metal::term_name $term]
  if {$current_name ne ""} {
    dict lappend leaving $current_name $name
  }
  dict lappend joining $target $name
  lappend changes [list $name $current_name $target]
}
puts "eco_metal: [llength $changes] pins change net, [dict size $leaving] nets lose pins,\
  [dict size $joining] nets gain pins"

# Keep the branches' ports a spacing and a wire width off the keep boxes
# that stay
# A port on a tie's Metal2 between two kept pins left the router's wire
# 0.185 um from their obstructions, and one a spacing away drew a Metal3
# short into one (stand-in copy of closing-7's A).
set moved_pins [dict create]
foreach change $changes {
  dict set moved_pins [lindex $change 0] 1
}
set eco_metal::keep_clear {}
if {$keep_base} {
  dict for {name rects} $keep_boxes {
    if {[dict exists $moved_pins $name]} {
      continue
    }
    foreach box $rects {
      lassign $box x0 y0 x1 y1
      foreach layer {Metal2 Metal3} {
        set tech_layer [[$db getTech] findLayer $layer]
        set spacing [expr {[$tech_layer getSpacing] + [$tech_layer getWidth]}]
        lappend eco_metal::keep_clear [list $layer [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] \
          [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
      }
    }
  }
}

# Check the held layers before any edit
# Only the stub to a leaving pin may be cut, and only on Metal1 to Metal3. A
# net that also gains a branch keeps its wiring up to the branch's port.
lassign [eco_metal::anchors $joining $leaving] anchors stops
lassign [eco_metal::stubs $leaving $anchors $stops] stubs refused
if {[llength $refused]} {
  foreach entry $refused {
    lassign $entry name terms layers
    puts "eco_metal: STOP: net $name would lose wiring on [join $layers {, }] when [join $terms {, }] leaves it"
  }
  puts "eco_metal: stopped before any edit, nothing written"
  exit 1
}
puts "eco_metal: held-layer precheck passed on [dict size $leaving] nets"

# Route the islands' tie nets again
# A tie net often runs on one Metal2 track through the vias of all its
# inputs, so that a freed input stays under the tie's wire and the router
# cannot reach it. Each island tie net that loses or gains a pin therefore
# loses all its wiring, which must lie on Metal1 to Metal3, and is routed
# again whole. This is the one change beyond the cut stubs, and the report
# lists those nets. The tie nets of an opened spare clock gate are treated
# the same way: the stub that GATE leaves on its tie-low's net broke the
# minimum area on Metal2 (run closing-6).
set rerouted_ties {}
if {$reroute_ties} {
  foreach name [lsort -unique [concat [dict keys $leaving] [dict keys $joining]]] {
    if {![regexp {^spare_[0-9]+_[0-9]+_(lo|hi)(_1)?$|^spare_clkgate_[a-z]+_[0-9]+_(gate|high)$} $name]} {
      continue
    }
    set pieces [eco_metal::pieces [$block findNet $name]]
    if {![eco_metal::stub_allowed $pieces {}]} {
      puts "eco_metal: STOP: tie net $name has wiring above Metal3"
      puts "eco_metal: stopped before any edit, nothing written"
      exit 1
    }
    dict set stubs $name [list {} $pieces {}]
    dict unset anchors $name
    if {![dict exists $joining $name]} {
      set driver [[$block findNet $name] getFirstOutput]
      dict set joining $name [list [eco_metal::term_name $driver]]
    }
    lappend rerouted_ties $name
  }
  puts "eco_metal: [llength $rerouted_ties] tie nets routed again whole: $rerouted_ties"
}
# Clear the leaving pins of kept wiring
# A kept Metal2 wire that still runs over a pin leaving its net would short
# the via of the pin's new net. Its piece over the pin is taken out, after a
# check that the piece holds nothing above Metal3, and the router joins the
# net's parts again, each through a port of its own or, without Metal2 or
# Metal3, through one of its pins.
set ports [dict create]
dict for {name box} $anchors {
  dict set ports $name [list $box]
}
set rejoin [dict create]
set cleared {}
set pin_margin [[[$db getTech] findLayer Metal2] getSpacing]
set refused {}
dict for {name entry} $stubs {
  lassign $entry kept removed shortened
  if {![llength $kept]} {
    continue
  }
  set net [$block findNet $name]
  set leaving_names [dict get $leaving $name]
  set pin_boxes {}
  foreach term $leaving_names {
    lappend pin_boxes {*}[eco_metal::term_boxes [eco_metal::find_term $term]]
  }
  lassign [eco_metal::clear_pins $kept $pin_boxes $pin_margin] kept taken
  if {![llength $taken]} {
    continue
  }
  set terms [lmap term [concat [$net getITerms] [$net getBTerms]] {
    if {[eco_metal::term_name $term] in $leaving_names} continue
    set term
  }]
  # The branch's port counts as a terminal, so the wiring up to it stays.
  # A port within the minimum-area length of a cleared pin moves back along
  # its wiring first, or the piece that holds it stays as a fragment below
  # the minimum area.
  set term_boxes [lmap term $terms {eco_metal::term_boxes $term}]
  set anchor {}
  if {[dict exists $anchors $name]} {
    set anchor [dict get $anchors $name]
    set metal2 [[$db getTech] findLayer Metal2]
    set reach [expr {$pin_margin + [$metal2 getArea] * $dbu * $dbu / [$metal2 getWidth]}]
    set zone {}
    foreach box $pin_boxes {
      lassign $box layer x0 y0 x1 y1
      foreach upper {Metal2 Metal3} {
        lappend zone [list $upper [expr {round($x0 - $reach)}] [expr {round($y0 - $reach)}] \
          [expr {round($x1 + $reach)}] [expr {round($y1 + $reach)}]]
      }
    }
    if {[eco_metal::touches_any [list $anchor] $zone]} {
      lassign $anchor layer x0 y0 x1 y1
      set candidates [eco_metal::anchor_candidates $kept [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $zone]
      if {[llength $candidates]} {
        set anchor [lindex $candidates 0 0]
        dict set anchors $name $anchor
      }
    }
    lappend term_boxes [list $anchor]
  }
  if {[dict exists $stops $name]} {
    foreach box [dict get $stops $name] {
      lappend term_boxes [list $box]
    }
  }
  lassign [eco_metal::prune $kept $term_boxes] kept pruned
  foreach piece $pruned {
    lappend taken [list $piece {}]
  }
  set parts {}
  foreach group [eco_metal::components $kept $term_boxes] {
    lassign $group piece_indices term_indices
    if {![llength $term_indices]} {
      foreach index $piece_indices {
        lappend taken [list [lindex $kept $index] {}]
      }
      continue
    }
    set has_anchor [expr {[llength $anchor] && [llength $terms] in $term_indices}]
    lappend parts [list [lmap index $piece_indices {lindex $kept $index}] \
      [lmap index $term_indices {expr {$index < [llength $terms] ? [lindex $terms $index] : [continue]}}] \
      $has_anchor]
  }
  set kept [lmap pair $parts {lindex $pair 0}]
  set kept [concat {*}$kept]
  foreach pair $taken {
    lassign $pair piece window
    set layers [eco_metal::piece_layers $piece]
    foreach layer $layers {
      if {$layer ni $eco_metal::allowed_layers} {
        lappend refused [list $name $layer [lrange $piece 3 4]]
      }
    }
    lappend cleared [list $name [lindex $piece 0] [join $layers ,] [um [lindex $piece 3]] [um [lindex $piece 4]]]
    puts "eco_metal: $name loses its [lindex $piece 0] on [join $layers ,] at ([um [lindex $piece 3]], [um [lindex $piece 4]])"
  }

  # Give each remaining part a port, the branch's own or one near the pins
  lassign [eco_metal::centre [lmap box $pin_boxes {list [lindex $box 1] [lindex $box 2]}]] cx cy
  set part_ports {}
  set part_terms {}
  foreach part $parts {
    lassign $part part_pieces part_term_list has_anchor
    set candidates [eco_metal::anchor_candidates $part_pieces $cx $cy $pin_boxes]
    if {$has_anchor} {
      lappend part_ports $anchor
    } elseif {[llength $candidates]} {
      lappend part_ports [lindex $candidates 0 0]
    } elseif {[llength $part_term_list]} {
      lappend part_terms [eco_metal::term_name [lindex $part_term_list 0]]
    }
  }
  dict set ports $name $part_ports
  dict set rejoin $name $part_terms
  dict set stubs $name [list $kept [concat $removed [lmap pair $taken {lindex $pair 0}]] $shortened]
  puts "eco_metal: $name loses [llength $taken] kept pieces over its leaving pins and is joined again from\
    [llength $parts] parts"
}
if {[llength $refused]} {
  foreach entry $refused {
    lassign $entry name layer point
    puts "eco_metal: STOP: net $name would lose $layer at $point to clear a leaving pin"
  }
  puts "eco_metal: stopped before any edit, nothing written"
  exit 1
}
puts "eco_metal: [llength $cleared] kept pieces cleared off leaving pins on [dict size $rejoin] nets"

if {[info exists ::env(ECO_METAL_PRECHECK_ONLY)] && $::env(ECO_METAL_PRECHECK_ONLY)} {
  puts "eco_metal: precheck only, nothing written"
  exit
}

# Record the base
proc snapshot_insts {} {
  set result [dict create]
  foreach inst [$::block getInsts] {
    dict set result [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $result
}
proc snapshot_special {} {
  set result [dict create]
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    set boxes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          set name [expr {$via eq "NULL" ? [[$box getBlockVia] getName] : [$via getName]}]
          lappend boxes [list via $name {*}[$box getViaXY]]
        } else {
          lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    dict set result [$net getName] $boxes
  }
  return $result
}
proc snapshot_wires {} {
  set result [dict create]
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      dict set result [$net getName] [eco_metal::pieces $net]
    }
  }
  return $result
}
set start_seconds [clock seconds]
set insts_before [snapshot_insts]
set special_before [snapshot_special]
set wires_before [snapshot_wires]
puts "eco_metal: base recorded in [expr {[clock seconds] - $start_seconds}] s"

# Edit the connectivity
foreach name $new_nets {
  odb::dbNet_create $block $name
}
# The spare gates and tie nets are dont_touch, which refuses the moves
# (ODB-0370), so the flag is lifted for each move and set again after it.
proc move_term {term net} {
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
  $term connect $net
  foreach object $held {
    $object setDoNotTouch 1
  }
}
foreach move $moves {
  lassign $move term target
  set net [$block findNet $target]
  if {[$term getNet] ne $net} {
    move_term $term $net
  }
}

# Route the new connections
set kept [dict create]
dict for {name entry} $stubs {
  dict set kept $name [lindex $entry 0]
}

# Remove the keep obstructions over the pins that the ECO connects
# These are the moved pins, every pin of a net that is routed whole, and
# the pins that join the parts of a cut net again. The DEF of the scratch
# session carries the rest as blockages.
proc obstruction_boxes {} {
  set result {}
  foreach obstruction [$::block getObstructions] {
    set box [$obstruction getBBox]
    lappend result [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $result]
}
set obstructions_before [obstruction_boxes]
set connected_pins [dict keys $moved_pins]
foreach name [lsort -unique [concat [dict keys $joining] [dict keys $rejoin]]] {
  set net [$block findNet $name]
  set wired [expr {[dict exists $kept $name] ? [llength [dict get $kept $name]] : [llength [eco_metal::pieces $net]]}]
  if {!$wired} {
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      lappend connected_pins [eco_metal::term_name $term]
    }
  }
  if {[dict exists $rejoin $name]} {
    lappend connected_pins {*}[dict get $rejoin $name]
  } elseif {$wired && ![dict exists $ports $name]} {
    # A branch without a port goes to the net's pin nearest its new pins,
    # as the routing below picks it, and that pin is connected too
    set terms [dict get $joining $name]
    lassign [eco_metal::centre [lmap term $terms {eco_metal::term_centre [eco_metal::find_term $term]}]] cx cy
    set nearest ""
    foreach term [$net getITerms] {
      if {[eco_metal::term_name $term] ni $terms} {
        lassign [eco_metal::term_centre $term] x y
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$nearest eq "" || $distance < [lindex $nearest 1]} {
          set nearest [list [eco_metal::term_name $term] $distance]
        }
      }
    }
    if {$nearest ne ""} {
      lappend connected_pins [lindex $nearest 0]
    }
  }
}
set cleared_pins {}
set cleared_boxes {}
foreach name [lsort -unique $connected_pins] {
  if {![dict exists $keep_obstructions $name]} {
    continue
  }
  foreach obstruction [dict get $keep_obstructions $name] {
    set box [$obstruction getBBox]
    lappend cleared_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
  }
  lappend cleared_pins $name
}
puts "eco_metal: keep obstructions removed over [llength $cleared_pins] connected pins ([llength $cleared_boxes] obstructions)"
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
lassign [eco_metal::route_changes $joining $kept $ports $rejoin $::env(RESULTS_DIR)/eco_metal_scratch $threads] \
  added markers specs held windows

# Route again the branches whose gates break an antenna ratio on Metal2
# The router knows no antenna rule, so a gate at the end of a long Metal2
# leg that meets its driver only through Metal3 can collect more than the
# ratio allows (eco_tap_17_rep on closing-6's A, 204 against 200). Such a
# net loses its new wiring and is routed once more with a Metal2 ring around
# each such pin. The antenna check below stays the stop.
proc antenna_pins {name path} {
  file delete -force $path
  set count [check_antennas -verbose -net $name -report_file $path]
  if {![file exists $path]} {
    error "eco_metal: no antenna report for $name"
  }
  set file [open $path]
  set text [read $file]
  close $file
  set pins [dict create]
  set worst {0.0 0.0 - -}
  set pin ""
  set layer ""
  set ratio ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
      set layer ""
    } elseif {[regexp {^\s*Layer:\s+(\S+)} $line -> layer]} {
      set ratio ""
    } elseif {[regexp {^\s*Cumulative area ratio:\s+([0-9.]+)} $line -> ratio]} {
    } elseif {[regexp {^\s*Required ratio:\s+([0-9.]+) \(Cumulative area\)} $line -> limit]} {
      if {$ratio eq "" || $pin eq "" || $layer eq ""} {
        error "eco_metal: antenna report line without its pin, layer and ratio: $line"
      }
      if {$limit > 0 && $ratio / $limit > [lindex $worst 0] / max([lindex $worst 1], 1e-9)} {
        set worst [list $ratio $limit $layer $pin]
      }
    }
    if {[string match *(VIOLATED)* $line]} {
      if {$pin eq "" || $layer eq ""} {
        error "eco_metal: antenna report line without its pin and layer: $line"
      }
      dict lappend pins $pin $layer
    }
  }
  if {$count && ![dict size $pins]} {
    error "eco_metal: check_antennas counts $count violations on $name, but its report names none"
  }
  return [list $count $pins $worst]
}
set ring_pins {}
set ring_nets [dict create]
set report_path $::env(RESULTS_DIR)/eco_metal_antenna.rpt
dict for {name pieces} $added {
  dict for {pin layers} [lindex [antenna_pins $name $report_path] 1] {
    puts "eco_metal: $name breaks an antenna ratio at $pin on [join [lsort -unique $layers] {, }]"
    if {[lsearch -exact $layers Metal2] >= 0 || [lsearch -exact $layers Via2] >= 0} {
      lappend ring_pins $pin
      dict set ring_nets $name 1
    }
  }
}
if {[dict size $ring_nets]} {
  set blockages {}
  set again_joining [dict create]
  set again_kept [dict create]
  set again_rejoin [dict create]
  foreach pin $ring_pins {
    set ring [eco_metal::antenna_ring [eco_metal::find_term $pin]]
    if {![llength $ring]} {
      puts "eco_metal: $pin has another terminal of its net beside it and gets no ring"
    }
    lappend blockages {*}$ring
  }
  dict for {name flag} $ring_nets {
    if {[dict exists $kept $name]} {
      dict set again_kept $name [dict get $kept $name]
    } elseif {[dict exists $wires_before $name]} {
      dict set again_kept $name [dict get $wires_before $name]
    } else {
      dict set again_kept $name {}
    }
    if {[dict exists $joining $name]} {
      dict set again_joining $name [dict get $joining $name]
    }
    if {[dict exists $rejoin $name]} {
      dict set again_rejoin $name [dict get $rejoin $name]
    }
  }
  puts "eco_metal: [dict size $ring_nets] nets routed again with Metal2 rings around [llength $ring_pins] pins"
  lassign [eco_metal::route_changes $again_joining $again_kept $ports $again_rejoin \
    $::env(RESULTS_DIR)/eco_metal_scratch_again $threads $blockages] again_added again_markers again_specs again_held
  dict for {name pieces} $again_added {
    dict set added $name $pieces
  }
  set markers [lmap marker $markers {
    set stale 0
    foreach source [lindex $marker 1] {
      if {[dict exists $ring_nets [regsub {__held$} $source ""]]} {
        set stale 1
      }
    }
    expr {$stale ? [continue] : $marker}
  }]
  lappend markers {*}$again_markers
  set held [dict merge $held $again_held]
}

# Sort the router's markers
# A short between a net and its own holder is left out where the marker lies
# on the holder's shapes, since the two are one net once spliced. Every
# other marker counts, spacing between a net and its holder included.
set violations {}
set own_markers 0
foreach marker $markers {
  lassign $marker type names layer box text
  set names [lsort -unique $names]
  set own 0
  if {$type eq "Short" && [llength $names] == 2 && [lindex $names 1] eq "[lindex $names 0]__held"
      && [dict exists $held [lindex $names 1]]} {
    lassign $box mx0 my0 mx1 my1
    foreach shape [dict get $held [lindex $names 1]] {
      lassign $shape shape_layer x0 y0 x1 y1
      if {$shape_layer eq $layer && $x0 < $mx1 && $mx0 < $x1 && $y0 < $my1 && $my0 < $y1} {
        set own 1
      }
    }
  }
  if {$own} {
    incr own_markers
  } else {
    lappend violations $text
  }
}
puts "eco_metal: [llength $markers] router markers, $own_markers on a net's own held wiring,\
  [llength $violations] counted"

# Check cells and places
set insts_after [snapshot_insts]
set cell_changes 0
dict for {name entry} $insts_before {
  if {![dict exists $insts_after $name] || [dict get $insts_after $name] ne $entry} {
    puts "eco_metal: cell $name changed"
    incr cell_changes
  }
}
incr cell_changes [expr {[dict size $insts_after] - [dict size $insts_before]}]
if {$cell_changes} {
  error "eco_metal: $cell_changes cells were added, removed, moved or changed"
}
if {[snapshot_special] ne $special_before} {
  error "eco_metal: special wiring changed"
}
puts "eco_metal: [dict size $insts_before] cells, fill included, and every special wire as before"

# Compare every wire with the base
set wires_after [snapshot_wires]
set touched [dict create]
foreach name [concat [dict keys $leaving] [dict keys $joining]] {
  dict set touched $name 1
}
set layer_added [dict create]
set layer_removed [dict create]
set net_lines {}
set problems {}
dict for {name pieces} $wires_after {
  set before [expr {[dict exists $wires_before $name] ? [dict get $wires_before $name] : {}}]
  if {$before eq $pieces} {
    continue
  }
  if {![dict exists $touched $name]} {
    lappend problems "net $name changed but the ECO does not touch it"
    continue
  }
  set old_count [dict create]
  foreach piece $before {
    dict incr old_count $piece
  }
  set removed {}
  set new {}
  foreach piece $pieces {
    if {[dict exists $old_count $piece] && [dict get $old_count $piece] > 0} {
      dict incr old_count $piece -1
    } else {
      lappend new $piece
    }
  }
  dict for {piece count} $old_count {
    for {set index 0} {$index < $count} {incr index} {
      lappend removed $piece
    }
  }
  foreach piece $new {
    foreach layer [eco_metal::piece_layers $piece] {
      if {$layer ni $eco_metal::allowed_layers} {
        lappend problems "net $name gained a shape on $layer"
      }
    }
    dict incr layer_added [eco_metal::piece_layer $piece]
  }
  foreach piece $removed {
    foreach layer [eco_metal::piece_layers $piece] {
      if {$layer ni $eco_metal::allowed_layers} {
        lappend problems "net $name lost a shape on $layer"
      }
    }
    dict incr layer_removed [eco_metal::piece_layer $piece]
  }
  set lengths [dict create Metal1 0.0 Metal2 0.0 Metal3 0.0]
  foreach piece $new {
    if {[lindex $piece 0] ne "seg"} {
      continue
    }
    foreach box [eco_metal::boxes $piece] {
      lassign $box layer x0 y0 x1 y1
      if {[dict exists $lengths $layer]} {
        dict set lengths $layer [expr {[dict get $lengths $layer] + double(max($x1 - $x0, $y1 - $y0)) / $dbu}]
      }
    }
  }
  lappend net_lines [list $name [llength $new] [llength $removed] {*}[dict values $lengths]]
}
foreach name [dict keys $wires_before] {
  if {![dict exists $wires_after $name]} {
    lappend problems "net $name is gone"
  }
}

# Check that exactly the connected pins' obstructions are gone
set obstructions_expected $obstructions_before
foreach box $cleared_boxes {
  set index [lsearch -exact $obstructions_expected $box]
  set obstructions_expected [lreplace $obstructions_expected $index $index]
}
set obstructions_after [obstruction_boxes]
if {$obstructions_after ne $obstructions_expected} {
  lappend problems "obstructions changed beyond the connected pins' keep obstructions\
    ([llength $obstructions_before] before, [llength $obstructions_after] after, [llength $cleared_boxes] removed)"
}

# Check that each changed net connects all its pins
proc connected {net} {
  return [eco_metal::joins [eco_metal::pieces $net] \
    [lmap term [concat [$net getITerms] [$net getBTerms]] {eco_metal::term_boxes $term}]]
}
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {![connected $net]} {
    lappend problems "net $name is open"
  }
}

# Check the new wiring for shorts
# The router's report covers the new wiring against every held shape. The
# changed nets' own wiring was only special in the scratch session, so
# their new and kept wiring are also compared here.
foreach violation $violations {
  lappend problems "router: $violation"
}
set changed_names [dict keys $touched]
foreach name $changed_names {
  if {![dict exists $added $name]} {
    continue
  }
  set new_boxes {}
  foreach piece [dict get $added $name] {
    lappend new_boxes {*}[eco_metal::boxes $piece]
  }
  foreach other $changed_names {
    if {$other eq $name} {
      continue
    }
    foreach piece [eco_metal::pieces [$block findNet $other]] {
      foreach box [eco_metal::boxes $piece] {
        foreach new_box $new_boxes {
          if {[eco_metal::touch $box $new_box]} {
            lappend problems "net $name touches $other on [lindex $box 0]"
          }
        }
      }
    }
  }
}
# Check the spliced windows with the router's rules
# The rule check reads the edited block as it stands, so spacing and minimum
# step between new, kept and other shapes are judged on the wiring that
# would be written. Each window covers a net's new and removed pieces.
set check_margin 2000
set check_boxes {}
dict for {name flag} $touched {
  set boxes {}
  if {[dict exists $added $name]} {
    foreach piece [dict get $added $name] {
      lappend boxes {*}[eco_metal::boxes $piece]
    }
  }
  if {[dict exists $stubs $name]} {
    foreach piece [lindex [dict get $stubs $name] 1] {
      lappend boxes {*}[eco_metal::boxes $piece]
    }
  }
  if {![llength $boxes]} {
    continue
  }
  lappend check_boxes [list \
    [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - $check_margin}] \
    [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 2}]] - $check_margin}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + $check_margin}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 4}]] + $check_margin}]]
}
set check_boxes [eco_metal::merge_boxes $check_boxes]
set check_dir $::env(RESULTS_DIR)/eco_metal_check
file delete -force $check_dir
file mkdir $check_dir
# A marker against an obstruction counts only where it lies on new wiring:
# a short inside a new shape, a spacing marker at a new shape's edge. The
# base's own wiring inside the keep boxes that stay, such as a tie's branch
# on its pin, meets the obstructions there by design.
set new_boxes [dict create]
dict for {name pieces} $added {
  foreach piece $pieces {
    foreach box [eco_metal::boxes $piece] {
      dict lappend new_boxes [lindex $box 0] $box
    }
  }
}
proc on_new_wiring {type layer box} {
  if {![dict exists $::new_boxes $layer]} {
    return 0
  }
  lassign $box x0 y0 x1 y1
  foreach shape [dict get $::new_boxes $layer] {
    lassign $shape shape_layer sx0 sy0 sx1 sy1
    if {$type eq "Short" ? ($x0 < $sx1 && $sx0 < $x1 && $y0 < $sy1 && $sy0 < $y1)
        : ($x0 <= $sx1 && $sx0 <= $x1 && $y0 <= $sy1 && $sy0 <= $y1)} {
      return 1
    }
  }
  return 0
}
set check_markers [dict create]
set base_markers 0
set check_start [clock seconds]
set index 0
foreach box $check_boxes {
  set report $check_dir/window_[incr index].rpt
  drt::check_drc -box $box -output_file $report
  foreach marker [eco_metal::read_markers $report] {
    lassign $marker type names layer marker_box text
    if {[string match "*obstruction:*" $text] && ![on_new_wiring $type $layer $marker_box]} {
      incr base_markers
    } else {
      dict set check_markers $text 1
    }
  }
}
puts "eco_metal: rule check of [llength $check_boxes] spliced windows took\
  [expr {[clock seconds] - $check_start}] s, [dict size $check_markers] markers,\
  $base_markers more against obstructions clear of new wiring"
foreach text [dict keys $check_markers] {
  lappend problems "spliced check: $text"
}

# Check the antenna rules on every changed net
# The router's own rules hold no antenna rule, so the rule deck's ratios are
# checked here on the spliced wiring, tapped base nets included.
set antenna_nets {}
set antenna_worst [dict create]
dict for {name flag} $touched {
  lassign [antenna_pins $name $report_path] count pins worst
  dict set antenna_worst $name $worst
  if {$count} {
    lappend antenna_nets $name
    lappend problems "antenna: net $name breaks an antenna rule"
  }
}
puts "eco_metal: antenna check of [dict size $touched] changed nets, [llength $antenna_nets] over a ratio"

if {[llength $problems]} {
  foreach problem [lsort -unique $problems] {
    puts "eco_metal: FAIL: $problem"
  }
  error "eco_metal: [llength [lsort -unique $problems]] problems, database not written"
}
puts "eco_metal: [llength $net_lines] nets changed, every change on Metal1 to Metal3, no open and no short"

# Write the database as the flow's fill stage
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
set file [open $report_dir/eco_metal_checksum.txt w]
puts $file [eco_metal::signature]
close $file
puts "eco_metal: written $::env(RESULTS_DIR)/6_1_fill.odb"

# Write the changed nets that the timing phase times
set file [open $::env(RESULTS_DIR)/eco_metal_nets.txt w]
puts $file [lmap name [lsort [dict keys $touched]] {string map {\\ ""} $name}]
close $file

# Write the estimate of each changed net for the report after extraction
# A trial net bears its signal's name, which the edit gave a net of its own.
set file [open $::env(RESULTS_DIR)/eco_metal_estimates.txt w]
foreach entry $estimate_nets {
  lassign $entry shown driver fanout length load
  set name $shown
  if {[$block findNet $name] eq "NULL" && [dict exists $signal_net $shown]} {
    set name [dict get $signal_net $shown]
  }
  if {[dict exists $touched $name]} {
    puts $file [list [string map {\\ ""} $name] $length $load]
  }
}
close $file

# Write the estimated slew of each changed pin for the report after extraction
set file [open $::env(RESULTS_DIR)/eco_metal_slews.txt w]
foreach entry $estimate_pins {
  lassign $entry pin shown limit start slew target
  set name $shown
  if {[$block findNet $name] eq "NULL" && [dict exists $signal_net $shown]} {
    set name [dict get $signal_net $shown]
  }
  puts $file [list $pin [string map {\\ ""} $name] $limit $start $slew]
}
close $file

# Write the pins whose paths the timing phase reports
set file [open $::env(ECO_METAL_PINS) w]
dict for {signal terms} $rewire_terms {
  foreach term $terms {
    puts $file [list to [eco_metal::term_name $term]]
  }
}
foreach register $new_registers {
  set spare [dict get $assignment reg:[dict get $register name]]
  puts $file [list to $spare/D]
  puts $file [list from $spare/CLK]
}
close $file

# Write the report body
# The timing phase after the ECO adds the slack table and writes the report.
set lines {}
lappend lines "Base: $::env(ECO_METAL_ODB)" "Plan: $::env(ECO_METAL_PLAN)" ""
lappend lines "Spares used" ""
lappend lines [format "%-40s %-14s %-8s %s" "Plan item" "Type" "Island" "Spare"]
set used_counts [dict create]
dict for {item spare} $assignment {
  lassign [dict get $spares $spare] island type
  lappend lines [format "%-40s %-14s %-8s %s" $item $type $island $spare]
  dict incr used_counts "$type $island"
}
lappend lines "" [format "%-14s %-8s %s" "Type" "Island" "Used"]
foreach key [lsort [dict keys $used_counts]] {
  lappend lines [format "%-14s %-8s %d" {*}$key [dict get $used_counts $key]]
}
lappend lines "" "Candidate nets (a later candidate is taken only at less than half the first's distance and 20 um nearer, or where the first would exceed eight loads)" ""
if {[llength $candidate_notes]} {
  lappend lines {*}$candidate_notes
} else {
  lappend lines "No signal has more than one candidate."
}
lappend lines "" "Pins moved" ""
lappend lines [format "%-60s %-40s %s" "Pin" "From" "To"]
foreach change $changes {
  lassign $change name from to
  lappend lines [format "%-60s %-40s %s" $name [expr {$from eq "" ? "-" : $from}] $to]
}
lappend lines "" "Timing before routing (start's extraction, estimated wires on the changed nets)" ""
if {$timed} {
  foreach line $estimate_lines {
    if {![string match path:* $line]} {
      lappend lines $line
    }
  }
  lappend lines "" [format "%-44s %-40s %6s %9s %9s %9s" "Net" "Driver" "Fanout" "New (um)" "Load (fF)" "Slew (ns)"]
  foreach entry [lsort -index 0 $estimate_nets] {
    lappend lines [format "%-44s %-40s %6d %9.1f %9.1f %9.3f" {*}$entry]
  }
} else {
  lappend lines "Not timed: ECO_METAL_TIMED was not set, so spares were chosen by distance alone."
}
lappend lines "" "Spare clock gates opened" ""
if {[llength $opened_gates]} {
  lappend lines [format "%-36s %-36s %-40s %s" "Gate" "Flop" "GATE from" "GATE to"]
  foreach entry $opened_gates {
    lappend lines [format "%-36s %-36s %-40s %s" {*}$entry]
  }
} else {
  lappend lines "None: no flop in use hangs on a spare clock gate."
}
lappend lines "" "Nets changed (router pieces: segments, vias and patches; new segment length in um; worst\
  cumulative antenna ratio against its limit, with its layer)" ""
lappend lines [format "%-60s %8s %8s %9s %9s %9s %9s %9s %-8s" "Net" "Added" "Removed" "Metal1" "Metal2" "Metal3" \
  "Antenna" "Limit" "Layer"]
foreach entry [lsort -index 0 $net_lines] {
  set worst {0.0 0.0 -}
  if {[dict exists $antenna_worst [lindex $entry 0]]} {
    set worst [dict get $antenna_worst [lindex $entry 0]]
  }
  lappend lines [format "%-60s %8d %8d %9.1f %9.1f %9.1f %9.1f %9.1f %-8s" {*}$entry {*}[lrange $worst 0 2]]
}
lappend lines "" "Layers changed" ""
lappend lines [format "%-10s %8s %8s %s" "Layer" "Added" "Removed" "Status"]
set held_layers {Metal4 Metal5 TopMetal1 TopMetal2 Via3 Via4 TopVia1 TopVia2}
foreach layer [lsort -unique [concat [dict keys $layer_added] [dict keys $layer_removed] $held_layers]] {
  lappend lines [format "%-10s %8d %8d %s" $layer \
    [expr {[dict exists $layer_added $layer] ? [dict get $layer_added $layer] : 0}] \
    [expr {[dict exists $layer_removed $layer] ? [dict get $layer_removed $layer] : 0}] \
    [expr {$layer in $held_layers ? "held" : "open"}]]
}
lappend lines "" "Kept pieces taken off leaving pins (position in um)" ""
if {[llength $cleared]} {
  lappend lines [format "%-60s %-6s %-16s %s" "Net" "Piece" "Layers" "At"]
  foreach entry $cleared {
    lassign $entry name kind layers x y
    lappend lines [format "%-60s %-6s %-16s %s %s" $name $kind $layers $x $y]
  }
} else {
  lappend lines "None: no kept wire lies over a leaving pin."
}
lappend lines "" "Keep obstructions removed (Metal2 and Metal3 over the pins that the ECO connects)" ""
if {[llength $cleared_pins]} {
  lappend lines {*}[lmap name $cleared_pins {format "  %s" $name}]
} elseif {$keep_base} {
  lappend lines "None: the ECO connects no kept spare pin."
} else {
  lappend lines "None: the base has no keep obstructions."
}
lappend lines "" "Checks" "" "Cells changed: $cell_changes" "Special wiring changed: 0" \
  "Open nets: 0" "Shorts: 0" "Router violations: [llength $violations]" \
  "Rule check markers: [dict size $check_markers]" \
  "Antenna violations: [llength $antenna_nets]" \
  "Obstructions changed beyond the connected pins: 0" \
  "Router shorts on a net's own held wiring, left out: $own_markers" \
  "Rule check markers against obstructions clear of new wiring, left out: $base_markers"
if {[llength $rerouted_ties]} {
  lappend lines "" "Island tie nets routed again whole: [join $rerouted_ties {, }]"
}
lappend lines "" "Every other net, every cell (fill included) and every special wire compare equal to the base." \
  "Metal4 and above and Via3 and above: no shape added or removed." \
  "Each changed net connects all its pins. The router's report on the new wiring holds no violation\
   besides the shorts on a net's own held wiring, and the rule check of the spliced windows\
   ([llength $check_boxes] windows) finds no marker." ""
lappend lines "Spares free after the ECO" ""
set types [lsort -unique [lmap entry [dict values $spares] {lindex $entry 1}]]
lappend lines [format "%-8s %s" "Island" [join [lmap type $types {format %-12s $type}] ""]]
foreach island [lsort -dictionary [dict keys $islands]] {
  set counts [dict create]
  foreach type $types {
    dict set counts $type 0
  }
  dict for {name entry} $spares {
    if {[lindex $entry 0] eq $island && [spare_is_free $name]} {
      dict incr counts [lindex $entry 1]
    }
  }
  lappend lines [format "%-8s %s" $island [join [lmap type $types {format %-12d [dict get $counts $type]}] ""]]
}
set file [open $report_dir/eco_metal_body.txt w]
puts $file [join $lines "\n"]
close $file
puts "eco_metal: done"
