set violations 0
set pending_failed {}
set judged {}

# a miss listed in signoff/pending under its own key is still printed, and is counted apart
proc fail {message {key ""}} {
  global violations pending_rows pending_failed
  if {$key ne "" && [dict exists $pending_rows $key]} {
    lappend pending_failed $key
    puts "FAIL  $message (pending: $key)"
    return
  }
  incr violations
  puts "FAIL  $message"
}

proc pass {message} {
  puts "ok    $message"
}

# own keys have no colon; signoff's rows are left to signoff
set pending_rows [dict create]
set pending_file $::env(ET_PENDING)
if {![file readable $pending_file]} {
  puts "FAIL  pending list $pending_file can't be read, nothing is checked"
  exit 1
}
set handle [open $pending_file]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set key [lindex [split [string trim $line]] 0]
  if {[string match check_floorplan.* $key]} {
    dict set pending_rows $key [string trim [string range [string trim $line] [string length $key] end]]
  }
}
close $handle

proc um {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  flow setting $name is not set, nothing more is checked"
    exit 1
  }
  return $::env($name)
}

set stage $::env(ET_STAGE)
read_db $::env(ET_DB)
puts "checking $::env(ET_DB) at stage $stage"
set block [ord::get_db_block]

set die_xs {}
set die_ys {}
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  set x [um [$point getX]]
  set y [um [$point getY]]
  if {$i > 0 && $x == [lindex $die_xs 0] && $y == [lindex $die_ys 0]} {
    continue
  }
  lappend die_xs $x
  lappend die_ys $y
}
set die_left [tcl::mathfunc::min {*}$die_xs]
set die_right [tcl::mathfunc::max {*}$die_xs]
set die_bottom [tcl::mathfunc::min {*}$die_ys]
set die_top [tcl::mathfunc::max {*}$die_ys]
set notch_x [expr {($die_left + $die_right) / 2.0}]
set notch_y [expr {($die_bottom + $die_top) / 2.0}]

set inner {}
foreach x $die_xs y $die_ys {
  if {$x != $die_left && $x != $die_right && $y != $die_bottom && $y != $die_top} {
    lappend inner [list $x $y]
  }
}
if {[llength $die_xs] == 6 && [llength $inner] == 1 && [lindex $inner 0] eq [list $notch_x $notch_y]} {
  pass "die is an L of six vertices, notch is the northeast quarter"
} else {
  fail "die is not a rectangle with its northeast quarter notched: vertices $die_xs / $die_ys"
}

# the box and its notch are fixed at RTL freeze
lassign [setting ET_DIE_BOX] box_width box_height
set width [expr {$die_right - $die_left}]
set height [expr {$die_top - $die_bottom}]
set notch_width [expr {$die_right - $notch_x}]
set notch_height [expr {$die_top - $notch_y}]
set box_summary [format "bounding box %.2f x %.2f um, notch %.2f x %.2f um, fixed box %.2f x %.2f um" \
  $width $height $notch_width $notch_height $box_width $box_height]
if {abs($width - $box_width) < 0.001 && abs($height - $box_height) < 0.001 \
    && abs($notch_width - $box_width / 2) < 0.001 && abs($notch_height - $box_height / 2) < 0.001} {
  pass $box_summary
} else {
  fail $box_summary
}

# core polygon area by the shoelace formula
set core [setting CORE_AREA]
set margin [setting ET_CORE_MARGIN]
set core_area 0.0
set count [expr {[llength $core] / 2}]
for {set i 0} {$i < $count} {incr i} {
  set j [expr {($i + 1) % $count}]
  set x1 [lindex $core [expr {2 * $i}]]
  set y1 [lindex $core [expr {2 * $i + 1}]]
  set x2 [lindex $core [expr {2 * $j}]]
  set y2 [lindex $core [expr {2 * $j + 1}]]
  set core_area [expr {$core_area + $x1 * $y2 - $x2 * $y1}]
}
set core_area [expr {abs($core_area) / 2}]
set corner_x [expr {$notch_x - $margin}]
set corner_y [expr {$notch_y - $margin}]

