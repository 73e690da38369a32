# Scan chains

set block [ord::get_db_block]

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# Find the clock port behind a clock pin
# The walk goes back through clock gates and buffers.
proc clock_source {pin} {
  set net [$pin getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Sort the scan flip-flops by clock
set domains [dict create clk_core {} clk_fabric {}]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {![dict exists $domains $clock]} {
    error "scan_chains: [$inst getName] is clocked from '$clock'"
  }
  dict lappend domains $clock $inst
}

# Find the flip-flop that a synchronizer's first stage feeds
# Timing-driven global placement can leave a buffer on the net between the
# stages, so the search goes on through buffers.
proc second_stage {first} {
  set nets [list [[$first findITerm Q] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[[$term getMTerm] getName] eq "D" && $inst ne $first} {
        return $inst
      }
      if {[is_buffer $inst] && [$term isInputSignal]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  error "scan_chains: [$first getName] feeds no second stage"
}

# Order flip-flops along rows of the die, alternating direction
# Each synchronizer's second stage follows its first, so that no chain ends on
# a first stage.
proc serpentine {insts} {
  set band [expr {40 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set seconds {}
  foreach inst $insts {
    if {[string match *stage1* [$inst getName]]} {
      dict set seconds [second_stage $inst] $inst
    }
  }
  set keyed {}
  foreach inst $insts {
    if {[dict exists $seconds $inst]} {
      continue
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set inst [lindex $item 2]
    lappend ordered $inst
    if {[string match *stage1* [$inst getName]]} {
      lappend ordered [second_stage $inst]
    }
  }
  return $ordered
}

# Buffer a scan input at its pin and return the net behind the buffer
# Synthesis leaves the scan inputs unread, so buffer_ports passed them by.
proc scan_input_net {port} {
  set block [ord::get_db_block]
  set term [$block findBTerm $port]
  set net [$term getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    return [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }

  # Put a buffer between the pin and its loads
  set name [port_buffer_name in $port]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  set inner [odb::dbNet_create $block "${name}_net"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $inner
  place_beside_pin $buffer $port
  return $inner
}

# Drive a scan output from the chain's last flip-flop
# Synthesis tied the output low, and a port buffer may stand between them.
# Without one, a buffer is placed beside the pin.
proc drive_scan_output {name last} {
  set block [ord::get_db_block]
  set source [[$last findITerm Q] getNet]
  set net [[$block findBTerm $name] getNet]
  set driver {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    }
  }
  if {$driver ne "" && [is_buffer [$driver getInst]]} {
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
    $input disconnect
    $input connect $source
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
  }
  # Remove the tie cell by its function, since the kit's LEF gives it class CORE
  if {$driver ne "" && [regexp {^sg13g2_tie(lo|hi)$} [[[$driver getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$driver getInst]
  }
  if {[[$block findBTerm $name] getNet] eq $net} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] \
      [port_buffer_name out $name]]
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $net
    place_beside_pin $buffer $name
  } else {
    if {![llength [$net getITerms]]} {
      odb::dbNet_destroy $net
    }
  }
}

# Stitch one chain from its scan input to its scan output
proc stitch {chain insts} {
  set previous [scan_input_net "scan_in\[$chain\]"]
  foreach inst $insts {
    set pin [$inst findITerm SCD]
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
    $pin connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  drive_scan_output "scan_out\[$chain\]" [lindex $insts end]
  puts [format "scan_chains: chain %d holds %d flip-flops from %s to %s" $chain [llength $insts] \
    [[lindex $insts 0] getName] [[lindex $insts end] getName]]
}

# Split the core flip-flops into chains 0 to 6 and give chain 7 the fabric ones
# No chain crosses a clock, and a chain is only cut after a flip-flop that is
# not a synchronizer's first stage.
set core_flops [serpentine [dict get $domains clk_core]]
set length [expr {([llength $core_flops] + 6) / 7}]
set chain 0
set members {}
foreach inst $core_flops {
  lappend members $inst
  if {$chain < 6 && [llength $members] >= $length && ![string match *stage1* [$inst getName]]} {
    stitch $chain $members
    incr chain
    set members {}
  }
}
stitch $chain $members
stitch 7 [serpentine [dict get $domains clk_fabric]]
