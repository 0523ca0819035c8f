proc fail {message} {
  puts "check_eco_frozen: $message"
  puts "ECO FROZEN CHECK FAIL"
  exit 1
}

foreach name {ET_DB ET_BASE_DB} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    fail "$name must name an existing .odb"
  }
}

# the ECO in the session's database, the base in a second one
read_db $::env(ET_DB)
set block [ord::get_db_block]
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(ET_BASE_DB)
set base_chip [$base_db getChip]
if {$block eq "NULL" || $base_chip eq "NULL" || [$base_chip getBlock] eq "NULL"} {
  fail "a database holds no block"
}
set base_block [$base_chip getBlock]
puts "check_eco_frozen: ECO  $::env(ET_DB)"
puts "check_eco_frozen: base $::env(ET_BASE_DB)"

set dbu [$block getDbUnitsPerMicron]
if {[$base_block getDbUnitsPerMicron] != $dbu} {
  fail "the databases have $dbu and [$base_block getDbUnitsPerMicron] units per micron"
}
# enough decimals that every database unit prints apart
set digits [string length [expr {$dbu - 1}]]

proc um {value} {
  global dbu digits
  return [format "%.*f" $digits [expr {double($value) / $dbu}]]
}

proc macros {block} {
  set result {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lassign [$inst getOrigin] x y
      dict set result [$inst getName] "[$master getName] at ([um $x], [um $y]) [$inst getOrient]"
    }
  }
  return $result
}

# every special wire and via of every net: net, layer or via, shape type and box
proc special_shapes {block} {
  set result {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer "via [$via getName]"
        } else {
          set layer [[$box getTechLayer] getName]
        }
        lappend result "[$net getName] $layer [$box getWireShapeType]\
          [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
      }
    }
  }
  return $result
}

# print at most this many lines of each kind, since a rebuilt grid would differ in every shape
set shown 100
proc report {label lines} {
  global shown
  foreach line [lrange $lines 0 [expr {$shown - 1}]] {
    puts "check_eco_frozen: $label $line"
  }
  if {[llength $lines] > $shown} {
    puts "check_eco_frozen: $label ... [expr {[llength $lines] - $shown}] more"
  }
}

# macros
set eco_macros [macros $block]
set base_macros [macros $base_block]
set macro_lines {}
dict for {name place} $base_macros {
  if {![dict exists $eco_macros $name]} {
    lappend macro_lines "$name: $place in the base, missing from the ECO"
  } elseif {[dict get $eco_macros $name] ne $place} {
    lappend macro_lines "$name: $place in the base, [dict get $eco_macros $name] in the ECO"
  }
}
dict for {name place} $eco_macros {
  if {![dict exists $base_macros $name]} {
    lappend macro_lines "$name: $place in the ECO, not in the base"
  }
}
report "macro" [lsort $macro_lines]

# special shapes, counted, since a shape may be drawn twice
set base_shapes [special_shapes $base_block]
set eco_shapes [special_shapes $block]
foreach shape $base_shapes {
  incr count($shape)
}
set added {}
foreach shape $eco_shapes {
  if {[info exists count($shape)] && $count($shape) > 0} {
    incr count($shape) -1
  } else {
    lappend added $shape
  }
}
set missing {}
foreach {shape left} [array get count] {
  for {set i 0} {$i < $left} {incr i} {
    lappend missing $shape
  }
}
report "shape missing from the ECO:" [lsort $missing]
report "shape not in the base:" [lsort $added]

puts "check_eco_frozen: [dict size $base_macros] macros in the base and [dict size $eco_macros] in the ECO,\
  [llength $macro_lines] with a difference; [llength $base_shapes] special shapes in the base and [llength $eco_shapes] in the ECO,\
  [llength $missing] missing from the ECO, [llength $added] not in the base"

if {[dict size $base_macros] == 0 || [dict size $eco_macros] == 0} {
  fail "a database has no macros, so there is nothing to compare"
}
if {[llength $base_shapes] == 0 || [llength $eco_shapes] == 0} {
  fail "a database has no special wires or vias, so there is nothing to compare"
}
if {[llength $macro_lines] > 0 || [llength $missing] > 0 || [llength $added] > 0} {
  fail "macros or special shapes differ from the base"
}
puts "ECO FROZEN CHECK PASS"
