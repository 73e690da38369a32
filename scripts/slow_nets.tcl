# Data nets over a slew at the slow corner, with the step that made each driver

proc fail {message} {
  puts "slow nets: $message"
  puts "FAIL slow_nets"
  exit 1
}

# Check the inputs
foreach name {ODB SDC SPEF OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "set $name (ODB=final.odb SDC=x.sdc SPEF=slow.spef OUT=report.tsv STAGES=\"name=odb ...\")"
  }
}
foreach name {ODB SDC SPEF} {
  if {![file readable $::env($name)]} {
    fail "$name $::env($name) cannot be read"
  }
}
set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 0.75}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Find where each driver first stands
# Every stage database is read in flow order, and a driver belongs to the
# first stage whose database holds an instance of its name. One that no
# stage holds was made after the last one named.
set first [dict create]
set stages {}
if {[info exists ::env(STAGES)]} {
  foreach item $::env(STAGES) {
    if {![regexp {^([^=]+)=(.+)$} $item -> stage path]} {
      fail "unreadable stage $item (name=odb)"
    }
    if {![file readable $path]} {
      fail "stage $stage: $path cannot be read"
    }
    lappend stages $stage
    puts "slow nets: reading stage $stage"
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    foreach inst [[[$db getChip] getBlock] getInsts] {
      set name [$inst getName]
      if {![dict exists $first $name]} {
        dict set first $name $stage
      }
    }
    odb::dbDatabase_destroy $db
  }
}

# Read the final database at the slow corner
puts "slow nets: reading $::env(ODB)"
read_db $::env(ODB)
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch $macro_masters [$master getName]] < 0} {
    lappend macro_masters [$master getName]
    read_liberty $kit/sg13g2_sram/lib/[$master getName]_slow_1p08V_125C.lib
  }
}
if {![info exists ::env(SIGNOFF_MODE)]} {
  set ::env(SIGNOFF_MODE) func
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Name the kind of step from the instance name
proc maker {name} {
  foreach {pattern kind} {
    {_[0-9]*_} synthesis
    {*$_*} synthesis
    place* "timing-driven placement"
    fanout* "repair_design"
    wire* "repair_design"
    load_slew* "repair_design"
    max_length* "repair_design"
    rebuffer* "repair_timing"
    split* "repair_timing"
    hold* "hold repair"
    eco_* "base ECO"
    broadcast_* "broadcast trees"
    spare_* "spare islands"
    port_* "port buffers"
  } {
    if {[string match $pattern $name]} {
      return $kind
    }
  }
  return other
}

# List the data nets over the limit
# A net whose loads include a clock pin belongs to a clock tree and is left
# out, as are supply nets.
set rows {}
foreach net [get_nets -hierarchical *] {
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set driver ""
  set worst 0.0
  set clock 0
  set loads 0
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    } else {
      incr loads
      if {[get_property $pin is_clock]} {
        set clock 1
      }
    }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  if {$driver eq "" || $clock || $worst <= $limit} {
    continue
  }
  set cell [get_cells -of_objects $driver]
  set name [[sta::sta_to_db_inst $cell] getName]
  set stage [expr {[dict exists $first $name] ? [dict get $first $name] : "after [lindex $stages end]"}]
  lappend rows [list [get_full_name $net] $name [get_property $cell ref_name] $worst $loads [maker $name] $stage]
}

# Write the table, slowest first
set out [open $::env(OUT) w]
puts $out "net\tdriver\tcell\tslew_ns\tloads\tmade_by\tfirst_stage"
set counts [dict create]
foreach row [lsort -real -decreasing -index 3 $rows] {
  lassign $row net driver cell slew loads kind stage
  puts $out [format "%s\t%s\t%s\t%.3f\t%d\t%s\t%s" $net $driver $cell $slew $loads $kind $stage]
  dict incr counts "$kind, $stage"
}
close $out
puts [format "slow nets: %d data nets over %.2f ns at the slow corner, written to %s" [llength $rows] $limit $::env(OUT)]
dict for {key count} $counts {
  puts "slow nets: $count by $key"
}

# Fail on any data net over the limit
if {[llength $rows]} {
  puts "FAIL slow_nets: [llength $rows] data nets over $limit ns"
  exit 1
}
puts "slow nets: done"
puts "PASS slow_nets"
