# Column-select broadcast tree

namespace eval broadcast {
  variable block [ord::get_db_block]
  variable dbu [[ord::get_db_block] getDbUnitsPerMicron]
  variable sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
}

proc broadcast::fail {message} {
  puts "broadcast: $message"
  error "broadcast: $message"
}

# Follow a net through the placer's buffers down to its real loads
proc broadcast::walk {net leaves_name buffers_name} {
  upvar $leaves_name leaves $buffers_name buffers
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] && [string match place* [$inst getName]]
        && ![$inst isDoNotTouch]} {
      lappend buffers $inst
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          walk [$out getNet] leaves buffers
        }
      }
    } else {
      lappend leaves $iterm
    }
  }
}

# Split a list of {x y object} points into groups of at most the fanout limit
proc broadcast::partition {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  # Cut at a multiple of the limit, so that at most one group is not full
  set groups [expr {([llength $points] + $limit - 1) / $limit}]
  if {$groups == 2} {
    set cut [expr {[llength $points] / 2}]
  } else {
    set cut [expr {(($groups + 1) / 2) * $limit}]
  }
  return [concat [partition [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
                 [partition [lrange $sorted $cut end] $limit]]
}

# Keep a point off the macros and their halos
proc broadcast::clear_of_macros {x y} {
  variable macros
  foreach box $macros {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

# Insert one buffer that drives a group from its centre
proc broadcast::add_buffer {name group} {
  variable block
  set xs [lmap point $group {lindex $point 0}]
  set ys [lmap point $group {lindex $point 1}]
  set x [expr {int(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2)}]
  set y [expr {int(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2)}]
  lassign [clear_of_macros $x $y] x y
  set master [[ord::get_db] findMaster sg13g2_buf_1]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm X] connect $net
  foreach point $group {
    set iterm [lindex $point 2]
    $iterm disconnect
    $iterm connect $net
  }
  return [list $x $y [$inst findITerm A] $inst]
}

# Centre of a pin
proc broadcast::pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# List the macros with their halos
set broadcast::macros {}
set broadcast_halo [expr {int($::env(MACRO_HALO) * $broadcast::dbu)}]
foreach inst [$broadcast::block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend broadcast::macros [list [expr {[$box xMin] - $broadcast_halo}] [expr {[$box yMin] - $broadcast_halo}] \
                                    [expr {[$box xMax] + $broadcast_halo}] [expr {[$box yMax] + $broadcast_halo}]]
  }
}

# Find the broadcast nets in the cone of the column position
set broadcast_min [expr {[info exists ::env(BROADCAST_MIN_LOADS)] ? $::env(BROADCAST_MIN_LOADS) : 32}]
set broadcast_pattern [expr {[info exists ::env(BROADCAST_SOURCE)] ? $::env(BROADCAST_SOURCE)
                             : {u_front.u_window.position_column*}}]
set sources {}
foreach inst [$broadcast::block getInsts] {
  if {[string match $broadcast_pattern [$inst getName]]} {
    lappend sources $inst
  }
}
if {![llength $sources]} {
  broadcast::fail "no register matches $broadcast_pattern"
}

set frontier {}
foreach inst $sources {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
}
set roots {}
set seen [dict create]
for {set depth 0} {$depth < 3 && [llength $frontier]} {incr depth} {
  set next {}
  foreach net $frontier {
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set leaves {}
    set buffers {}
    broadcast::walk $net leaves buffers
    if {[llength $leaves] >= $broadcast_min} {
      lappend roots $net
    }
    foreach iterm $leaves {
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(s?df|dl[hl]|s?lgcp)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend next [$out getNet]
        }
      }
    }
  }
  set frontier $next
}
if {![llength $roots]} {
  broadcast::fail "no net within three gates of $broadcast_pattern has $broadcast_min loads"
}

