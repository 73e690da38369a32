# SRAM diodes on a database

read_db $::env(DIODES_ODB)
source [file join [file dirname [file dirname [file normalize [info script]]]] flow macro_diodes.tcl]
set label [file tail $::env(DIODES_ODB)]
set targets [macro_diodes::targets]
set diodes 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[macro_diodes::is_diode $inst]} {
    incr diodes
  }
}
puts "macro_diodes_check: $label, [llength $targets] pins to cover, $diodes antenna diodes in all"
if {![llength $targets]} {
  error "macro_diodes_check: $label, no SRAM pin found"
}
macro_diodes::report_missing $label
