# Electrical rules report

namespace eval electrical {
  variable clock_fanout_limit 8
  variable failures 0
}

proc electrical::fail {message} {
  variable failures
  puts "electrical: $message"
  incr failures
}

# Load the database when run on its own
# Run through the flow's run target with ELECTRICAL_ODB and ELECTRICAL_SDC
# naming files in the results folder. Sourced by the ECO stage, it reports on
# that session's database and parasitics as they stand.
set electrical::standalone [expr {[[ord::get_db] getChip] eq "NULL"}]
if {$electrical::standalone} {
  foreach name {ELECTRICAL_ODB ELECTRICAL_SDC} {
    if {![info exists ::env($name)]} {
      error "electrical: set $name to a file in $::env(RESULTS_DIR)"
    }
  }
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design $::env(ELECTRICAL_ODB) $::env(ELECTRICAL_SDC)
  set ::clock_tree_built 1
  source $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]

  # Read the ECO's extraction if it is newer than the database, else estimate
  set odb_time [file mtime $::env(RESULTS_DIR)/$::env(ELECTRICAL_ODB)]
  set spef_found 1
  foreach corner $::env(CORNERS) {
    set spef $::env(RESULTS_DIR)/5_4_eco_$corner.spef
    if {![file exists $spef] || [file mtime $spef] < $odb_time} {
      set spef_found 0
    }
  }
  if {$spef_found} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_$corner.spef
    }
    puts "electrical: parasitics from the ECO stage's extraction"
  } else {
    estimate_parasitics -placement
    puts "electrical: parasitics estimated from placement"
  }
}

