# Where the detailed router's markers lie: by type and layer, against the supply nets, beside the M7 supply
# straps (whose M2-to-M7 via stacks cross every routing layer below), and by 20 um tile against the tile's
# cell density. Reads a marker report of the router (5_route_drc.rpt-N.rpt) and the database it routed.
#
#   ET_DB=.../5_1_grt.odb ET_DRC=.../5_route_drc.rpt-1.rpt openroad -no_init -exit scripts/route_markers.tcl
#
# A line of the report that is not understood, a report without markers or a database without M7 supply
# straps stops the script with an error.
foreach var {ET_DB ET_DRC} {
  if { ![info exists ::env($var)] || ![file exists $::env($var)] } {
    puts "route_markers: FAIL $var is not set or names no file"
    exit 1
  }
}
set strap_layer M7
if { [info exists ::env(ET_STRAP_LAYER)] } {
  set strap_layer $::env(ET_STRAP_LAYER)
}
read_db $::env(ET_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the centre lines of the supply straps on ET_STRAP_LAYER (M7 unless set; vertical straps)
set straps {}
foreach net [$block getNets] {
  if { ![$net isSpecial] || [lsearch {POWER GROUND} [$net getSigType]] < 0 } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne $strap_layer } {
        continue
      }
      lappend straps [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    }
  }
}
set straps [lsort -real -unique $straps]
if { [llength $straps] == 0 } {
  puts "route_markers: FAIL no $strap_layer supply straps in $::env(ET_DB)"
  exit 1
}

# the markers
set f [open $::env(ET_DRC)]
set markers {}
set type ""
set srcs ""
set lineno 0
while { [gets $f line] >= 0 } {
  incr lineno
  if { [regexp {^violation type: (.+)$} $line -> type] } {
    set srcs ""
  } elseif { [regexp {^\s+srcs:\s*(.*)$} $line -> srcs] } {
  } elseif { [regexp {^\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $line -> \
                x0 y0 x1 y1 layer] } {
    if { $type eq "" } {
      puts "route_markers: FAIL line $lineno: a box before any violation type"
      exit 1
    }
    set supply [regexp {net:(VDD|VSS)(\s|$)} $srcs]
    lappend markers [list $type $layer [expr { ($x0 + $x1) / 2.0 }] [expr { ($y0 + $y1) / 2.0 }] $supply]
  } elseif { [string trim $line] ne "" } {
    puts "route_markers: FAIL line $lineno not understood: $line"
    exit 1
  }
}
close $f
set total [llength $markers]
if { $total == 0 } {
  puts "route_markers: FAIL no markers in $::env(ET_DRC)"
  exit 1
}
puts "route_markers: $total markers in $::env(ET_DRC)"

# by type and layer
array set by_kind {}
set with_supply 0
foreach m $markers {
  lassign $m type layer x y supply
  set key "$type on $layer"
  if { ![info exists by_kind($key)] } {
    set by_kind($key) 0
  }
  incr by_kind($key)
  incr with_supply $supply
}
foreach key [lsort [array names by_kind]] {
  lappend rows [list $by_kind($key) $key]
}
foreach row [lsort -integer -decreasing -index 0 $rows] {
  puts [format "route_markers: kind %6d  %s" {*}$row]
}
puts [format "route_markers: %d markers (%.1f%%) have VDD or VSS among their sources" $with_supply \
  [expr { 100.0 * $with_supply / $total }]]

# beside the straps: the share of markers within ET_BAND um (0.4 unless set) of a strap's centre line, against that band's share of the die
set die [$block getDieArea]
set die_x0 [expr { [$die xMin] / double($dbu) }]
set die_x1 [expr { [$die xMax] / double($dbu) }]
set band 0.4
if { [info exists ::env(ET_BAND)] } {
  set band $::env(ET_BAND)
}
set near 0
foreach m $markers {
  set x [lindex $m 2]
  set best 1e9
  foreach sx $straps {
    set d [expr { abs($x - $sx) }]
    if { $d < $best } {
      set best $d
    }
    if { $sx > $x + $band } {
      break
    }
  }
  if { $best <= $band } {
    incr near
  }
}
set covered 0.0
set last -1e9
foreach sx $straps {
  set lo [expr { max($sx - $band, $last, $die_x0) }]
  set hi [expr { min($sx + $band, $die_x1) }]
  if { $hi > $lo } {
    set covered [expr { $covered + $hi - $lo }]
  }
  set last [expr { max($last, $sx + $band) }]
}
puts [format "route_markers: %d markers (%.1f%%) lie within %.1f um of one of %d $strap_layer supply straps, which cover %.1f%% of the width" \
  $near [expr { 100.0 * $near / $total }] $band [llength $straps] [expr { 100.0 * $covered / ($die_x1 - $die_x0) }]]

# by tile: the tiles with the most markers, with the share of their area that standard cells take
set tile 20.0
array set by_tile {}
foreach m $markers {
  set key "[expr { int([lindex $m 2] / $tile) }] [expr { int([lindex $m 3] / $tile) }]"
  if { ![info exists by_tile($key)] } {
    set by_tile($key) 0
  }
  incr by_tile($key)
}
array set cell_area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isFiller] } {
    continue
  }
  set box [$inst getBBox]
  set cx [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  set cy [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  set key "[expr { int($cx / $tile) }] [expr { int($cy / $tile) }]"
  if { ![info exists cell_area($key)] } {
    set cell_area($key) 0.0
  }
  set cell_area($key) [expr { $cell_area($key) + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu }]
}
set rows {}
foreach key [array names by_tile] {
  lappend rows [list $by_tile($key) $key]
}
set shown 0
foreach row [lsort -integer -decreasing -index 0 $rows] {
  lassign $row count key
  lassign $key tx ty
  set area 0.0
  if { [info exists cell_area($key)] } {
    set area $cell_area($key)
  }
  puts [format "route_markers: tile x %5.0f-%-5.0f y %5.0f-%-5.0f %5d markers, cells %4.1f%% of the tile" \
    [expr { $tx * $tile }] [expr { ($tx + 1) * $tile }] [expr { $ty * $tile }] [expr { ($ty + 1) * $tile }] $count \
    [expr { 100.0 * $area / ($tile * $tile) }]]
  if { [incr shown] == 12 } {
    break
  }
}
puts "route_markers: done"
