# Core clock tap table

proc fail {message} {
  puts "clock taps: $message"
  puts "FAIL clock_tap_table"
  exit 1
}

# Check the inputs
foreach name {ODB SDC OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "set ODB, SDC and OUT (ODB=x.odb SDC=y.sdc OUT=taps.tsv openroad -exit -no_init scripts/clock_tap_table.tcl)"
  }
}
foreach name {ODB SDC} {
  if {![file readable $::env($name)]} {
    fail "$name $::env($name) cannot be read"
  }
}
set out_file $::env(OUT)
set nets_file [file rootname $out_file]_nets.tsv
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set clock_name [expr {[info exists ::env(CLOCK)] ? $::env(CLOCK) : "clk_core"}]

# Read the database at the slow corner
puts "clock taps: reading $::env(ODB)"
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $macro_masters} {
    lappend macro_masters [$master getName]
    read_liberty $kit/sg13g2_sram/lib/[$master getName]_slow_1p08V_125C.lib
  }
}

# Constrain the functional mode with the tree built
if {![info exists ::env(SIGNOFF_MODE)]} {
  set ::env(SIGNOFF_MODE) func
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[get_clocks -quiet $clock_name] eq ""} {
  fail "the constraints define no clock $clock_name"
}

# Name the objects of the trunk
# Chains are numbered from 0 at the hub, so the highest stage in any chain's
# buffer names is the tap.
proc kind_of {name} {
  global stages
  if {$name eq "clktrunk_root_buf"} {
    return root
  }
  if {$name eq "clktrunk_ungated_gate"} {
    return stand_in
  }
  if {[regexp {^clktrunk_spine_\d+_buf$} $name]} {
    return spine
  }
  if {[regexp {^clktrunk_hub_\d+_buf$} $name]} {
    return hub
  }
  if {[regexp {_split_buf$} $name]} {
    return split
  }
  if {[regexp {^clktrunk_.*_b\d+_\d+_delay_\d+_buf$} $name]} {
    return delay
  }
  if {[regexp {^clktrunk_.*_b\d+_leaf_\d+_pad_\d+_buf$} $name]} {
    return pad
  }
  if {[regexp {^clktrunk_.*_b\d+_(leaf|fan|gates|macro)_\d+_buf$} $name -> kind]} {
    return [dict get {leaf leaf fan tap_fan gates gates macro macro} $kind]
  }
  if {[regexp {^clktrunk_.*_b\d+_(\d+)_buf$} $name -> stage]} {
    return [expr {$stage == $stages ? "tap" : "segment"}]
  }
  if {[regexp {^clktrunk_.*_fan_\d+_buf$} $name]} {
    return gate_fan
  }
  if {[string match clktrunk_* $name]} {
    return other
  }
  return ""
}

proc branch_of {name} {
  if {[regexp {^clktrunk_(.*_b\d+)_} $name -> branch]} {
    return $branch
  }
  if {[regexp {^clktrunk_(.*)_fan_\d+_buf$} $name -> branch]} {
    return $branch
  }
  return ""
}

set stages 0
foreach inst [$block getInsts] {
  if {[regexp {^clktrunk_.*_b\d+_(\d+)_buf$} [$inst getName] -> stage]} {
    set stages [expr {max($stages, $stage)}]
  }
}
if {$stages == 0} {
  fail "$::env(ODB) holds no trunk chain buffer (clktrunk_*_b<n>_<stage>_buf)"
}

proc is_gate {inst} {
  return [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]
}

proc passes_clock {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
                || [string match sg13g2_*lgcp_* $master]}]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc sta_name {iterm} {
  return [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Measure each clock net's route
# A routed net is measured on its wire, a globally routed one on its guides,
# before any extraction, which rewrites wire ends in the session's database.
# Length per layer is the long side less the short side of each segment.
proc route_of {net} {
  global dbu
  set lengths [dict create]
  set vias 0
  set source none
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set source wire
    set itr [odb::dbWirePathItr]
    $itr begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          incr vias
          continue
        }
        set dx [$shape getDX]
        set dy [$shape getDY]
        dict incr lengths [[$shape getTechLayer] getName] [expr {max($dx, $dy) - min($dx, $dy)}]
      }
    }
  } elseif {[llength [$net getGuides]]} {
    set source guide
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set dx [expr {[$box xMax] - [$box xMin]}]
      set dy [expr {[$box yMax] - [$box yMin]}]
      dict incr lengths [[$guide getLayer] getName] [expr {max($dx, $dy) - min($dx, $dy)}]
    }
  }
  set total 0
  set layers {}
  foreach layer [lsort [dict keys $lengths]] {
    set length [dict get $lengths $layer]
    if {$length > 0} {
      incr total $length
      lappend layers [format "%s:%.0f" $layer [expr {double($length) / $dbu}]]
    }
  }
  return [list $source [expr {double($total) / $dbu}] [join $layers " "] $vias]
}

