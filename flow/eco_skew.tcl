# Useful skew on a routed database: a register leaf of the clock tree whose registers end failing setup
# paths gets a clock buffer ahead of its sinks, so that they capture later, where the paths out of those
# registers and the hold paths into them have room for the added delay.
#
# eco_useful_skew margin_ps hold_margin_ps cell
#   margin_ps       setup slack sought at the leaf's worst endpoint after the delay
#   hold_margin_ps  hold slack left at every data pin of the leaf's registers after the delay; a negative
#                   figure leaves that much to the hold repair that follows
#   cell            the buffer master inserted ahead of the leaf's sinks
#   max_delay       the most that one buffer is taken to add (ps); a leaf whose clock arrives within this
#                   of the latest register clock is left alone, so that the tree's skew does not grow
# Reads the timing of the loaded corners (parasitics already read). Returns the leaf nets that changed.
# Only nets whose every sink is a register are taken: leaves that clock a macro, a clock gate or a
# buffer are left alone (the SRAM clock pins are placed against the register mean),
# and only setup endpoints of the mode loaded are seen: the shift mode's hold at scan inputs is judged
# by the sign-off run.

proc eco_skew_ps {value} {
  # OpenSTA's Tcl properties are in the user's time unit (ps for ASAP7)
  return [expr {double($value)}]
}

