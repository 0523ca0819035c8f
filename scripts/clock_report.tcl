source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ET_DB)
read_sdc $::env(ET_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
# with ET_SPEF_DIR, the extracted parasitics of each corner (CORNER.spef, as the sign-off run writes them);
# without it, estimates from placement
set spef_dir [expr {[info exists ::env(ET_SPEF_DIR)] ? $::env(ET_SPEF_DIR) : ""}]
if {$spef_dir eq ""} {
  puts "clock report for $::env(ET_DB) with $::env(ET_SDC), parasitics estimated from placement"
} else {
  puts "clock report for $::env(ET_DB) with $::env(ET_SDC), parasitics extracted ($spef_dir)"
}

# the constraints written after the tree leave scan_enable free for timing repair, which opens the scan-out gates
# and makes the last flop of every chain a port register, so the test controls are held at 0 as sign-off holds them
foreach port {scan_enable test_mode} {
  if {[llength [get_ports -quiet $port]]} {
    set_case_analysis 0 [get_ports $port]
  }
}

# clock wires on M5, as in the clock tree step
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
if {$spef_dir eq ""} {
  estimate_parasitics -placement
} else {
  # the flow's corners slow and fast are the sign-off run's SS and FF
  set names {slow SS fast FF}
  foreach scene [sta::scenes] {
    set file [file join $spef_dir [expr {[dict exists $names $scene] ? [dict get $names $scene] : $scene}].spef]
    if {![file exists $file]} {
      utl::error FLW 62 "no parasitics for corner $scene: $file"
    }
    read_spef -corner $scene $file
  }
}

# the path iterators below read arrivals only after a full timing update
report_worst_slack -max -digits 1

# clock edge that a register or macro clock pin acts on, empty for a clock gate
proc active_transition {pin} {
  set transition rise
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q" combinational}} {
      continue
    }
    if {[sta::is_clock [$edge to_pin]]} {
      set transition ""
      break
    }
    if {[$edge role] ne "combinational"} {
      set transition [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $transition
}

# latency of one pin as {clock {scene ps}}, midway between its early and late arrival
proc latencies {pin transition} {
  set vertex [lindex [$pin vertices] 0]
  set early {}
  set late {}
  foreach side {min max} {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> scene clock mark]} {
        continue
      }
      set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time $source_edge])}]
      if {$side eq "min"} {
        if {![dict exists $early $clock $scene] || $time < [dict get $early $clock $scene]} {
          dict set early $clock $scene $time
        }
      } elseif {![dict exists $late $clock $scene] || $time > [dict get $late $clock $scene]} {
        dict set late $clock $scene $time
      }
    }
    $paths finish
  }
  set result {}
  dict for {clock scenes} $early {
    dict for {scene time} $scenes {
      if {[dict exists $late $clock $scene]} {
        dict set result $clock $scene [expr {($time + [dict get $late $clock $scene]) / 2.0}]
      }
    }
  }
  return $result
}

proc statistics {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $low $mean $high [expr {$high - $low}]]
}

# clocks
set clock_names {clk_core clk_pixel}
if {[info exists ::env(ET_CLOCKS)] && $::env(ET_CLOCKS) ne ""} {
  set clock_names $::env(ET_CLOCKS)
}
foreach name $clock_names {
  set clock [sta::find_clock $name]
  if {$clock eq "NULL"} {
    utl::error FLW 50 "clock $name is not defined in $::env(ET_SDC)"
  }
  if {[$clock is_virtual]} {
    utl::error FLW 51 "clock $name is virtual and reaches no register"
  }
}

# register clock pins, without macros and clock gates
set scenes [sta::scenes]
set arrivals {}
set pin_iterms {}
set missing 0
foreach pin [all_registers -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    continue
  }
  set transition [active_transition $pin]
  if {$transition eq ""} {
    continue
  }
  set found [latencies $pin $transition]
  if {![dict size $found]} {
    incr missing
  }
  dict set pin_iterms [get_full_name $pin] [sta::sta_to_db_pin $pin]
  dict for {clock times} $found {
    dict set arrivals $clock [get_full_name $pin] $times
  }
}
if {$missing} {
  utl::warn FLW 52 "$missing register clock pins have no propagated clock arrival"
}

# a clock port that still drives registers directly has no tree
foreach name $clock_names {
  if {![dict exists $arrivals $name]} {
    utl::error FLW 53 "clock $name has no propagated arrival at any register"
  }
  foreach source [[sta::find_clock $name] sources] {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set direct 0
    foreach iterm [[$bterm getNet] getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] && ![$master isBlock]} {
        incr direct
      }
    }
    if {$direct > 1} {
      utl::error FLW 54 "port [get_full_name $source] drives $direct registers of $name directly, so the tree is not built"
    }
  }
  dict for {pin times} [dict get $arrivals $name] {
    foreach scene $scenes {
      if {![dict exists $times $scene]} {
        utl::error FLW 55 "$pin of $name has no propagated arrival at corner $scene"
      }
    }
  }
}

# port registers capture paths from input ports or launch paths to output ports, except paths under
# set_max_delay (resets and crossings), which ignore clock latency
set port_pins {}
set inputs [all_inputs -no_clocks]
if {[llength $inputs]} {
  foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
    if {[$end is_path_delay] || !([$end is_check] || [$end is_latch_check])} {
      continue
    }
    dict set port_pins [get_full_name [[$end target_clk_path] pin]] 1
  }
}
set outputs {}
if {[llength [all_outputs]]} {
  foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
    if {[$end is_output_delay] && ![$end is_path_delay]} {
      lappend outputs [$end pin]
    }
  }
}
if {[llength $outputs]} {
  foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
    dict set port_pins [get_full_name $pin] 1
  }
}

