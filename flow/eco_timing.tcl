source $::env(SCRIPTS_DIR)/load.tcl
foreach var {ET_ECO_IN ET_ECO_SDC ET_ECO_SPEF} {
  if { ![info exists ::env($var)] || $::env($var) eq "" } {
    error "eco_timing: $var is not set"
  }
}
# the flow loads from its results folder: the inputs are linked there
foreach {var name} {ET_ECO_IN eco_in.odb ET_ECO_SDC eco_in.sdc} {
  file delete $::env(RESULTS_DIR)/$name
  file link -symbolic $::env(RESULTS_DIR)/$name [file normalize $::env($var)]
}
load_design eco_in.odb eco_in.sdc
source $::env(ET_FLOW_DIR)/layer_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

proc eco_read_parasitics {{dir ""}} {
  if { $dir eq "" } {
    set dir $::env(ET_ECO_SPEF)
  }
  # the flow's corners slow and fast are the sign-off run's SS and FF
  set names {slow SS fast FF}
  foreach name [sta::scenes] {
    set spef [expr {[dict exists $names $name] ? [dict get $names $name] : $name}]
    set file [file join $dir $spef.spef]
    if { ![file exists $file] } {
      error "eco_timing: no parasitics for corner $name ($file)"
    }
    read_spef -corner $name $file
  }
}

proc eco_report {label} {
  puts "eco_timing: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

eco_read_parasitics
eco_report "before repair"

# the incremental global route starts ahead of every edit, so that each net whose pins change (a regrouped
# clock leaf, a useful-skew buffer's new net, a repair buffer) is routed again and gets guides; started after
# the useful-skew buffers, it left their new nets without guides, and the router's session then found no
# global routes in the database (FLW-0130)
global_route -start_incremental

# the state of every instance before the edits: master and placement
# (filler cells aside, which are removed and placed again)
array set before {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
    continue
  }
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# clock sinks far from their leaf buffer (sign-off's clock slew misses at TT come from registers 50 to
# 105 um from their leaf) move to the nearest leaf that carries the same gated clock. The clock plan copies
# each clock gate for each tap region, and the copies of one gate share their enable and test-enable nets,
# so a leaf below any copy whose gate has the same enable, test enable and clock source is a candidate.
# Keyed by the leaf's root name alone, 13 u_parameters registers that sit among another copy's registers
# could only reach leaves 29 to 50 um away, and those leaves then broke the clock slew limit (runs/base.rst).
# A leaf takes sinks only up to ET_ECO_LEAF_MAX_SINKS, and a sink moves only to within ET_ECO_LEAF_REACH_UM.
set leaf_reach [expr {[info exists ::env(ET_ECO_LEAF_REACH_UM)] ? $::env(ET_ECO_LEAF_REACH_UM) : 40}]
set leaf_max [expr {[info exists ::env(ET_ECO_LEAF_MAX_SINKS)] ? $::env(ET_ECO_LEAF_MAX_SINKS) : 24}]
set dbu [$block getDbUnitsPerMicron]

# the clock that a net carries, as a key: up through buffers to a clock gate (its enable, test enable and
# the key of its clock input) or to a port; any other driver ends the walk with its own name, so that only
# nets behind the same gate function share a key. Inverters count, so that the key holds the polarity.
proc eco_clock_key {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if { [llength [$net getBTerms]] > 0 } {
      return "port [[lindex [$net getBTerms] 0] getName] $inverted"
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
        break
      }
    }
    if { $driver eq "NULL" } {
      return "net [$net getName] $inverted"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set name [$master getName]
    if { [string match "ICG*" $name] } {
      set pins {}
      foreach pin {ENA SE CLK} {
        set iterm [$inst findITerm $pin]
        if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
          return "inst [$inst getName]"
        }
        lappend pins [$iterm getNet]
      }
      lassign $pins ena se clk
      return "gate [$ena getName] [$se getName] [eco_clock_key $clk] $inverted"
    }
    if { ![string match "BUF*" $name] && ![string match "INV*" $name] } {
      return "inst [$inst getName] $inverted"
    }
    if { [string match "INV*" $name] } {
      set inverted [expr {1 - $inverted}]
    }
    set input NULL
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        set input [$iterm getNet]
      }
    }
    if { $input eq "NULL" } {
      return "inst [$inst getName] $inverted"
    }
    set net $input
  }
  error "eco_timing: the clock of [$net getName] is more than 64 stages deep"
}

