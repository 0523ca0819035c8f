# the flow sources this file inside a procedure, and the procedures below share these
global core_top core_bottom stack_gap tracks_per_um

set block [ord::get_db_block]
set arrangement $::env(ET_ARRANGEMENT)

proc um {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# outline from the die polygon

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
if {[llength $die_xs] != 6} {
  utl::error FLW 1 "the die must have six vertices, it has [llength $die_xs]"
}
set die_left [tcl::mathfunc::min {*}$die_xs]
set die_right [tcl::mathfunc::max {*}$die_xs]
set die_bottom [tcl::mathfunc::min {*}$die_ys]
set die_top [tcl::mathfunc::max {*}$die_ys]

# the inside corner is the vertex that lies on neither side of the bounding box
foreach x $die_xs y $die_ys {
  if {$x != $die_left && $x != $die_right && $y != $die_bottom && $y != $die_top} {
    set notch_x $x
    set notch_y $y
  }
}
if {$notch_x != ($die_left + $die_right) / 2.0 || $notch_y != ($die_bottom + $die_top) / 2.0} {
  utl::error FLW 2 "the notch at ($notch_x, $notch_y) is not the northeast quarter"
}

set margin $::env(ET_CORE_MARGIN)
set core_left [expr {$die_left + $margin}]
set core_bottom [expr {$die_bottom + $margin}]
set core_right [expr {$die_right - $margin}]
set core_top [expr {$die_top - $margin}]
set corner_x [expr {$notch_x - $margin}]
set corner_y [expr {$notch_y - $margin}]

# macros by master and wrapper instance

set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {![regexp {(u_[a-z0-9]+)/u_macro$} [$inst getName] -> slot]} {
    utl::error FLW 3 "macro [$inst getName] is not inside an sram wrapper"
  }
  dict set macros $slot $inst
}

set expected {
  u_raw fakeram_256x64 u_l1a fakeram_256x64 u_l1b fakeram_256x64
  u_skipa fakeram_256x128 u_skipb fakeram_256x128 u_l2a fakeram_256x128 u_l2b fakeram_256x128
  u_l3a fakeram7_64x256 u_l3b fakeram7_64x256 u_l3c fakeram7_64x256
  u_wgta fakeram7_256x256 u_wgtb fakeram7_256x256
}
dict for {slot master} $expected {
  if {![dict exists $macros $slot]} {
    utl::error FLW 4 "no macro found for $slot"
  }
  set found [[[dict get $macros $slot] getMaster] getName]
  if {$found ne $master} {
    utl::error FLW 5 "$slot holds $found, expected $master"
  }
}
if {[dict size $macros] != 12} {
  utl::error FLW 6 "found [dict size $macros] macros, expected 12"
}

proc width_of {inst} {
  return [um [[$inst getMaster] getWidth]]
}

proc height_of {inst} {
  return [um [[$inst getMaster] getHeight]]
}

# origins on a 2.16 um grid in y put the M4 pins on M4 tracks and the edges on row boundaries
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# pins on a west edge face east with MY
proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# channel widths give one vertical track on M3, M5 or M7 to every pin facing the channel
set tracks_per_um [expr {1 / 0.036 + 1 / 0.048 + 1 / 0.064}]

proc channel_for {pins} {
  set width [expr {$pins / $::tracks_per_um}]
  return [expr {ceil($width / 0.54) * 0.54}]
}

proc signal_pins {inst} {
  set count 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      incr count
    }
  }
  return $count
}

set stack_gap 1.08
set back_gap 1.08
set array_gap 4.32
set input_strip 8.64
set east_band 10.8

# west arm: two column pairs, each pair facing one north-south channel

set column1 [list [dict get $macros u_raw] [dict get $macros u_skipa]]
set column2 [list [dict get $macros u_l1a] [dict get $macros u_skipb]]
set column3 [list [dict get $macros u_l1b] [dict get $macros u_l2a]]
set column4 [list [dict get $macros u_l2b]]

proc column_pins {column} {
  set count 0
  foreach inst $column {
    incr count [signal_pins $inst]
  }
  return $count
}

set channel1 [channel_for [expr {[column_pins $column1] + [column_pins $column2]}]]
set channel2 [channel_for [expr {[column_pins $column3] + [column_pins $column4]}]]
set narrow [width_of [dict get $macros u_raw]]

# the input strip at the west edge and the band at the notch edge share whatever the box has to spare
set west_needed [expr {$input_strip + 4 * $narrow + $channel1 + $back_gap + $channel2 + $east_band}]
set west_spare [expr {$corner_x - $core_left - $west_needed}]
if {$west_spare < 0} {
  utl::error FLW 7 [format "the west arm is %.2f um too narrow for its columns" [expr {-$west_spare}]]
}
set column1_x [snap_down [expr {$core_left + $input_strip + $west_spare / 2}] 0.432]
set column2_x [snap_up [expr {$column1_x + $narrow + $channel1}] 0.432]
set column3_x [snap_up [expr {$column2_x + $narrow + $back_gap}] 0.432]
set column4_x [snap_up [expr {$column3_x + $narrow + $channel2}] 0.432]

# columns hang from the top edge, the short l1 and raw stores at their south ends
proc stack_down {column x orientation} {
  set top $::core_top
  foreach inst [lreverse $column] {
    set y [snap_down [expr {$top - [height_of $inst]}] 2.16]
    place $inst $x $y $orientation
    set top [expr {$y - $::stack_gap}]
  }
  return [expr {$top + $::stack_gap}]
}

