# Spare clock branches

proc fail {message} {
  puts "spare branches: $message"
  puts "FAIL spare_branches"
  exit 1
}

foreach name {ODB SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "set $name to a readable file (ODB=x.odb SDC=y.sdc openroad -exit -no_init scripts/spare_branches.tcl)"
  }
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set slew_limit 0.150

# Read the database at the typical corner
# Power and clock-pin slew are both judged at the typical corner.
puts "spare branches: reading $::env(ODB) at the typical corner"
read_db $::env(ODB)
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $masters} {
    lappend masters [$master getName]
    read_liberty $kit/sg13g2_sram/lib/[$master getName]_typ_1p20V_25C.lib
  }
}

# Find each spare gate's branch
# The branch is every buffer between the gate and the spare flip-flops.
set block [ord::get_db_block]
set branches {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_clkgate_(core|fabric)_\d+$} [$inst getName] -> short]} {
    continue
  }
  set buffers {}
  set flops {}
  set nets {}
  set stack [list [[$inst findITerm GCLK] getNet]]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    lappend nets [$net getName]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
        lappend buffers [$load getName]
        lappend stack [[$load findITerm X] getNet]
      } else {
        lappend flops [$load getName]
      }
    }
  }
  lappend branches [list [$inst getName] $short $buffers $flops $nets]
}
if {![llength $branches]} {
  fail "no spare clock gate in the database"
}

# Estimate the parasitics
source [file join [file dirname [info script]] .. flow layer_rc.tcl]
set source [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]

# Time and weigh each mode
# In functional mode the closed gates stop their branches. With scan_en and
# test_mode free, as the flow constrains them, the clock passes every spare
# gate at the functional period, which is the cost of an opened branch.
proc mode_figures {mode} {
  global branches source
  set ::env(SIGNOFF_MODE) $mode
  set enables [get_pins -quiet spare_clkgate_*/GATE]
  if {[llength $enables]} {
    unset_case_analysis $enables
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
    if {$source eq "global_route"} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
  set figures {}
  foreach branch $branches {
    lassign $branch gate short buffers flops nets
    set power 0.0
    foreach name [concat [list $gate] $buffers] {
      set power [expr {$power + [lindex [sta::instance_power [get_cells $name] [sta::cmd_scene]] 3]}]
    }
    # The power engine gives a net that the timer holds constant the default
    # activity, so a closed branch is costed by its gate's internal power,
    # which its toggling CLK pin draws
    if {$mode eq "func"} {
      set power [lindex [sta::instance_power [get_cells $gate] [sta::cmd_scene]] 0]
    }
    set flop_power 0.0
    set arrivals {}
    set slews {}
    foreach name $flops {
      set cell [get_cells $name]
      set flop_power [expr {$flop_power + [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]}]
      set pin [get_pins $name/CLK]
      if {[llength [get_property $pin clocks]]} {
        lappend arrivals [get_property $pin arrival_max_rise]
        lappend slews [get_property $pin slew_max]
      }
    }
    lappend figures $gate [list $power $flop_power $arrivals $slews]
  }
  return $figures
}

set opened [mode_figures flow]

# Registers' arrivals of each clock, spares aside
set registers [dict create clk_core {} clk_fabric {}]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [string match spare_* [get_full_name $cell]]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks]} {
    dict lappend registers [get_name [lindex $clocks 0]] [get_property $pin arrival_max_rise]
  }
}
dict for {clock values} $registers {
  puts [format "spare branches: %-10s registers %.3f to %.3f ns (%s parasitics, scan_en free)" $clock \
          [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $source]
}

# Case analysis on the ports stays once read, so the functional mode comes
# last
set closed [mode_figures func]

# Tabulate
puts [format "%-24s %5s %5s %9s %9s %9s %8s %8s %8s" gate buffers flops closed_uW opened_uW flops_uW \
        min_ns max_ns slew_ps]
set failures 0
set total_closed 0.0
foreach branch $branches {
  lassign $branch gate short buffers flops nets
  lassign [dict get $closed $gate] closed_power
  lassign [dict get $opened $gate] opened_power flop_power arrivals slews
  if {![llength $arrivals]} {
    fail "$gate passes no clock with scan_en free"
  }
  set worst_slew [tcl::mathfunc::max {*}$slews]
  if {$worst_slew > $slew_limit} {
    incr failures
  }
  set total_closed [expr {$total_closed + $closed_power}]
  puts [format "%-24s %5d %5d %9.2f %9.2f %9.2f %8.3f %8.3f %8.1f" $gate [llength $buffers] [llength $flops] \
          [expr {1e6 * $closed_power}] [expr {1e6 * $opened_power}] [expr {1e6 * $flop_power}] \
          [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [expr {1e3 * $worst_slew}]]
}
puts [format "spare branches: %d gates, closed branches %.3f mW in all (the gates' internal power)" \
        [llength $branches] [expr {1e3 * $total_closed}]]
if {$failures} {
  puts "spare branches: $failures branches with a spare clock pin over [expr {round(1e3 * $slew_limit)}] ps"
  puts "FAIL spare_branches"
  exit 1
}
puts "PASS spare_branches"
