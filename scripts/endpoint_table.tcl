# Worst setup endpoints and their long nets

# Run through the flow with a work folder of its own, for example:
#   make -C $FLOW_HOME DESIGN_CONFIG=flow/config.mk WORK_HOME=<work> NUM_CORES=4 run \
#     RUN_SCRIPT=scripts/endpoint_table.tcl RUN_LOG_NAME_STEM=endpoints \
#     EP_ODB=5_1_grt.odb EP_SDC=5_1_grt.sdc EP_PARASITICS=global EP_OUT=<folder>
# EP_PARASITICS=placement times the database on placement estimates, and
# EP_PARASITICS=global on its global routes, as the
# global-route stage reports it. EP_PARASITICS=spef reads EP_SPEF_SLOW and
# EP_SPEF_FAST for the two corners, as the ECO reads its extraction. The
# paths are the EP_COUNT worst setup endpoints at the slow corner. EP_NETS
# optionally names a file of nets whose wire is also listed, so that the
# same nets can be compared between two runs.

proc ep_fail {message} {
  puts "endpoints: $message"
  puts "FAIL endpoint_table"
  exit 1
}

proc ep_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Check the inputs
foreach name {EP_ODB EP_SDC EP_PARASITICS EP_OUT} {
  if {[ep_env $name ""] eq ""} {
    ep_fail "set $name"
  }
}
set parasitics $::env(EP_PARASITICS)
if {$parasitics ni {placement global spef}} {
  ep_fail "EP_PARASITICS must be placement, global or spef, not $parasitics"
}
foreach name [list $::env(EP_ODB) $::env(EP_SDC)] {
  if {![file readable $::env(RESULTS_DIR)/$name]} {
    ep_fail "cannot read $::env(RESULTS_DIR)/$name"
  }
}
if {$parasitics eq "spef"} {
  foreach name {EP_SPEF_SLOW EP_SPEF_FAST} {
    if {![file readable [ep_env $name ""]]} {
      ep_fail "cannot read $name [ep_env $name {}]"
    }
  }
}
set count [ep_env EP_COUNT 20]
set per_path [ep_env EP_NETS_PER_PATH 4]
set out $::env(EP_OUT)
file mkdir $out

# Load and constrain the database as the flow's later stages do
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EP_ODB) $::env(EP_SDC)
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Annotate the parasitics
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} elseif {$parasitics eq "global"} {
  if {[$block getGCellGrid] eq "NULL"} {
    ep_fail "$::env(EP_ODB) holds no global routing"
  }
  estimate_parasitics -global_routing
} else {
  read_spef -corner slow $::env(EP_SPEF_SLOW)
  read_spef -corner fast $::env(EP_SPEF_FAST)
}
puts "endpoints: $::env(EP_ODB), $parasitics parasitics"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Route length of a net in microns
# A routed net is measured on its wire, a globally routed one on its guides,
# each guide counted along its longer side less one gcell, which is how the
# guides of one route segment overlap at their ends.
proc ep_route_length {net} {
  if {[$net getWire] ne "NULL"} {
    # The report's body runs at global level, so the name goes in as a value
    set command [list report_wire_length -net [$net getName] -detailed_route]
    if {[catch {with_output_to_variable report $command}]
        || ![regexp {wire length: ([0-9.]+)um} $report -> length]} {
      return -1
    }
    return $length
  }
  set length 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set dx [expr {[$box xMax] - [$box xMin]}]
    set dy [expr {[$box yMax] - [$box yMin]}]
    set length [expr {$length + max($dx, $dy) - min($dx, $dy)}]
  }
  return [expr {$length / double($::dbu)}]
}

proc ep_hpwl {net} {
  set box [$net getTermBBox]
  return [expr {([$box dx] + [$box dy]) / double($::dbu)}]
}

# Rising clock arrival at the cell of a path's start or end
# Every register and SRAM of the block takes the rising edge.
proc ep_clock_arrival {pin} {
  set cell [get_cells -of_objects $pin]
  foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock"] {
    return [list [get_full_name $clock_pin] [get_property $clock_pin arrival_max_rise]]
  }
  return [list - 0.0]
}

# List the paths
set paths [find_timing_paths -path_delay max -corner slow -group_path_count $count \
             -endpoint_path_count 1 -sort_by_slack]
