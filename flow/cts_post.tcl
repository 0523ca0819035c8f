set block [ord::get_db_block]

# the nets above a buffer, followed up through clock buffers and inverters to the first other driver
proc nets_above {inst} {
  set nets {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      break
    }
    lappend nets [$net getName]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      break
    }
    set inst $driver
  }
  return $nets
}

# leaf buffers of the tree: buffers whose output clocks flops directly, with the nets above them
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set clocks_flop 0
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} {
      set clocks_flop 1
      break
    }
  }
  if {$clocks_flop} {
    lappend leaves [list $inst [nets_above $inst]]
  }
}

# each SRAM clock pin joins the nearest leaf of the tree that grew from its own net
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set iterm [$inst findITerm clk]
  set property [odb::dbStringProperty_find $inst et_clock_net]
  if {$property eq "NULL" || [$iterm getNet] ne "NULL"} {
    utl::error FLW 44 "$name was not held out of the tree build"
  }
  set root [$property getValue]
  set pin [$iterm getBBox]
  set best ""
  set best_distance 1e18
  foreach candidate $leaves {
    lassign $candidate leaf above
    if {$root ni $above} {
      continue
    }
    set box [$leaf getBBox]
    set distance [expr {abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 42 "no leaf of the tree from $root for $name"
  }
  set leaf_net [[$best findITerm Y] getNet]
  $iterm connect $leaf_net
  utl::info FLW 43 "$name clock on [$leaf_net getName] from [$best getName], [expr {$best_distance / [$block getDbUnitsPerMicron]}] um away"
}

# the constraints again, now that the tree is built, so that the port budgets count from its mean arrival
set ::clock_tree_built 1
source $::env(ET_SDC_FUNC)
source $::env(ET_FLOW_DIR)/resize_pre.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