# fill and decap cells, placed after routing, are counted apart
set cell_area 0.0
set macro_area 0.0
set fill_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    set fill_area [expr {$fill_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set target [setting ET_CORE_UTILIZATION]
set tolerance 0.5
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set summary [format "utilization at the floorplan %.1f%% (cells %.0f, macros %.0f over the L-shaped core %.0f um2), target %s +- %.1f" \
  $utilization $cell_area $macro_area $core_area $target $tolerance]
if {$stage ne "floorplan"} {
  puts "info  [string map {"at the floorplan" "at this stage, fill and decap aside,"} $summary]"
  if {$fill_area > 0} {
    puts [format "info  fill and decap cells %.0f um2, %.1f%% of the core; with them %.1f%%" \
      $fill_area [expr {100.0 * $fill_area / $core_area}] [expr {100.0 * ($cell_area + $macro_area + $fill_area) / $core_area}]]
  }
} elseif {abs($utilization - $target) <= $tolerance} {
  lappend judged check_floorplan.utilization
  pass $summary
} else {
  lappend judged check_floorplan.utilization
  fail $summary check_floorplan.utilization
}

# macros: found by master and wrapper, inside the L, R0 or MY

set expected {
  u_raw fakeram_256x64 u_l1a fakeram_256x64 u_l1b fakeram_256x64
  u_skipa fakeram_256x128 u_skipb fakeram_256x128 u_l2a fakeram_256x128 u_l2b fakeram_256x128
  u_l3a fakeram7_64x256 u_l3b fakeram7_64x256 u_l3c fakeram7_64x256
  u_wgta fakeram7_256x256 u_wgtb fakeram7_256x256
}
set core_left [expr {$die_left + $margin}]
set core_bottom [expr {$die_bottom + $margin}]
set core_right [expr {$die_right - $margin}]
set core_top [expr {$die_top - $margin}]

set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {(u_[a-z0-9]+)/u_macro$} [$inst getName] -> slot] || ![dict exists $expected $slot]} {
    fail "macro [$inst getName] is not one of the twelve sram wrappers"
    continue
  }
  dict set macros $slot $inst
}
dict for {slot master} $expected {
  if {![dict exists $macros $slot]} {
    fail "no macro in $slot"
    dict unset expected $slot
  } elseif {[[[dict get $macros $slot] getMaster] getName] ne $master} {
    fail "$slot holds [[[dict get $macros $slot] getMaster] getName], expected $master"
  }
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set placed_ok 1
dict for {slot inst} $macros {
  lassign [box_of $inst] x1 y1 x2 y2
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]
  if {$status ni {FIRM LOCKED COVER}} {
    fail "$slot is $status, not fixed"
    set placed_ok 0
  }
  if {$x1 < $core_left || $y1 < $core_bottom || $x2 > $core_right || $y2 > $core_top} {
    fail "$slot ($x1 $y1 $x2 $y2) leaves the core"
    set placed_ok 0
  }
  if {$x2 > $corner_x && $y2 > $corner_y} {
    fail "$slot ($x1 $y1 $x2 $y2) reaches into the notch"
    set placed_ok 0
  }
  if {$orientation ni {R0 MY}} {
    fail "$slot is $orientation, only R0 and MY keep its pins on a west or east edge"
    set placed_ok 0
  }
}
if {$placed_ok} {
  pass "[dict size $macros] macros fixed inside the L-shaped core, none in the notch, all R0 or MY"
}

# regions by arrangement

set arrangement [setting ET_ARRANGEMENT]
set west_arm {u_raw u_l1a u_l1b u_skipa u_skipb u_l2a u_l2b}
if {$arrangement eq "flank"} {
  set south_arm {u_wgtb u_l3a u_l3b u_l3c}
  set west_flank {u_wgta}
} else {
  set south_arm {u_wgtb u_wgta u_l3a}
  set west_flank {u_l3b u_l3c}
}
set region_ok 1
foreach slot $west_arm {
  if {![dict exists $macros $slot]} {
    continue
  }
  lassign [box_of [dict get $macros $slot]] x1 y1 x2 y2
  if {$x2 > $corner_x || $y1 < $corner_y} {
    fail "$slot is not in the west arm"
    set region_ok 0
  }
}
foreach slot $south_arm {
  if {![dict exists $macros $slot]} {
    continue
  }
  lassign [box_of [dict get $macros $slot]] x1 y1 x2 y2
  if {$x1 < $corner_x || $y2 > $corner_y} {
    fail "$slot is not in the south arm"
    set region_ok 0
  }
}
foreach slot $west_flank {
  if {![dict exists $macros $slot]} {
    continue
  }
  lassign [box_of [dict get $macros $slot]] x1 y1 x2 y2
  if {$x2 > $corner_x || $y2 > $corner_y || [[dict get $macros $slot] getOrient] ne "MY"} {
    fail "$slot does not face the array from the west"
    set region_ok 0
  }
}
if {$region_ok} {
  pass "arrangement $arrangement: l1, l2, skip and raw stores in the west arm, [join $south_arm {, }] in the south arm, [join $west_flank {, }] west of the array"
}