set paths [lrange $paths 0 [expr {$count - 1}]]
if {![llength $paths]} {
  ep_fail "no setup path found"
}
# Copy each path out before any other timing query
# A pin's arrival query can search again and free the path ends that
# find_timing_paths returned.
set records {}
foreach path $paths {
  set points {}
  foreach point [get_property $path points] {
    lappend points [list [get_property $point pin] [get_property $point arrival]]
  }
  lappend records [list [get_property $path slack] [get_property $path startpoint] \
                     [get_property $path endpoint] $points]
}

set endpoint_file [open $out/endpoints.tsv w]
puts $endpoint_file [join {rank slack endpoint startpoint launch_clock capture_clock data_arrival stages} "\t"]
set net_file [open $out/path_nets.tsv w]
puts $net_file [join {rank net driver cell fanout wire_delay stage_delay length hpwl} "\t"]
set seen [dict create]
set rank 0
foreach record $records {
  lassign $record slack start end points
  incr rank
  lassign [ep_clock_arrival $start] launch_pin launch
  lassign [ep_clock_arrival $end] capture_pin capture

  # Split the path into stages, one driver pin and its load pin
  set stages {}
  set previous ""
  set previous_arrival $launch
  set driver_arrival 0.0
  set data_arrival 0.0
  foreach point $points {
    lassign $point pin arrival
    set data_arrival $arrival
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
      set driver_arrival $arrival
      set cell_delay [expr {$arrival - $previous_arrival}]
    } elseif {$previous ne "" && [get_property $previous direction] eq "output"} {
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      lappend stages [list [$net getName] [get_full_name $driver] \
                        [get_property [get_cells -of_objects $driver] ref_name] \
                        [expr {$arrival - $driver_arrival}] $cell_delay]
    }
    set previous $pin
    set previous_arrival $arrival
  }
  puts $endpoint_file [join [list $rank [format %.3f $slack] \
                               [get_full_name $end] [get_full_name $start] \
                               [format %.3f $launch] [format %.3f $capture] \
                               [format %.3f $data_arrival] [llength $stages]] "\t"]
  puts [format "endpoints: %2d %+.3f ns %s <- %s, clock %.3f at launch, %.3f at capture, arrival %.3f, %d stages" \
          $rank $slack [get_full_name $end] [get_full_name $start] \
          $launch $capture $data_arrival [llength $stages]]

  # Report the nets with the largest wire delay
  set ordered [lsort -real -decreasing -index 3 $stages]
  foreach stage $ordered {
    lassign $stage net_name driver_name cell wire_delay cell_delay
    set net [$block findNet $net_name]
    set fanout [expr {[$net getITermCount] + [$net getBTermCount] - 1}]
    set length [ep_route_length $net]
    set hpwl [ep_hpwl $net]
    puts $net_file [join [list $rank $net_name $driver_name $cell $fanout [format %.3f $wire_delay] \
                            [format %.3f $cell_delay] [format %.1f $length] [format %.1f $hpwl]] "\t"]
    dict set seen $net_name 1
  }
  foreach stage [lrange $ordered 0 [expr {$per_path - 1}]] {
    lassign $stage net_name driver_name cell wire_delay cell_delay
    set net [$block findNet $net_name]
    puts [format "endpoints:      %-40s %-22s wire %.3f ns, driver %.3f ns, %d loads, %.1f um route, %.1f um HPWL" \
            $net_name $cell $wire_delay $cell_delay [expr {[$net getITermCount] + [$net getBTermCount] - 1}] \
            [ep_route_length $net] [ep_hpwl $net]]
  }
}
close $endpoint_file
close $net_file

# Write the full reports of the worst paths
sta::redirect_file_begin $out/paths.rpt
report_checks -path_delay max -corner slow -group_path_count $count -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3
sta::redirect_file_end

# List the named nets for comparison
set compare [ep_env EP_NETS ""]
if {$compare ne ""} {
  set in [open $compare]
  set names [split [string trim [read $in]] "\n"]
  close $in
  set compare_file [open $out/named_nets.tsv w]
  puts $compare_file [join {net cell fanout length hpwl} "\t"]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      puts $compare_file "$name\t-\t-\t-\t-"
      continue
    }
    set driver [$net getFirstOutput]
    set cell [expr {$driver eq "NULL" ? "-" : [[[$driver getInst] getMaster] getName]}]
    puts $compare_file [join [list $name $cell [expr {[$net getITermCount] + [$net getBTermCount] - 1}] \
                                [format %.1f [ep_route_length $net]] [format %.1f [ep_hpwl $net]]] "\t"]
  }
  close $compare_file
  puts "endpoints: [llength $names] named nets listed"
}
puts "endpoints: [dict size $seen] nets on $rank paths written to $out"
puts "PASS endpoint_table"
