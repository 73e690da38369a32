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
