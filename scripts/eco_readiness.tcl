source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# slow corner only, so that each pin's slack is the sign-off SS figure
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ET_DB)
read_sdc $::env(ET_SDC)
set_propagated_clock [all_clocks]
if {![file exists $::env(ET_SPEF)]} {
  utl::error FLW 130 "eco_readiness: no parasitics at $::env(ET_SPEF)"
}
read_spef $::env(ET_SPEF)
puts "eco_readiness: $::env(ET_DB) with $::env(ET_SDC) and $::env(ET_SPEF) at SS"
report_worst_slack -max -digits 1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  puts "eco_readiness: FAIL $message"
  incr failures
}

proc is_filler {master} {
  return [string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]
}

# a leaf is a tree net (clknet_leaf_N_ROOT, clknet_L_N__leaf_ROOT or clknet_L_N_M_ROOT) that drives a register
proc is_leaf {net} {
  if {![regexp {^clknet_(?:leaf_[0-9]+|[0-9]+_[0-9]+__leaf|[0-9]+(?:_[0-9]+)+)_.+$} [$net getName]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      return 1
    }
  }
  return 0
}

# the tree's fullest register leaf bounds what a new flop may add to a leaf
set leaf_limit 0
foreach net [$block getNets] {
  if {[is_leaf $net]} {
    set leaf_limit [expr {max($leaf_limit, [llength [$net getITerms]] - 1)}]
  }
}
if {$leaf_limit == 0} {
  fail "no clock leaf nets in the database"
}
puts [format "eco_readiness: fullest clock leaf %d sinks" $leaf_limit]

# name, instances (matched without the database's escapes), cells the ECO adds, least setup slack in ps, window margin in um
# the two requantization units sit apart, so each is a region of its own
set regions [subst -nocommands -nobackslashes {
  boundary {u_stats/u_boundary/*} 84 none 10.0
  rounding_0 {u_cnn/g_requant\[0\].u_requant/u_round/*} 40 $::env(ET_ROUNDING_SLACK) 10.0
  rounding_1 {u_cnn/g_requant\[1\].u_requant/u_round/*} 40 $::env(ET_ROUNDING_SLACK) 10.0
}]

foreach {region pattern added min_slack margin} $regions {
  set insts {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]] && ![is_filler [$inst getMaster]]} {
      lappend insts $inst
    }
  }
  if {[llength $insts] == 0} {
    fail "$region: no instance matches $pattern"
    continue
  }

  # bounding box and mean cell area
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  set area 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
    set area [expr {$area + double([$box getDX]) * [$box getDY]}]
  }
  set mean_area [expr {$area / [llength $insts] / $dbu / $dbu}]
  set grow [expr {round($margin * $dbu)}]
  set wx0 [expr {$x0 - $grow}]
  set wy0 [expr {$y0 - $grow}]
  set wx1 [expr {$x1 + $grow}]
  set wy1 [expr {$y1 + $grow}]
  puts [format "eco_readiness: %s %d cells in (%.2f %.2f) (%.2f %.2f), mean cell %.3f um2" $region [llength $insts] \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] $mean_area]

  # free row area in the window: rows less every cell but filler and decap
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set dx [expr {min($wx1, [$box xMax]) - max($wx0, [$box xMin])}]
    set dy [expr {min($wy1, [$box yMax]) - max($wy0, [$box yMin])}]
    if {$dx > 0 && $dy > 0} {
      set rows [expr {$rows + double($dx) * $dy}]
    }
  }
  set used 0.0
  foreach inst [$block getInsts] {
    if {[is_filler [$inst getMaster]] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set dx [expr {min($wx1, [$box xMax]) - max($wx0, [$box xMin])}]
    set dy [expr {min($wy1, [$box yMax]) - max($wy0, [$box yMin])}]
    if {$dx > 0 && $dy > 0} {
      set used [expr {$used + double($dx) * $dy}]
    }
  }
  set free [expr {($rows - $used) / $dbu / $dbu}]
  set needed [expr {2.0 * $added * $mean_area}]
  puts [format "eco_readiness: %s free %.1f um2 of %.1f um2 within %.1f um, twice the ECO's %d cells need %.1f um2" \
    $region $free [expr {$rows / $dbu / $dbu}] $margin $added $needed]
  if {$free < $needed} {
    fail "$region: free area [format %.1f $free] um2 under [format %.1f $needed] um2"
  }

  # setup slack through the region's cell outputs
  set worst 1e30
  set worst_pin ""
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {$slack ne "INF" && $slack < $worst} {
        set worst $slack
        set worst_pin [get_full_name $pin]
      }
    }
  }
  if {$worst_pin eq ""} {
    fail "$region: no timed output pin"
    continue
  }
  puts [format "eco_readiness: %s worst setup slack %.1f ps at %s" $region $worst $worst_pin]
  if {$min_slack ne "none" && $worst < $min_slack} {
    fail "$region: setup slack [format %.1f $worst] ps under $min_slack ps"
  }

  # clock leaves of the registers in the window
  set leaves {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < $wx0 || [$box xMax] > $wx1 || [$box yMin] < $wy0 || [$box yMax] > $wy1} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set net [$clock getNet]
    if {[is_leaf $net]} {
      dict set leaves [$net getName] [expr {[llength [$net getITerms]] - 1}]
    }
  }
  set room 0
  dict for {name sinks} $leaves {
    if {$sinks < $leaf_limit} {
      incr room
    }
  }
  puts [format "eco_readiness: %s %d clock leaves in the window, %d with fewer than %d sinks" $region \
    [dict size $leaves] $room $leaf_limit]
  if {$room == 0} {
    fail "$region: no clock leaf with room in the window"
  }
}

if {$failures > 0} {
  puts "eco_readiness: $failures failures"
} else {
  puts "eco_readiness: pass"
}
puts "eco_readiness: done"