proc eco_useful_skew {margin hold_margin cell {max_delay 25}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if { $master eq "NULL" } {
    error "eco_skew: no master $cell"
  }
  # the leaves of the registers at failing setup endpoints
  set leaves {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isSequential] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [$iterm isClocked] } {
        continue
      }
      set net [$iterm getNet]
      if { $net eq "NULL" } {
        continue
      }
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if { $pin eq "" } {
        continue
      }
      set slack [get_property $pin slack_max]
      if { $slack eq "" || $slack eq "INF" || $slack >= 0 } {
        continue
      }
      set clock_iterm [eco_skew_clock_iterm $inst]
      if { $clock_iterm eq "NULL" } {
        continue
      }
      set leaf [$clock_iterm getNet]
      if { $leaf eq "NULL" } {
        continue
      }
      set name [$leaf getName]
      if { ![dict exists $leaves $name] || $slack < [dict get $leaves $name] } {
        dict set leaves $name $slack
      }
    }
  }
  puts "eco_skew: [dict size $leaves] register leaves hold failing setup endpoints"

  # the latest register clock arrival, which no delayed leaf may pass: a leaf already near it would
  # widen the tree's skew by what it gains
  set latest -1e9
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] } {
      continue
    }
    set clock_iterm [eco_skew_clock_iterm $inst]
    if { $clock_iterm eq "NULL" } {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$clock_iterm getMTerm] getName]]
    if { $pin eq "" } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival ne "" && $arrival ne "INF" && $arrival > $latest } {
      set latest $arrival
    }
  }
  puts [format "eco_skew: latest register clock arrival %.1f ps" $latest]

  set changed {}
  foreach {name worst} $leaves {
    set net [$block findNet $name]
    set driver NULL
    set sinks {}
    set macro 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
        continue
      }
      set inst [$iterm getInst]
      # a macro, a clock gate or a buffer below the net: not a register leaf (the tree builder's
      # dummy loads, whose outputs drive nothing, are taken along with the registers)
      if { [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]] } {
        set macro 1
      }
      if { ![[$inst getMaster] isSequential] } {
        foreach other [$inst getITerms] {
          if { [$other isOutputSignal] && [$other getNet] ne "NULL" } {
            set macro 1
          }
        }
      }
      lappend sinks $iterm
    }
    if { $driver eq "NULL" || $macro || [llength $sinks] == 0 } {
      puts "eco_skew: $name left alone (no cell driver, or it clocks a macro, a clock gate or a buffer)"
      continue
    }
    # room: setup slack of paths launched by the leaf's registers, hold slack at their data pins
    set out_setup 1e9
    set in_hold 1e9
    set in_setup 1e9
    foreach iterm $sinks {
      set inst [$iterm getInst]
      foreach other [$inst getITerms] {
        if { [$other getNet] eq "NULL" || [$other isClocked] } {
          continue
        }
        set pin [get_pins -quiet [$inst getName]/[[$other getMTerm] getName]]
        if { $pin eq "" } {
          continue
        }
        if { [$other isOutputSignal] } {
          set s [get_property $pin slack_max]
          if { $s ne "" && $s ne "INF" && $s < $out_setup } {
            set out_setup $s
          }
        } elseif { [$other isInputSignal] } {
          set h [get_property $pin slack_min]
          if { $h ne "" && $h ne "INF" && $h < $in_hold } {
            set in_hold $h
          }
          set s [get_property $pin slack_max]
          if { $s ne "" && $s ne "INF" && $s < $in_setup } {
            set in_setup $s
          }
        }
      }
    }
    set need [expr {-$in_setup + $margin}]
    set room [expr {min($out_setup - $margin, $in_hold - $hold_margin)}]
    # one buffer's delay: more than that is not sought
    set need [expr {min($need, $max_delay)}]
    puts [format "eco_skew: %s: %d sinks, worst setup in %.1f ps, setup out %.1f ps, hold in %.1f ps: need %.1f, room %.1f" \
      $name [llength $sinks] $in_setup $out_setup $in_hold $need $room]
    if { $room < $need } {
      puts "eco_skew: $name left alone (too little room)"
      continue
    }
    # the buffer goes beside the leaf's driver and takes every sink
    set driver_inst [$driver getInst]
    lassign [$driver_inst getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    set pins {}
    foreach iterm $sinks {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set before_arrival [get_property [lindex $pins 0] arrival_max_rise]
    if { $before_arrival + $max_delay > $latest } {
      puts [format "eco_skew: %s left alone (clock at %.1f ps, within %.0f ps of the latest)" $name $before_arrival $max_delay]
      continue
    }
    insert_buffer -buffer_cell $cell -net [get_nets $name] -load_pins $pins \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_skew_[llength $changed] -net_name eco_skew_net_[llength $changed]
    dict set changed $name $net
    # the new nets' parasitics are the resizer's own estimate until the finish step extracts them
    set after_arrival [get_property [lindex $pins 0] arrival_max_rise]
    puts [format "eco_skew: %s delayed by %.1f ps (new wires estimated)" $name [expr {$after_arrival - $before_arrival}]]
  }
  # the search keeps a stale worst slack at the moved dummy loads' outputs (-1112 ps at clkload884/Y on a trial
  # where every path read -5.6 ps) until the delays are found again
  sta::delays_invalid
  puts "eco_skew: [dict size $changed] leaves delayed"
  return $changed
}

