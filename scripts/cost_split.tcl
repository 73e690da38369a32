# Cell area and power by kind of cell
# Macros are left out.

proc fail {message} {
  puts "cost split: $message"
  puts "FAIL cost_split"
  exit 1
}

foreach name {ODB SPEF} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "set $name to a readable file (ODB=x.odb SPEF=typ.spef openroad -exit -no_init scripts/cost_split.tcl)"
  }
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Read the design at the typical corner
puts "cost split: reading $::env(ODB)"
read_db $::env(ODB)
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $masters} {
    lappend masters [$master getName]
    read_liberty $kit/sg13g2_sram/lib/[$master getName]_typ_1p20V_25C.lib
  }
}
set ::env(SIGNOFF_MODE) flow
set ::clock_tree_built 1
read_sdc constraints/ftrk.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Sort the cells
# Clock cells are those whose output carries a clock with scan_en free, as
# the flow times them. Buffers and delay cells that carry no clock came from
# repair or from the port buffering. Cells are walked once through the
# timer's own list, since a lookup by name searches the whole design.
proc name_kind {name master} {
  if {[regexp {^spare_\d+_\d+_} $name]} {
    return spares
  }
  if {[string match spare_clkgate_* $name]} {
    return spare_gates
  }
  if {[string match chainbuf_* $name]} {
    return chain_buffers
  }
  if {[regexp {^(clktrunk_spare_clkgate_|clkspare_)} $name]} {
    return spare_branches
  }
  if {[regexp {^sg13g2_(fill|decap|antenna)} $master] || [string match TAP* $name]} {
    return fill
  }
  return ""
}

set kinds {spares spare_gates chain_buffers spare_branches clock_tree buffers logic fill}
foreach kind $kinds {
  set count($kind) 0
  set area($kind) 0.0
  set power($kind) 0.0
}
set areas [dict create]
set scale [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    dict set areas [string map {\\ ""} [$inst getName]] [expr {double([$master getWidth]) * [$master getHeight] / $scale / $scale}]
  }
}
set scene [sta::cmd_scene]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set name [get_full_name $cell]
  if {![dict exists $areas $name]} {
    continue
  }
  set kind [name_kind $name $master]
  if {$kind eq ""} {
    set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if {[llength $output] == 1 && [llength [get_property $output clocks]]} {
      set kind clock_tree
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set kind buffers
    } else {
      set kind logic
    }
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + [dict get $areas $name]}]
  if {$kind ne "fill"} {
    set power($kind) [expr {$power($kind) + [lindex [sta::instance_power $cell $scene] 3]}]
  }
}

# Report
# Power is the timer's estimate with its default activity, scan_en free, so
# the figures compare runs with one another, not with the sign-off power.
puts [format "%-16s %8s %12s %10s" kind cells area_um2 power_mW]
set total_count 0
set total_area 0.0
set total_power 0.0
foreach kind $kinds {
  puts [format "%-16s %8d %12.0f %10.3f" $kind $count($kind) $area($kind) [expr {1e3 * $power($kind)}]]
  if {$kind ne "fill"} {
    incr total_count $count($kind)
    set total_area [expr {$total_area + $area($kind)}]
    set total_power [expr {$total_power + $power($kind)}]
  }
}
puts [format "%-16s %8d %12.0f %10.3f" "all but fill" $total_count $total_area [expr {1e3 * $total_power}]]
puts "PASS cost_split"
