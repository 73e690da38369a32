# Parasitics correlation, global route against extraction
#
# Usage: make -C $FLOW_HOME DESIGN_CONFIG=flow/config.mk WORK_HOME=<work> run RUN_SCRIPT=scripts/rc_correlation.tcl RUN_LOG_NAME_STEM=<stem> PHASE=estimate|extract CORR_OUT=<folder> [CORR_TAG=<name>] [LAYER_RC=<tcl>] [CORR_ODB=<odb>] [CORR_SDC=<sdc>] [CORR_SPEF_SLOW=<spef>] [CORR_SPEF_FAST=<spef>]
#
# PHASE=estimate times 5_1_grt.odb on estimate_parasitics -global_routing,
# PHASE=extract times 5_3_fillcell.odb on the ECO start's scaled SPEF files,
# which the ECO stage keeps as 5_4_eco_start_*.spef.

proc corr_fail {message} {
  puts "rc_correlation: FAIL $message"
  exit 1
}

proc corr_require {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    corr_fail "environment variable $name is not set"
  }
  return $::env($name)
}

proc corr_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc corr_input {path} {
  if {![file readable $path]} {
    corr_fail "input $path is missing"
  }
  return $path
}

# Check the inputs
set phase [corr_require PHASE]
if {$phase ni {estimate extract}} {
  corr_fail "PHASE must be estimate or extract, not $phase"
}
set out_dir [corr_require CORR_OUT]
file mkdir $out_dir
set tag [corr_env CORR_TAG $phase]
set results $::env(RESULTS_DIR)
set odb_name [corr_env CORR_ODB [expr {$phase eq "estimate" ? "5_1_grt.odb" : "5_3_fillcell.odb"}]]
set sdc_name [corr_env CORR_SDC 5_1_grt.sdc]
corr_input $results/$odb_name
corr_input $results/$sdc_name
corr_input $::env(FLOW_SDC)
corr_input $::env(FLOW_CLOCK_BALANCE_TCL)
if {$phase eq "extract"} {
  set spef_slow [corr_input [corr_env CORR_SPEF_SLOW $results/5_4_eco_start_slow.spef]]
  set spef_fast [corr_input [corr_env CORR_SPEF_FAST $results/5_4_eco_start_fast.spef]]
}
set layer_rc [corr_env LAYER_RC ""]
if {$layer_rc ne ""} {
  corr_input $layer_rc
}
puts "rc_correlation: phase $phase, tag $tag, $results/$odb_name"

# Load the design as the flow does
source $::env(SCRIPTS_DIR)/load.tcl
load_design $odb_name $sdc_name
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Replace the flow's RC
# load_design has sourced the flow's layer file (LAYER_PARASITICS_FILE) or
# the platform's, and every value that LAYER_RC sets overrides it.
if {$layer_rc ne ""} {
  source $layer_rc
  puts "rc_correlation: layer RC from $layer_rc"
}

# Annotate the parasitics
if {$phase eq "estimate"} {
  # estimate_parasitics takes the global routes that the database keeps;
  # read_guides on route.guide is refused for estimation (GRT-0008).
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing -spef_file $out_dir/$tag.spef
  puts "rc_correlation: stage constraints only"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
} else {
  read_spef -corner slow $spef_slow
  read_spef -corner fast $spef_fast
}

# Constrain as the ECO stage does
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_CLOCK_BALANCE_TCL)
puts "rc_correlation: ECO constraints"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
foreach scene {slow fast} {
  set found [sta::find_scene $scene]
  puts [format "rc_correlation: %s worst setup %.3f hold %.3f ns" $scene \
          [expr {[sta::worst_slack_scene $found max] * 1e9}] \
          [expr {[sta::worst_slack_scene $found min] * 1e9}]]
}

# Write the endpoint slacks
# One path per endpoint and group, and the worst over the groups kept.
proc corr_endpoint_slacks {scene delay} {
  set slacks [dict create]
  foreach path_end [find_timing_paths -scenes $scene -path_delay $delay \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
      dict set slacks $name $slack
    }
  }
  return $slacks
}

set setup [corr_endpoint_slacks slow max]
set hold [corr_endpoint_slacks fast min]
set stream [open $out_dir/${tag}_endpoints.csv w]
puts $stream "endpoint,setup_slow_ns,hold_fast_ns"
foreach name [lsort -unique [concat [dict keys $setup] [dict keys $hold]]] {
  set values {}
  foreach slacks [list $setup $hold] {
    lappend values [expr {[dict exists $slacks $name] ? [dict get $slacks $name] : ""}]
  }
  puts $stream [join [concat [list $name] $values] ,]
}
close $stream
puts "rc_correlation: [dict size $setup] setup and [dict size $hold] hold endpoints written"

# Find the clock network's nets as the ECO stage does
source [file join [file dirname [info script]] .. flow clock_nets.tcl]
set clock_nets [dict create]
foreach net [dict values [eco_find_clock_nets]] {
  dict set clock_nets [sta::sta_to_db_net $net] 1
}
puts "rc_correlation: [dict size $clock_nets] clock nets"