# Walk the tree from the port
# Each net is visited once. A load that passes the clock on is followed to
# its output net, every other load is kept as a leaf candidate together with
# the trunk objects above it.
set bterm [$block findBTerm $clock_name]
if {$bterm eq "NULL"} {
  fail "$::env(ODB) has no port $clock_name"
}
set port_net [$bterm getNet]
if {$port_net eq "NULL"} {
  fail "port $clock_name drives no net"
}
set rows [dict create]
set leaf_candidates {}
set nets {}
set visited [dict create]
set stack [list [list $port_net {} $clock_name]]
while {[llength $stack]} {
  lassign [lindex $stack end] net above driver_name
  set stack [lrange $stack 0 end-1]
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {![passes_clock $inst]} {
      lappend leaf_candidates [list [sta_name $iterm] $above]
      continue
    }
    set name [$inst getName]
    set kind [kind_of $name]
    if {$kind eq "" && [is_gate $inst] && [string match clktrunk_* [$net getName]]
        && [string match *gate*.u_cell $name]} {
      set kind gate
    }
    set next_above $above
    if {$kind ne ""} {
      lassign [$inst getLocation] x y
      set parent [expr {[llength $above] ? [lindex $above end] : ""}]
      dict set rows $name [list $inst $kind [branch_of $name] $parent \
                             [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      lappend next_above $name
    }
    set output [output_iterm $inst]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend stack [list [$output getNet] $next_above $name]
    }
  }
  lappend nets [list $net $driver_name $loads]
}
if {![dict size $rows]} {
  fail "no trunk object found below $clock_name"
}
puts "clock taps: [dict size $rows] trunk objects, [llength $nets] clock nets, $stages chain stages"

# Record the routes of the nets
set net_rows {}
foreach entry $nets {
  lassign $entry net driver_name loads
  set driver_kind [expr {[dict exists $rows $driver_name] ? [lindex [dict get $rows $driver_name] 1] : "tree"}]
  if {$driver_name eq $clock_name} {
    set driver_kind port
  }
  set rule [$net getNonDefaultRule]
  set rule_name [expr {$rule eq "NULL" ? "-" : [$rule getName]}]
  set cells {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lappend cells [[$iterm getInst] getName]
    lassign [$iterm getAvgXY] placed x y
    if {!$placed} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend xs $x
    lappend ys $y
  }
  set hpwl [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                         + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  set cells_crc [format %08x [zlib crc32 [join [lsort $cells] " "]]]
  lassign [route_of $net] source length layers vias
  lappend net_rows [list [$net getName] $driver_name $driver_kind $loads $rule_name $cells_crc $hpwl $source $length $layers $vias]
}

# Load parasitics
set parasitics ""
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file readable $::env(SPEF)]} {
    fail "SPEF $::env(SPEF) cannot be read"
  }
  read_spef $::env(SPEF)
  set parasitics "SPEF $::env(SPEF)"
} else {
  # Take the flow's fitted wire values, or another file's (LAYER_RC)
  if {[info exists ::env(LAYER_RC)]} {
    source $::env(LAYER_RC)
  } else {
    source [file join [file dirname [info script]] .. flow layer_rc.tcl]
  }
  set source [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
  if {$source eq "placement"} {
    set parasitics "placement estimate"
    if {[info exists ::env(CLOCK_WIRE_RC)] && $::env(CLOCK_WIRE_RC) ne ""} {
      if {[llength $::env(CLOCK_WIRE_RC)] != 2} {
        fail "CLOCK_WIRE_RC must hold a resistance and a capacitance per um"
      }
      set_wire_rc -clock -resistance [lindex $::env(CLOCK_WIRE_RC) 0] -capacitance [lindex $::env(CLOCK_WIRE_RC) 1]
      append parasitics ", clock wires $::env(CLOCK_WIRE_RC)"
    }
    if {[info exists ::env(CLOCK_WIRE_LAYERS)] && $::env(CLOCK_WIRE_LAYERS) ne ""} {
      set_wire_rc -clock -layers $::env(CLOCK_WIRE_LAYERS)
      append parasitics ", clock wires of $::env(CLOCK_WIRE_LAYERS)"
    }
    estimate_parasitics -placement
  } elseif {$source eq "global_route"} {
    if {[$block getGCellGrid] eq "NULL"} {
      fail "PARASITICS=global_route, but $::env(ODB) holds no global routing"
    }
    estimate_parasitics -global_routing
    set parasitics "global route estimate"
  } elseif {$source eq "extract"} {
    if {![design_is_routed]} {
      fail "PARASITICS=extract, but $::env(ODB) is not routed"
    }
    # Extraction reaches the timer only through a SPEF read back
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $flow_home/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
    set spef_file [file rootname $out_file].spef
    write_spef $spef_file
    read_spef $spef_file
    set parasitics "extraction in this session, nominal rules, $spef_file"
  } else {
    fail "unknown PARASITICS $source (placement, global_route or extract)"
  }
}
puts "clock taps: parasitics from $parasitics"

# Check that the tree's drivers are annotated
# A driver that the report lists as unannotated gets no wire delay, so a clock
# net among them makes every arrival below it wrong. A tap buffer whose fine
# gates all moved up a stage drives nothing and needs none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set tree_drivers [dict create]
foreach entry $nets {
  lassign $entry net driver_name loads
  if {$loads && [dict exists $rows $driver_name]} {
    set output [output_iterm [lindex [dict get $rows $driver_name] 0]]
    dict set tree_drivers [sta_name $output] 1
  }
}
set bare 0
foreach line [split $report "\n"] {
  if {[dict exists $tree_drivers [string trim $line]]} {
    incr bare
    puts "clock taps: no parasitics on the net of [string trim $line]"
  }
}
if {$bare} {
  fail "$bare trunk drivers have no parasitics"
}

# Read the leaf arrivals
# Leaves are register clock pins and SRAM clock pins that see the clock.
# Other loads of the tree (tie-offs, test clocks) are left out.
set leaves [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {$clock_name ni $clocks} {
    continue
  }
  set kind [expr {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters ? "macro" : "register"}]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || ![string is double $arrival]} {
    fail "no arrival at [get_full_name $pin]"
  }
  dict set leaves [get_full_name $pin] [list $kind $arrival]
}
if {![dict size $leaves]} {
  fail "$clock_name reaches no register"
}

