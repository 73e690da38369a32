# Idle power against full load

set limit_pct $::env(LIMIT_PCT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Read the typical corner
# The limit compares two activities on one netlist, so the typical corner is
# used, as the sign-off power figure is.
puts "idle power: typical corner typ_1p20V_25C"
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $::env(MACROS) {
  read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_verilog $::env(NETLIST)
link_design ftrk

# Count loaded nets without parasitics
# Every net that drives a load must be annotated. Outputs that drive nothing
# and top-level ports may stay bare.
proc unannotated_nets {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set missing 0
  foreach line [split $report "\n"] {
    set pin [get_pins -quiet [string trim $line]]
    if {$pin eq ""} {
      continue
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

# Constrain the functional mode
set ::env(SIGNOFF_MODE) func
read_sdc constraints/ftrk.sdc

# Read the parasitics
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set missing [unannotated_nets]
  if {$missing > 0} {
    error "idle power: $missing loaded nets have no parasitics in $::env(SPEF)"
  }
} else {
  puts "idle power: no parasitics, wire loads from Liberty only"
}

# Find the macros
set macro_cells {}
foreach macro $::env(MACROS) {
  set macro_cells [concat $macro_cells [get_cells -quiet -filter "ref_name == $macro"]]
}
if {[llength $macro_cells] == 0} {
  error "idle power: no macro instance in the netlist"
}
puts "idle power: [llength $macro_cells] SRAM macros set apart"

# Find the spare cells and their chain buffers
set spare_cells [concat [get_cells -quiet spare_*] [get_cells -quiet chainbuf_*]]
puts "idle power: [llength $spare_cells] spare cells and chain buffers reported apart"

# Measure one window
proc window_power {name vcd macro_cells spare_cells} {
  read_vcd -scope power_dump/bench/dut $vcd
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp -line {^vcd\s+(\d+)} $annotation -> annotated]
      || ![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]} {
    error "idle power: cannot read the activity annotation\n$annotation"
  }
  set coverage [expr {100.0 * $annotated / ($annotated + $unannotated)}]
  puts [format "idle power: %s activity on %d pins, %.1f%% of them" $name $annotated $coverage]
  if {$coverage < 95.0} {
    error "idle power: the $name VCD annotates under 95% of the pins"
  }

  set scene [sta::cmd_scene]
  set total [lindex [sta::design_power $scene] 3]
  set macro 0.0
  foreach cell $macro_cells {
    set macro [expr {$macro + [lindex [sta::instance_power $cell $scene] 3]}]
  }
  set spare 0.0
  foreach cell $spare_cells {
    set spare [expr {$spare + [lindex [sta::instance_power $cell $scene] 3]}]
  }
  return [list [expr {1e3 * ($total - $macro)}] [expr {1e3 * $macro}] [expr {1e3 * $spare}]]
}

lassign [window_power idle $::env(IDLE_VCD) $macro_cells $spare_cells] idle_cells idle_macros idle_spares
lassign [window_power workload $::env(WORKLOAD_VCD) $macro_cells $spare_cells] load_cells load_macros load_spares

# Compare standard-cell power
if {$load_cells <= 0.0} {
  error "idle power: no standard-cell power under workload"
}
set ratio [expr {100.0 * $idle_cells / $load_cells}]
puts ""
puts [format "%-24s %12s %12s" "power (mW)" idle workload]
puts [format "%-24s %12.3f %12.3f" "standard cells" $idle_cells $load_cells]
puts [format "%-24s %12.3f %12.3f" "SRAM macros (not judged)" $idle_macros $load_macros]
puts [format "%-24s %12.3f %12.3f" "spares (in cells above)" $idle_spares $load_spares]
puts [format "idle power: idle is %.1f%% of full load, limit %.1f%%" $ratio $limit_pct]
if {$ratio <= $limit_pct} {
  puts "PASS idle_power"
} else {
  puts "FAIL idle_power"
}
