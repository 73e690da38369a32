# Clock tree skew, insertion delay, macro lead and clock-pin slew

set skew_limit 0.6
set insertion_limit 3.0
set lead_range {0.2 0.25}
set slew_limit 0.150

proc fail {message} {
  puts "clock tree: $message"
  puts "FAIL clock_tree_report"
  exit 1
}

# Check the inputs
foreach name {ODB SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "set $name to a readable file (ODB=x.odb SDC=y.sdc openroad -exit -no_init scripts/clock_tree_report.tcl)"
  }
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Pick the corner
# Skew, insertion and the macro lead are judged at the slow corner, and the
# clock-pin slew at the typical corner (CORNER=typ).
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corners {slow slow_1p08V_125C typ typ_1p20V_25C}
if {![dict exists $corners $corner]} {
  fail "unknown CORNER $corner (slow or typ)"
}
set corner_name [dict get $corners $corner]

# Name files by their place in the build folder
proc build_path {path} {
  set parts [file split $path]
  set index [lsearch -glob $parts *build]
  if {$index < 0} {
    return $path
  }
  return [file join {*}[lrange $parts [expr {$index + 1}] end]]
}

# Read the database at that corner
puts "clock tree: reading [build_path $::env(ODB)] at the $corner corner"
read_db $::env(ODB)
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner_name.lib
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch $macro_masters [$master getName]] < 0} {
    lappend macro_masters [$master getName]
    read_liberty $kit/sg13g2_sram/lib/[$master getName]_$corner_name.lib
  }
}

# Constrain the functional mode with the tree built
# The spare clock gates are closed in functional mode, so their branches are
# seen only in scan shift (SIGNOFF_MODE=shift), or on a stepping that opened
# a gate.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set ::env(SIGNOFF_MODE) func
}
puts "clock tree: $::env(SIGNOFF_MODE) mode"
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Count loaded nets without parasitics
# Every net that drives a load must be annotated. Outputs that drive nothing
# and top-level ports may stay bare.
proc unannotated_nets {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set missing 0
  foreach line [split $report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      if {[get_ports -quiet $name] ne ""} {
        continue
      }
      fail "cannot find the unannotated driver $name"
    }
    # OpenROAD names a missing net NULL
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      incr missing
    }
  }
  return $missing
}

# Load parasitics
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set missing [unannotated_nets]
  if {$missing > 0} {
    fail "$missing loaded nets have no parasitics in $::env(SPEF)"
  }
} else {
  # Estimate from placement, or from the routing guides of a globally routed
  # database (PARASITICS=global_route)
  # Take the flow's fitted wire values, or another file's (LAYER_RC)
  if {[info exists ::env(LAYER_RC)]} {
    source $::env(LAYER_RC)
  } else {
    source [file join [file dirname [info script]] .. flow layer_rc.tcl]
  }
  set source [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
  if {$source eq "placement"} {
    if {[info exists ::env(CLOCK_WIRE_RC)]} {
      set_wire_rc -clock -resistance [lindex $::env(CLOCK_WIRE_RC) 0] -capacitance [lindex $::env(CLOCK_WIRE_RC) 1]
    }
    # Take the clock wires' values from their routing layers, as the tree step does
    if {[info exists ::env(CLOCK_WIRE_LAYERS)]} {
      set_wire_rc -clock -layers $::env(CLOCK_WIRE_LAYERS)
    }
    estimate_parasitics -placement
  } elseif {$source eq "global_route"} {
    if {[[ord::get_db_block] getGCellGrid] eq "NULL"} {
      fail "PARASITICS=global_route, but $::env(ODB) holds no global routing"
    }
    estimate_parasitics -global_routing
  } else {
    fail "unknown PARASITICS $source (placement or global_route)"
  }
  puts "clock tree: parasitics estimated from $source"
}

# Collect the clock pins of each clock
# Every register clock pin, every clock gate CLK pin and every macro clock pin
# is collected, each under the clock that reaches it.
set sinks [dict create]
set unclocked 0
proc add_sink {kind pin} {
  global sinks unclocked
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    incr unclocked
    return
  }
  set arrival [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max]
  if {![string is double -strict $arrival] || ![string is double -strict $slew]} {
    fail "cannot read the arrival and slew at [get_full_name $pin]"
  }
  foreach clock $clocks {
    dict lappend sinks [get_name $clock] [list $kind $arrival [get_full_name $pin] $slew]
  }
}