# Build each tree
set tree_buffers {}
set tree_nets {}
set index 0
foreach root $roots {
  set leaves {}
  set buffers {}
  broadcast::walk $root leaves buffers

  # Take the placer's buffers out
  foreach iterm $leaves {
    $iterm disconnect
  }
  foreach inst $buffers {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && $net ne $root && [$iterm isOutputSignal]} {
        $iterm disconnect
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
  foreach iterm $leaves {
    $iterm connect $root
  }

  # Group the loads level by level up to one trunk buffer
  set points [lmap iterm $leaves {
    lassign [broadcast::pin_point $iterm] x y
    list $x $y $iterm
  }]
  set level 1
  while {1} {
    set groups [broadcast::partition $points 8]
    set points {}
    set count 0
    foreach group $groups {
      set name "broadcast_${index}_${level}_[incr count]"
      set point [broadcast::add_buffer $name $group]
      lappend tree_buffers [lindex $point 3]
      lappend tree_nets [[[lindex $point 3] findITerm X] getNet]
      lappend points [lrange $point 0 2]
    }
    if {[llength $points] == 1} {
      break
    }
    incr level
  }

  # Hang the trunk buffer on the root beside its driver
  set trunk [lindex $tree_buffers end]
  set driver [$root getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [broadcast::pin_point $driver] x y
    lassign [broadcast::clear_of_macros $x $y] x y
    $trunk setLocation $x $y
  }
  [$trunk findITerm A] connect $root
  lappend tree_nets $root
  puts [format "broadcast: %s, %d loads, %d placer buffers removed, %d levels" \
          [$root getName] [llength $leaves] [llength $buffers] $level]
  incr index
}

# Size each buffer for its load
# Slew is held well under the placement limit, since the global routes of
# these nets detour round the line-buffer macros (closing-6's place23329 read
# 0.48 ns on placement estimates and 1.16 ns on its global route).
set broadcast_slew [expr {[info exists ::env(BROADCAST_SLEW)] ? $::env(BROADCAST_SLEW) : 0.25}]
for {set pass 0} {$pass < 10} {incr pass} {
  estimate_parasitics -placement
  sta::find_delays
  set resized 0
  foreach inst $tree_buffers {
    set slew [get_property [get_pins [$inst getName]/X] slew_max]
    set master [[$inst getMaster] getName]
    set position [lsearch $broadcast::sizes $master]
    if {$slew > $broadcast_slew && $position < [llength $broadcast::sizes] - 1} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $broadcast::sizes [expr {$position + 1}]]]
      incr resized
    }
  }
  puts "broadcast: sizing pass [expr {$pass + 1}], $resized buffers made larger"
  if {!$resized} {
    break
  }
}

# Join the buffers' supplies
# This must come before dont_touch, which global_connect skips (ODB-0383).
# Closing-7's buffers were left off the supply nets, and sign-off's grid
# and drop checks failed on their 122 supply pins.
global_connect
foreach inst $tree_buffers {
  foreach pin {VDD VSS} {
    if {[[$inst findITerm $pin] getNet] eq "NULL"} {
      broadcast::fail "[$inst getName]/$pin is on no supply net"
    }
  }
}

# Hold the trees against later repair
# The nets are released again at global route (flow/global_route.tcl), where
# antenna repair must add diodes to them.
foreach inst $tree_buffers {
  $inst setDoNotTouch 1
}
foreach net $tree_nets {
  $net setDoNotTouch 1
}

# Report and check the trees
estimate_parasitics -placement
sta::find_delays
set worst 0.0
set cells [dict create]
foreach inst $tree_buffers {
  set slew [get_property [get_pins [$inst getName]/X] slew_max]
  set worst [expr {max($worst, $slew)}]
  dict incr cells [[$inst getMaster] getName]
}
puts [format "broadcast: %d buffers (%s), worst slew %.3f ns on placement estimates" \
        [llength $tree_buffers] [join [lmap {cell number} $cells {list $number $cell}] ", "] $worst]
sta::redirect_string_begin
report_check_types -max_slew -violators -no_line_splits
set violators [sta::redirect_string_end]
set over {}
foreach inst $tree_buffers {
  if {[regexp -line "^\\s*[$inst getName]/X\\s" $violators]} {
    lappend over [$inst getName]
  }
}
if {[llength $over]} {
  broadcast::fail "[llength $over] tree buffers over the slew limit: [join $over {, }]"
}