# Early leaves: a register leaf whose earliest clock arrives more than spread_ps before the latest register
# clock gets a buffer ahead of its sinks, beside its own buffer. Each master of cells is measured on the
# leaf, and the one with the least lift that reaches the floor is kept (else the largest lift), among those
# that leave the leaf's registers under the latest clock, with setup_margin_ps on the paths out of them,
# hold_margin_ps at their inputs and a clock slew within slew_ps. Returns the nets that changed.
# The edits are made in the database, not with insert_buffer: once the useful skew has inserted a buffer
# beside the extraction, any later edit leaves the estimator with invalid nets, and the next insert_buffer
# stops on EST-0104. The stage's full estimate after the fillers are removed clears them. A smaller master
# of the leaf's own buffer is not tried: the swap drops the parasitics of the net above it, whose other
# leaves then read up to 34 ps early.
proc eco_early_leaves {clock spread setup_margin hold_margin slew_limit cells} {
  set db [ord::get_db]

  # register clock pins by leaf net
  set leaf_pins [dict create]
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if { [$master isBlock] || [string match ICG* [$master getName]] } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival eq "" || $arrival eq "INF" } {
      error "eco_skew: [get_full_name $pin] has no arrival of $clock"
    }
    lappend arrivals $arrival
    dict lappend leaf_pins [get_full_name [get_nets -of_objects $pin]] $pin
  }
  if { [llength $arrivals] == 0 } {
    error "eco_skew: no register of $clock"
  }
  set latest [tcl::mathfunc::max {*}$arrivals]
  set floor [expr {$latest - $spread}]
  puts [format "eco_skew: %d registers of %s on %d nets, clock %.1f to %.1f ps, floor %.1f ps" [llength $arrivals] \
    $clock [dict size $leaf_pins] [tcl::mathfunc::min {*}$arrivals] $latest $floor]

  set early {}
  dict for {name pins} $leaf_pins {
    set first [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
    if { $first < $floor } {
      lappend early [list $name $first]
    }
  }
  set early [lsort -real -index 1 $early]
  puts "eco_skew: [llength $early] leaves start before the floor"

  set changed [dict create]
  set lifted 0
  foreach entry $early {
    lassign $entry name first
    set pins [dict get $leaf_pins $name]
    set net [get_nets -of_objects [lindex $pins 0]]
    set leaf [sta::sta_to_db_net $net]

    # only a buffer that drives registers and the tree builder's dummy loads, whose outputs drive nothing
    set driver NULL
    set sinks {}
    set plain 1
    foreach iterm [$leaf getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
        continue
      }
      set master [[$iterm getInst] getMaster]
      if { [$master isBlock] || [string match ICG* [$master getName]] } {
        set plain 0
      } elseif { ![$master isSequential] } {
        foreach other [[$iterm getInst] getITerms] {
          if { [$other isOutputSignal] && [$other getNet] ne "NULL" } {
            set plain 0
          }
        }
      }
      lappend sinks $iterm
    }
    if { $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] || !$plain } {
      puts "eco_skew: $name left alone (not a buffer that drives registers only)"
      continue
    }

    lassign [eco_early_leaf_state $pins] low high setup hold slew
    set need [expr {$floor - $low}]
    set bounds [list $latest [expr {min($setup, $setup_margin)}] [expr {min($hold, $hold_margin)}] \
      [expr {max($slew, $slew_limit)}]]

    # both nets of the buffer estimated from placement; once it is out again, the leaf net keeps that
    # estimate, as the stage gives every changed net
    set buffer [eco_early_leaf_buffer $driver $sinks [lindex $cells 0]]
    set trials {}
    foreach cell $cells {
      $buffer swapMaster [$db findMaster $cell]
      est::estimate_parasitic_net $net
      est::estimate_parasitic_net [get_nets -of_objects [lindex $pins 0]]
      lappend trials [eco_early_leaf_trial $cell $pins $low $bounds]
    }
    eco_early_leaf_unbuffer $buffer $leaf
    est::estimate_parasitic_net $net

    set best ""
    foreach trial $trials {
      lassign $trial cell lift fits
      if { !$fits || $lift <= 0 } {
        continue
      }
      if { $best eq "" } {
        set best $trial
        continue
      }
      set best_lift [lindex $best 1]
      if { ($lift >= $need && ($best_lift < $need || $lift < $best_lift)) || ($best_lift < $need && $lift > $best_lift) } {
        set best $trial
      }
    }
    set tried [join [lmap trial $trials {format "%s %+.1f%s" [regsub {_ASAP7.*$} [lindex $trial 0] ""] [lindex $trial 1] \
      [expr {[lindex $trial 2] ? "" : " (out of bounds)"}]}] ", "]
    if { $best eq "" } {
      puts [format "eco_skew: %s left alone (need %.1f ps; %s)" $name $need $tried]
      continue
    }

    set cell [lindex $best 0]
    set buffer [eco_early_leaf_buffer $driver $sinks $cell]
    est::estimate_parasitic_net $net
    set below [[$buffer findITerm Y] getNet]
    est::estimate_parasitic_net [get_nets -of_objects [lindex $pins 0]]
    dict set changed [$leaf getName] $leaf
    dict set changed [$below getName] $below
    incr lifted
    lassign [eco_early_leaf_state $pins] new_low new_high new_setup new_hold new_slew
    puts [format "eco_skew: %s (%d registers) later by %.1f ps with %s (%s): clock %.1f -> %.1f ps, setup out %.1f -> %.1f ps, hold in %.1f -> %.1f ps, clock slew %.1f -> %.1f ps (need %.1f; %s)" \
      $name [llength $pins] [expr {$new_low - $low}] [$buffer getName] $cell $low $new_low $setup $new_setup $hold $new_hold \
      $slew $new_slew $need $tried]
  }
  sta::delays_invalid

  set arrivals [lmap pin [concat {*}[dict values $leaf_pins]] {get_property $pin arrival_max_rise}]
  puts [format "eco_skew: %d of %d early leaves later; %s clock now %.1f to %.1f ps (new wires estimated)" \
    $lifted [llength $early] $clock [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  return $changed
}

# one master ahead of an early leaf's sinks, measured: {cell lift fits}
proc eco_early_leaf_trial {cell pins low bounds} {
  lassign $bounds latest setup_floor hold_floor slew_ceiling
  lassign [eco_early_leaf_state $pins] new_low new_high new_setup new_hold new_slew
  set fits [expr {$new_high <= $latest && $new_setup >= $setup_floor && $new_hold >= $hold_floor \
    && $new_slew <= $slew_ceiling}]
  return [list $cell [expr {$new_low - $low}] $fits]
}

# earliest and latest clock of a leaf's registers, worst setup slack out of them, worst hold slack into them
# and worst slew at their clock pins
proc eco_early_leaf_state {pins} {
  set low 1e9
  set high -1e9
  set setup 1e9
  set hold 1e9
  set slew 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
    set inst [[sta::sta_to_db_pin $pin] getInst]
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] eq "NULL" || [$iterm isClocked] } {
        continue
      }
      set other [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if { $other eq "" } {
        continue
      }
      if { [$iterm isOutputSignal] } {
        set slack [get_property $other slack_max]
        if { $slack ne "" && $slack ne "INF" } {
          set setup [expr {min($setup, $slack)}]
        }
      } elseif { [$iterm isInputSignal] } {
        set slack [get_property $other slack_min]
        if { $slack ne "" && $slack ne "INF" } {
          set hold [expr {min($hold, $slack)}]
        }
      }
    }
  }
  return [list $low $high $setup $hold $slew]
}

# a buffer beside the leaf's driver that takes every sink, named for the stage's check of new nets
proc eco_early_leaf_buffer {driver sinks cell} {
  set block [ord::get_db_block]
  set index 0
  while { [$block findInst eco_skew_$index] ne "NULL" || [$block findNet eco_skew_net_$index] ne "NULL" } {
    incr index
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] eco_skew_$index]
  set below [odb::dbNet_create $block eco_skew_net_$index]
  $below setSigType CLOCK
  [$buffer findITerm A] connect [[$driver findITerm Y] getNet]
  [$buffer findITerm Y] connect $below
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $below
  }
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# a trial buffer out again, its sinks back on the leaf net
proc eco_early_leaf_unbuffer {buffer leaf} {
  set below [[$buffer findITerm Y] getNet]
  foreach iterm [$below getITerms] {
    if { ![$iterm isOutputSignal] } {
      $iterm disconnect
      $iterm connect $leaf
    }
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm Y] disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $below
}

proc eco_skew_clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if { [$iterm isClocked] } {
      return $iterm
    }
  }
  return NULL
}