set leaf_drivers {}
set leaf_sinks {}
foreach net [$block getNets] {
  # the tree builder's three leaf namings; below a gate copy the leaves are clknet_L_N_M_ROOT or clknet_L_N__leaf_ROOT.
  # The tree stage's leaf copies (flow/cts_post.tcl) are leaves too: one of them on the layout of a2e9904 held a
  # register 123 um away, the latest of the routed tree by 13 ps; the routed database names its net clk_leaf_copy_N_net.
  if { ![regexp {^clknet_(?:leaf_[0-9]+|[0-9]+_[0-9]+__leaf|[0-9]+(?:_[0-9]+)+)_(.+)$} [$net getName]]
       && ![regexp {^clk_leaf_copy_[0-9]+(?:_net)?$} [$net getName]] } {
    continue
  }
  set drives_register 0
  set sinks 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr sinks
      if { [[[$iterm getInst] getMaster] isSequential] } {
        set drives_register 1
      }
    }
  }
  if { !$drives_register } {
    continue
  }
  dict set leaf_sinks [$net getName] $sinks
  set key [eco_clock_key $net]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      dict lappend leaf_drivers $key [list $net [$iterm getInst]]
    }
  }
}
puts "eco_timing: [dict size $leaf_sinks] register leaves in [dict size $leaf_drivers] groups of the same gated clock"
set regrouped_nets {}
set moved_sinks 0
set far_sinks {}
foreach {key drivers} $leaf_drivers {
  foreach entry $drivers {
    lassign $entry net driver
    lassign [$driver getLocation] dx dy
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      lassign [[$iterm getInst] getLocation] sx sy
      set reach [expr {(abs($sx - $dx) + abs($sy - $dy)) / double($dbu)}]
      if { $reach <= $leaf_reach } {
        continue
      }
      set best_net NULL
      set best $leaf_reach
      foreach other $drivers {
        lassign $other other_net other_driver
        if { [dict get $leaf_sinks [$other_net getName]] >= $leaf_max } {
          continue
        }
        lassign [$other_driver getLocation] ox oy
        set d [expr {(abs($sx - $ox) + abs($sy - $oy)) / double($dbu)}]
        if { $d < $best } {
          set best $d
          set best_net $other_net
        }
      }
      if { $best_net eq "NULL" } {
        dict lappend far_sinks [$net getName] $iterm
        continue
      }
      puts [format "eco_timing: clock sink %s moved from %s (%.1f um) to %s (%.1f um)" \
        [[$iterm getInst] getName] [$net getName] $reach [$best_net getName] $best]
      $iterm disconnect
      $iterm connect $best_net
      dict incr leaf_sinks [$net getName] -1
      dict incr leaf_sinks [$best_net getName]
      dict set regrouped_nets [$net getName] $net
      dict set regrouped_nets [$best_net getName] $best_net
      incr moved_sinks
    }
  }
}
puts "eco_timing: $moved_sinks clock sinks moved to a nearer leaf of their clock"