# keep-outs: a halo round every macro, and each pin edge facing a channel with one track for each pin

set halo 1.08
set tracks_per_um [expr {1 / 0.036 + 1 / 0.048 + 1 / 0.064}]

proc signal_pins {inst} {
  set count 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      incr count
    }
  }
  return $count
}

# the x of the pin edge and the direction it faces
proc pin_edge {inst} {
  lassign [box_of $inst] x1 y1 x2 y2
  if {[$inst getOrient] eq "MY"} {
    return [list $x2 1]
  }
  return [list $x1 -1]
}

set keepout_ok 1
set slots [dict keys $macros]
foreach a $slots {
  lassign [box_of [dict get $macros $a]] ax1 ay1 ax2 ay2
  foreach b $slots {
    if {$a >= $b} {
      continue
    }
    lassign [box_of [dict get $macros $b]] bx1 by1 bx2 by2
    set dx [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
    set dy [expr {max($by1 - $ay2, $ay1 - $by2)}]
    if {max($dx, $dy) < $halo - 1e-6} {
      fail "$a and $b are [format %.2f [expr {max($dx, $dy)}]] um apart, the halo is $halo um"
      set keepout_ok 0
    }
  }
}

# channels: the space in front of a pin edge up to the next macro that overlaps it in y;
# a gap wider than 30 um is a placement region such as the array, not a channel
set widest_channel 30.0
set channels {}
foreach a $slots {
  set inst [dict get $macros $a]
  lassign [box_of $inst] ax1 ay1 ax2 ay2
  lassign [pin_edge $inst] edge direction
  set nearest ""
  set gap 1e9
  foreach b $slots {
    if {$a eq $b} {
      continue
    }
    lassign [box_of [dict get $macros $b]] bx1 by1 bx2 by2
    if {$by2 <= $ay1 || $by1 >= $ay2} {
      continue
    }
    set distance [expr {$direction > 0 ? $bx1 - $edge : $edge - $bx2}]
    if {$distance >= 0 && $distance < $gap} {
      set gap $distance
      set nearest $b
    }
  }
  if {$nearest eq "" || $gap > $widest_channel} {
    continue
  }
  set left [expr {$direction > 0 ? $edge : $edge - $gap}]
  set key [format "%.3f %.3f" $left [expr {$left + $gap}]]
  dict lappend channels $key $a
}
set channel_report {}
dict for {key members} $channels {
  lassign $key left right
  set pins 0
  foreach slot $members {
    incr pins [signal_pins [dict get $macros $slot]]
  }
  set width [expr {$right - $left}]
  set needed [expr {$pins / $tracks_per_um}]
  lappend channel_report [format "%.2f um for %d pins" $width $pins]
  if {$width < $needed - 1e-6} {
    fail [format "channel %.2f-%.2f um is %.2f um wide, its %d pins (%s) need %.2f um" $left $right $width $pins [join $members { }] $needed]
    set keepout_ok 0
  }

  # the placer is kept out of every channel by a soft blockage
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [um [$box xMin]] <= $left + 0.01 && [um [$box xMax]] >= $right - 0.01} {
      set covered 1
    }
  }
  if {!$covered} {
    fail [format "channel %.2f-%.2f um has no soft blockage" $left $right]
    set keepout_ok 0
  }
}
if {$keepout_ok} {
  pass "halo of $halo um round every macro; channels: [join $channel_report {; }], each with a soft blockage"
}

# pins: sides by group, layers inside the signal range, stubs on tracks

set tech [ord::get_db_tech]
set min_layer [$tech findLayer [setting MIN_ROUTING_LAYER]]
set max_layer [$tech findLayer [setting MAX_ROUTING_LAYER]]
if {[$min_layer getName] eq "M2" && [$max_layer getName] eq "M7"} {
  pass "signal routing layers M2 to M7"
} else {
  fail "signal routing layers are [$min_layer getName] to [$max_layer getName], not M2 to M7"
}

proc side_of {x1 y1 x2 y2} {
  global die_left die_right die_bottom die_top notch_x notch_y
  set near 0.01
  if {abs($x1 - $die_left) < $near} {
    return west
  }
  if {abs($y1 - $die_bottom) < $near} {
    return south
  }
  if {abs($x2 - $notch_x) < $near && $y1 >= $notch_y} {
    return "notch west"
  }
  if {abs($y2 - $notch_y) < $near && $x1 >= $notch_x} {
    return "notch south"
  }
  if {abs($x2 - $die_right) < $near} {
    return east
  }
  if {abs($y2 - $die_top) < $near} {
    return north
  }
  return inside
}

