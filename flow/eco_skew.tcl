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

proc eco_skew_clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if { [$iterm isClocked] } {
      return $iterm
    }
  }
  return NULL
}