# sinks with no leaf of their gated clock within reach get a leaf of their own: a copy of their leaf's
# buffer, driven by the same net as that buffer and placed at the sinks' centre, so that they keep the
# same number of clock stages (13 u_parameters registers lay 42 to 48 um from the only leaves in reach)
set cloned 0
foreach {name iterms} $far_sinks {
  set net [$block findNet $name]
  set driver NULL
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  set input NULL
  set input_pin ""
  set output_pin ""
  foreach iterm [$driver getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      set input [$iterm getNet]
      set input_pin [[$iterm getMTerm] getName]
    } elseif { [$iterm isOutputSignal] } {
      set output_pin [[$iterm getMTerm] getName]
    }
  }
  if { $input eq "NULL" || ![string match "BUF*" [[$driver getMaster] getName]] } {
    foreach iterm $iterms {
      puts "eco_timing: clock sink [[$iterm getInst] getName] stays on $name: its leaf driver [$driver getName] is no buffer"
    }
    continue
  }
  set sx 0
  set sy 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sx $x
    incr sy $y
  }
  set cx [expr {$sx / [llength $iterms]}]
  set cy [expr {$sy / [llength $iterms]}]
  incr cloned
  set clone [odb::dbInst_create $block [$driver getMaster] "eco_leaf_clone_$cloned"]
  $clone setLocation $cx $cy
  $clone setPlacementStatus PLACED
  set clone_net [odb::dbNet_create $block "eco_leaf_net_$cloned"]
  $clone_net setSigType CLOCK
  [$clone findITerm $input_pin] connect $input
  [$clone findITerm $output_pin] connect $clone_net
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    puts [format "eco_timing: clock sink %s moved from %s to the copy %s of its buffer (%.1f um)" \
      [[$iterm getInst] getName] $name [$clone getName] [expr {(abs($x - $cx) + abs($y - $cy)) / double($dbu)}]]
    $iterm disconnect
    $iterm connect $clone_net
  }
  dict set regrouped_nets $name $net
  dict set regrouped_nets [$input getName] $input
  dict set regrouped_nets [$clone_net getName] $clone_net
}
puts "eco_timing: $cloned leaf buffers copied for sinks out of reach of every leaf of their clock"
# a leaf left without sinks loses its buffer, and the net above it is routed again (the router stops
# with DRT-0222 on a net that has only its driver); a tree net emptied so in turn goes the same way
set emptied 0
set worklist [dict keys $regrouped_nets]
while { [llength $worklist] > 0 } {
  set name [lindex $worklist 0]
  set worklist [lrange $worklist 1 end]
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    continue
  }
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $loads > 0 || $driver eq "NULL" || [llength [$net getBTerms]] > 0 } {
    continue
  }
  foreach iterm [$driver getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] } {
      set above [$iterm getNet]
      dict set regrouped_nets [$above getName] $above
      lappend worklist [$above getName]
    }
  }
  puts "eco_timing: clock net $name has no sink left: its buffer [$driver getName] is removed"
  dict unset regrouped_nets $name
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr emptied
}
puts "eco_timing: $emptied emptied clock buffers removed"

# useful skew: a register leaf at failing setup endpoints gets a clock buffer where the paths out of its
# registers and the hold paths into them have the room (flow/eco_skew.tcl); ET_ECO_SKEW=0 leaves it out.
# It comes before the fillers are removed: insert_buffer's legalizer then stopped on SIGFPE (pointOffMacro).
source $::env(ET_FLOW_DIR)/eco_skew.tcl
if { ![info exists ::env(ET_ECO_SKEW)] || $::env(ET_ECO_SKEW) } {
  set skew_margin [expr {[info exists ::env(ET_ECO_SKEW_MARGIN)] ? $::env(ET_ECO_SKEW_MARGIN) : 5}]
  # the hold repair below mends up to 25 ps at the delayed registers' inputs, where their short paths have setup room
  set skew_hold_margin [expr {[info exists ::env(ET_ECO_SKEW_HOLD_MARGIN)] ? $::env(ET_ECO_SKEW_HOLD_MARGIN) : -25}]
  set skewed [eco_useful_skew $skew_margin $skew_hold_margin BUFx12f_ASAP7_75t_L]
  set regrouped_nets [dict merge $regrouped_nets $skewed]
  eco_report "after useful skew, new wires not yet estimated"
}

