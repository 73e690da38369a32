# Feature tracker floorplan

set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Find one macro by its instance path
proc find_macro {path} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*$path" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros match $path"
  }
  return [lindex $found 0]
}

# Swap in scan flip-flops
# This must come before the power grid, and it sets the cell area that the
# outline is sized from.
source $::env(FLOW_SCAN_TCL)

# Measure the netlist
set macro_area 0.0
set cell_area 0.0
foreach inst [$::block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Lay out the frozen outline
# The outline was sized once, at RTL freeze, from the frozen netlist at 53%
# starting utilization and 3:2, and is now fixed in sites and rows.
set site [lindex [[lindex [$::block getRows] 0] getSite] 0]
set ::site_width [um [$site getWidth]]
set ::row_height [um [$site getHeight]]
set core_width [expr {$::env(CORE_SITES) * $::site_width}]
set core_height [expr {$::env(CORE_ROWS) * $::row_height}]
set margin_x [expr {ceil($::env(CORE_MARGIN) / $::site_width) * $::site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $::row_height) * $::row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um (%.0f um2)" \
  $core_width $core_height $die_width $die_height [expr {$die_width * $die_height}]]

# Lay out die, rows and tracks
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(MAKE_TRACKS)

set core [$::block getCoreArea]
set ::core_left [um [$core xMin]]
set ::core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]

# Place one macro with its lower-left corner snapped to the rows
proc place {path x y orientation} {
  set inst [find_macro $path]
  set x [expr {$::core_left + floor(($x - $::core_left) / $::site_width + 1e-6) * $::site_width}]
  set y [expr {$::core_bottom + floor(($y - $::core_bottom) / $::row_height + 1e-6) * $::row_height}]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %-26s %-4s (%8.2f %8.2f) (%8.2f %8.2f)" $path $orientation \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Plan the columns
set large [[find_macro u_window.u_lb0.u_macro] getMaster]
set small [[find_macro u_queue.u_q0.u_macro] getMaster]
set macro_width [um [$large getWidth]]
set large_height [um [$large getHeight]]
set small_height [um [$small getHeight]]
set logic_width [expr {$core_width - 2 * $macro_width}]
set back_width [expr {max(380.0, $logic_width * 420.0 / 850.0)}]
set front_width [expr {$logic_width - $back_width}]
set matcher_left [expr {$::core_left + $macro_width + $front_width}]
set back_left [expr {$matcher_left + $macro_width}]
puts [format "floorplan: columns %.1f | %.1f | %.1f | %.1f um" \
  $macro_width $front_width $macro_width $back_width]

# Stack macros on whole rows
set large_rows [expr {int(ceil($large_height / $::row_height))}]
set small_rows [expr {int(ceil($small_height / $::row_height))}]
set core_rows [expr {int(round($core_height / $::row_height))}]

# Place the line buffers in three face-to-face pairs
# The lower macro of a pair is mirrored so that both pin edges face the street.
set street_rows [expr {($core_rows - 6 * $large_rows) / 3}]
set line_pairs {{u_window.u_lb0.u_macro u_window.u_lb1.u_macro}
                {u_window.u_lb2.u_macro u_window.u_lb3.u_macro}
                {u_window.u_lb4.u_macro u_detector.u_sb.u_macro}}
set row 0
foreach pair $line_pairs {
  place [lindex $pair 0] $::core_left [expr {$::core_bottom + $row * $::row_height}] MX
  incr row [expr {$large_rows + $street_rows}]
  place [lindex $pair 1] $::core_left [expr {$::core_bottom + $row * $::row_height}] R0
  incr row $large_rows
}
puts [format "floorplan: line buffer streets %.2f um" \
  [expr {$street_rows * $::row_height + $large_rows * $::row_height - $large_height}]]

# Place the matcher pairs, each descriptor quarter over its queue quarter
set street_rows [expr {($core_rows - 4 * ($large_rows + $small_rows)) / 4}]
set row 0
foreach quarter {0 1 2 3} {
  place u_queue.u_q$quarter.u_macro $matcher_left [expr {$::core_bottom + $row * $::row_height}] MX
  incr row [expr {$small_rows + $street_rows}]
  place u_table.u_td$quarter.u_macro $matcher_left [expr {$::core_bottom + $row * $::row_height}] R0
  incr row $large_rows
}
puts [format "floorplan: quarter streets %.2f um" \
  [expr {$street_rows * $::row_height + $small_rows * $::row_height - $small_height}]]

# Stand the track state and queue coordinates against the east edge
# Both are turned to face west into the back-end column, the track state in
# the south half and the queue coordinates in the north half, so that no net
# has to cross either of them. Global routing finds no Metal5 capacity over a
# macro: with the track state facing the queue coordinates across a street,
# the nets from the south quarter streets overflowed over it (route-1, and
# grt-place-3 with its grid straps taken off). The fabric pins stand in the
# gap between the two.
set core_top [um [$core yMax]]
place u_table.u_ts.u_macro [expr {$core_right - $large_height}] $::core_bottom R270
place u_queue.u_qc.u_macro [expr {$core_right - $small_height}] [expr {$core_top - $macro_width}] R270
puts [format "floorplan: back-end logic %.1f um wide beside the track state, %.1f um beside the queue coordinates" \
  [expr {$back_width - $large_height}] [expr {$back_width - $small_height}]]

# Keep rows clear of the macros
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Place the pins
source $::env(FLOW_PINS_TCL)

# Report the start
set placed_area [expr {$cell_area + $macro_area}]
puts [format "floorplan: utilization %.1f%% of %.0f um2" \
  [expr {100.0 * $placed_area / ($core_width * $core_height)}] [expr {$core_width * $core_height}]]