# whether the centre line of a pin box lies on a track of its layer
proc on_track {box} {
  set layer [$box getTechLayer]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$grid eq "NULL"} {
    return 0
  }
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set twice [expr {[$box yMin] + [$box yMax]}]
    set patterns [$grid getNumGridPatternsY]
  } else {
    set twice [expr {[$box xMin] + [$box xMax]}]
    set patterns [$grid getNumGridPatternsX]
  }
  for {set i 0} {$i < $patterns} {incr i} {
    if {[$layer getDirection] eq "HORIZONTAL"} {
      lassign [$grid getGridPatternY $i] origin count step
    } else {
      lassign [$grid getGridPatternX $i] origin count step
    }
    set offset [expr {$twice - 2 * $origin}]
    if {$offset >= 0 && $offset % (2 * $step) == 0 && $offset / (2 * $step) < $count} {
      return 1
    }
  }
  return 0
}

# the gaze stream is split over the two notch edges, and each edge must carry part of it
set groups {
  west {pixel_* rst_pixel_n clk_pixel}
  notch {gaze_*}
  south {clk_core rst_core_n scan_enable test_mode scan_in* scan_out*}
}
set sides {west {west} notch {{notch west} {notch south}} south {south}}
set corner_reach 40.0
set pixel_clock_reach 2.0
set pin_ok 1
set counts {}
set off_track {}
set centres {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set wanted ""
  dict for {group patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $group
      }
    }
  }
  if {$wanted eq ""} {
    fail "port $name belongs to no pin group"
    set pin_ok 0
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    fail "port $name is not placed"
    set pin_ok 0
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set level [$layer getRoutingLevel]
      if {$level < [$min_layer getRoutingLevel] || $level > [$max_layer getRoutingLevel]} {
        fail "port $name is on [$layer getName]"
        set pin_ok 0
      }
      if {![on_track $box]} {
        lappend off_track $name
      }
      set side [side_of [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      if {$side ni [dict get $sides $wanted]} {
        fail "port $name is on the $side side, its group belongs on the [join [dict get $sides $wanted] { or }] side"
        set pin_ok 0
      }
      if {$wanted eq "notch"} {
        set reach [expr {max(abs([um [$box xMin]] - $notch_x), abs([um [$box yMin]] - $notch_y))}]
        if {$reach > $corner_reach} {
          fail "port $name is [format %.1f $reach] um from the inside corner"
          set pin_ok 0
        }
      }
      dict set centres $name [list $side [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
    }
  }
  dict incr counts $side
}
if {[llength $off_track] > 0} {
  fail "[llength $off_track] ports are not centred on a track of their layer, for example [join [lrange [lsort -dictionary $off_track] 0 2] {, }]"
  set pin_ok 0
}
foreach edge {{notch west} {notch south}} {
  if {![dict exists $counts $edge]} {
    fail "no gaze pin on the $edge edge, the stream must use both notch edges"
    set pin_ok 0
  }
}

# the pixel clock beside the pixel pins on the west edge
set clock_gap ""
if {[dict exists $centres clk_pixel] && [lindex [dict get $centres clk_pixel] 0] eq "west"} {
  lassign [dict get $centres clk_pixel] side clock_x clock_y
  dict for {name centre} $centres {
    if {[string match pixel_* $name] || $name eq "rst_pixel_n"} {
      set gap [expr {hypot([lindex $centre 1] - $clock_x, [lindex $centre 2] - $clock_y)}]
      if {$clock_gap eq "" || $gap < $clock_gap} {
        set clock_gap $gap
      }
    }
  }
}
if {$clock_gap eq ""} {
  fail "clk_pixel is not on the west edge beside the pixel pins"
  set pin_ok 0
} elseif {$clock_gap > $pixel_clock_reach} {
  fail [format "clk_pixel is %.2f um from the nearest pixel pin, at most %.1f um is allowed" $clock_gap $pixel_clock_reach]
  set pin_ok 0
}
if {$pin_ok} {
  set by_side [lmap side [lsort [dict keys $counts]] {string cat "[dict get $counts $side] $side"}]
  pass [format "pins by side: %s; gaze pins on both notch edges within %.0f um of the inside corner; clk_pixel %.2f um from the pixel pins; all on M2 to M7 and centred on tracks" \
    [join $by_side {, }] $corner_reach $clock_gap]
}

# supplies: every supply pin of every instance is on VDD or VSS

set unpowered {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend unpowered "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unpowered] == 0} {
  pass "every supply pin of [llength [$block getInsts]] instances is on VDD or VSS"
} else {
  fail "[llength $unpowered] supply pins are not on their net, for example [lrange $unpowered 0 2]"
}

# scan: no plain flop left, chains complete and balanced when stitched

proc clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach pin {CLK A} {
      set input [[$driver getInst] findITerm $pin]
      if {$input ne "NULL"} {
        set next $input
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set iterm $next
  }
  return ""
}

set scan_flops {}
set plain_flops {}
set other_flops {}
set stitched 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    dict set scan_flops [$inst getName] $inst
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      incr stitched
    }
  } elseif {[regexp {^DFF[HL]Q} $master]} {
    lappend plain_flops [$inst getName]
  } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master]} {
    lappend other_flops "[$inst getName] ($master)"
  }
}
if {[llength $plain_flops] == 0 && [dict size $scan_flops] > 0} {
  pass "[dict size $scan_flops] scan flops, no plain flop left, [llength $other_flops] flops with asynchronous pins left unscanned"
} else {
  fail "[llength $plain_flops] plain flops left beside [dict size $scan_flops] scan flops, for example [lrange $plain_flops 0 2]"
}

