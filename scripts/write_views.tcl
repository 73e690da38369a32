# Hand-off views

# Read the clock-to-output tables of one model
# Returns {pin clock table {values}} for every output arc on a clock edge.
proc clock_to_output {file} {
  set channel [open $file]
  set arcs {}
  set pin ""
  set output 0
  set edge 0
  set table ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set output 0
    } elseif {[regexp {^\s*direction : output;} $line]} {
      set output 1
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set edge 0
      set table ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> clock]} {
    } elseif {[regexp {^\s*timing_type : (rising_edge|falling_edge);} $line]} {
      set edge 1
    } elseif {[regexp {^\s*(\w+)\(\w+\) \{} $line -> table]} {
    } elseif {[regexp {^\s*values\("([^"]+)"\);} $line -> values]} {
      if {$output && $edge && $table in {cell_rise cell_fall}} {
        lappend arcs [list $pin $clock $table [split $values ,]]
      }
    }
  }
  close $channel
  return $arcs
}

# Check the views of one revision
# Every file must be there and not empty, and every clock-to-output value of
# the models must be least at the fast corner and greatest at the slow one.
if {[info exists ::env(VIEWS_CHECK_DIR)]} {
  set out_dir $::env(VIEWS_CHECK_DIR)
  set failed 0
  foreach name $::env(VIEWS_FILES) {
    if {![file exists $out_dir/$name] || [file size $out_dir/$name] == 0} {
      puts "views: $out_dir/$name is missing or empty"
      set failed 1
    }
  }
  if {!$failed} {
    set slow [clock_to_output $out_dir/ftrk_slow_1p08V_125C.lib]
    set typical [clock_to_output $out_dir/ftrk_typ_1p20V_25C.lib]
    set fast [clock_to_output $out_dir/ftrk_fast_1p32V_m40C.lib]
    if {[llength $slow] == 0 || [llength $slow] != [llength $typical] || [llength $slow] != [llength $fast]} {
      puts "views: the models have [llength $slow], [llength $typical] and [llength $fast] clock-to-output tables"
      set failed 1
    } else {
      set longest {0 0 0}
      foreach arc_slow $slow arc_typical $typical arc_fast $fast {
        lassign $arc_slow pin clock table values_slow
        if {[lrange $arc_typical 0 2] ne [lrange $arc_slow 0 2] || [lrange $arc_fast 0 2] ne [lrange $arc_slow 0 2]} {
          puts "views: the models list their arcs in different orders at $pin"
          set failed 1
          break
        }
        foreach value_slow $values_slow value_typical [lindex $arc_typical 3] value_fast [lindex $arc_fast 3] {
          if {!($value_fast < $value_typical && $value_typical < $value_slow)} {
            puts "views: $pin $table from $clock is not ordered: slow $value_slow, typical $value_typical, fast $value_fast ns"
            set failed 1
          }
        }
        set first [list [lindex $values_slow 0] [lindex $arc_typical 3 0] [lindex $arc_fast 3 0]]
        if {[lindex $first 0] > [lindex $longest 0]} {
          set longest $first
          set longest_arc "$pin $table from $clock"
        }
      }
      puts [format "views: %d clock-to-output tables, longest at the least load %s: slow %.3f, typical %.3f, fast %.3f ns" \
        [llength $slow] $longest_arc {*}$longest]
    }
  }
  puts [expr {$failed ? "FAIL views" : "PASS views"}]
  exit $failed
}

set odb_file $::env(VIEWS_ODB)
set out_dir $::env(VIEWS_DIR)
set revision $::env(VIEWS_REVISION)
set corner $::env(VIEWS_CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2

# Pick the libraries and the parasitic scale of the corner
# The kit's SRAMs have no -40 C view, so the fast corner takes their -55 C one.
# Every corner extracts with the reference rules that the flow uses, which
# are nominal only. Slow and fast then scale the capacitance by 1.12 and 0.88,
# as sign-off derives its maximum and minimum RC from the same rules. The
# kit's own max and min rule sets are not used, because they do not agree
# with the reference set: on route-2 the min set gave long nets more
# capacitance than the reference set did.
set corners [dict create \
  slow {slow_1p08V_125C slow_1p08V_125C 1.12} \
  typ {typ_1p20V_25C typ_1p20V_25C 1.0} \
  fast {fast_1p32V_m40C fast_1p32V_m55C 0.88}]
if {![dict exists $corners $corner]} {
  error "write_views: unknown corner $corner"
}
if {$revision ni {A B}} {
  error "write_views: unknown revision $revision"
}
lassign [dict get $corners $corner] cell_corner sram_corner scale
set ::env(FTRK_REVISION) $revision

# Read the libraries of this corner alone
# A session with several corners gives the fast model the slow clock-to-output
# and hides hold misses at the chip level.
puts "write_views: revision $revision, corner $corner, $odb_file"
read_liberty $kit/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $kit/libs.ref/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
read_db $odb_file

# Write the constraints of one mode
# These keep the driving cells and count port budgets from the mean clock
# arrival, as sign-off does, so they read the slow parasitics first.
if {[info exists ::env(VIEWS_MODE)]} {
  set mode $::env(VIEWS_MODE)
  read_spef $out_dir/ftrk_$corner.spef
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
  write_sdc -no_timestamp $out_dir/ftrk_$mode.sdc
  puts "write_views: wrote ftrk_$mode.sdc"
  exit
}

# Extract parasitics for this corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
write_spef $out_dir/ftrk_$corner.spef
read_spef $out_dir/ftrk_$corner.spef
puts "write_views: wrote ftrk_$corner.spef, capacitance scaled by $scale"

# Read the functional constraints without port driving cells
# The timing model would count a driving cell on a clock port into every arc.
# The clocks are propagated only after reading, so port delays stay on the
# clock edge and the model holds the plain paths between ports and registers.
# With the delays on a reference pin, route-2's clock-to-output arcs came out
# about 0.09 ns longer.
set ::env(SIGNOFF_MODE) func
set ::env(FTRK_NO_DRIVERS) 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Write the timing model
write_timing_model -library_name ftrk_$cell_corner -cell_name ftrk $out_dir/ftrk_$cell_corner.lib
puts "write_views: wrote ftrk_$cell_corner.lib"

# Write the corner-free views once
if {$corner eq "slow"} {
  set fillers {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] eq "CORE_SPACER"} {
        lappend fillers [$master getName]
      }
    }
  }
  write_verilog -remove_cells $fillers $out_dir/ftrk.v
  write_abstract_lef -bloat_occupied_layers $out_dir/ftrk.lef
  puts "write_views: wrote ftrk.v without [llength $fillers] filler masters, and ftrk.lef"
}
