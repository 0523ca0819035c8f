# The gaze pins of a database placed before the pin plan changed, moved to where flow/floorplan.tcl now puts them:
# every gaze pin on the notch's south edge in the order tvalid, tlast, tready, tdata[0] to tdata[31].
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set names [list gaze_tvalid gaze_tlast gaze_tready]
for {set bit 0} {$bit < 32} {incr bit} {
  lappend names "gaze_tdata\[$bit\]"
}
set anchor [[lindex [[$block findBTerm gaze_tvalid] getBPins] 0] getBBox]
set x [expr {([$anchor xMin] + [$anchor xMax]) / 2.0 / $dbu}]
set y [expr {([$anchor yMin] + [$anchor yMax]) / 2.0 / $dbu}]
set moved 0
foreach name $names {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set here_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set here_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {abs($here_x - $x) > 0.001 || abs($here_y - $y) > 0.001} {
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.48}
    incr moved
  }
  set x [expr {$x + 0.96}]
}
utl::info FLW 80 "$moved gaze pins moved to the notch's south edge"
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
