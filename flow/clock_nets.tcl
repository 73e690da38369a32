# Clock network nets

# Find the clock network's nets
# The timer's clock network holds the trunk's nets and the builder's. The net
# objects are kept by name, because escaped names such as
# g_quarter_gate\[0\] are not found again by name.
proc eco_find_clock_nets {} {
  set drivers {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend drivers $source
    }
  }
  foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    if {[llength [get_property $pin clocks]]} {
      lappend drivers $pin
    }
  }
  set nets [dict create]
  foreach driver $drivers {
    set net [get_nets -quiet -of_objects $driver]
    if {$net ni {"" NULL}} {
      dict set nets [get_full_name $net] $net
    }
  }
  return $nets
}