# the SI pins (their instances) and "port" for scan_out[chain] that a net reaches through BUF and AND2
# cells, at most 16 cells deep
proc chain_stops {net chain depth} {
  set stops {}
  if {"scan_out\[$chain\]" in [lmap term [$net getBTerms] {$term getName}]} {
    lappend stops port
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    if {$pin eq "SI"} {
      lappend stops $inst
    } elseif {$depth < 16 && $pin in {A B} && [regexp {^(BUF|AND2)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend stops {*}[chain_stops $output $chain [expr {$depth + 1}]]
      }
    }
  }
  return $stops
}

if {$stitched == 0 && $stage eq "floorplan"} {
  pass "chains are not stitched yet at the floorplan"
} elseif {$stitched == 0} {
  fail "no scan flop has its SI connected after placement"
} else {
  set seen {}
  set lengths {}
  set chain_ok 1
  for {set chain 0} {$chain < 9} {incr chain} {
    set wanted_clock [expr {$chain < 8 ? "clk_core" : "clk_pixel"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set ended 0
    while {$net ne "NULL"} {
      if {"scan_out\[$chain\]" in [lmap term [$net getBTerms] {$term getName}]} {
        set ended 1
        break
      }
      # the scan inputs and the scan_out port that the net reaches through buffers and the gate
      # that holds scan_out low outside shift (repair buffers on functional loads lead nowhere)
      set stops [chain_stops $net $chain 0]
      if {[llength $stops] > 1} {
        fail "chain $chain forks at net [$net getName]: [lrange $stops 0 3]"
        set chain_ok 0
        break
      }
      if {[llength $stops] == 0} {
        break
      }
      set stop [lindex $stops 0]
      if {$stop eq "port"} {
        set ended 1
        break
      }
      set next $stop
      set name [$next getName]
      if {[dict exists $seen $name]} {
        fail "chain $chain reaches $name a second time"
        set chain_ok 0
        break
      }
      dict set seen $name $chain
      set source [clock_source [$next findITerm CLK]]
      if {$source ne $wanted_clock} {
        fail "chain $chain holds $name on '$source', the chain runs on $wanted_clock"
        set chain_ok 0
      }
      incr length
      set net [[$next findITerm QN] getNet]
    }
    if {!$ended} {
      fail "chain $chain does not reach scan_out\[$chain\]"
      set chain_ok 0
    }
    lappend lengths $length
  }
  set core_lengths [lrange $lengths 0 7]
  if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
    fail "core chains are not balanced: $core_lengths"
    set chain_ok 0
  }
  if {[dict size $seen] != [dict size $scan_flops]} {
    fail "chains hold [dict size $seen] of [dict size $scan_flops] scan flops"
    set chain_ok 0
  }
  if {$chain_ok} {
    pass "nine chains from scan_in to scan_out: [join $core_lengths { }] flops on clk_core, [lindex $lengths 8] on clk_pixel"
  }
}

foreach key $judged {
  if {[dict exists $pending_rows $key] && $key ni $pending_failed} {
    fail "nothing fails under the pending row $key: remove the row"
  }
}

if {[llength $pending_failed] > 0} {
  puts "floorplan check ($stage): $violations violations, [llength $pending_failed] pending ([join $pending_failed {, }])"
} else {
  puts "floorplan check ($stage): $violations violations"
}
if {$violations > 0} {
  exit 1
}
