source $::env(SCRIPTS_DIR)/load.tcl
foreach var {ET_ECO_NAME ET_ECO_BASE_NETLIST ET_ECO_NETLIST} {
  if {![info exists ::env($var)] || $::env($var) eq ""} {
    utl::error FLW 80 "eco_functional: $var is not set"
  }
}
load_design 5_eco_base.odb 5_eco_base.sdc
source $::env(ET_FLOW_DIR)/layer_rc.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set eco $::env(ET_ECO_NAME)
set dbu [$block getDbUnitsPerMicron]

# netlists

# both netlists come flattened by Yosys with '/' between levels, so that cell names are the database's
proc read_netlist {tag file} {
  upvar #0 ${tag}_cell cell ${tag}_driver driver ${tag}_ports ports
  set channel [open $file]
  set ports {inputs {} outputs {}}
  set type ""
  while {[gets $channel line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      .inputs {
        dict set ports inputs [lrange $words 1 end]
      }
      .outputs {
        dict set ports outputs [lrange $words 1 end]
      }
      .subckt {
        set type [lindex $words 1]
        set pins {}
        foreach word [lrange $words 2 end] {
          set split [string last = $word]
          lappend pins [string range $word 0 [expr {$split - 1}]] [string range $word [expr {$split + 1}] end]
        }
      }
      .cname {
        set name [lindex $words 1]
        set cell($name) [list $type $pins]
        foreach {pin net} $pins {
          if {[pin_direction $type $pin] eq "OUTPUT"} {
            set driver($net) [list $name $pin]
          }
        }
      }
    }
  }
  close $channel
  foreach port [dict get $ports inputs] {
    set driver($port) [list "" $port]
  }
  utl::info FLW 81 "eco_functional: [array size cell] cells in $file"
}

proc pin_direction {type pin} {
  global pin_directions
  if {![info exists pin_directions($type,$pin)]} {
    set master [[ord::get_db] findMaster $type]
    if {$master eq "NULL" || [set mterm [$master findMTerm $pin]] eq "NULL"} {
      utl::error FLW 82 "eco_functional: no library pin $type/$pin"
    }
    set pin_directions($type,$pin) [$mterm getIoType]
  }
  return $pin_directions($type,$pin)
}

# registers, clock gates and macros are cut points, and keep their names from one netlist to the next
proc is_cut_point {type} {
  global cut_points
  if {![info exists cut_points($type)]} {
    set master [[ord::get_db] findMaster $type]
    set cut_points($type) [expr {[$master isSequential] || [$master isBlock] || [string match ICG* $type]}]
  }
  return $cut_points($type)
}

# Each net gets a structural signature over cut points and ports, and a value from 512 random patterns
# seeded by the names of those cut points and ports. Yosys maps a changed module afresh, so unchanged logic
# can come out in another structure. Equal signatures are equal functions. Equal values only name the
# candidates: a net is reused or a cut-point pin kept by value alone only once a SAT proof over the
# signatures' cones shows the two functions equal (prove_pairs).
# The patterns come from splitmix64 seeded by two CRCs of the key (the second over the reversed key, so that
# the seed has 64 independent bits); an LCG's low bits repeat with a short period and once set bit 0 of
# every word alike for all keys.
set simulation_mask [expr {(1 << 512) - 1}]
proc random_value {key} {
  set mask64 0xFFFFFFFFFFFFFFFF
  set state [expr {([zlib crc32 $key] << 32) | [zlib crc32 [string reverse $key]]}]
  set value 0
  for {set word 0} {$word < 8} {incr word} {
    set state [expr {($state + 0x9E3779B97F4A7C15) & $mask64}]
    set z [expr {(($state ^ ($state >> 30)) * 0xBF58476D1CE4E5B9) & $mask64}]
    set z [expr {(($z ^ ($z >> 27)) * 0x94D049BB133111EB) & $mask64}]
    set value [expr {($value << 64) | ($z ^ ($z >> 31))}]
  }
  return $value
}

