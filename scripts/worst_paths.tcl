# Worst setup paths and their buffers

# Run through the flow, for example:
#   make -C $FLOW_HOME DESIGN_CONFIG=flow/config.mk WORK_HOME=build/flow run \
#     RUN_SCRIPT=scripts/worst_paths.tcl RUN_LOG_NAME_STEM=worst_paths \
#     PATHS_ODB=5_1_grt.odb PATHS_SDC=5_1_grt.sdc [PATHS_COUNT=20]
# The database is timed on its global routes at the slow corner with the
# flow's layer values, and each path is listed with the buffers on it.

proc paths_fail {message} {
  puts "worst paths: $message"
  puts "FAIL worst_paths"
  exit 1
}

foreach name {PATHS_ODB PATHS_SDC} {
  if {![info exists ::env($name)]} {
    paths_fail "set $name"
  }
}
foreach name [list $::env(PATHS_ODB) $::env(PATHS_SDC)] {
  if {![file readable $::env(RESULTS_DIR)/$name]} {
    paths_fail "cannot read $::env(RESULTS_DIR)/$name"
  }
}
set count [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 20}]

# Load and time the database as global route does
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PATHS_ODB) $::env(PATHS_SDC)
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
if {[[ord::get_db_block] getGCellGrid] eq "NULL"} {
  paths_fail "$::env(PATHS_ODB) holds no global routing"
}
estimate_parasitics -global_routing

# List the paths
set paths [lrange [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
                     -sort_by_slack] 0 [expr {$count - 1}]]
if {![llength $paths]} {
  paths_fail "no setup path found"
}
puts [format "worst paths: %d setup paths at the slow corner, global-route parasitics" [llength $paths]]
set index 0
foreach path $paths {
  set buffers {}
  set small 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match sg13g2_buf_* $cell]} {
      lappend buffers [string range $cell 7 end]
      if {$cell in {sg13g2_buf_1 sg13g2_buf_2}} {
        incr small
      }
    }
  }
  puts [format "worst paths: %2d %+.3f ns %s -> %s, %d buffers (%d buf_1 or buf_2)%s" [incr index] \
          [get_property $path slack] [get_full_name [get_property $path startpoint]] \
          [get_full_name [get_property $path endpoint]] [llength $buffers] $small \
          [expr {[llength $buffers] ? ": [join $buffers { }]" : ""}]]
}
puts "PASS worst_paths"
