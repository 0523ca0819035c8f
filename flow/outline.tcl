read_db $::env(ET_DB)
set block [ord::get_db_block]

proc area_of {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# measured cells, with each plain flop grown to its scan twin
set cells 0.0
set macros 0.0
set plain 0
set scan_growth [expr {[area_of [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]] - [area_of [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]]}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macros [expr {$macros + [area_of $master]}]
    continue
  }
  set cells [expr {$cells + [area_of $master]}]
  if {[regexp {^DFF[HL]QN} [$master getName]]} {
    incr plain
  }
}
set scan [expr {$plain * $scan_growth}]

# taps and end caps took 0.414% of the L-shaped core on the packing of this floorplan
set target [expr {$::env(ET_CORE_UTILIZATION) / 100.0}]
set tap_share 0.00414
set needed [expr {($cells + $scan + $macros) / ($target - $tap_share)}]

# the smallest box of the packing, scaled at its aspect ratio, half-sizes on the 2.16 um grid
set margin $::env(ET_CORE_MARGIN)
set min_width 230.96
set min_height 283.68

proc l_area {width height margin} {
  return [expr {($width - 2 * $margin) * ($height - 2 * $margin) - $width * $height / 4}]
}

set scale 1.0
while {[l_area [expr {$scale * $min_width}] [expr {$scale * $min_height}] $margin] < $needed} {
  set scale [expr {$scale + 0.0005}]
}
set step 2.16
set best ""
foreach half_width [list [expr {floor($scale * $min_width / 2 / $step) * $step}] [expr {ceil($scale * $min_width / 2 / $step) * $step}]] {
  foreach half_height [list [expr {floor($scale * $min_height / 2 / $step) * $step}] [expr {ceil($scale * $min_height / 2 / $step) * $step}]] {
    if {2 * $half_width < $min_width || 2 * $half_height < $min_height} {
      continue
    }
    set area [l_area [expr {2 * $half_width}] [expr {2 * $half_height}] $margin]
    set utilization [expr {($cells + $scan + $macros + $tap_share * $area) / $area}]
    if {$best eq "" || abs($utilization - $target) < abs([lindex $best 2] - $target)} {
      set best [list $half_width $half_height $utilization $area]
    }
  }
}
lassign $best half_width half_height utilization area
set width [expr {2 * $half_width}]
set height [expr {2 * $half_height}]

puts [format "cells %.0f um2, scan growth %.0f um2 (%d plain flops), macros %.0f um2" $cells $scan $plain $macros]
puts [format "L-shaped core needed %.0f um2, scale %.3f of the smallest packing" $needed $scale]
puts [format "box %.2f x %.2f um, L-shaped core %.0f um2, utilization %.1f%%" $width $height $area [expr {100 * $utilization}]]
puts [format "DIE_AREA = 0 0 %.2f 0 %.2f %.2f %.2f %.2f %.2f %.2f 0 %.2f" \
  $width $width $half_height $half_width $half_height $half_width $height $height]
puts [format "CORE_AREA = %.2f %.2f %.2f %.2f %.2f %.2f %.2f %.2f %.2f %.2f %.2f %.2f" \
  $margin $margin [expr {$width - $margin}] $margin [expr {$width - $margin}] [expr {$half_height - $margin}] \
  [expr {$half_width - $margin}] [expr {$half_height - $margin}] [expr {$half_width - $margin}] [expr {$height - $margin}] \
  $margin [expr {$height - $margin}]]