# early register leaves of clk_core pulled later, toward ET_ECO_EARLY_SPREAD ps (late arrival at SS) before the
# latest register clock (flow/eco_skew.tcl); ET_ECO_EARLY=0 leaves it out. The hold repair below takes what
# the lift costs at the leaves' registers, so their own hold room is taken down to 0 ps. Their registers keep
# the common hold margin: with the moved registers' 20 ps a pin, the first trial inserted hold buffers one
# input at a time on over a hundred leaves and was stopped.
set margin_nets $regrouped_nets
if { ![info exists ::env(ET_ECO_EARLY)] || $::env(ET_ECO_EARLY) } {
  set early_spread [expr {[info exists ::env(ET_ECO_EARLY_SPREAD)] ? $::env(ET_ECO_EARLY_SPREAD) : 55}]
  set early_setup_margin [expr {[info exists ::env(ET_ECO_SETUP_MARGIN)] ? $::env(ET_ECO_SETUP_MARGIN) : 8}]
  set early [eco_early_leaves clk_core $early_spread $early_setup_margin 0 45 \
    [concat $::env(CTS_BUF_LIST) $::env(ET_CLOCK_DELAY_BUFFER)]]
  set regrouped_nets [dict merge $regrouped_nets $early]
  eco_report "after early leaves, new wires not yet estimated"
}

remove_fillers
# nets that the repair changes are estimated from placement; every other net keeps sign-off's extraction.
# (Estimates from a fresh global route stopped repair_design with RSZ-0074, a route that reached one pin of two.)
# The clock nets that gained or lost sinks above are left out of the extraction read here (copies made by
# scripts/spef_drop_nets.py), so that their placement estimate stands: read in full, the extraction gave them
# their old pins' wires, and the repair saw +10 ps of hold at a moved register's scan input where the global
# route's estimate of the same database read -10.3 ps (runs/base.rst).
estimate_parasitics -placement
set spef_dir $::env(RESULTS_DIR)/eco_spef
file mkdir $spef_dir
set names_file $spef_dir/changed_clock_nets
set f [open $names_file w]
puts $f [join [dict keys $regrouped_nets] "\n"]
close $f
foreach spef {SS FF} {
  set python [expr {[info exists ::env(PYTHON_EXE)] && $::env(PYTHON_EXE) ne "" ? $::env(PYTHON_EXE) : "python3"}]
  set report [exec $python [file dirname $::env(ET_FLOW_DIR)]/scripts/spef_drop_nets.py [file join $::env(ET_ECO_SPEF) $spef.spef] \
    $spef_dir/$spef.spef $names_file]
  puts $report
  # only the nets that this stage created (copies of leaf buffers, useful-skew buffers) may be missing from the
  # extraction; any other missing name means that the copy still holds a changed net
  foreach line [split $report "\n"] {
    if { [regexp {not in the file: (.*)$} $line -> name] && ![regexp {^eco_(leaf|skew)_net_[0-9]+$} $name] } {
      error "eco_timing: the changed clock net $name was not found in $spef.spef"
    }
  }
}
eco_read_parasitics $spef_dir
# read_spef leaves the nets that the file does not hold without parasitics (the first try of this stage found
# all 46 changed clock nets unannotated here), so each changed net is estimated from placement again, alone
proc eco_driver_pins {names} {
  set pins {}
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if { $net eq "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}
set driver_pins [eco_driver_pins [dict keys $regrouped_nets]]
foreach pin $driver_pins {
  est::estimate_parasitic_net [get_nets -of_objects [get_pins $pin]]
}
set estimated [llength $driver_pins]
# every changed clock net must have parasitics now: a driver that the annotation report lists as
# unannotated stops the stage
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach pin $driver_pins {
  if { [string first $pin $annotation] >= 0 } {
    lappend unannotated $pin
  }
}
if { [llength $unannotated] > 0 } {
  error "eco_timing: changed clock nets without parasitics after the extraction was read: [lrange $unannotated 0 9]"
}
puts "eco_timing: $estimated changed clock nets estimated from placement, every other net extracted"
eco_report "changed clock nets estimated from placement"

# margins in ps: the whole layout is routed again from its guides afterwards, which moved slack by up to
# 7 ps on another ASAP7 block (signoff help closing), and the repair reads the new wires from placement only
set setup_margin [expr {[info exists ::env(ET_ECO_SETUP_MARGIN)] ? $::env(ET_ECO_SETUP_MARGIN) : 8}]
set hold_margin [expr {[info exists ::env(ET_ECO_HOLD_MARGIN)] ? $::env(ET_ECO_HOLD_MARGIN) : 10}]
# slew and capacitance first (sign-off found pins over the 320 ps slew limit), then setup, then hold
repair_design -slew_margin 10 -cap_margin 10
# no buffer removal: it joins the global routes of a buffer's two nets while the incremental route is open,
# and on the layout of 078858e the setup repair stopped in its first iteration with GRT-0703 (no route segment
# ends at the pin position); without it the stage runs to its end (runs/mend.rst)
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
# the registers on a changed clock net get more hold margin at their data and scan inputs: at the scan input
# of a moved register (u_cnn/u_memories/row_address_q[0][2]), clocked 64 ps after the register before it in
# its chain, the placement estimate read +10.0 ps where the global route's estimate of the same database read
# +0.1 ps (runs/base.rst), so the clock arrivals of these nets are the least certain
set moved_margin [expr {[info exists ::env(ET_ECO_MOVED_HOLD_MARGIN)] ? $::env(ET_ECO_MOVED_HOLD_MARGIN) : 20}]
set moved_pins {}
foreach {name net} $margin_nets {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] || ![[$inst getMaster] isSequential] } {
      continue
    }
    foreach data_iterm [$inst getITerms] {
      if { [$data_iterm isInputSignal] && [[$data_iterm getMTerm] getName] in {D SI} && [$data_iterm getNet] ne "NULL" } {
        lappend moved_pins [get_pins "[$inst getName]/[[$data_iterm getMTerm] getName]"]
      }
    }
  }
}
set repaired 0
foreach pin $moved_pins {
  set slack [get_property $pin slack_min]
  if { $slack eq "" || $slack >= $moved_margin } {
    continue
  }
  puts [format "eco_timing: hold at %s %.1f ps, repaired to %.0f ps of margin" [get_full_name $pin] $slack $moved_margin]
  # margins in seconds
  rsz::repair_hold_pin $pin [expr {$setup_margin * 1e-12}] [expr {$moved_margin * 1e-12}] 0 20.0 10
  incr repaired
}
puts "eco_timing: [llength $moved_pins] data and scan inputs of registers on changed clock nets, $repaired under $moved_margin ps repaired"
eco_report "after repair, new wires estimated from placement"

