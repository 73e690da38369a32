# Other nets over kept spare pins

foreach name {ODB} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    error "spare_cover: $name must name a readable database"
  }
}
read_db $::env(ODB)
set block [ord::get_db_block]
set ::spares_procs_only 1
source [file join [file dirname [file normalize [info script]]] .. flow spares.tcl]
puts "spare_cover: reading $::env(ODB)"

# File the kept pins' Metal1 in buckets of 5 um
set kept [spares::kept_pins]
if {![llength $kept]} {
  error "spare_cover: $::env(ODB) holds no kept spare pin"
}
foreach term $kept {
  set net [$term getNet]
  set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
  foreach rect [spares::pin_rects $term] {
    lassign $rect x0 y0 x1 y1
    for {set gx [expr {$x0 / 5000}]} {$gx <= $x1 / 5000} {incr gx} {
      for {set gy [expr {$y0 / 5000}]} {$gy <= $y1 / 5000} {incr gy} {
        lappend pins($gx,$gy) [list $x0 $y0 $x1 $y1 $net_name [spares::term_name $term]]
      }
    }
  }
}

# Note every kept pin that a shape of another net lies over
proc cover {net layer x0 y0 x1 y1} {
  if {$layer ni {Metal2 Metal3}} {
    return
  }
  for {set gx [expr {$x0 / 5000}]} {$gx <= $x1 / 5000} {incr gx} {
    for {set gy [expr {$y0 / 5000}]} {$gy <= $y1 / 5000} {incr gy} {
      if {![info exists ::pins($gx,$gy)]} {
        continue
      }
      foreach entry $::pins($gx,$gy) {
        lassign $entry px0 py0 px1 py1 pin_net name
        if {$pin_net ne $net && $x0 < $px1 && $x1 > $px0 && $y0 < $py1 && $y1 > $py0} {
          dict set ::covered $name $layer $net 1
        }
      }
    }
  }
}

proc via_shapes {net via x y} {
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL"} {
      cover $net [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
    }
  }
}

# Walk every net's wiring
# The decoder gives the router's patches (RECT) only through reference
# arguments, which Tcl cannot take, so they are counted and not read.
set covered [dict create]
set nets 0
set patches 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [expr {[$sbox getBlockVia] ne "NULL" ? [$sbox getBlockVia] : [$sbox getTechVia]}]
        via_shapes $name $via {*}[$sbox getViaXY]
      } else {
        cover $name [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr nets
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last {}
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION} {
      set layer [$decoder getLayer]
      set last {}
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      if {$op == $::odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
        set ext [expr {[$layer getWidth] / 2}]
      } else {
        lassign [$decoder getPoint_ext] x y ext
      }
      if {[llength $last]} {
        lassign $last lx ly lext
        set half [expr {[$layer getWidth] / 2}]
        if {$lx == $x} {
          cover $name [$layer getName] [expr {$x - $half}] [expr {min($y, $ly) - ($y < $ly ? $ext : $lext)}] \
            [expr {$x + $half}] [expr {max($y, $ly) + ($y < $ly ? $lext : $ext)}]
        } else {
          cover $name [$layer getName] [expr {min($x, $lx) - ($x < $lx ? $ext : $lext)}] [expr {$y - $half}] \
            [expr {max($x, $lx) + ($x < $lx ? $lext : $ext)}] [expr {$y + $half}]
        }
      }
      set last [list $x $y $ext]
    } elseif {$op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$op == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      lassign $last x y
      via_shapes $name $via $x $y
      set layer [expr {[$layer getName] eq [[$via getBottomLayer] getName] ? [$via getTopLayer] : [$via getBottomLayer]}]
      set last [list $x $y [expr {[$layer getWidth] / 2}]]
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      incr patches
    }
  }
}

# Report the covered pins by kind of pin and layer
set counts [dict create]
foreach name [dict keys $covered] {
  lassign [split $name /] inst pin
  dict for {layer others} [dict get $covered $name] {
    dict incr counts "$pin $layer"
  }
}
puts "spare_cover: [llength $kept] kept pins, wiring of $nets nets read, $patches patches not read"
dict for {key count} $counts {
  puts "spare_cover: $count $key pins under other nets' wiring"
}
foreach name [lrange [lsort [dict keys $covered]] 0 19] {
  puts "spare_cover: $name under [join [lmap {layer others} [dict get $covered $name] {format "%s of %s" $layer [join [dict keys $others] {, }]}] {; }]"
}
set by_others 0
foreach name [dict keys $covered] {
  set others [concat {*}[lmap {layer nets} [dict get $covered $name] {dict keys $nets}]]
  if {[llength [lmap net $others {expr {[regexp $spares::tie_pattern $net] ? [continue] : $net}}]]} {
    incr by_others
  }
}
puts "spare_cover: $by_others kept pins under wiring other than the spare tie nets'"
if {[dict size $covered]} {
  puts "spare_cover: FAIL [dict size $covered] of [llength $kept] kept pins under another net's Metal2 or Metal3"
  exit 1
}
puts "spare_cover: pass, no kept pin under another net's Metal2 or Metal3"