# the library function of an output pin as a Tcl expression over the array v of input values
proc cell_function {type pin} {
  global cell_functions
  if {![info exists cell_functions($type,$pin)]} {
    set port [lindex [get_lib_pins -quiet "*/$type/$pin"] 0]
    set function [expr {$port eq "" ? "" : [$port function]}]
    if {$function eq ""} {
      utl::error FLW 97 "eco_functional: no function for $type/$pin"
    }
    regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$v(&)} body
    set body [string map {! ~ * & + |} $body]
    if {$body eq "1"} {
      set body -1
    }
    set cell_functions($type,$pin) "($body) & \$::simulation_mask"
  }
  return $cell_functions($type,$pin)
}

# a value so close to constant that another net may share it by chance
proc degenerate {value} {
  set ones [string length [string map {0 ""} [format %llb $value]]]
  return [expr {$ones < 32 || $ones > 480}]
}

proc evaluate {tag net} {
  upvar #0 ${tag}_cell cell ${tag}_driver driver ${tag}_sig sig ${tag}_value value
  global signature_ids
  array set expanded {}
  set stack [list $net]
  while {[llength $stack] > 0} {
    set top [lindex $stack end]
    if {[info exists sig($top)]} {
      set stack [lreplace $stack[set stack {}] end end]
      continue
    }
    if {![info exists driver($top)]} {
      set key "undriven $top"
      set value($top) [random_value $key]
    } else {
      lassign $driver($top) name pin
      if {$name eq ""} {
        set key "port $pin"
        set value($top) [random_value $key]
      } else {
        lassign $cell($name) type pins
        if {[is_cut_point $type]} {
          set key "cell $name $pin"
          set value($top) [random_value $key]
        } else {
          set inputs {}
          set waiting 0
          array unset v
          foreach {input input_net} $pins {
            if {$input eq $pin} {
              continue
            }
            if {[info exists sig($input_net)]} {
              lappend inputs $input $sig($input_net)
              set v($input) $value($input_net)
            } else {
              if {[info exists expanded($input_net)]} {
                utl::error FLW 83 "eco_functional: combinational loop through $input_net"
              }
              lappend stack $input_net
              set waiting 1
            }
          }
          if {$waiting} {
            set expanded($top) 1
            continue
          }
          set key "$type $pin [lsort -stride 2 -index 0 $inputs]"
          set value($top) [expr [cell_function $type $pin]]
        }
      }
    }
    if {![info exists signature_ids($key)]} {
      set signature_ids($key) [incr ::signature_count]
      set ::signature_key($signature_ids($key)) $key
    }
    set sig($top) $signature_ids($key)
    set stack [lreplace $stack[set stack {}] end end]
  }
  return $value($net)
}

# proofs of equal functions (flow/eco_proof.tcl), written beside the stage's results
set proof_dir $::env(RESULTS_DIR)
source $::env(ET_FLOW_DIR)/eco_proof.tcl

set signature_count 0
read_netlist base $::env(ET_ECO_BASE_NETLIST)
read_netlist new $::env(ET_ECO_NETLIST)

# base nets by module, signature and value; reuse stays inside the module, because an equal net in another
# unit (a reset OR, for one) can lie across the die
proc module_of {tag net} {
  upvar #0 ${tag}_driver driver
  return [file dirname [lindex $driver($net) 0]]
}
array set base_by_sig {}
array set base_by_value {}
foreach net [array names base_driver] {
  set value [evaluate base $net]
  set module [module_of base $net]
  set base_by_sig($module,$base_sig($net)) $net
  if {![degenerate $value]} {
    set base_by_value($module,$value) $net
  }
}
foreach net [array names new_driver] {
  evaluate new $net
}

# the database escapes the brackets of instance names that are not bus bits, and the tree escapes slashes too
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}
proc plain {name} {
  return [string map {\\ ""} $name]
}
proc db_inst {name} {
  return [[ord::get_db_block] findInst [db_name $name]]
}

# changed cut points

