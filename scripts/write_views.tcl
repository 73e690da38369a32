# Hand-off views of one corner

# Each corner runs in a session of its own, because a session with several
# corners gives a fast timing model the slow clock-to-output.
set corner $::env(VIEWS_CORNER)
set odb_file $::env(VIEWS_ODB)
set out_dir $::env(VIEWS_DIR)
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner_names [dict create \
  slow {slow_1p08V_125C slow_1p08V_125C} \
  typ {typ_1p20V_25C typ_1p20V_25C} \
  fast {fast_1p32V_m40C fast_1p32V_m55C}]
if {![dict exists $corner_names $corner]} {
  error "write_views: unknown corner $corner"
}
lassign [dict get $corner_names $corner] cell_corner sram_corner

# Read the libraries of this corner alone
puts "write_views: $corner from $odb_file"
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $pdk/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
read_db $odb_file

# Read the functional constraints without port driving cells
set ::env(SIGNOFF_MODE) func
set ::env(FTRK_NO_DRIVERS) 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Extract parasitics for this corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $out_dir/ftrk_$corner.spef

# Write the timing model with the clock source latency left out
set_clock_latency -source 0 [all_clocks]
write_timing_model $out_dir/ftrk_$cell_corner.lib
puts "write_views: wrote ftrk_$cell_corner.lib and ftrk_$corner.spef"

# Write the corner-free views once, with the slow corner
if {$corner eq "slow"} {
  write_verilog $out_dir/ftrk.v
  write_abstract_lef -bloat_occupied_layers $out_dir/ftrk.lef
  puts "write_views: wrote ftrk.v and ftrk.lef"
}
