read_db $::env(ET_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set scale 2.5

set die [$block getDieArea]
set height [expr {[$die yMax] / double($dbu)}]
set width [expr {[$die xMax] / double($dbu)}]

proc px {value} {
  return [format %.1f [expr {$value / double($::dbu) * $::scale}]]
}

proc py {value} {
  return [format %.1f [expr {($::height - $value / double($::dbu)) * $::scale}]]
}

set colours {
  u_cnn/u_array #d95f02
  u_cnn/g_requant #e6ab02
  u_cnn #fdb863
  u_stats #1b9e77
  u_fit #7570b3
  u_packet #e7298a
  u_settings #66a61e
  u_config #66a61e
  u_parser #a6761d
  u_fifo #a6761d
  u_capture #a6761d
}

set legend_width 190
set out [open $::env(ET_SVG) w]
puts $out "<svg xmlns=\"http://www.w3.org/2000/svg\" width=\"[expr {int($width * $scale) + $legend_width}]\" height=\"[expr {int($height * $scale)}]\">"
puts $out "<rect width=\"100%\" height=\"100%\" fill=\"white\"/>"

# outline
set points [[$block getDieAreaPolygon] getPoints]
set path {}
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  lappend path "[px [$point getX]],[py [$point getY]]"
}
puts $out "<polygon points=\"[join $path { }]\" fill=\"#f4f4f4\" stroke=\"black\" stroke-width=\"1\"/>"

# cells, then macros on top
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set name [$inst getName]
  set colour #bbbbbb
  foreach {prefix value} $colours {
    if {[string first $prefix $name] == 0} {
      set colour $value
      break
    }
  }
  if {[string match "*TAPCELL*" [$master getName]] || [string match "FILL*" [$master getName]] || [string match "DECAP*" [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  puts $out "<rect x=\"[px [$box xMin]]\" y=\"[py [$box yMax]]\" width=\"[px [expr {[$box xMax] - [$box xMin]}]]\" height=\"[px [expr {[$box yMax] - [$box yMin]}]]\" fill=\"$colour\"/>"
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set label [lindex [split [$inst getName] /] end-1]
  puts $out "<rect x=\"[px [$box xMin]]\" y=\"[py [$box yMax]]\" width=\"[px [expr {[$box xMax] - [$box xMin]}]]\" height=\"[px [expr {[$box yMax] - [$box yMin]}]]\" fill=\"#4a6fa5\" stroke=\"black\" stroke-width=\"0.5\"/>"
  set cx [px [expr {([$box xMin] + [$box xMax]) / 2}]]
  set cy [py [expr {([$box yMin] + [$box yMax]) / 2}]]
  puts $out "<text x=\"$cx\" y=\"$cy\" font-size=\"11\" fill=\"white\" text-anchor=\"middle\" font-family=\"DejaVu Sans\">$label</text>"
}
# signal pins, enlarged to a few pixels so that they show at this scale
set pin_colours {
  pixel_* #d7191c
  rst_pixel_n #d7191c
  gaze_* #c51b7d
  scan_in* #7f3b08
  scan_out* #7f3b08
  * #000000
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach {pattern colour} $pin_colours {
    if {[string match $pattern [$bterm getName]]} {
      break
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set cx [px [expr {([$box xMin] + [$box xMax]) / 2}]]
      set cy [py [expr {([$box yMin] + [$box yMax]) / 2}]]
      puts $out "<rect x=\"[expr {$cx - 2}]\" y=\"[expr {$cy - 2}]\" width=\"4\" height=\"4\" fill=\"$colour\"/>"
    }
  }
}

# legend
set entries {
  "MAC lanes" #d95f02
  "requantization" #e6ab02
  "rest of the CNN engine" #fdb863
  "statistics" #1b9e77
  "ellipse solver" #7570b3
  "gaze packet" #e7298a
  "settings, configuration" #66a61e
  "input stage" #a6761d
  "clock tree, other" #bbbbbb
  "SRAM macros" #4a6fa5
  "pixel pins" #d7191c
  "gaze pins" #c51b7d
  "scan pins" #7f3b08
  "clock, reset, test pins" #000000
}
set x [expr {int($width * $scale) + 12}]
set y 20
foreach {label colour} $entries {
  puts $out "<rect x=\"$x\" y=\"[expr {$y - 10}]\" width=\"12\" height=\"12\" fill=\"$colour\"/>"
  puts $out "<text x=\"[expr {$x + 18}]\" y=\"$y\" font-size=\"12\" font-family=\"DejaVu Sans\">$label</text>"
  incr y 18
}
puts $out "</svg>"
close $out