set macro_cells {}
foreach master $macro_masters {
  set macro_cells [concat $macro_cells [get_cells -filter "ref_name == $master"]]
}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] in $macro_masters} {
    continue
  }
  if {[string match spare_*_flop_* [get_full_name $cell]]} {
    add_sink spare $pin
  } else {
    add_sink register $pin
  }
}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp_*"] -filter "lib_pin_name == CLK"] {
  add_sink gate $pin
}

# Skip the macros' test clocks, which are tied off
foreach pin [get_pins -quiet -of_objects $macro_cells -filter "lib_pin_name =~ *_CLK"] {
  if {[llength [get_property $pin clocks]] > 0} {
    add_sink macro $pin
  }
}

# Check that a tree was built
set tree_cells 0
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ sg13g2_buf_* || ref_name =~ sg13g2_inv_*"] -filter "direction == input"] {
  if {[llength [get_property $pin clocks]] > 0} {
    incr tree_cells
  }
}
puts "clock tree: $tree_cells buffers and inverters carry a clock"

# Count tree cells over Liberty's fanout limit
# The tree builder's dummy loads (clkload*) leave their outputs unconnected,
# and the timer then names the output's net NULL, which no lookup finds. They
# drive nothing and are skipped. Any other clock cell whose output or net
# cannot be read fails the report.
set fanout_limit 8
set over_fanout 0
foreach cell [get_cells -quiet -filter "ref_name =~ sg13g2_buf_* || ref_name =~ sg13g2_inv_* || ref_name =~ sg13g2_*lgcp_*"] {
  set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
  if {[llength $output] != 1} {
    fail "cannot read the output of [get_full_name $cell]"
  }
  if {![llength [get_property $output clocks]]} {
    continue
  }
  set net [get_nets -quiet -of_objects $output]
  if {$net in {"" NULL}} {
    if {[string match clkload* [get_full_name $cell]]} {
      continue
    }
    fail "cannot read the net that [get_full_name $output] drives"
  }
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  if {$loads > $fanout_limit} {
    incr over_fanout
    puts [format "clock tree: %s drives %d loads" [get_full_name $cell] $loads]
  }
}
if {$tree_cells == 0} {
  fail "no clock buffer found, so the database has no clock tree"
}
if {$unclocked > 0} {
  puts "clock tree: $unclocked register or gate clock pins see no clock and are not judged"
}
if {[dict size $sinks] == 0} {
  fail "no clocked sink found"
}

# Find the trunk tap above each leaf
# Taps are the last stage of the trunk's chains (clktrunk_*_b<n>_<stage>_buf).
# Every leaf reached from a tap's output through buffers, inverters and gates
# belongs to that tap.
set block [ord::get_db_block]
set stages 0
foreach inst [$block getInsts] {
  if {[regexp {^clktrunk_.*_b\d+_(\d+)_buf$} [$inst getName] -> stage]} {
    set stages [expr {max($stages, $stage)}]
  }
}
set tap_of [dict create]
foreach inst [$block getInsts] {
  if {!([regexp {^clktrunk_.*_b\d+_(\d+)_buf$} [$inst getName] -> stage] && $stage == $stages)} {
    continue
  }
  set tap [$inst getName]
  set stack [list [[$inst findITerm X] getNet]]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
          || [string match sg13g2_*lgcp_* $master]} {
        foreach out [$load getITerms] {
          if {[$out isOutputSignal]} {
            lappend stack [$out getNet]
          }
        }
      } else {
        dict set tap_of [string map {\\ ""} "[$load getName]/[[$iterm getMTerm] getName]"] $tap
      }
    }
  }
}

# Tabulate each clock by kind of sink
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

