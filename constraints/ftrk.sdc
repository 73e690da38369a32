# Feature tracker constraints

# Pick the mode
# The flow reads this file with no mode set. It then times the functional
# clocks and leaves scan_en and test_mode free, so that repair also sees the
# scan shift paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "ftrk.sdc: unknown mode $mode"
}

# Pick the revision
# Revision B differs only in the pixel input and track-record output budgets.
if {[info exists ::env(FTRK_REVISION)]} {
  set revision $::env(FTRK_REVISION)
} elseif {[info exists ::FTRK_REVISION]} {
  set revision $::FTRK_REVISION
} else {
  set revision A
}
if {$revision ni {A B}} {
  error "ftrk.sdc: unknown revision $revision"
}

# Core clock
set core_period [expr {$mode eq "shift" ? 40.0 : 7.5}]
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Fabric clock
set fabric_period [expr {$mode eq "shift" ? 40.0 : 10.0}]
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]
set_clock_uncertainty -setup [expr {0.03 * $fabric_period}] [get_clocks clk_fabric]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fabric]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Set the test controls
if {$mode eq "func"} {
  # Functional mode: scan_en is low and test_mode is low, so the clock gates
  # follow their enables and the resets come through their synchronizers.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Scan shift: scan_en is high and test_mode is high, so every clock gate is
  # open and the resets bypass their synchronizers.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# Spare clock gates
# A spare gate holds GATE on a tie-low, and in scan shift its SCE opens it.
# The timer takes an integrated gate with GATE low as a constant whatever SCE
# is, which would leave the spare flip-flops unclocked in shift too. In shift
# and in the flow, GATE is therefore taken high, as SCE makes it.
if {$mode ne "func"} {
  set spare_enables [get_pins -quiet spare_clkgate_*/GATE]
  if {[llength $spare_enables]} {
    set_case_analysis 1 $spare_enables
  }
}

# Limit data transitions
# Every repair step and sign-off hold a data net to 0.75 ns, a tenth of the
# functional core period, in every mode, against Liberty's 2.5 ns. The limit
# reaches the clock pins too, where the tree's own plan is tighter, and the
# SRAM inputs keep their Liberty limit of 0.595 ns.
set_max_transition 0.75 [current_design]

# Drive and load every port
# Timing models for the chip leave the driving cell out, because the model
# would otherwise count it into every arc from a clock port.
if {![info exists ::env(FTRK_NO_DRIVERS)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set fabric_outside [at_mean_arrival clk_fabric]
set core_test_budget [expr {0.2 * $core_period}]
set fabric_test_budget [expr {0.2 * $fabric_period}]

# Pixel input
set pixel_inputs [get_ports {pix_tdata[*] pix_tuser pix_tlast pix_tvalid}]
set pixel_budget [expr {$mode eq "shift" ? $core_test_budget : 3.0}]
set pixel_input_budget $pixel_budget
if {$revision eq "B" && $mode ne "shift"} {
  set pixel_input_budget 3.75
}
set_input_delay {*}$core_outside -max $pixel_input_budget $pixel_inputs
set_input_delay {*}$core_outside -min 0.0 $pixel_inputs
set_output_delay {*}$core_outside -max $pixel_budget [get_ports pix_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports pix_tready]

# Configuration input
set config_inputs [get_ports {cfg_tdata[*] cfg_tlast cfg_tvalid}]
set config_budget [expr {$mode eq "shift" ? $fabric_test_budget : 4.5}]
set_input_delay {*}$fabric_outside -max $config_budget $config_inputs
set_input_delay {*}$fabric_outside -min 0.0 $config_inputs
set_output_delay {*}$fabric_outside -max $config_budget [get_ports cfg_tready]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports cfg_tready]

# Track-record output
set record_outputs [get_ports {trk_tdata[*] trk_tlast trk_tvalid}]
set record_budget [expr {$mode eq "shift" ? $fabric_test_budget : 4.0}]
set record_output_budget $record_budget
if {$revision eq "B" && $mode ne "shift"} {
  set record_output_budget 5.5
}
set_output_delay {*}$fabric_outside -max $record_output_budget $record_outputs
set_output_delay {*}$fabric_outside -min 0.0 $record_outputs
set_input_delay {*}$fabric_outside -max $record_budget [get_ports trk_tready]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports trk_tready]

# Core scan chains
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max $core_test_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_test_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs

# Fabric scan chain
set_input_delay {*}$fabric_outside -max $fabric_test_budget [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_outside -max $fabric_test_budget [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports {scan_out[7]}]

# Scan enable and test mode, both clocks
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max $core_test_budget $test_controls
set_input_delay {*}$core_outside -min 0.0 $test_controls
set_input_delay {*}$fabric_outside -max $fabric_test_budget -add_delay $test_controls
set_input_delay {*}$fabric_outside -min 0.0 -add_delay $test_controls

# Bound the test controls by the shift period in the flow
# Sign-off holds both pins constant in every mode. At the functional period,
# scan_en reaches the clock gates near the root about 2.8 ns late once the tree
# is built, and repair would spend its effort on a net that only has to settle
# within a shift cycle.
if {$mode eq "flow"} {
  set_max_delay 30.0 -ignore_clock_latency -from $test_controls
  set_false_path -hold -from $test_controls
}

# Resets
# Both resets are asserted asynchronously and released through a synchronizer
# in each domain, so the pin is bounded in delay and has no hold check.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {rst_core_n rst_fabric_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n}]

# Clock domain crossings
# The clocks are asynchronous. Configuration crosses as a held bundle behind a
# synchronized toggle and records through a Gray-coded FIFO, so each crossing
# is bounded to one core period and has no hold check.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
