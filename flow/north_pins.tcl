# North record pins of revision B

namespace eval north_pins {
  # Prefix of the error messages, set by the script that sources this file
  variable tag north_pins
  variable pitch [expr {6 * 0.48}]
  variable dir [file dirname [file normalize [info script]]]
}

# Read a pin order file into groups of {edge where names}
proc north_pins::read_order {path} {
  set groups {}
  set file [open $path]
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
  return $groups
}

# Outline of the macros whose names match, in database units
proc north_pins::macro_box {pattern} {
  variable tag
  set box {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      set bbox [$inst getBBox]
      if {$box eq ""} {
        set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
      } else {
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, [$bbox xMin])}] [expr {min($y0, [$bbox yMin])}] \
          [expr {max($x1, [$bbox xMax])}] [expr {max($y1, [$bbox yMax])}]]
      }
    }
  }
  if {$box eq ""} {
    error "$tag: no macro matches $pattern"
  }
  return $box
}

# Span between the matcher column's halo and the turned queue-coordinate
# macro's halo, and the anchor at its middle, in database units
proc north_pins::span {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
  set matcher [macro_box "*u_table.u_td*"]
  set coordinates [macro_box "*u_queue.u_qc.u_macro"]
  set west [expr {[lindex $matcher 2] + $halo}]
  set east [expr {[lindex $coordinates 0] - $halo}]
  return [dict create west $west east $east back_end [expr {($west + $east) / 2}]]
}

# Pin centres along the north edge for every north group, in database units
# Returns {where names first last positions} for each group. Metal2 and six
# tracks apart, as on the south edge.
proc north_pins::positions {groups} {
  variable tag
  variable pitch
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set span [span]
  set step [expr {round($pitch * $dbu)}]
  set result {}
  foreach group $groups {
    lassign $group edge where names
    if {$edge ne "north"} {
      continue
    }
    if {![dict exists $span $where] || $where in {west east}} {
      error "$tag: unknown group $edge $where"
    }
    set anchor [dict get $span $where]
    set length [expr {([llength $names] - 1) * $step}]
    set first [expr {$anchor - $length / 2}]
    if {$first < [dict get $span west] || $first + $length > [dict get $span east]} {
      error "$tag: the $where group does not fit between the macros"
    }
    set xs {}
    for {set index 0} {$index < [llength $names]} {incr index} {
      lappend xs [expr {$first + $index * $step}]
    }
    lappend result [list $where $names $first [expr {$anchor + $length / 2}] $xs]
  }
  return $result
}

# Centres where revision B's north port buffers will stand, in um
# The ECO stands each port buffer on the top row below its pin and then
# legalizes, so the centres are those of the top row under the pins. Returns
# {name x y} for every pin of a north group in the order file.
proc north_pins::buffer_points {{path ""}} {
  variable dir
  if {$path eq ""} {
    set path [file join $dir pin_order_revb.cfg]
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set y [expr {([$core yMax] - $row_height / 2.0) / $dbu}]
  set points {}
  foreach group [positions [read_order $path]] {
    lassign $group where names first last xs
    foreach name $names x $xs {
      lappend points [list $name [expr {double($x) / $dbu}] $y]
    }
  }
  return $points
}