# Collect the macro outlines
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$phase eq "extract"} {
  set stream [open $out_dir/${tag}_macros.csv w]
  puts $stream "macro,xmin_um,ymin_um,xmax_um,ymax_um"
  foreach macro $macros {
    lassign $macro name x0 y0 x1 y1
    puts $stream [format "%s,%.3f,%.3f,%.3f,%.3f" $name [expr {double($x0) / $dbu}] \
                    [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
  }
  close $stream
}

# Measure a routed wire per layer, in the open and over a macro
# Segments run between consecutive points of a path on one layer; a via
# switches the layer and is counted by cut layer.
proc corr_overlap {low high min max} {
  set overlap [expr {min($high, $max) - max($low, $min)}]
  return [expr {$overlap > 0 ? $overlap : 0}]
}

# One decoder serves every wire: deleting one per wire corrupted the heap.
set wire_decoder [odb::dbWireDecoder]

proc corr_route_lengths {wire} {
  set lengths [dict create]
  set decoder $::wire_decoder
  $decoder begin $wire
  set layer ""
  set last ""
  while {1} {
    set op [$decoder next]
    if {$op == 12} {
      break
    }
    switch -- $op {
      0 - 1 - 2 {
        set layer [[$decoder getLayer] getName]
        set last ""
      }
      4 - 5 {
        set point [$decoder getPoint]
        if {$last ne ""} {
          lassign $last x0 y0
          lassign $point x1 y1
          set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
          set over 0
          if {$length > 0} {
            set xl [expr {min($x0, $x1)}]
            set xh [expr {max($x0, $x1)}]
            set yl [expr {min($y0, $y1)}]
            set yh [expr {max($y0, $y1)}]
            foreach macro $::macros {
              lassign $macro name mx0 my0 mx1 my1
              if {$y0 == $y1} {
                if {$y0 > $my0 && $y0 < $my1} {
                  incr over [corr_overlap $xl $xh $mx0 $mx1]
                }
              } elseif {$x0 > $mx0 && $x0 < $mx1} {
                incr over [corr_overlap $yl $yh $my0 $my1]
              }
            }
          }
          dict incr lengths "$layer open" [expr {$length - $over}]
          dict incr lengths "$layer macro" $over
        }
        set last $point
      }
      6 - 7 {
        set via [expr {$op == 7 ? [$decoder getTechVia] : [$decoder getVia]}]
        set cut [[$via getBottomLayer] getName]
        dict incr lengths "via $cut" 1
        set layer [[$decoder getLayer] getName]
      }
    }
  }
  return $lengths
}

# Write the per-net table
set layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers [$layer getName]
  }
}
set header [list net driver fanout is_clock sram_pin pin_xmin_um pin_ymin_um pin_xmax_um pin_ymax_um]
if {$phase eq "extract"} {
  lappend header routed_um vias
  foreach layer $layers {
    lappend header ${layer}_open_um ${layer}_macro_um
  }
}
set stream [open $out_dir/${tag}_nets.csv w]
puts $stream [join $header ,]
set written 0
set started [clock seconds]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set driver ""
  set fanout 0
  set sram 0
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set sram 1
    }
    if {[$term isOutputSignal]} {
      set driver [$inst getName]/[[$term getMTerm] getName]
    } elseif {[$term isInputSignal]} {
      incr fanout
    }
    lassign [$term getAvgXY] found x y
    if {!$found} {
      lassign [$inst getLocation] x y
    }
    lappend xs $x
    lappend ys $y
  }
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} {
      set driver [$term getName]
    } else {
      incr fanout
    }
    lassign [$term getFirstPinLocation] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    continue
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set fields [list [string map {, ;} [$net getName]] $driver $fanout \
                [dict exists $clock_nets $net] $sram]
  foreach value [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]] {
    lappend fields [format %.3f [expr {double($value) / $dbu}]]
  }
  if {$phase eq "extract"} {
    set wire [$net getWire]
    set lengths [expr {$wire eq "NULL" ? {} : [corr_route_lengths $wire]}]
    set routed 0
    set vias 0
    dict for {key value} $lengths {
      if {[string match "via *" $key]} {
        incr vias $value
      } else {
        incr routed $value
      }
    }
    lappend fields [format %.3f [expr {double($routed) / $dbu}]] $vias
    foreach layer $layers {
      foreach side {open macro} {
        set value [expr {[dict exists $lengths "$layer $side"] ? [dict get $lengths "$layer $side"] : 0}]
        lappend fields [format %.3f [expr {double($value) / $dbu}]]
      }
    }
  }
  puts $stream [join $fields ,]
  incr written
  if {$written % 10000 == 0} {
    puts "rc_correlation: $written nets, [expr {[clock seconds] - $started}] s"
  }
}
close $stream
puts "rc_correlation: $written nets written to $out_dir/${tag}_nets.csv"

# Write the global-route lengths
if {$phase eq "estimate"} {
  report_wire_length -net [get_nets *] -global_route -file $out_dir/${tag}_grt_length.txt
}
puts "rc_correlation: done"