puts ""
puts [format "%-11s %-10s %7s %8s %8s %8s" clock sinks count min_ns mean_ns max_ns]
set results {}
dict for {clock entries} $sinks {
  set arrivals [dict create register {} spare {} gate {} macro {}]
  foreach entry $entries {
    dict lappend arrivals [lindex $entry 0] [lindex $entry 1]
  }
  dict set arrivals leaves [concat [dict get $arrivals register] [dict get $arrivals spare] [dict get $arrivals macro]]
  foreach kind {register spare macro leaves gate} {
    set values [dict get $arrivals $kind]
    if {[llength $values] == 0} {
      continue
    }
    puts [format "%-11s %-10s %7d %8.3f %8.3f %8.3f" $clock $kind [llength $values] \
            [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
  }

  # Skew and insertion are judged over the leaf sinks: registers, the spare
  # flip-flops that the mode clocks, and macros. A clock gate's CLK pin lies
  # inside the tree, ahead of its own branch, so it is listed above but not
  # counted; its enable is timed by the clock-gating checks of the timing
  # sign-off.
  set all [dict get $arrivals leaves]
  if {[llength $all] == 0} {
    fail "clock $clock reaches no register or macro"
  }
  set entries [lsearch -all -inline -not -index 0 $entries gate]
  set skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
  set insertion [tcl::mathfunc::max {*}$all]
  set lead ""
  if {[llength [dict get $arrivals macro]] > 0 && [llength [dict get $arrivals register]] > 0} {
    set lead [expr {[mean [dict get $arrivals register]] - [mean [dict get $arrivals macro]]}]
  }
  set latest [lindex [lsort -real -decreasing -index 1 $entries] 0]
  set slowest [lindex [lsort -real -decreasing -index 3 $entries] 0]
  set over [llength [lmap entry $entries {expr {[lindex $entry 3] > $slew_limit ? 1 : [continue]}}]]
  lappend results [list $clock $skew $insertion $lead $latest $slowest $over]
}

# List each macro's lead
# A macro's lead is given against the registers' mean and against the mean
# of the registers on its own tap. Only the mean lead is judged.
proc macro_leads {clock} {
  global sinks tap_of
  set registers {}
  set by_tap [dict create]
  foreach entry [dict get $sinks $clock] {
    lassign $entry kind arrival pin
    if {$kind eq "register"} {
      lappend registers $arrival
      if {[dict exists $tap_of $pin]} {
        dict lappend by_tap [dict get $tap_of $pin] $arrival
      }
    }
  }
  set register_mean [mean $registers]
  puts [format "clock tree: %-10s %-44s %8s %8s %8s  %s" $clock macro arrival lead tap_lead tap]
  set arrivals {}
  foreach entry [lsort -index 2 [dict get $sinks $clock]] {
    lassign $entry kind arrival pin
    if {$kind ne "macro"} {
      continue
    }
    lappend arrivals $arrival
    set tap none
    set tap_lead "-"
    if {[dict exists $tap_of $pin]} {
      set tap [dict get $tap_of $pin]
      if {[dict exists $by_tap $tap]} {
        set tap_lead [format %.3f [expr {[mean [dict get $by_tap $tap]] - $arrival}]]
      }
    }
    puts [format "clock tree: %-10s %-44s %8.3f %8.3f %8s  %s" $clock $pin $arrival \
            [expr {$register_mean - $arrival}] $tap_lead $tap]
  }
  puts [format "clock tree: %-10s macros' spread %.3f ns, registers' mean %.3f ns" $clock \
          [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] $register_mean]
}

# Judge each clock
set failures 0
puts ""
foreach result $results {
  lassign $result clock skew insertion lead latest slowest over
  if {$corner eq "typ"} {
    set verdict [expr {$over == 0 ? "pass" : "FAIL"}]
    if {$verdict ne "pass"} {
      incr failures
    }
  } else {
    set verdict "judged at the typical corner"
  }
  puts [format "clock tree: %-10s clock-pin slew %5.1f ps, limit %.0f ps, %d pins over, %s (%s)" $clock \
          [expr {[lindex $slowest 3] * 1000}] [expr {$slew_limit * 1000}] $over $verdict [lindex $slowest 2]]
  if {$corner ne "slow"} {
    continue
  }

  set verdict [expr {$skew <= $skew_limit ? "pass" : "FAIL"}]
  puts [format "clock tree: %-10s skew      %6.3f ns, limit %.2f ns, %s" $clock $skew $skew_limit $verdict]
  if {$verdict ne "pass"} {
    incr failures
  }
  set verdict [expr {$insertion <= $insertion_limit ? "pass" : "FAIL"}]
  puts [format "clock tree: %-10s insertion %6.3f ns, limit %.2f ns, %s (%s, %s)" \
          $clock $insertion $insertion_limit $verdict [lindex $latest 2] [lindex $latest 0]]
  if {$verdict ne "pass"} {
    incr failures
  }
  if {$lead eq ""} {
    puts [format "clock tree: %-10s no macro on this clock" $clock]
    continue
  }
  lassign $lead_range low high
  macro_leads $clock
  set verdict [expr {$lead >= $low && $lead <= $high ? "pass" : "FAIL"}]
  puts [format "clock tree: %-10s macro lead %5.3f ns, planned %.2f to %.2f ns, %s" $clock $lead $low $high $verdict]
  if {$verdict ne "pass"} {
    incr failures
  }
}

set verdict [expr {$over_fanout == 0 ? "pass" : "FAIL"}]
puts [format "clock tree: %d tree cells over a fanout of %d, %s" $over_fanout $fanout_limit $verdict]
if {$verdict ne "pass"} {
  incr failures
}

if {$failures == 0} {
  puts "PASS clock_tree_report"
} else {
  puts "FAIL clock_tree_report"
  exit 1
}
