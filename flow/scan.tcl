# Scan flip-flops

# Swap every flip-flop for its scan twin
# The kit's scan_replace crashes once the power grid exists, so this runs at
# the floorplan.
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

# Join every test enable to scan_en
# Synthesis tied the clock gates' SCE low, and scan_replace leaves the flops'
# SCE open.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: no scan_en net"
}
set flops 0
set gates 0
foreach inst [$block getInsts] {
  set pin [$inst findITerm SCE]
  if {$pin eq "NULL"} {
    continue
  }
  set tie {}
  set net [$pin getNet]
  if {$net ne "NULL"} {
    set tie $net
    $pin disconnect
  }
  $pin connect $scan_enable
  if {[string match *slgcp* [[$inst getMaster] getName]]} {
    incr gates
  } else {
    incr flops
  }

  # Drop a tie cell that now drives nothing
  if {$tie ne "" && [llength [$tie getITerms]] == 1} {
    set driver [[lindex [$tie getITerms] 0] getInst]
    if {[[$driver getMaster] getType] eq "CORE_TIELOW"} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $tie
    }
  }
}
puts "scan: $flops scan flip-flops and $gates clock gates on scan_en"