# Gather each object's leaves
set below [dict create]
set found 0
foreach candidate $leaf_candidates {
  lassign $candidate pin_name above
  if {![dict exists $leaves $pin_name]} {
    continue
  }
  incr found
  lassign [dict get $leaves $pin_name] kind arrival
  foreach name $above {
    dict lappend below $name [list $kind $arrival]
  }
}
if {$found != [dict size $leaves]} {
  fail "[expr {[dict size $leaves] - $found}] of [dict size $leaves] leaves of $clock_name cannot be reached from its port in $::env(ODB)"
}

# Write the object table
set out [open $out_file w]
puts $out "# odb\t$::env(ODB)"
puts $out "# sdc\t$::env(SDC)"
puts $out "# parasitics\t$parasitics"
puts $out "# corner\tslow_1p08V_125C, max rise"
puts $out [join {name kind branch parent x_um y_um arrival_ns sinks registers macros min_ns mean_ns max_ns} "\t"]
set failed 0
dict for {name row} $rows {
  lassign $row inst kind branch parent x y
  set output [output_iterm $inst]
  set pin_name [sta_name $output]
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    puts "clock taps: no timing pin $pin_name"
    incr failed
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || ![string is double $arrival]} {
    puts "clock taps: no arrival at $pin_name"
    incr failed
    continue
  }
  set values {}
  set registers 0
  set macros 0
  if {[dict exists $below $name]} {
    foreach entry [dict get $below $name] {
      lassign $entry leaf_kind value
      lappend values $value
      incr [expr {$leaf_kind eq "macro" ? "macros" : "registers"}]
    }
  }
  if {[llength $values]} {
    set stats [format "%.4f\t%.4f\t%.4f" [tcl::mathfunc::min {*}$values] \
                 [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
  } else {
    set stats "-\t-\t-"
  }
  puts $out [format "%s\t%s\t%s\t%s\t%.2f\t%.2f\t%.4f\t%d\t%d\t%d\t%s" $name $kind \
               [expr {$branch eq "" ? "-" : $branch}] [expr {$parent eq "" ? "-" : $parent}] \
               $x $y $arrival [llength $values] $registers $macros $stats]
}
close $out
if {$failed} {
  fail "$failed trunk objects could not be timed"
}

# Write the net table
set out [open $nets_file w]
puts $out "# odb\t$::env(ODB)"
puts $out [join {net driver driver_kind loads rule cells_crc hpwl_um route length_um layers_um vias} "\t"]
foreach row $net_rows {
  lassign $row net_name driver_name driver_kind loads rule_name cells_crc hpwl source length layers vias
  puts $out [format "%s\t%s\t%s\t%d\t%s\t%s\t%.1f\t%s\t%.1f\t%s\t%d" $net_name $driver_name $driver_kind \
               $loads $rule_name $cells_crc $hpwl $source $length [expr {$layers eq "" ? "-" : $layers}] $vias]
}
close $out

lassign [lmap kind {tap gate stand_in} {
  llength [lmap row [dict values $rows] {expr {[lindex $row 1] eq $kind ? 1 : [continue]}}]}] taps gates stand_ins
puts "clock taps: $taps taps, $gates coarse gates, $stand_ins stand-in, $found leaves"
puts "clock taps: wrote $out_file and $nets_file"
puts "PASS clock_tap_table"