# Count loaded nets without parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set electrical::annotation [sta::redirect_string_end]
set electrical::bare 0
foreach line [split $electrical::annotation "\n"] {
  set name [string trim $line]
  if {$name in {"" NULL} || [string match "*:*" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr electrical::bare
  }
}
if {$electrical::bare > 0} {
  electrical::fail "$electrical::bare loaded nets have no parasitics"
}

# Read the SRAM pin limits from each corner's Liberty
# Returns max_transition and max_capacitance by pin or bus name. Attributes
# set on a bus hold for each of its bits.
proc electrical::sram_limits {corner} {
  set limits [dict create]
  set key [string toupper $corner]_LIB_FILES
  if {![info exists ::env($key)]} {
    return $limits
  }
  foreach file $::env($key) {
    if {![string match RM_IHPSG13_* [file tail $file]]} {
      continue
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    regsub -all {/\*.*?\*/} $text "" text
    set depth 0
    set group ""
    foreach line [split $text "\n"] {
      if {$depth == 2 && [regexp {^\s*(bus|pin)\s*\(\s*"?([A-Za-z_0-9]+)} $line -> kind name]} {
        set group $name
      }
      if {$depth == 3 && $group ne ""
          && [regexp {(max_transition|max_capacitance)\s*:\s*"?([0-9.eE+-]+)} $line -> attribute value]} {
        dict set limits $group $attribute $value
      }
      incr depth [expr {[regexp -all "\{" $line] - [regexp -all "\}" $line]}]
    }
  }
  return $limits
}

# Count a net's antenna diodes
# Diodes add capacitance but are not loads at sign-off, so a driver whose
# routed net gained diodes keeps its fanout.
proc electrical::diodes {net} {
  set diodes 0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "sg13g2_antennanp"} {
      incr diodes
    }
  }
  return $diodes
}

proc electrical::macro_pins {direction} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set macro [get_cells [$inst getName]]
      foreach pin [get_pins -quiet -of_objects $macro -filter "direction == $direction"] {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc electrical::bus_name {pin} {
  return [lindex [split [get_property $pin lib_pin_name] {[}] 0]
}

# Parse one corner's violator report
# Each check's heading must be present, so that a report that could not be
# read counts as failing. Fanout is counted again without antenna diodes, and
# a driver within its limit then is no violator.
proc electrical::parse {report} {
  set counts [dict create]
  set section ""
  foreach line [split $report "\n"] {
    switch -- [string trim $line] {
      "max slew" {set section slew}
      "max capacitance" {set section capacitance}
      "max fanout" {set section fanout}
    }
    if {$section ne "" && ![dict exists $counts $section]} {
      dict set counts $section {}
    }
    if {$section eq "" || ![string match "*(VIOLATED)*" $line]} {
      continue
    }
    set name [lindex [regexp -inline {\S+} $line] 0]
    if {$section eq "fanout"} {
      lassign [regexp -inline {^\S+\s+([0-9]+)\s+([0-9]+)} $line] -> limit fanout
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin [get_ports -quiet $name]
      }
      if {$limit eq "" || $pin eq ""} {
        electrical::fail "unread fanout line: $line"
        continue
      }
      set diodes [electrical::diodes [get_nets -of_objects $pin]]
      if {$fanout - $diodes <= $limit} {
        puts "electrical: $name drives [expr {$fanout - $diodes}] loads besides $diodes antenna diodes"
        continue
      }
    }
    if {[lsearch -exact [dict get $counts $section] $name] < 0} {
      dict lappend counts $section $name
    }
  }
  return $counts
}

# Check each corner
set electrical::reports [expr {[info exists ::env(REPORTS_DIR)] ? $::env(REPORTS_DIR) : "."}]
set electrical::stem [expr {[info exists ::env(ELECTRICAL_REPORT_STEM)] ? $::env(ELECTRICAL_REPORT_STEM) : "electrical"}]
set electrical::inputs [electrical::macro_pins input]
set electrical::outputs [electrical::macro_pins output]
set electrical::summaries {}
set electrical::seen [dict create slew {} capacitance {}]
foreach corner $::env(CORNERS) {
  # Report every violator of the timer's own limits
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits -scenes $corner
  set report [sta::redirect_string_end]
  set file $electrical::reports/${electrical::stem}_$corner.rpt
  set handle [open $file w]
  puts $handle $report
  close $handle
  set counts [electrical::parse $report]

  # Checks with no violator print no heading
  foreach check {slew capacitance fanout} {
    if {![dict exists $counts $check]} {
      dict set counts $check {}
    }
    foreach pin [dict get $counts $check] {
      dict set electrical::seen $check $pin 1
    }
  }
  set shown 0
  foreach check {slew capacitance fanout} {
    foreach pin [dict get $counts $check] {
      if {$shown < 20} {
        puts "electrical: $corner max $check violated at $pin"
      }
      incr shown
    }
  }
  if {$shown > 20} {
    puts "electrical: $corner, [expr {$shown - 20}] more in $file"
  }

  # SRAM input slews against the Liberty limits
  # Sign-off holds SRAM pins to each corner's own Liberty limit, as the timer
  # does, so a pin over it is one of the slew violators above. One that the
  # timer missed is added to them.
  set limits [electrical::sram_limits $corner]
  if {![dict size $limits]} {
    electrical::fail "$corner: no SRAM Liberty limits read"
  }
  set scene [sta::find_scene $corner]
  set sram_slew 0
  set worst_ratio 0.0
  set worst_text "none"
  foreach pin $electrical::inputs {
    set bus [electrical::bus_name $pin]
    if {![dict exists $limits $bus max_transition]} {
      continue
    }
    set limit [dict get $limits $bus max_transition]
    set slew 0.0
    foreach vertex [sta::Pin_vertices $pin] {
      foreach transition {rise fall} {
        set value [sta::Vertex_slew_scenes_string $vertex $transition [list $scene] max 0 4]
        if {![string is double -strict $value]} {
          electrical::fail "$corner: no slew read at [get_full_name $pin] ($value)"
          set value 0.0
        }
        set slew [expr {max($slew, $value)}]
      }
    }
    if {$slew / $limit > $worst_ratio} {
      set worst_ratio [expr {$slew / $limit}]
      set worst_text [format "%s %.3f ns (limit %.3f)" [get_full_name $pin] $slew $limit]
    }
    if {$slew > $limit} {
      incr sram_slew
      set name [get_full_name $pin]
      puts [format "electrical: %s SRAM pin %s slew %.3f ns, limit %.3f ns" $corner $name $slew $limit]
      if {[lsearch -exact [dict get $counts slew] $name] < 0} {
        dict lappend counts slew $name
        dict set electrical::seen slew $name 1
      }
    }
  }
  puts "electrical: $corner worst SRAM input slew $worst_text"

  # SRAM output loads against the Liberty limit
  set sram_load 0
  set worst_load 0.0
  foreach pin $electrical::outputs {
    set bus [electrical::bus_name $pin]
    if {![dict exists $limits $bus max_capacitance]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set limit [expr {[dict get $limits $bus max_capacitance] * 1e-12}]
    set load [$net capacitance $scene max]
    set worst_load [expr {max($worst_load, $load)}]
    if {$load > $limit} {
      incr sram_load
      puts [format "electrical: %s SRAM output %s load %.1f fF, limit %.1f fF" $corner [get_full_name $pin] \
              [expr {$load * 1e15}] [expr {$limit * 1e15}]]
    }
  }

  set slew_count [llength [dict get $counts slew]]
  set cap_count [llength [dict get $counts capacitance]]
  set fanout_count [llength [dict get $counts fanout]]
  foreach {count what} [list $slew_count "max slew" $cap_count "max capacitance" $fanout_count "max fanout" \
                          $sram_load "SRAM output load"] {
    if {$count > 0} {
      electrical::fail "$corner: $count $what violations"
    }
  }
  lappend electrical::summaries [format "electrical: %-5s slew %d (%d at SRAM inputs), capacitance %d, fanout %d, SRAM output load %d (worst %.1f fF)" \
                                   $corner $slew_count $sram_slew $cap_count $fanout_count $sram_load [expr {$worst_load * 1e15}]]
}

# Read the reports against the timer's own counts over every corner
# A report that could not be read must not pass.
foreach {check count} [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]] {
  set parsed [dict size [dict get $electrical::seen $check]]
  if {$count > 0 && $parsed == 0} {
    electrical::fail "the timer counts $count max $check violations, but none was read from the reports"
  }
}

# Fanout of every clock buffer and gate
set electrical::clock_cells 0
set electrical::over_fanout 0
foreach cell [get_cells -quiet -filter "ref_name =~ sg13g2_buf_* || ref_name =~ sg13g2_inv_* || ref_name =~ sg13g2_*lgcp_*"] {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  if {![llength [get_property $output clocks]]} {
    continue
  }
  set net [get_nets -quiet -of_objects $output]
  if {$net in {"" NULL}} {
    continue
  }
  incr electrical::clock_cells
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr loads [expr {-[electrical::diodes $net]}]
  if {$loads > $electrical::clock_fanout_limit} {
    incr electrical::over_fanout
    puts "electrical: clock cell [get_full_name $cell] drives $loads loads"
  }
}
if {$electrical::clock_cells == 0} {
  electrical::fail "no clock buffer found"
}
if {$electrical::over_fanout > 0} {
  electrical::fail "$electrical::over_fanout clock cells over a fanout of $electrical::clock_fanout_limit"
}

foreach line $electrical::summaries {
  puts $line
}
puts "electrical: $electrical::clock_cells clock cells, $electrical::over_fanout over a fanout of $electrical::clock_fanout_limit"
if {$electrical::failures > 0} {
  error "electrical: $electrical::failures checks failed"
}
puts "electrical: pass"
