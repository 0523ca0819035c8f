set_propagated_clock [all_clocks]

# The tree builder can hang a group of registers on a leaf far from them (up to 115 um and 48 ps of wire on
# this block), and such a group then sets the latest arrival. A register over 40 um from its leaf moves to the
# nearest leaf of the same tree within 40 um that has fewer than 24 registers; those left get a copy of
# their leaf's buffer at their centre, at the same depth.
set leaf_reach 40.0
set leaf_limit 24
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tree_leaves [dict create]
set leaf_registers [dict create]
foreach net [$block getNets] {
  if {![regexp {^clknet_(?:leaf_[0-9]+|[0-9]+_[0-9]+__leaf|[0-9]+(?:_[0-9]+)+)_(.+)$} [$net getName] -> root]} {
    continue
  }
  set registers {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers $iterm
    }
  }
  if {$driver ne "" && [llength $registers] > 0 && [string match BUF* [[$driver getMaster] getName]]} {
    dict lappend tree_leaves $root [list $net $driver]
    dict set leaf_registers [$net getName] $registers
  }
}

set moved 0
set copied 0
dict for {root leaves} $tree_leaves {
  foreach leaf $leaves {
    lassign $leaf net driver
    lassign [$driver getLocation] driver_x driver_y
    set stranded {}
    foreach iterm [dict get $leaf_registers [$net getName]] {
      lassign [[$iterm getInst] getLocation] x y
      if {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu) <= $leaf_reach} {
        continue
      }
      set best ""
      set best_distance $leaf_reach
      foreach other $leaves {
        lassign $other other_net other_driver
        if {[llength [dict get $leaf_registers [$other_net getName]]] >= $leaf_limit} {
          continue
        }
        lassign [$other_driver getLocation] other_x other_y
        set distance [expr {(abs($x - $other_x) + abs($y - $other_y)) / double($dbu)}]
        if {$distance < $best_distance} {
          set best $other_net
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        lappend stranded $iterm
        continue
      }
      $iterm disconnect
      $iterm connect $best
      dict set leaf_registers [$net getName] [lsearch -all -inline -not -exact [dict get $leaf_registers [$net getName]] $iterm]
      dict lappend leaf_registers [$best getName] $iterm
      incr moved
    }
    if {[llength $stranded] == 0} {
      continue
    }

    set sum_x 0
    set sum_y 0
    foreach iterm $stranded {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    incr copied
    set copy [odb::dbInst_create $block [$driver getMaster] "clk_leaf_copy_$copied"]
    $copy setLocation [expr {$sum_x / [llength $stranded]}] [expr {$sum_y / [llength $stranded]}]
    $copy setPlacementStatus PLACED
    set copy_net [odb::dbNet_create $block "clk_leaf_copy_$copied"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    set kept [dict get $leaf_registers [$net getName]]
    foreach iterm $stranded {
      $iterm disconnect
      $iterm connect $copy_net
      set kept [lsearch -all -inline -not -exact $kept $iterm]
    }
    dict set leaf_registers [$net getName] $kept
  }
}

# a leaf left without sinks loses its buffer, since the router stops on a net that has only its driver
set emptied 0
dict for {root leaves} $tree_leaves {
  foreach leaf $leaves {
    lassign $leaf net driver
    if {[llength [$net getITerms]] > 1} {
      continue
    }
    set parent [[$driver findITerm A] getNet]
    [$driver findITerm A] disconnect
    [$driver findITerm Y] disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {[llength [$parent getITerms]] < 2} {
      utl::error FLW 115 "[$parent getName] drives nothing once its emptied leaf is removed"
    }
    incr emptied
  }
}
global_connect
utl::info FLW 114 "$moved registers moved to a nearer leaf of their tree, $copied leaf buffers copied for the rest, $emptied emptied leaves removed"

# SRAM clocks before the branch balance, which then sees their load on the register nets
source $::env(ET_FLOW_DIR)/cts_macro_clocks.tcl
source $::env(ET_FLOW_DIR)/clock_balance.tcl
macro_clock_trim $feeds

# the constraints again, now that the tree is built and balanced, so that the port budgets count from its
# mean arrival
set ::clock_tree_built 1
source $::env(ET_SDC_FUNC)
source $::env(ET_FLOW_DIR)/resize_pre.tcl
set_propagated_clock [all_clocks]

source $::env(ET_FLOW_DIR)/scan_restitch.tcl
estimate_parasitics -placement

# ET_CTS_REPAIR=0 stops here, to judge the tree alone with make clock_report
if {!$::env(ET_CTS_REPAIR)} {
  return
}
repair_timing_helper

# slew repair with margins, since nothing after the tree repairs slew until the routed layout; pins near the
# limit read up to 1.45 times higher once extracted (runs/fanout.rst)
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
