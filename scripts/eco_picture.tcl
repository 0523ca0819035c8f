# The changed region of a functional ECO's routed layout as SVG (make eco_picture): the cells that the stage
# added (5_eco_functional.rpt) in red, the cells that the swap stage gave another threshold voltage in blue,
# every other cell in grey, and the routed wires of the added cells' nets in black, in a window around the
# added cells. ET_DB, ET_ECO_REPORT, ET_SVG; ET_MARGIN in um around the added cells (default 10).
foreach var {ET_DB ET_ECO_REPORT ET_SWAP_LOG ET_SVG} {
  if {![info exists ::env($var)] || $::env($var) eq ""} {
    puts "eco_picture: FAIL, $var is not set"
    exit 1
  }
}
read_db $::env(ET_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {[info exists ::env(ET_MARGIN)] ? $::env(ET_MARGIN) : 10}]

set added {}
set report [open $::env(ET_ECO_REPORT)]
while {[gets $report line] >= 0} {
  if {[regexp {^added (\S+) } $line -> name]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts "eco_picture: FAIL, added cell $name is not in the database"
      exit 1
    }
    lappend added $inst
  }
}
close $report
if {[llength $added] == 0} {
  puts "eco_picture: FAIL, no added cell in $::env(ET_ECO_REPORT)"
  exit 1
}

array set is_swapped {}
set swap_log [open $::env(ET_SWAP_LOG)]
set swap_done 0
while {[gets $swap_log line] >= 0} {
  if {[regexp {^eco_vt_swap: swapped \S+ (\S+) } $line -> name]} {
    set is_swapped($name) 1
  }
  if {$line eq "eco_vt_swap: done"} {
    set swap_done 1
  }
}
close $swap_log
if {!$swap_done} {
  puts "eco_picture: FAIL, $::env(ET_SWAP_LOG) has no end"
  exit 1
}

# the window: every added cell and the margin
set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
foreach inst $added {
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
}
set x0 [expr {$x0 - $margin * $dbu}]; set y0 [expr {$y0 - $margin * $dbu}]
set x1 [expr {$x1 + $margin * $dbu}]; set y1 [expr {$y1 + $margin * $dbu}]
set scale [expr {800.0 / max($x1 - $x0, $y1 - $y0)}]
proc sx {x} { return [format %.2f [expr {($x - $::x0) * $::scale}]] }
proc sy {y} { return [format %.2f [expr {($::y1 - $y) * $::scale}]] }
proc inside {box} {
  return [expr {[$box xMax] > $::x0 && [$box xMin] < $::x1 && [$box yMax] > $::y0 && [$box yMin] < $::y1}]
}

set out [open $::env(ET_SVG) w]
set width [expr {int(($x1 - $x0) * $scale)}]
set height [expr {int(($y1 - $y0) * $scale)}]
puts $out "<svg xmlns=\"http://www.w3.org/2000/svg\" width=\"$width\" height=\"$height\">"
puts $out "<rect width=\"100%\" height=\"100%\" fill=\"white\"/>"
array set is_added {}
foreach inst $added {
  set is_added([$inst getName]) 1
}
set counts [dict create added 0 swapped 0 other 0]
set on_top {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![inside $box]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[string match *FILLER* $master] || [string match *DECAP* $master] || [string match TAPCELL* $master]} {
    set fill "#f2f2f2"
    set kind fill
  } elseif {[info exists is_added([$inst getName])]} {
    set fill "#d62728"
    set kind added
  } elseif {[info exists is_swapped([$inst getName])]} {
    set fill "#1f77b4"
    set kind swapped
  } else {
    set fill "#bdbdbd"
    set kind other
  }
  if {$kind ne "fill"} {
    dict incr counts $kind
  }
  if {$kind in {added swapped}} {
    lappend on_top $inst $fill
    continue
  }
  set bx0 [expr {max([$box xMin], $x0)}]; set bx1 [expr {min([$box xMax], $x1)}]
  set by0 [expr {max([$box yMin], $y0)}]; set by1 [expr {min([$box yMax], $y1)}]
  puts $out "<rect x=\"[sx $bx0]\" y=\"[sy $by1]\" width=\"[format %.2f [expr {($bx1 - $bx0) * $scale}]]\"\
    height=\"[format %.2f [expr {($by1 - $by0) * $scale}]]\" fill=\"$fill\" stroke=\"white\" stroke-width=\"0.3\"/>"
}
# routed wires of the added cells' signal nets
array set drawn {}
set segments 0
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [info exists drawn([$net getName])]} {
      continue
    }
    set drawn([$net getName]) 1
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
     while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        continue
      }
      set x [$shape xMin]; set y [$shape yMin]; set X [$shape xMax]; set Y [$shape yMax]
      if {$X < $x0 || $x > $x1 || $Y < $y0 || $y > $y1} {
        continue
      }
      set x [expr {max($x, $x0)}]; set X [expr {min($X, $x1)}]
      set y [expr {max($y, $y0)}]; set Y [expr {min($Y, $y1)}]
      puts $out "<rect x=\"[sx $x]\" y=\"[sy $Y]\" width=\"[format %.2f [expr {($X - $x) * $scale}]]\"\
        height=\"[format %.2f [expr {($Y - $y) * $scale}]]\" fill=\"#08306b\" fill-opacity=\"0.35\"/>"
      incr segments
     }
    }
  }
}
# added and swapped cells last, at least 4 pixels a side, so that wires don't hide them
foreach {inst fill} $on_top {
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set w [expr {max(([$box xMax] - [$box xMin]) * $scale, 4.0)}]
  set h [expr {max(([$box yMax] - [$box yMin]) * $scale, 4.0)}]
  puts $out "<rect x=\"[format %.2f [expr {[sx $cx] - $w / 2}]]\" y=\"[format %.2f [expr {[sy $cy] - $h / 2}]]\"\
    width=\"[format %.2f $w]\" height=\"[format %.2f $h]\" fill=\"$fill\" stroke=\"black\" stroke-width=\"0.4\"/>"
}
set label [format "%s: %d added cells (red), %d swapped cells of %d (blue), wires of %d nets; window %.1f x %.1f um at (%.1f, %.1f)" \
  [$block getName] [dict get $counts added] [dict get $counts swapped] [array size is_swapped] [array size drawn] \
  [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}] [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
puts $out "</svg>"
close $out
if {[dict get $counts added] != [llength $added]} {
  puts "eco_picture: FAIL, [dict get $counts added] of [llength $added] added cells drawn"
  exit 1
}
puts "eco_picture: $label, $segments wire shapes"

puts "eco_picture: done"