# A cut-point pin is fed by a changed cone where its net takes another value. Where the value is equal and the
# structure is not, a proof decides: a pin that isn't proved equal counts as changed and takes the new cone.
set changed_pins {}
set new_registers {}
set kept_pairs {}
foreach name [lsort [array names new_cell]] {
  lassign $new_cell($name) type pins
  if {![is_cut_point $type]} {
    continue
  }
  if {![info exists base_cell($name)]} {
    lappend new_registers $name
    continue
  }
  set base_pins [lindex $base_cell($name) 1]
  foreach {pin net} $pins {
    if {[pin_direction $type $pin] eq "OUTPUT" || ![dict exists $base_pins $pin]} {
      continue
    }
    set base_net [dict get $base_pins $pin]
    if {$new_value($net) != [evaluate base $base_net]} {
      lappend changed_pins $name $pin $net
    } elseif {$new_sig($net) != $base_sig($base_net)} {
      lappend kept_pairs [list [list pin $name $pin $net] $base_sig($base_net) $new_sig($net)]
    }
  }
}
set removed_registers {}
foreach name [array names base_cell] {
  if {[is_cut_point [lindex $base_cell($name) 0]] && ![info exists new_cell($name)]} {
    lappend removed_registers $name
  }
}
set changed_ports {}
foreach port [dict get $new_ports outputs] {
  if {$new_value($port) != [evaluate base $port]} {
    lappend changed_ports $port
  } elseif {$new_sig($port) != $base_sig($port)} {
    lappend kept_pairs [list [list port $port] $base_sig($port) $new_sig($port)]
  }
}
set kept_proofs [prove_pairs kept $kept_pairs]
dict for {label verdict} $kept_proofs {
  if {$verdict eq "proved"} {
    continue
  }
  utl::info FLW 104 "eco_functional: [lrange $label 1 2] has an equal value but is $verdict, so it takes the new cone"
  if {[lindex $label 0] eq "pin"} {
    lappend changed_pins {*}[lrange $label 1 3]
  } else {
    lappend changed_ports [lindex $label 1]
  }
}
utl::info FLW 84 "eco_functional: [llength $new_registers] new registers, [llength $removed_registers] removed,\
  [expr {[llength $changed_pins] / 3}] cut-point pins and [llength $changed_ports] output ports with a changed cone"
foreach name $new_registers {
  utl::info FLW 85 "eco_functional: new register $name ([lindex $new_cell($name) 0])"
}
foreach {name pin net} $changed_pins {
  utl::info FLW 86 "eco_functional: changed cone at $name/$pin"
}
if {[llength $removed_registers] > 0 || [llength $changed_ports] > 0} {
  utl::error FLW 87 "eco_functional: removed registers ($removed_registers) or changed output ports\
    ($changed_ports) are not handled by this stage"
}

# timing before the edit

# the global routes that the routed database keeps give the parasitics of the changed paths
proc endpoint_pins {pairs} {
  set pins {}
  foreach {inst pin} $pairs {
    set found [get_pins -quiet "[string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $inst]/$pin"]
    if {[llength $found] > 0} {
      lappend pins {*}$found
    }
  }
  return $pins
}
proc report_changed_paths {label pairs} {
  set pins [endpoint_pins $pairs]
  puts "eco_functional: setup at the changed endpoints, $label ([llength $pins] pins)"
  if {[llength $pins] > 0} {
    report_checks -path_delay max -to $pins -format end -group_path_count 100 -endpoint_path_count 1
    report_checks -path_delay max -to $pins -fields {slew cap fanout} -digits 1
  }
}
set endpoint_pairs {}
foreach {name pin net} $changed_pins {
  lappend endpoint_pairs $name $pin
}

remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing
report_changed_paths "before the edit" $endpoint_pairs
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# state before the edit

array set before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] $net
  }
}

# new cells and nets

set added_cells {}
# new names take the ECO's prefix and the database's escaping, because a plain net name would write out
# as a second net of the same name in Verilog; kind is Inst or Net
proc unique_name {name kind} {
  global eco
  regsub {([^/]*)$} [db_name $name] "${eco}_\\1" name
  set block [ord::get_db_block]
  set candidate $name
  for {set index 1} {[$block find$kind $candidate] ne "NULL"} {incr index} {
    set candidate "${name}_$index"
  }
  return $candidate
}
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [unique_name $name Net]]
    $iterm connect $net
  }
  return $net
}

