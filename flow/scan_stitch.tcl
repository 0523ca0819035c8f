set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the clock port behind a register, through clock gates and buffers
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
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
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

# scan flops by clock domain, with their placed centres
set domains {clk_core {} clk_pixel {}}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if {![dict exists $domains $source]} {
    utl::error FLW 30 "[$inst getName] is clocked from '$source', not from clk_core or clk_pixel"
  }
  set box [$inst getBBox]
  dict lappend domains $source [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# a snake through vertical lanes: north in one lane, south in the next, so consecutive flops are neighbours
proc snake {flops lane_width} {
  set lanes {}
  foreach flop $flops {
    lassign $flop name x y
    dict lappend lanes [expr {int(floor($x / $lane_width))}] $flop
  }
  set order {}
  set north 1
  foreach lane [lsort -integer [dict keys $lanes]] {
    set sorted [lsort -real -index 2 [dict get $lanes $lane]]
    if {!$north} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
    set north [expr {!$north}]
  }
  return $order
}

proc port_location {name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {flop point} {
  return [expr {abs([lindex $flop 1] - [lindex $point 0]) + abs([lindex $flop 2] - [lindex $point 1])}]
}

# a chain enters at the end nearer its scan_in pin, each SI taking the previous flop's QN
proc stitch {chain port_in port_out} {
  set block [ord::get_db_block]
  set entry [port_location $port_in]
  if {[distance [lindex $chain end] $entry] < [distance [lindex $chain 0] $entry]} {
    set chain [lreverse $chain]
  }

  set in_term [$block findBTerm $port_in]
  set in_net [$in_term getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block $port_in]
    $in_term connect $in_net
  }

  set previous $in_net
  foreach flop $chain {
    set inst [$block findInst [lindex $flop 0]]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[lindex $flop 0]_scan"]
      $output connect $previous
    }
  }

  # scan_out is tied low in the rtl, so its tie cell and any port buffer go
  set out_term [$block findBTerm $port_out]
  set old_net [$out_term getNet]
  $out_term disconnect
  if {$old_net ne "NULL"} {
    remove_dead_drivers $old_net
  }

  # the chain's last flop may hold an unreset value after reset: scan_out passes it only while
  # scan_enable is high, so that in func mode the port stays low as the rtl's tie did
  set last [$block findInst [lindex $chain end 0]]
  set label [string map {[ _ ] {}} $port_out]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ET_SCAN_OUT_GATE)] "${label}_gate"]
  set gated [odb::dbNet_create $block "${label}_gated"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect [[$block findBTerm scan_enable] getNet]
  [$gate findITerm Y] connect $gated
  set box [$last getBBox]
  $gate setLocation [$box xMin] [$box yMin]
  $gate setPlacementStatus PLACED
  $out_term connect $gated
}

proc remove_dead_drivers {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_drivers $input
    }
  }
}

# eight balanced chains on clk_core, cut from one snake across the die
set core_flops [snake [dict get $domains clk_core] 10.0]
set total [llength $core_flops]
set start 0
for {set chain 0} {$chain < 8} {incr chain} {
  set end [expr {($chain + 1) * $total / 8}]
  set segment [lrange $core_flops $start [expr {$end - 1}]]
  stitch $segment "scan_in\[$chain\]" "scan_out\[$chain\]"
  utl::info FLW 31 "chain $chain: [llength $segment] flops on clk_core"
  set start $end
}

# one chain on clk_pixel
set pixel_flops [snake [dict get $domains clk_pixel] 10.0]
stitch $pixel_flops "scan_in\[8\]" "scan_out\[8\]"
utl::info FLW 32 "chain 8: [llength $pixel_flops] flops on clk_pixel"
