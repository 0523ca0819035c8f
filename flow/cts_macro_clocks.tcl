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

# register clock pins below a net, followed down through clock buffers and inverters
proc registers_below {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend pins [sta::find_pin [$inst getName]/CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        set pins [concat $pins [registers_below $output]]
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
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

# each SRAM clock pin joins the tree that grew from its own net, beside its nearest leaf
set feeds {}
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
  # leaves of the register tree only (nets named *_regs), where the tree builder split one off: the
  # clock gates' tree of the same root arrives about 200 ps earlier, and a macro hung on it misses hold
  set register_tree 0
  foreach candidate $leaves {
    lassign $candidate leaf above
    if {$root in $above && [string match *_regs [lindex $above 0]]} {
      set register_tree 1
      break
    }
  }
  foreach candidate $leaves {
    lassign $candidate leaf above
    if {$root ni $above} {
      continue
    }
    if {$register_tree && ![string match *_regs [lindex $above 0]]} {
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

  # a clock buffer of its own beside the pin, fed from the tree above the nearest leaf
  set label [lindex [split $name /] end-1]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ET_MACRO_CLOCK_BUFFER)] "${label}_clock_buffer"]
  set clock_net [odb::dbNet_create $block "${label}_clock"]
  $clock_net setSigType CLOCK
  [$buffer findITerm Y] connect $clock_net
  $iterm connect $clock_net
  set outline [$inst getBBox]
  if {[$pin xMin] - [$outline xMin] < [$outline xMax] - [$pin xMax]} {
    set x [expr {[$outline xMin] - 2 * [[$buffer getMaster] getWidth]}]
  } else {
    set x [expr {[$outline xMax] + [[$buffer getMaster] getWidth]}]
  }
  $buffer setLocation $x [$pin yMin]
  $buffer setPlacementStatus PLACED
  # levels of the same tree only, whose nets share the leaf's suffix, not the clock gates' tree above it
  set above {}
  set nets [nets_above $best]
  set tree [lindex [split [lindex $nets 0] _] end]
  foreach net_name $nets {
    if {[lindex [split $net_name _] end] eq $tree} {
      lappend above [$block findNet $net_name]
    }
  }
  lappend feeds [list $name $buffer $above [registers_below [lindex $above end]]]
  utl::info FLW 43 "$name clock from [$buffer getName], beside [$best getName] [expr {$best_distance / [$block getDbUnitsPerMicron]}] um away"
}
global_connect

# The SRAM clocks are hung on the tree before the branch balance, so that the balance sees their load on
# the register nets, which can delay a branch by up to 14 ps. The balance delays every level of a branch
# alike, so the level is chosen against the branch's own mean arrival at the slow corner: the latest level
# that arrives at most half a delay buffer after ET_MACRO_CLOCK_LEAD ahead of that mean, or the root.
set lead $::env(ET_MACRO_CLOCK_LEAD)
set step $::env(ET_CLOCK_DELAY_STEP)
set levels [tcl::mathfunc::max {*}[lmap feed $feeds {llength [lindex $feed 2]}]]
set offsets [dict create]
for {set level 0} {$level < $levels} {incr level} {
  foreach feed $feeds {
    lassign $feed name buffer above
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [lindex $above [expr {min($level, [llength $above] - 1)}]]
  }
  estimate_parasitics -placement
  foreach feed $feeds {
    lassign $feed name buffer above pins
    dict set offsets $name $level [expr {[get_property [get_pins $name/clk] arrival_max_rise] - [mean_arrival $pins]}]
  }
}

foreach feed $feeds {
  lassign $feed name buffer above
  set best_level ""
  dict for {level offset} [dict get $offsets $name] {
    if {$offset <= -$lead + $step / 2.0 && ($best_level eq "" || $offset > [dict get $offsets $name $best_level])} {
      set best_level $level
    }
  }
  if {$best_level eq ""} {
    set best_level [expr {$levels - 1}]
  }
  set input [$buffer findITerm A]
  $input disconnect
  set feed_net [lindex $above [expr {min($best_level, [llength $above] - 1)}]]
  $input connect $feed_net
  utl::info FLW 45 [format "%s clock on %s, %.1f ps against its branch's mean" $name [$feed_net getName] \
    [dict get $offsets $name $best_level]]
}
global_connect

# delay buffers stacked at the SRAM's buffer, the newest one driving it
proc macro_clock_pads {buffer label pads count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(ET_CLOCK_DELAY_BUFFER)]
  set input [$buffer findITerm A]
  while {[llength $pads] < $count} {
    set name "${label}_clock_pad_[llength $pads]"
    set pad [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$pad findITerm A] connect [$input getNet]
    [$pad findITerm Y] connect $net
    $input disconnect
    $input connect $net
    $pad setLocation {*}[$buffer getLocation]
    $pad setPlacementStatus PLACED
    lappend pads $pad
  }
  while {[llength $pads] > $count} {
    set pad [lindex $pads end]
    set pads [lrange $pads 0 end-1]
    set net [$input getNet]
    set upstream [[$pad findITerm A] getNet]
    $input disconnect
    [$pad findITerm A] disconnect
    [$pad findITerm Y] disconnect
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $net
    $input connect $upstream
  }
  return $pads
}

# After the balance, delay buffers ahead of each SRAM's own buffer bring it to ET_MACRO_CLOCK_LEAD ahead of
# the mean arrival of every clk_core register at the slow corner. A buffer that drives the SRAM's buffer adds
# more than the step, so a count can swing between two values; once a count comes round again, the one
# measured nearest the target is kept.
proc macro_clock_trim {feeds} {
  set lead $::env(ET_MACRO_CLOCK_LEAD)
  set step $::env(ET_CLOCK_DELAY_STEP)
  set registers {}
  foreach pin [get_pins -of_objects [all_registers -clock clk_core] -filter "name == CLK"] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend registers $pin
    }
  }
  set pads [dict create]
  set tried [dict create]
  set settled {}
  for {set round 1} {$round <= $::env(ET_CLOCK_BALANCE_ROUNDS)} {incr round} {
    estimate_parasitics -placement
    set mean [mean_arrival $registers]
    set changed 0
    foreach feed $feeds {
      lassign $feed name buffer
      if {$name in $settled} {
        continue
      }
      set own [expr {[dict exists $pads $name] ? [dict get $pads $name] : {}}]
      set offset [expr {[get_property [get_pins $name/clk] arrival_max_rise] - $mean}]
      dict set tried $name [llength $own] $offset
      set count [expr {max(0, [llength $own] + round((-$lead - $offset) / $step))}]
      if {[dict exists $tried $name $count]} {
        dict for {candidate measured} [dict get $tried $name] {
          if {abs($measured + $lead) < abs([dict get $tried $name $count] + $lead)} {
            set count $candidate
          }
        }
        lappend settled $name
      }
      if {$count != [llength $own]} {
        dict set pads $name [macro_clock_pads $buffer [lindex [split $name /] end-1] $own $count]
        incr changed
      }
    }
    global_connect
    if {$changed == 0} {
      break
    }
  }

  estimate_parasitics -placement
  set mean [mean_arrival $registers]
  foreach feed $feeds {
    set name [lindex $feed 0]
    set count [expr {[dict exists $pads $name] ? [llength [dict get $pads $name]] : 0}]
    utl::info FLW 46 [format "%s clock after %d delay buffers at %.1f ps, %.1f ps from the register mean" $name $count \
      [get_property [get_pins $name/clk] arrival_max_rise] [expr {[get_property [get_pins $name/clk] arrival_max_rise] - $mean}]]
  }
}