# scan twin of a plain flop, as the scan swap of the floorplan made it
proc scan_master {type} {
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_([A-Z]+)$} $type -> edge drive flavour]} {
    return [[ord::get_db] findMaster "SDF${edge}x${drive}_ASAP7_75t_${flavour}"]
  }
  utl::error FLW 88 "eco_functional: no scan flop for $type"
}

foreach name $new_registers {
  set inst [odb::dbInst_create $block [scan_master [lindex $new_cell($name) 0]] [db_name $name]]
  lappend added_cells $inst
}

# the database net for a net of the new netlist: the base's gate where the logic is shared and still
# placed, or else a copy of the new netlist's gate
array set realized {}
proc realize {net} {
  global realized new_sig new_value new_driver new_cell base_by_sig base_by_value base_driver base_cell added_cells
  if {[info exists realized($net)]} {
    return $realized($net)
  }
  set block [ord::get_db_block]
  set result NULL
  set shared ""
  set module [module_of new $net]
  if {[info exists base_by_sig($module,$new_sig($net))]} {
    set shared $base_by_sig($module,$new_sig($net))
  } elseif {[info exists ::proved_reuse($net)]} {
    set shared $::proved_reuse($net)
  }
  if {$shared ne ""} {
    lassign $base_driver($shared) name pin
    if {$name eq ""} {
      set result [[$block findBTerm $pin] getNet]
    } elseif {[set inst [db_inst $name]] ne "NULL" && [set iterm [$inst findITerm $pin]] ne "NULL"} {
      set result [output_net $iterm $net]
    }
  }
  if {$result eq "NULL"} {
    if {![info exists new_driver($net)]} {
      utl::error FLW 89 "eco_functional: $net has no driver in the new netlist"
    }
    lassign $new_driver($net) name pin
    lassign $new_cell($name) type pins
    if {[set inst [db_inst $name]] ne "NULL" && [is_cut_point $type]} {
      set result [output_net [$inst findITerm $pin] $net]
    } else {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $type] [unique_name $name Inst]]
      lappend added_cells $inst
      set result [output_net [$inst findITerm $pin] $net]
      set realized($net) $result
      foreach {input input_net} $pins {
        if {$input ne $pin} {
          [$inst findITerm $input] connect [realize $input_net]
        }
      }
    }
  }
  set realized($net) $result
  return $result
}

# A net of the new netlist with a base net of equal value but other structure in its module is reused only
# once proved equal. The walk below goes through the cones that realize may take, past every candidate, since
# a candidate that fails takes its own cone.
array set proved_reuse {}
proc reuse_candidates {nets} {
  global new_sig new_value new_driver new_cell base_by_sig base_by_value base_sig
  set pairs {}
  array set seen {}
  set stack $nets
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lreplace $stack[set stack {}] end end]
    if {[info exists seen($net)]} {
      continue
    }
    set seen($net) 1
    set module [module_of new $net]
    if {[info exists base_by_sig($module,$new_sig($net))]} {
      continue
    }
    if {[info exists base_by_value($module,$new_value($net))]} {
      set base_net $base_by_value($module,$new_value($net))
      lappend pairs [list [list $net $base_net] $base_sig($base_net) $new_sig($net)]
    }
    if {![info exists new_driver($net)]} {
      continue
    }
    lassign $new_driver($net) name pin
    if {$name eq ""} {
      continue
    }
    lassign $new_cell($name) type pins
    if {[is_cut_point $type]} {
      continue
    }
    foreach {input input_net} $pins {
      if {$input ne $pin} {
        lappend stack $input_net
      }
    }
  }
  return $pairs
}
set cone_nets {}
foreach {name pin net} $changed_pins {
  lappend cone_nets $net
}
foreach name $new_registers {
  foreach {pin net} [lindex $new_cell($name) 1] {
    if {$pin in {D CLK}} {
      lappend cone_nets $net
    }
  }
}
set reuse_proofs [prove_pairs reuse [reuse_candidates $cone_nets]]
dict for {label verdict} $reuse_proofs {
  lassign $label net base_net
  if {$verdict eq "proved"} {
    set proved_reuse($net) $base_net
  } else {
    utl::info FLW 105 "eco_functional: base net $base_net has the value of $net but is $verdict, so it is not reused"
  }
}

