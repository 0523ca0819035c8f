# draws the placed or routed database as an svg: the outline, the macros, and every
# standard cell coloured by the unit it belongs to; convert turns it into a png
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

set out [open $::env(ET_SVG) w]
puts $out "<svg xmlns=\"http://www.w3.org/2000/svg\" width=\"[expr {int($width * $scale)}]\" height=\"[expr {int($height * $scale)}]\">"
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
puts $out "</svg>"
close $out
