# Tie wiring read back from DEF

set out $::env(TIE_CYCLES_DIR)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $out/cycled.def
set ::spares_procs_only 1
source [file join [file dirname [file dirname [file normalize [info script]]]] flow spares.tcl]
unset ::spares_procs_only

# Compare each tie net with the shapes written before the DEF
spares::hold_ties
set channel [open $out/shapes_end.txt]
set expected [dict create]
foreach line [split [string trim [read $channel]] \n] {
  dict set expected {*}$line
}
close $channel
set differ {}
foreach net [spares::tie_nets] {
  set name [$net getName]
  if {![dict exists $expected $name] || [spares::held_geometry $net] ne [dict get $expected $name]} {
    lappend differ $name
  }
}
set count [llength [spares::tie_nets]]
if {$count != [dict size $expected]} {
  puts "tie readback: FAIL: $count tie nets read back against [dict size $expected] written"
  exit 1
}
if {[llength $differ]} {
  puts "tie readback: FAIL: [llength $differ] of $count tie nets differ after the DEF read: [lrange $differ 0 9]"
  exit 1
}
spares::release_ties
if {![design_is_routed -verbose]} {
  puts "tie readback: FAIL: design_is_routed reads unrouted nets"
  exit 1
}
puts "tie readback: pass: $count tie nets read back from DEF with the same shapes"
