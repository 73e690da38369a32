# Placement dump for the placement picture

foreach name {ODB TSV} {
  if {![info exists ::env($name)]} {
    puts "placement dump: set $name (ODB=x.odb TSV=y.tsv openroad -no_init -exit scripts/placement_dump.tcl)"
    puts "FAIL placement_dump"
    exit 1
  }
}
if {![file readable $::env(ODB)]} {
  puts "placement dump: cannot read $::env(ODB)"
  puts "FAIL placement_dump"
  exit 1
}

puts "placement dump: reading $::env(ODB)"
read_db $::env(ODB)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

proc microns {values} {
  return [lmap value $values {format %.3f [expr {double($value) / $::scale}]}]
}

proc box_of {box} {
  return [microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}

set file [open $::env(TSV) w]
# Name the database by its place in the build folder
set parts [file split $::env(ODB)]
set index [lsearch -glob $parts *build]
set source [expr {$index < 0 ? $::env(ODB) : [file join {*}[lrange $parts [expr {$index + 1}] end]]}]
puts $file [join [list design [$block getName] $source] \t]
puts $file [join [list die {*}[box_of [$block getDieArea]]] \t]
puts $file [join [list core {*}[box_of [$block getCoreArea]]] \t]

# Write the instances, leaving out the fill
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "CORE_SPACER"} {
    continue
  }
  set kind [expr {[$master isBlock] ? "macro" : "cell"}]
  puts $file [join [list inst [$inst getName] [$master getName] $kind {*}[box_of [$inst getBBox]]] \t]
  incr count
}
puts "placement dump: $count instances"

# Write the ports with their nets
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set centre [microns [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
  puts $file [join [list port [$bterm getName] [$net getName] {*}$centre] \t]
}

# Write each signal net as its driver and its loads
# A net driven from a port has the driver "-".
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set driver -
  set loads {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isOutputSignal]} {
      set driver $name
    } elseif {[$iterm isInputSignal]} {
      lappend loads $name
    }
  }
  if {![llength $loads]} {
    continue
  }
  puts $file [join [list net [$net getName] $driver {*}$loads] \t]
  incr count
}
puts "placement dump: $count nets"

# Write the routing obstructions with their layers
set count 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  puts $file [join [list obstruction [expr {$layer eq "NULL" ? "-" : [$layer getName]}] {*}[box_of $box]] \t]
  incr count
}
puts "placement dump: $count obstructions"
close $file
puts "placement dump: wrote $::env(TSV)"
