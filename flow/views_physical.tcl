source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

set design $::env(ET_VIEW_DESIGN)
set out $::env(ET_VIEW_OUT)

# slow liberty, to tell logic cells from physical-only ones
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(ET_VIEW_RESULTS)/6_final.odb
set block [ord::get_db_block]
if { [$block getName] != $design } {
  error "views: the database holds [$block getName], not $design"
}

# abstract
write_abstract_lef -bloat_occupied_layers $out/$design.lef

# OpenROAD keeps obstructions over the notch of a polygonal die, and the abstract bloats each occupied layer to the
# bounding box, so both would close the notch to the chip. Every obstruction is therefore cut back to the outline.
set microns [$block getDbUnitsPerMicron]
set notches {}
foreach obstruction [$block getObstructions] {
  if { [$obstruction isSystemReserved] } {
    set box [$obstruction getBBox]
    set rect [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr { $value / double($microns) } }]
    if { $rect ni $notches } {
      lappend notches $rect
    }
  }
}

proc cut_rect { rect notches } {
  set pieces [list $rect]
  foreach notch $notches {
    lassign $notch notch_x1 notch_y1 notch_x2 notch_y2
    set kept {}
    foreach piece $pieces {
      lassign $piece x1 y1 x2 y2
      if { $x2 <= $notch_x1 || $x1 >= $notch_x2 || $y2 <= $notch_y1 || $y1 >= $notch_y2 } {
        lappend kept $piece
        continue
      }
      set bottom [expr { max($y1, $notch_y1) }]
      set top [expr { min($y2, $notch_y2) }]
      if { $y1 < $notch_y1 } {
        lappend kept [list $x1 $y1 $x2 $notch_y1]
      }
      if { $y2 > $notch_y2 } {
        lappend kept [list $x1 $notch_y2 $x2 $y2]
      }
      if { $x1 < $notch_x1 } {
        lappend kept [list $x1 $bottom $notch_x1 $top]
      }
      if { $x2 > $notch_x2 } {
        lappend kept [list $notch_x2 $bottom $x2 $top]
      }
    }
    set pieces $kept
  }
  return $pieces
}

set stream [open $out/$design.lef]
set lines [split [read $stream] \n]
close $stream
set cut {}
set in_obstruction 0
foreach line $lines {
  if { [regexp {^\s*OBS\s*$} $line] } {
    set in_obstruction 1
  } elseif { $in_obstruction && [regexp {^\s*END\s*$} $line] } {
    set in_obstruction 0
  } elseif { $in_obstruction && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x1 y1 x2 y2] } {
    foreach piece [cut_rect [list $x1 $y1 $x2 $y2] $notches] {
      lappend cut "${indent}RECT  [join $piece] ;"
    }
    continue
  } elseif { $in_obstruction && ![regexp {^\s*LAYER \S+ ;\s*$} $line] } {
    error "views: unexpected obstruction line in $design.lef: $line"
  }
  lappend cut $line
}

# layers left without a rectangle go
set lef_lines {}
foreach line $cut next [lrange $cut 1 end] {
  if { [regexp {^\s*LAYER \S+ ;\s*$} $line] && ![regexp {^\s*RECT } $next] } {
    continue
  }
  lappend lef_lines $line
}
set lef [join $lef_lines \n]
set stream [open $out/$design.lef w]
puts -nonewline $stream $lef
close $stream
puts "views: LEF obstructions cut back from [llength $notches] notch rectangles"

if { ![regexp "MACRO $design\\s.*?SIZE (\\S+) BY (\\S+) ;" $lef -> lef_width lef_height] } {
  error "views: no SIZE for $design in $design.lef"
}

set die [$block getDieArea]
set die_width [expr { [$die dx] / double($microns) }]
set die_height [expr { [$die dy] / double($microns) }]
set boxes [list "die area" [list $die_width $die_height]]
if { [env_var_exists_and_non_empty ET_VIEW_DIE_BOX] } {
  lappend boxes "ET_VIEW_DIE_BOX" $::env(ET_VIEW_DIE_BOX)
}
foreach {source box} $boxes {
  lassign $box width height
  if { abs($lef_width - $width) > 0.001 || abs($lef_height - $height) > 0.001 } {
    error "views: $design.lef is $lef_width by $lef_height um, the $source $width by $height um"
  }
}
puts "views: LEF size $lef_width by $lef_height um"

set lef_pins [lsort [lmap pin [regexp -all -inline -line {^\s*PIN \S+} $lef] { lindex $pin 1 }]]
set ports [lsort [lmap bterm [$block getBTerms] { $bterm getName }]]
if { $lef_pins != $ports } {
  set missing {}
  foreach port $ports {
    if { $port ni $lef_pins } {
      lappend missing $port
    }
  }
  error "views: $design.lef has [llength $lef_pins] pins for [llength $ports] ports (missing: [lrange $missing 0 9])"
}
puts "views: LEF pins [llength $lef_pins], block ports [llength $ports]"

# netlists, with supplies and physical cells for LVS, and without for timing and simulation
write_verilog -include_pwr_gnd $out/${design}_physical.v
write_verilog -remove_cells [find_physical_only_masters] $out/$design.v

# parasitics
# ASAP7 has one set of extraction rules, so the SS, TT and FF files hold one extraction under three names.
# The extractor writes a capacitance table into the working folder, so it runs in the scratch folder.
cd $::env(ET_VIEW_WORK)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/${design}_SS.spef
file delete -force $design.totCap
file copy -force $out/${design}_SS.spef $out/${design}_TT.spef
file copy -force $out/${design}_SS.spef $out/${design}_FF.spef

set stream [open $out/${design}_SS.spef]
set spef [read $stream]
close $stream
set nets [regexp -all -line {^\*D_NET } $spef]
if { ![regexp -line "^\\*DESIGN \"$design\"" $spef] || $nets == 0 } {
  error "views: ${design}_SS.spef names no $design or has no nets"
}
puts "views: SPEF nets $nets"

puts "views: done"
