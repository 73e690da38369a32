# Feature tracker pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc macro_box {path} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*$path" [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  error "pins: no macro matches $path"
}

# Read the order
set groups {}
set file [open $::env(FLOW_PIN_ORDER)]
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[lindex $line 0] eq "group"} {
    lappend groups [list [lindex $line 1] [lindex $line 2] {}]
  } else {
    lset groups end 2 [concat [lindex $groups end 2] [list $line]]
  }
}
close $file

# Find the anchors
set lower [macro_box u_window.u_lb2.u_macro]
set upper [macro_box u_window.u_lb3.u_macro]
set anchor(line_street) [expr {([$lower yMax] + [$upper yMin]) / 2}]
set west [macro_box u_window.u_lb0.u_macro]
set east [macro_box u_queue.u_q0.u_macro]
set anchor(front_end) [expr {([$west xMax] + [$east xMin]) / 2}]
set lower [macro_box u_table.u_ts.u_macro]
set upper [macro_box u_queue.u_qc.u_macro]
set anchor(fabric_gap) [expr {([$lower yMax] + [$upper yMin]) / 2}]

# Set layers and pitches per edge
# Pins stand six tracks apart, which leaves the router room to escape them,
# but for the east edge: its 104 pins share the 108 um gap between the two
# turned macros at two tracks apart.
set edge_layer(west) Metal3
set edge_layer(east) Metal3
set edge_layer(south) Metal2
set edge_pitch(west) [expr {6 * 0.42}]
set edge_pitch(east) [expr {2 * 0.42}]
set edge_pitch(south) [expr {6 * 0.48}]

# Place each group
set placed {}
foreach group $groups {
  lassign $group edge where names
  if {![info exists anchor($where)] || ![info exists edge_layer($edge)]} {
    error "pins: unknown group $edge $where"
  }
  set pitch [expr {round($edge_pitch($edge) * $dbu)}]
  set span [expr {([llength $names] - 1) * $pitch}]
  set start [expr {$anchor($where) - $span / 2}]
  set position $start
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      error "pins: $name is not a port"
    }
    if {[dict exists $placed $name]} {
      error "pins: $name is listed twice"
    }
    set along [expr {double($position) / $dbu}]
    switch $edge {
      west {set location [list [expr {[$die xMin] / $dbu}] $along]; set size {0.8 0.28}}
      east {set location [list [expr {[$die xMax] / $dbu}] $along]; set size {0.8 0.28}}
      south {set location [list $along [expr {[$die yMin] / $dbu}]]; set size {0.28 0.8}}
    }
    place_pin -pin_name $name -layer $edge_layer($edge) -location $location \
      -pin_size $size -force_to_die_boundary
    dict set placed $name $edge
    incr position $pitch
  }
  puts [format "pins: %d on the %s edge at %s" [llength $names] $edge $where]
}

# Check that every port has a place
foreach term [$block getBTerms] {
  if {![dict exists $placed [$term getName]]} {
    error "pins: [$term getName] has no place in $::env(FLOW_PIN_ORDER)"
  }
}
