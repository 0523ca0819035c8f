# After the tree is built, each chain keeps its flops, its first and its last, and its middle is reordered so
# that flops on one clock leaf follow each other: a shift path then crosses leaves only where its group changes,
# and needs hold buffers only there. Groups keep the order in which the placement-based chain first met them.
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# a net that goes on to a scan input, a buffer or the scan_out gate
proc carries_chain {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" || ([$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]])
        || [string match scan_out_*_gate [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# the flops of a chain in order, followed from its scan_in port through port and repair buffers
proc chain_flops {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {$net ne "NULL"} {
    set next ""
    set through ""
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        set next [$iterm getInst]
      } elseif {$pin eq "A" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL" && [carries_chain $output]} {
          set through [$iterm getInst]
        }
      }
    }
    if {$next ne ""} {
      lappend flops $next
      set net [[$next findITerm QN] getNet]
    } elseif {$through ne ""} {
      set net [[$through findITerm Y] getNet]
    } else {
      break
    }
  }
  return $flops
}

# a buffer left with no load once the chain moved away from it
proc remove_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [driver_of $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return
  }
  set buffer [$driver getInst]
  set input [[$buffer findITerm A] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  remove_unloaded $input
}

set moved_links 0
for {set chain 0} {$chain < 9} {incr chain} {
  set flops [chain_flops $chain]
  set gate_found 0
  if {[llength $flops] > 0} {
    foreach iterm [[[[lindex $flops end] findITerm QN] getNet] getITerms] {
      if {[[$iterm getInst] getName] eq "scan_out_${chain}_gate"} {
        set gate_found 1
      }
    }
  }
  if {[llength $flops] < 3 || !$gate_found} {
    utl::error FLW 70 "chain $chain: [llength $flops] flops followed, and the last does not reach scan_out_${chain}_gate"
  }

  # middle flops grouped by the net on their clock pin, in order of first appearance
  set groups {}
  foreach flop [lrange $flops 1 end-1] {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set order [list [lindex $flops 0]]
  dict for {leaf members} $groups {
    lappend order {*}$members
  }
  lappend order [lindex $flops end]
  if {[llength $order] != [llength $flops]} {
    utl::error FLW 71 "chain $chain lost flops in the reorder"
  }

  # each SI takes the previous flop's QN directly
  set crossings 0
  for {set i 1} {$i < [llength $order]} {incr i} {
    set previous [lindex $order [expr {$i - 1}]]
    set flop [lindex $order $i]
    set output [$previous findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$previous getName]_scan"]
      $output connect $net
    }
    set input [$flop findITerm SI]
    set old [$input getNet]
    if {$old ne $net} {
      $input disconnect
      $input connect $net
      remove_unloaded $old
      incr moved_links
    }
    if {[[$previous findITerm CLK] getNet] ne [[$flop findITerm CLK] getNet]} {
      incr crossings
    }
  }
  utl::info FLW 72 "chain $chain: [llength $order] flops on [dict size $groups] clock leaves, $crossings shift paths cross leaves"
}
utl::info FLW 73 "$moved_links scan links moved"
