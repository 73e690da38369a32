# Port buffer names

# Name a port buffer after its port
# Brackets are left out, since parasitics files escape them differently.
proc port_buffer_name {direction port} {
  return "port_${direction}_[string map {[ _ ] {}} $port]"
}

# Place a cell inside the core next to a port's pin
proc place_beside_pin {inst port} {
  set block [ord::get_db_block]
  set box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  set master [$inst getMaster]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Rename the flow's port buffers after their ports
# buffer_ports numbers them (input12048, output12051) in the order it meets
# them, so the numbers shift whenever synthesis changes. Revision B's frozen
# check names the record port buffers, which must keep their names.
# The timing-driven placer can replace a port buffer with one of its own
# (closing-5: place23427 on trk_tlast), so a buffer that is a port net's only
# cell is taken as its port buffer whatever its name.
set block [ord::get_db_block]
set renamed 0
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$term getSigType] in {POWER GROUND}} {
    continue
  }
  set port [$term getName]
  set only [expr {[llength [$net getITerms]] == 1}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set numbered [regexp {^(input|output)\d+$} [$inst getName]]
    set sole [expr {$only && [string match sg13g2_buf_* [[$inst getMaster] getName]]}]
    if {[$term getIoType] eq "INPUT" && [$iterm isInputSignal] && ($numbered || $sole)} {
      set name [port_buffer_name in $port]
    } elseif {[$term getIoType] eq "OUTPUT" && [$iterm isOutputSignal] && ($numbered || $sole)} {
      set name [port_buffer_name out $port]
    } else {
      continue
    }
    if {[$inst getName] eq $name} {
      continue
    }
    if {[$block findInst $name] ne "NULL"} {
      error "port_buffers: $name, the name for [$inst getName] on $port, is taken"
    }
    $inst rename $name
    incr renamed
  }
}

# Refuse a numbered port buffer left behind
foreach inst [$block getInsts] {
  if {[regexp {^(input|output)\d+$} [$inst getName]]} {
    error "port_buffers: [$inst getName] sits on no port of its direction"
  }
}
puts "port_buffers: $renamed port buffers named after their ports"
