# After global placement

# Take the placement regions off
# Their cells keep the places that global placement gave them inside the
# regions, and repair buffers and legalization are free of them from here.
set block [ord::get_db_block]
set released 0
foreach group [$block getGroups] {
  incr released [llength [$group getInsts]]
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
puts "place_post: regions taken off, $released cells released"

# Name the port buffers after their ports
source [file join [file dirname [info script]] port_buffers.tcl]

# Take the timing-driven placer's buffers out
# The placer keeps the buffers of its virtual repair from mid-placement,
# sized for wires that moved afterwards, and no later repair looks at them
# again once their paths meet timing. Closing-7 read 133 such nets over
# 0.75 ns at sign-off. Placement repair builds the trees again on the final
# placement. A placer buffer is a buffer named place<n> that the database
# before global placement lacks. The port buffers were renamed above and
# stay. An empty list would make remove_buffers strip every buffer in the
# design, so it is never called with one.
set placed_before [dict create]
set before_db [odb::dbDatabase_create]
odb::read_db $before_db $::env(RESULTS_DIR)/3_2_place_iop.odb
foreach inst [[[$before_db getChip] getBlock] getInsts] {
  dict set placed_before [$inst getName] 1
}
odb::dbDatabase_destroy $before_db
set placer_buffers {}
set placer_masters [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^place[0-9]+$} $name] && [string match sg13g2_buf_* $master]
      && ![dict exists $placed_before $name] && ![$inst isDoNotTouch]} {
    lappend placer_buffers $name
    dict incr placer_masters $master
  }
}
# Pass names, not cell objects: remove_buffers looks its arguments up by
# name, and on objects it finds none and strips every buffer.
set cells_before [llength [$block getInsts]]
if {[llength $placer_buffers]} {
  remove_buffers {*}$placer_buffers
}
set kept [llength [lmap name $placer_buffers {
  expr {[$block findInst $name] ne "NULL" ? $name : [continue]}}]]
set removed [expr {$cells_before - [llength [$block getInsts]]}]
if {$removed != [llength $placer_buffers] - $kept} {
  error "place_post: remove_buffers took $removed cells for\
    [expr {[llength $placer_buffers] - $kept}] placer buffers"
}
puts "place_post: [llength $placer_buffers] placer buffers found\
  ([join [lmap {master count} [lsort -stride 2 $placer_masters] {list $count $master}] {, }]),\
  [expr {[llength $placer_buffers] - $kept}] removed, $kept kept"

# Insert the spare islands
source [file join [file dirname [info script]] spares.tcl]

# Stitch the scan chains
source $::env(FLOW_SCAN_CHAINS_TCL)

# Buffer the spare flip-flops' long chain hops
spares::buffer_hops

# Give the tied SRAM pins tie cells beside them
source [file join [file dirname [info script]] sram_ties.tcl]

# Build the column-select broadcast trees
source [file join [file dirname [info script]] broadcast.tcl]
