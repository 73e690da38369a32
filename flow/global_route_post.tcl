# After global routing

# Put back the spare tie wiring
# Antenna repair may drop a tie net's fixed wire, which the detailed router
# would then route again across the obstructions.
set ::spares_procs_only 1
source [file join [file dirname [info script]] spares.tcl]
unset ::spares_procs_only
spares::restore_ties $::env(RESULTS_DIR)/4_cts.odb