# changed cones into the database, then the new registers' data pins
set dropped_nets {}
foreach {name pin net} $changed_pins {
  set iterm [[db_inst $name] findITerm $pin]
  set old [$iterm getNet]
  set replacement [realize $net]
  $iterm disconnect
  $iterm connect $replacement
  touch $old
  touch $replacement
  lappend dropped_nets $old
}
foreach name $new_registers {
  set inst [db_inst $name]
  foreach {pin net} [lindex $new_cell($name) 1] {
    if {$pin eq "D"} {
      [$inst findITerm $pin] connect [realize $net]
    } elseif {$pin eq "QN"} {
      output_net [$inst findITerm QN] $net
      set realized($net) [[$inst findITerm QN] getNet]
    }
  }
}

# logic left without a load
set removed_cells {}
proc sweep {net} {
  global removed_cells
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [is_cut_point [[$driver getMaster] getName]] || [$driver isDoNotTouch]} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend removed_cells [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    touch $input
    sweep $input
  }
}
foreach net $dropped_nets {
  sweep $net
}
set touched [dict filter $touched script {name net} {expr {[$block findNet $name] ne "NULL"}}]
utl::info FLW 90 "eco_functional: [llength $added_cells] cells added, [llength $removed_cells] swept"

# placement of the new cells

# each new cell starts at the centre of the placed cells it connects to, then only new cells move
foreach pass {1 2 3} {
  foreach inst $added_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 64} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [$neighbour isPlaced]} {
          lassign [$neighbour getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] > 0} {
      $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $added_cells {
  if {![$inst isPlaced]} {
    utl::error FLW 91 "eco_functional: [$inst getName] has no placed neighbour"
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# clock leaves

# a new register joins the nearest leaf of its own clock gate that has fewer sinks than the fullest leaf
# of the tree, so no leaf driver takes more load than the tree builder gave any
# the tree builder names a leaf clknet_leaf_N_ROOT or, below a level of its own, clknet_L_N__leaf_ROOT or
# clknet_L_N_M_ROOT, so a leaf is told by the registers that it drives
proc leaf_root {net} {
  if {![regexp {^clknet_(?:leaf_[0-9]+|[0-9]+_[0-9]+__leaf|[0-9]+(?:_[0-9]+)+)_(.+)$} [$net getName] -> root]} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne "NULL" && [[[$iterm getInst] getMaster] isSequential]} {
      return $root
    }
  }
  return ""
}
set leaf_limit 0
foreach net [$block getNets] {
  if {[leaf_root $net] ne ""} {
    set leaf_limit [expr {max($leaf_limit, [llength [$net getITerms]] - 1)}]
  }
}
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
set clock_links {}
foreach name $new_registers {
  set inst [db_inst $name]
  set clock_net [dict get [lindex $new_cell($name) 1] CLK]
  set root [realize $clock_net]
  set root_name [$root getName]
  set best NULL
  set best_distance 0
  foreach net [$block getNets] {
    set net_name [$net getName]
    # the clock plan copies a gate for each tap region and names the copy's output after the gate's, with a suffix
    set leaf_root [leaf_root $net]
    if {$leaf_root eq ""} {
      continue
    }
    set leaf_root [plain $leaf_root]
    set gate_root [plain $root_name]
    if {$leaf_root ne $gate_root && ![string equal -length [string length ${gate_root}_] ${gate_root}_ $leaf_root]} {
      continue
    }
    if {[llength [$net getITerms]] - 1 >= $leaf_limit} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set reach [distance [center [$iterm getInst]] [center $inst]]
        if {$best eq "NULL" || $reach < $best_distance} {
          set best $net
          set best_distance $reach
        }
      }
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 92 "eco_functional: no leaf of $root_name with room for $name"
  }
  [$inst findITerm CLK] connect $best
  touch $best
  lappend clock_links $name [$best getName] [expr {double($best_distance) / $dbu}]
  utl::info FLW 93 [format "eco_functional: %s on %s, %.1f um from its driver" $name [$best getName] \
    [expr {double($best_distance) / $dbu}]]
}

