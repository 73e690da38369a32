# Metal-only ECO bad input: a planted short

source [file join [file dirname [info script]] eco_metal_wires.tcl]
package require json

read_db $::env(ECO_METAL_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set plan [dict create signals {}]
if {[info exists ::env(ECO_METAL_PLAN)] && $::env(ECO_METAL_PLAN) ne ""} {
  set file [open $::env(ECO_METAL_PLAN)]
  set plan [json::json2dict [read $file]]
  close $file
}

# Find the first rewired register pin, or the pin given
# ECO_METAL_PLANT_PIN names a spare pin instead, for the block check.
proc find_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {\[ \\\[ \] \\\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  return NULL
}
if {[info exists ::env(ECO_METAL_PLANT_PIN)] && $::env(ECO_METAL_PLANT_PIN) ne ""} {
  lassign [split $::env(ECO_METAL_PLANT_PIN) /] inst_name pin_name
  set entry [dict create inst $inst_name pin $pin_name]
} elseif {[dict exists $plan rewire]} {
  set entry [lindex [dict get $plan rewire] 0]
} else {
  error "eco_metal plant: neither a plan with a rewired pin nor ECO_METAL_PLANT_PIN"
}
set inst [find_inst [dict get $entry inst]]
if {$inst eq "NULL"} {
  error "eco_metal plant: [dict get $entry inst] is not in the database"
}
set term [$inst findITerm [dict get $entry pin]]
if {$term eq "NULL"} {
  error "eco_metal plant: [dict get $entry inst] has no pin [dict get $entry pin]"
}
lassign [eco_metal::term_centre $term] cx cy

# Pick a nearby net that the plan leaves alone
# Nets the plan may tap, the pin's own net, clock nets and the island ties
# are skipped, so the planted shape stays on a net that the ECO does not
# touch.
set avoid [dict create [[$term getNet] getName] 1]
dict for {signal info} [dict get $plan signals] {
  if {[dict exists $info candidates]} {
    foreach name [dict get $info candidates] {
      dict set avoid $name 1
      dict set avoid [string map {\[ \\\[ \] \\\]} $name] 1
    }
  }
}
set best ""
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [dict exists $avoid [$net getName]]
      || [string match spare_* [$net getName]] || [string match clknet_* [$net getName]]} {
    continue
  }
  foreach piece [eco_metal::pieces $net] {
    if {[lindex $piece 0] ne "seg" || [lindex $piece 1] ne "Metal2"} {
      continue
    }
    lassign [lindex [eco_metal::boxes $piece] 0] layer x0 y0 x1 y1
    set distance [expr {max(0, $x0 - $cx, $cx - $x1) + max(0, $y0 - $cy, $cy - $y1)}]
    if {$distance < 3 * $dbu && ($best eq "" || $distance < [lindex $best 0])} {
      set best [list $distance $net]
    }
  }
}
if {$best eq ""} {
  error "eco_metal plant: no other net has Metal2 within 3 um of [eco_metal::term_name $term]"
}
set net [lindex $best 1]

# Add a Metal2 patch over the pin to that net
# The patch covers the pin and a margin, so the via of the pin's new net
# cannot land clear of it. With ECO_METAL_PLANT_GAP (um) it runs beside the
# pin instead, 0.2 um wide and that far off its right edge.
set pin_box [lindex [eco_metal::term_boxes $term] 0]
lassign $pin_box layer x0 y0 x1 y1
if {[info exists ::env(ECO_METAL_PLANT_GAP)] && $::env(ECO_METAL_PLANT_GAP) ne ""} {
  set gap [expr {round($::env(ECO_METAL_PLANT_GAP) * $dbu)}]
  set patch [list rect Metal2 ROUTED $cx $cy [expr {$x1 + $gap - $cx}] [expr {$y0 - $cy}] \
    [expr {$x1 + $gap + round(0.2 * $dbu) - $cx}] [expr {$y1 - $cy}]]
  set where "[format %.2f $::env(ECO_METAL_PLANT_GAP)] um beside"
} else {
  set margin [expr {round(0.3 * $dbu)}]
  set patch [list rect Metal2 ROUTED $cx $cy [expr {$x0 - $cx - $margin}] [expr {$y0 - $cy - $margin}] \
    [expr {$x1 - $cx + $margin}] [expr {$y1 - $cy + $margin}]]
  set where over
}
eco_metal::encode $net [concat [eco_metal::pieces $net] [list $patch]]
puts "eco_metal plant: [$net getName] gains a Metal2 patch $where [eco_metal::term_name $term]\
  at ([format %.3f [expr {double($cx) / $dbu}]], [format %.3f [expr {double($cy) / $dbu}]])"
write_db $::env(ECO_METAL_PLANTED)
puts "eco_metal plant: written $::env(ECO_METAL_PLANTED)"
