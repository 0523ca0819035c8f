# the failing case of scripts/check_eco_frozen.tcl (make eco_frozen_selftest): ET_CASE_DB is a copy of ET_DB
# with one macro moved and one strap cut
read_db $::env(ET_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the first macro by name, one placement site east
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [$inst getName] $inst]
  }
}
if {[llength $macros] == 0} {
  puts "make_case: no macro in $::env(ET_DB)"
  exit 1
}
set inst [lindex [lsort -index 0 $macros] 0 1]
set step [expr {round(0.054 * $dbu)}]
lassign [$inst getOrigin] x y
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setOrigin [expr {$x + $step}] $y
$inst setPlacementStatus $status
if {[lindex [$inst getOrigin] 0] != $x + $step} {
  puts "make_case: [$inst getName] did not move"
  exit 1
}
puts "make_case: moved [$inst getName] by $step units east"

# the westmost or southmost M9 strap of VDD, cut in two with a 2 um gap at its middle
set net [$block findNet VDD]
set straps {}
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M9" && [$box getWireShapeType] eq "STRIPE"} {
      lappend straps [list [$box xMin] [$box yMin] $box $swire]
    }
  }
}
if {[llength $straps] == 0} {
  puts "make_case: VDD has no M9 strap"
  exit 1
}
lassign [lindex [lsort -integer -index 0 [lsort -integer -index 1 $straps]] 0] x1 y1 box swire
set x2 [$box xMax]
set y2 [$box yMax]
set layer [$box getTechLayer]
set half_gap [expr {$dbu}]
odb::dbSBox_destroy $box
if {$x2 - $x1 > $y2 - $y1} {
  set middle [expr {($x1 + $x2) / 2}]
  odb::dbSBox_create $swire $layer $x1 $y1 [expr {$middle - $half_gap}] $y2 STRIPE
  odb::dbSBox_create $swire $layer [expr {$middle + $half_gap}] $y1 $x2 $y2 STRIPE
} else {
  set middle [expr {($y1 + $y2) / 2}]
  odb::dbSBox_create $swire $layer $x1 $y1 $x2 [expr {$middle - $half_gap}] STRIPE
  odb::dbSBox_create $swire $layer $x1 [expr {$middle + $half_gap}] $x2 $y2 STRIPE
}
puts "make_case: cut the VDD M9 strap ($x1 $y1 $x2 $y2) at $middle"

write_db $::env(ET_CASE_DB)
puts "make_case: wrote $::env(ET_CASE_DB)"