set column1_bottom [stack_down $column1 $column1_x MY]
set column2_bottom [stack_down $column2 $column2_x R0]
set column3_bottom [stack_down $column3 $column3_x MY]
set column4_bottom [stack_down $column4 $column4_x R0]

# array flanks: the weight store and the l3 rows face the array from the west and from the south arm

if {$arrangement eq "flank"} {
  set west_column [list [dict get $macros u_wgta]]
  set east_column1 [list [dict get $macros u_wgtb] [dict get $macros u_l3a]]
  set east_column2 [list [dict get $macros u_l3b] [dict get $macros u_l3c]]
} elseif {$arrangement eq "east"} {
  set west_column [list [dict get $macros u_l3b] [dict get $macros u_l3c]]
  set east_column1 [list [dict get $macros u_wgtb] [dict get $macros u_l3a]]
  set east_column2 [list [dict get $macros u_wgta]]
} else {
  utl::error FLW 8 "unknown arrangement $arrangement"
}

proc stack_up {column x orientation} {
  set bottom $::core_bottom
  foreach inst $column {
    set bottom [snap_up $bottom 2.16]
    place $inst $x $bottom $orientation
    set bottom [expr {$bottom + [height_of $inst] + $::stack_gap}]
  }
  return [expr {$bottom - $::stack_gap}]
}

set wide [width_of [dict get $macros u_wgta]]
stack_up $west_column $core_left MY

set east_column1_x [snap_up [expr {$corner_x + $array_gap}] 0.432]
set east_column1_top [stack_up $east_column1 $east_column1_x R0]
set channel3 [channel_for [column_pins $east_column2]]
set east_column2_x [snap_up [expr {$east_column1_x + $wide + $channel3}] 0.432]
set east_column2_top [stack_up $east_column2 $east_column2_x R0]
if {$east_column1_top > $corner_y - 4.32} {
  utl::error FLW 9 "the south arm is too low for its macro column: top at $east_column1_top um"
}

# soft blockages keep the placer out of the channels, hold buffers may still land there later
proc channel_blockage {x1 y1 x2 y2} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
}

channel_blockage [expr {$column1_x + $narrow}] [expr {max($column1_bottom, $column2_bottom)}] $column2_x $core_top
channel_blockage [expr {$column3_x + $narrow}] $column4_bottom $column4_x $core_top
channel_blockage [expr {$east_column1_x + $wide}] $core_bottom $east_column2_x $east_column2_top

utl::info FLW 10 [format "arrangement %s, channels %.2f %.2f %.2f um" $arrangement $channel1 $channel2 $channel3]

# pins

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

set pin_pitch 0.96

# Stubs are centred on a track of their layer, because the router reaches an off-track stub only through a via
# and leaves such M4 stubs beside the notch's obstruction unconnected (DRT-0206).
proc on_track {layer value} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [[ord::get_db_block] findTrackGrid $tech_layer]
  if {[$tech_layer getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set track [expr {round(($value * $dbu - $origin) / double($step))}]
  return [expr {($origin + $track * $step) / double($dbu)}]
}

# a pin on a vertical edge is an M4 stub pointing into the die, on a horizontal edge an M5 stub
proc west_pins {names x y step} {
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list $x [on_track M4 $y]] -pin_size {0.48 0.024}
    set y [expr {$y + $step}]
  }
}

proc south_pins {names x y step} {
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list [on_track M5 $x] $y] -pin_size {0.024 0.48}
    set x [expr {$x + $step}]
  }
}

# pixel stream, its reset and its clock enter at the west edge beside the input stage, the clock one free
# slot below the stream
set pixel_names [concat [ports pixel_*] [ports rst_pixel_n]]
set pixel_y [expr {$column1_bottom - [llength $pixel_names] * $pin_pitch / 2}]
west_pins $pixel_names [expr {$die_left + 0.24}] $pixel_y $pin_pitch
west_pins [list clk_pixel] [expr {$die_left + 0.24}] [expr {$pixel_y - 2 * $pin_pitch}] $pin_pitch

# gaze stream split over the two notch edges, starting next to the inside corner
set gaze_names [concat [ports gaze_tvalid] [ports gaze_tlast] [ports gaze_tready] [ports gaze_tdata*]]
set half [expr {[llength $gaze_names] / 2}]
south_pins [lrange $gaze_names 0 $half-1] [expr {$notch_x + 2.16}] [expr {$notch_y - 0.24}] $pin_pitch
west_pins [lrange $gaze_names $half end] [expr {$notch_x - 0.24}] [expr {$notch_y + 2.16}] $pin_pitch

# core clock, core reset and test controls on the south edge below the array
set south_y [expr {$die_bottom + 0.24}]
set array_centre [expr {($core_left + $wide + $corner_x) / 2}]
set clock_names [list clk_core rst_core_n scan_enable test_mode]
set clock_x [expr {$array_centre - 2 * $pin_pitch}]
south_pins $clock_names $clock_x $south_y $pin_pitch

# the pixel chain stays at the west end, near the input stage
south_pins [list scan_in\[8\] scan_out\[8\]] [expr {$core_left + 2.16}] $south_y $pin_pitch

# core chains enter and leave in pairs spread along the south edge, clear of the clock group
set span [expr {($core_right - $core_left) / 8}]
for {set chain 0} {$chain < 8} {incr chain} {
  set x [expr {$core_left + ($chain + 0.5) * $span}]
  if {abs($x - $array_centre) < 6} {
    set x [expr {$array_centre + 6}]
  }
  south_pins [list scan_in\[$chain\] scan_out\[$chain\]] $x $south_y $pin_pitch
}