# legalize only what the repair added or resized: every other cell is locked
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName] } {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  }
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins were added, resized or moved lose their wires and are routed again
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if { [info exists before($name)] && $before($name) eq $now } {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
set removed 0
foreach name [array names before] {
  if { [$block findInst $name] eq "NULL" } {
    incr removed
  }
}
# the leaf nets that gained or lost a sink are routed again too
set touched [dict merge $touched $regrouped_nets]
foreach {name net} $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "eco_timing: $changed instances added, resized or moved, $removed removed, [dict size $touched] nets rerouted"

global_route -end_incremental

# the router's session takes the database's guides only if every net of two or more pins has them
set unguided {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [llength [$net getGuides]] == 0 && [$net getTermCount] > 1
       && ![$net isConnectedByAbutment] } {
    lappend unguided [$net getName]
  }
}
if { [llength $unguided] > 0 } {
  error "eco_timing: [llength $unguided] nets have no global route guides: [lrange $unguided 0 9]"
}

# The detailed route runs in a session of its own (flow/route.tcl, make route_from_grt), which removes every
# signal wire and routes the whole layout again from its guides, one iteration at a time. An incremental
# route of the touched nets alone routes every worker of the die in its first iteration with all the old
# wires loaded: on the fourth pass it held 38.6 GB at a tenth of that iteration and ran out of the machine's
# memory, after it had stopped on DRT-1231 (a pin of an untouched scan flop without access point beside the
# changed cells). Routed in this session, beside the timing data and both corners' parasitics, the whole
# layout ran out of memory in the router's second iteration (49.0 GB resident, runs/pass4.rst).
# supply pins of the cells that the stage created itself (copies of leaf buffers)
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
puts "eco_timing: done"