# scan chains

# a net that goes on to a scan input, directly or through chain buffers, or to a scan_out gate
proc chain_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SI" || [string match scan_out_*_gate [$inst getName]]} {
      lappend loads $iterm
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [llength [chain_loads $output]] > 0} {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# a new register follows the nearest scan flop on its own leaf, so its shift path stays on one leaf
set scan_links {}
foreach name $new_registers {
  set inst [db_inst $name]
  set leaf [[$inst findITerm CLK] getNet]
  set neighbour NULL
  set best_distance 0
  foreach iterm [$leaf getITerms] {
    set other [$iterm getInst]
    if {$other eq $inst || ![string match SDF* [[$other getMaster] getName]]} {
      continue
    }
    if {[[$other findITerm SI] getNet] eq "NULL" || [lsearch -exact $added_cells $other] >= 0} {
      continue
    }
    set reach [distance [center $other] [center $inst]]
    if {$neighbour eq "NULL" || $reach < $best_distance} {
      set neighbour $other
      set best_distance $reach
    }
  }
  if {$neighbour eq "NULL"} {
    utl::error FLW 94 "eco_functional: no scan flop on [$leaf getName] beside $name"
  }
  set chain_net [[$neighbour findITerm QN] getNet]
  set own_net [[$inst findITerm QN] getNet]
  foreach load [chain_loads $chain_net] {
    $load disconnect
    $load connect $own_net
  }
  [$inst findITerm SI] connect $chain_net
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
  touch $chain_net
  touch $own_net
  touch [[$neighbour findITerm SE] getNet]
  lappend scan_links $name [$neighbour getName]
  utl::info FLW 95 "eco_functional: $name follows [$neighbour getName] in its scan chain"
}

# every pin of a new cell
foreach inst $added_cells {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
global_connect

# incremental global route

# every moved cell's nets lose their wires as well
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lrange $before($name) 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
foreach {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -verbose

# the router's session takes the database's guides only if every net of two or more pins has them
set unguided {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getGuides]] == 0 && [$net getTermCount] > 1
      && ![$net isConnectedByAbutment]} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided] > 0} {
  utl::error FLW 98 "eco_functional: [llength $unguided] nets have no global route guides: [lrange $unguided 0 9]"
}

# report of the edit

set moved {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]} {
    continue
  }
  lassign $before($name) master location orient
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    lappend moved $name
  }
}
set report [open $::env(REPORTS_DIR)/5_eco_functional.rpt w]
puts $report "eco $eco"
puts $report "cells_added [llength $added_cells]"
puts $report "cells_removed [llength $removed_cells]"
puts $report "cells_resized [llength $resized]"
puts $report "cells_moved [llength $moved]"
puts $report "nets_rerouted [dict size $touched]"
foreach inst $added_cells {
  lassign [$inst getLocation] x y
  puts $report [format "added %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach name $removed_cells {
  puts $report "removed $name"
}
foreach name $moved {
  puts $report "moved $name"
}
foreach {name pin net} $changed_pins {
  puts $report "reconnected $name/$pin"
}
foreach {name leaf reach} $clock_links {
  puts $report [format "clock %s %s %.1f" $name $leaf $reach]
}
foreach {name neighbour} $scan_links {
  puts $report "scan $name after $neighbour"
}
foreach name [lsort [dict keys $touched]] {
  puts $report "rerouted $name"
}
close $report
utl::info FLW 96 "eco_functional: [llength $added_cells] added, [llength $removed_cells] removed,\
  [llength $resized] resized, [llength $moved] moved, [dict size $touched] nets rerouted"

# timing after the edit

estimate_parasitics -global_routing
foreach name $new_registers {
  lappend endpoint_pairs $name D
  foreach iterm [[[[db_inst $name] findITerm QN] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend endpoint_pairs [plain [[$iterm getInst] getName]] [[$iterm getMTerm] getName]
    }
  }
}
report_changed_paths "after the edit" $endpoint_pairs
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
puts "eco_functional: done"
