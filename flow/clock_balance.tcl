# Every branch below a tap (the tap's free registers, or one clock gate's registers) is brought to one
# insertion target: the latest branch's mean arrival at the slow corner before balancing. Early branches get delay buffers
# at their root, ahead of the register net's buffer or the gate's clock pin.
global branch_of balance_inserted balance_removed

set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster $::env(ET_CLOCK_DELAY_BUFFER)]

# the root pin of the branch that clocks a register: a gate's CLK, or the register net buffer's A
proc branch_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [list [$driver getName] CLK]
    }
    if {[string match clk_core_tap_*_regs [$driver getName]]} {
      return [list [$driver getName] A]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set branch_of [dict create]
foreach pin [get_pins -of_objects [all_registers -clock clk_core] -filter "name == CLK"] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set root [branch_root $iterm]
  if {$root eq ""} {
    utl::error FLW 110 "[get_full_name $pin] is on no branch of the clock plan"
  }
  dict lappend branch_of $root $pin
}
utl::info FLW 111 "[dict size $branch_of] clock branches below the taps"

proc branch_means {} {
  set means [dict create]
  dict for {root pins} $::branch_of {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    dict set means $root [expr {$sum / [llength $pins]}]
  }
  return $means
}

# delay buffers stacked at a branch's root, the newest one driving it
proc branch_pads {root buffers count master} {
  set block [ord::get_db_block]
  lassign $root inst_name pin_name
  set load_inst [$block findInst $inst_name]
  set load [$load_inst findITerm $pin_name]
  set box [$load_inst getBBox]
  while {[llength $buffers] < $count} {
    incr ::balance_inserted
    set buffer [odb::dbInst_create $block $master clk_balance_$::balance_inserted]
    set net [odb::dbNet_create $block clk_balance_$::balance_inserted]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$load getNet]
    [$buffer findITerm Y] connect $net
    $load disconnect
    $load connect $net
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
  }
  while {[llength $buffers] > $count} {
    incr ::balance_removed
    set buffer [lindex $buffers end]
    set buffers [lrange $buffers 0 end-1]
    set net [$load getNet]
    set upstream [[$buffer findITerm A] getNet]
    $load disconnect
    [$buffer findITerm A] disconnect
    [$buffer findITerm Y] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $load connect $upstream
  }
  return $buffers
}

# Each round moves every branch by the nearest whole number of ET_CLOCK_DELAY_STEP buffers, up or down. A
# buffer adds about 19 ps at SS, and the one that drives the root 24 to 30 ps, so a count taken from the step
# alone overshoots on long chains and is taken back in the next round. A count can also swing between two
# values; once a count comes round again, the one measured nearest the target is kept.
set balance_inserted 0
set balance_removed 0
set own [dict create]
set tried [dict create]
set settled [dict create]
for {set round 1} {$round <= $::env(ET_CLOCK_BALANCE_ROUNDS)} {incr round} {
  estimate_parasitics -placement
  set means [branch_means]
  if {$round == 1} {
    set target [tcl::mathfunc::max {*}[dict values $means]]
  }
  set moved 0
  dict for {root mean} $means {
    if {[dict exists $settled $root]} {
      continue
    }
    set buffers [expr {[dict exists $own $root] ? [dict get $own $root] : {}}]
    dict set tried $root [llength $buffers] $mean
    set count [expr {max(0, [llength $buffers] + round(($target - $mean) / $::env(ET_CLOCK_DELAY_STEP)))}]
    if {[dict exists $tried $root $count]} {
      dict for {candidate measured} [dict get $tried $root] {
        if {abs($target - $measured) < abs($target - [dict get $tried $root $count])} {
          set count $candidate
        }
      }
      dict set settled $root 1
    }
    if {$count != [llength $buffers]} {
      dict set own $root [branch_pads $root $buffers $count $delay_master]
      incr moved
    }
  }
  utl::info FLW 112 [format "balance round %d: target %.1f, branch means %.1f to %.1f, %d branches moved" \
    $round $target [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] $moved]
  global_connect
  if {$moved == 0} {
    break
  }
}
global_connect
estimate_parasitics -placement
set means [branch_means]
set count 0
dict for {root buffers} $own {
  incr count [llength $buffers]
}
utl::info FLW 113 [format "clock branches after %d delay buffers (%d taken back): means %.1f to %.1f" $count $balance_removed \
  [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]