# macro clock pins
set macro_masters {fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeram7_256x256}
set macro_count 12
if {[info exists ::env(ET_MACRO_COUNT)]} {
  set macro_count $::env(ET_MACRO_COUNT)
}
set macro_pins {}
foreach master $macro_masters {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master" *] {
    set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == clk"]
    if {![llength $pin]} {
      utl::error FLW 56 "macro [get_full_name $cell] has no clk pin"
    }
    set found [latencies $pin [active_transition $pin]]
    dict set pin_iterms [get_full_name $cell]/clk [sta::sta_to_db_pin $pin]
    if {![dict size $found]} {
      utl::error FLW 57 "macro clock pin [get_full_name $pin] has no propagated clock arrival"
    }
    lappend macro_pins [list [get_full_name $cell] $found]
  }
}
if {[llength $macro_pins] != $macro_count} {
  utl::error FLW 58 "found [llength $macro_pins] macros of $macro_masters, expected $macro_count"
}

# sign-off holds every port register within 5% of the period or 30 ps of the mean, whichever is larger
# the mean is taken as the port budgets take it, over every register clock pin of the clock except macros and
# clock gates, each pin midway between its early and late arrival, at each corner on its own
foreach name $clock_names {
  set registers [dict get $arrivals $name]
  set ports [dict filter $registers script {pin times} {dict exists $port_pins $pin}]
  if {![dict size $ports]} {
    utl::error FLW 59 "clock $name has no register on a port path"
  }
  set period [expr {1e12 * [[sta::find_clock $name] period]}]
  set limit [expr {max(0.05 * $period, 30.0)}]
  puts ""
  puts [format "clock %s, period %.1f ps, %d registers, %d on port paths, port spread limit %.1f ps" \
    $name $period [dict size $registers] [dict size $ports] $limit]
  puts [format "%-8s %-10s %8s %8s %8s %8s %8s %6s  %s" corner group min mean max skew spread over "farthest port register"]

  foreach scene $scenes {
    set all [dict values [dict map {pin times} $registers {dict get $times $scene}]]
    lassign [statistics $all] low mean high skew
    puts [format "%-8s %-10s %8.1f %8.1f %8.1f %8.1f" $scene registers $low $mean $high $skew]
    set register_mean($name,$scene) $mean

    set spread 0.0
    set farthest ""
    set over 0
    dict for {pin times} $ports {
      set offset [expr {abs([dict get $times $scene] - $mean)}]
      if {$offset > $limit} {
        incr over
      }
      if {$farthest eq "" || $offset > $spread} {
        set spread $offset
        set farthest $pin
      }
    }
    lassign [statistics [dict values [dict map {pin times} $ports {dict get $times $scene}]]] low port_mean high skew
    puts [format "%-8s %-10s %8.1f %8.1f %8.1f %8.1f %8.1f %6d  %s" $scene ports $low $port_mean $high $skew $spread $over $farthest]
  }
}

if {[llength $macro_pins]} {
  puts ""
  puts [format "%-8s %-40s %-10s %8s %8s" corner "macro clock pin" clock arrival offset]
}
foreach scene $scenes {
  foreach entry $macro_pins {
    lassign $entry cell found
    dict for {clock times} $found {
      if {![dict exists $times $scene]} {
        utl::error FLW 60 "macro clock pin $cell/clk has no propagated arrival at corner $scene"
      }
      if {![info exists register_mean($clock,$scene)]} {
        utl::error FLW 61 "macro $cell is clocked by $clock, which is not reported"
      }
      set arrival [dict get $times $scene]
      puts [format "%-8s %-40s %-10s %8.1f %8.1f" $scene $cell/clk $clock $arrival [expr {$arrival - $register_mean($clock,$scene)}]]
    }
  }
}

# with ET_ARRIVALS, every register and macro clock pin of the first clock with its location (um) and its
# arrival at each corner (ps), as a table for scripts/skew_map.py
if {[info exists ::env(ET_ARRIVALS)] && $::env(ET_ARRIVALS) ne ""} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set name [lindex $clock_names 0]
  set out [open $::env(ET_ARRIVALS) w]
  puts $out "# clock $name arrivals from $::env(ET_DB) ([expr {$spef_dir eq "" ? "placement estimate" : "extracted"}]), written by scripts/clock_report.tcl"
  set die [$block getDieArea]
  puts $out [format "# die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  puts $out "kind,pin,x_um,y_um,[join $scenes ,]"
  set rows 0
  set macro_rows {}
  foreach entry $macro_pins {
    lassign $entry cell found
    if {[dict exists $found $name]} {
      dict set macro_rows $cell/clk [dict get $found $name]
    }
  }
  foreach {kind table} [list register [dict get $arrivals $name] macro $macro_rows] {
    dict for {pin times} $table {
      if {![dict exists $pin_iterms $pin] || [dict get $pin_iterms $pin] eq "NULL"} {
        utl::error FLW 63 "clock pin $pin is not in the database"
      }
      set box [[dict get $pin_iterms $pin] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set values {}
      foreach scene $scenes {
        lappend values [format %.2f [dict get $times $scene]]
      }
      puts $out [format "%s,%s,%.3f,%.3f,%s" $kind $pin [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [join $values ,]]
      incr rows
    }
  }
  close $out
  puts "clock report: $rows clock pins of $name written to $::env(ET_ARRIVALS)"
}

puts ""
puts "clock report complete"
