# Placement regions

# The regions hold each unit's logic in its column during global placement
# only. flow/place_post.tcl takes them off again, so that timing repair and
# legalization can use every free site (route-1's regions, kept through
# legalization, left 1,131 repair buffers with no room).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {$::env(MACRO_HALO) * $dbu}]

# Find the macros and the columns they form
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    regsub {^.*?(u_[a-z]+\.u_[a-z]+[0-9]*)\.u_macro$} [$inst getName] {\1} key
    dict set macros $key [$inst getBBox]
  }
}
proc macro_box {macros key} {
  if {![dict exists $macros $key]} {
    error "regions: no macro $key"
  }
  set box [dict get $macros $key]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_right [$core xMax]
set core_top [$core yMax]

lassign [macro_box $macros u_queue.u_q0] matcher_left - matcher_right -
lassign [macro_box $macros u_table.u_ts] state_left - - -
lassign [macro_box $macros u_queue.u_qc] coordinate_left coordinate_bottom - -

# Leave channels along the column edges for the tree and repair buffers
set channel [expr {30 * $dbu}]

# Create one region with its boxes and a group of the same name
proc make_region {block name boxes} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  set area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0)}] [expr {round($y0)}] [expr {round($x1)}] [expr {round($y1)}]
    set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
  }
  set group [odb::dbGroup_create $region $name]
  return [list $group $area]
}

# Lay out the regions
set regions [dict create]
foreach quarter {0 1 2 3} {
  set queue [macro_box $macros u_queue.u_q$quarter]
  set table [macro_box $macros u_table.u_td$quarter]
  dict set regions quarter$quarter [list [list $matcher_left [expr {[lindex $queue 3] + $halo}] \
    $matcher_right [expr {[lindex $table 1] - $halo}]]]
}

# Keep the back end west of the turned macros
# The configuration and record output logic (0.13 mm2, mostly the record
# FIFO) stays free, since no region near the fabric pins can hold it, and
# the gap between the two macros is left to it.
set back_left [expr {$matcher_right + $halo + $channel}]
dict set regions back [list \
  [list $back_left $core_bottom [expr {$state_left - $halo}] $coordinate_bottom] \
  [list $back_left $coordinate_bottom [expr {$coordinate_left - $halo}] $core_top]]

# Name the units of each region
set patterns [dict create \
  back {u_back.u_matcher.g_head* u_back.u_matcher.stage_* u_back.u_matcher.x_* u_back.u_matcher.y_*
        u_back.u_commit.* u_back.u_control.* u_back.u_table.state_* u_back.u_commit_gate* u_back.u_head_gate*}]
foreach quarter {0 1 2 3} {
  dict set patterns quarter$quarter [list "u_back.u_matcher.g_quarter\\\[$quarter\\\].*" \
    "u_back.u_table.g_capture\\\[$quarter\\\].*"]
}

# Seed the groups from instance names
# The database escapes the brackets of generate blocks, and the escapes are
# dropped before matching.
set owner [dict create]
set free {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" && ![string match CORE_* [$master getType]]} {
    continue
  }
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    continue
  }
  set name [string map {"\\" ""} [$inst getName]]
  set found ""
  dict for {region list} $patterns {
    foreach pattern $list {
      if {[string match $pattern $name]} {
        set found $region
        break
      }
    }
    if {$found ne ""} {
      break
    }
  }
  if {$found eq ""} {
    lappend free $inst
  } else {
    dict set owner $inst $found
  }
}
puts "regions: [dict size $owner] cells named, [llength $free] unnamed"

# Pull in the unnamed logic between members of one group
# Synthesis flattens the gates' names, so a gate joins a group when every
# grouped cell on its signal nets belongs to that group. Wide nets are skipped.
set neighbours [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] > 12} {
    continue
  }
  set cells {}
  foreach term [$net getITerms] {
    lappend cells [$term getInst]
  }
  foreach cell $cells {
    dict lappend neighbours $cell {*}$cells
  }
}
for {set pass 1} {$pass <= 2} {incr pass} {
  set joined [dict create]
  set remaining {}
  foreach inst $free {
    set votes {}
    if {[dict exists $neighbours $inst]} {
      foreach cell [dict get $neighbours $inst] {
        if {[dict exists $owner $cell]} {
          lappend votes [dict get $owner $cell]
        }
      }
    }
    set votes [lsort -unique $votes]
    if {[llength $votes] == 1} {
      dict set joined $inst [lindex $votes 0]
    } else {
      lappend remaining $inst
    }
  }
  set owner [dict merge $owner $joined]
  set free $remaining
  puts "regions: pass $pass joined [dict size $joined] cells"
}

# Fill the groups and report their density
set groups [dict create]
dict for {name boxes} $regions {
  dict set groups $name [make_region $block $name $boxes]
  dict set used $name 0.0
}
dict for {inst name} $owner {
  [lindex [dict get $groups $name] 0] addInst $inst
  set master [$inst getMaster]
  dict set used $name [expr {[dict get $used $name] + double([$master getWidth]) * [$master getHeight]}]
}
dict for {name entry} $groups {
  lassign $entry group area
  puts [format "regions: %-8s %6d cells %8.0f um2 in %8.0f um2 (%4.1f%%)" $name \
    [llength [$group getInsts]] [expr {[dict get $used $name] / $dbu / $dbu}] \
    [expr {$area / $dbu / $dbu}] [expr {100.0 * [dict get $used $name] / $area}]]
}
