# Proofs of equal functions for the functional ECO stage (flow/eco_functional.tcl), and for its test
# (tests/eco/eco_proof_test.tcl). A signature stands for one structure: ::signature_key(ID) is either
# "cell NAME PIN", "port NAME" or "undriven NAME" (an input of the proof), or "TYPE PIN INPUT ID ..." (a
# library cell whose output pin PIN is fed by the signatures given for its input pins). Cell functions come
# from the Liberty models loaded in the session. Results go to files under ::proof_dir.

# the library function of an output pin as a Verilog expression over the wires that feed its input pins
proc verilog_function {type pin wires} {
  set port [lindex [get_lib_pins -quiet "*/$type/$pin"] 0]
  set function [expr {$port eq "" ? "" : [$port function]}]
  if {$function eq ""} {
    utl::error FLW 106 "eco_functional: no function for $type/$pin"
  }
  set text ""
  foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()]|\s+} $function] {
    if {[regexp {^[A-Za-z_]} $token]} {
      if {![dict exists $wires $token]} {
        utl::error FLW 99 "eco_functional: $type/$pin reads $token, which the netlist leaves open"
      }
      append text [dict get $wires $token]
    } else {
      append text [string map {! ~ * & + | 0 1'b0 1 1'b1} $token]
    }
  }
  if {[string length [regsub -all {[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()]|\s+} $function ""]] > 0} {
    utl::error FLW 99 "eco_functional: the function '$function' of $type/$pin has a token that this stage can't read"
  }
  return $text
}

# the cone of a signature as Verilog, a wire s<id> for each signature and an input for each cut point, port or
# undriven net; equal structure is one wire, so both sides of a proof share it
proc emit_cone {sig inputs_var lines_var done_var} {
  upvar $inputs_var inputs $lines_var lines $done_var done
  set stack [list $sig]
  while {[llength $stack] > 0} {
    set top [lindex $stack end]
    if {[info exists done($top)]} {
      set stack [lreplace $stack[set stack {}] end end]
      continue
    }
    set key $::signature_key($top)
    # Yosys writes its constants as the undriven nets $false and $true (write_blif -impltf)
    if {$key in {{undriven $false} {undriven $true}}} {
      lappend lines "  wire s$top = [expr {$key eq {undriven $true} ? {1'b1} : {1'b0}}];"
      set done($top) 1
      set stack [lreplace $stack[set stack {}] end end]
      continue
    }
    if {[lindex $key 0] in {cell port undriven}} {
      lappend inputs "s$top"
      set done($top) 1
      set stack [lreplace $stack[set stack {}] end end]
      continue
    }
    set type [lindex $key 0]
    set pin [lindex $key 1]
    set pairs [lrange $key 2 end]
    set waiting 0
    set wires {}
    foreach {input input_sig} $pairs {
      dict set wires $input "s$input_sig"
      if {![info exists done($input_sig)]} {
        lappend stack $input_sig
        set waiting 1
      }
    }
    if {$waiting} {
      continue
    }
    lappend lines "  wire s$top = [verilog_function $type $pin $wires];"
    set done($top) 1
    set stack [lreplace $stack[set stack {}] end end]
  }
}

# Proves each pair {label sig_a sig_b} equal over all inputs with Yosys's SAT solver, one module a pair, in
# ::proof_jobs runs side by side. Returns a dict from label to proved, refuted or undecided (a time-out); a
# solver run that fails, or a result that can't be read, stops the stage.
set proof_seconds 60
set proof_jobs [expr {[info exists ::env(ET_PROOF_JOBS)] && $::env(ET_PROOF_JOBS) ne "" ? $::env(ET_PROOF_JOBS) : 4}]
proc prove_pairs {tag pairs} {
  set stem $::proof_dir/5_eco_proof_$tag
  set results [dict create]
  if {[llength $pairs] == 0} {
    return $results
  }
  foreach old [glob -nocomplain $stem.*] {
    file delete $old
  }
  set chunks [expr {min($::proof_jobs, [llength $pairs])}]
  set files {}
  for {set chunk 0} {$chunk < $chunks} {incr chunk} {
    set verilog($chunk) [open $stem.$chunk.v w]
    set script($chunk) [open $stem.$chunk.ys w]
    puts $script($chunk) "read_verilog $stem.$chunk.v"
    lappend files $stem.$chunk
  }
  set index 0
  foreach pair $pairs {
    lassign $pair label a b
    set chunk [expr {$index % $chunks}]
    set inputs {}
    set lines {}
    array unset done
    array set done {}
    emit_cone $a inputs lines done
    emit_cone $b inputs lines done
    set channel $verilog($chunk)
    puts $channel "module proof_$index ([join [concat $inputs eq] {, }]);"
    foreach input $inputs {
      puts $channel "  input $input;"
    }
    puts $channel "  output eq;"
    puts $channel [join $lines \n]
    puts $channel "  assign eq = s$a == s$b;"
    puts $channel "endmodule"
    puts $script($chunk) "log ECO_PROOF $index"
    puts $script($chunk) "sat -prove eq 1 -timeout $::proof_seconds proof_$index"
    incr index
  }
  for {set chunk 0} {$chunk < $chunks} {incr chunk} {
    puts $script($chunk) "log ECO_PROOF end"
    close $verilog($chunk)
    close $script($chunk)
  }
  set command "printf '%s\\n' [join $files { }] | xargs -P $chunks -I @ sh -c 'yosys -l @.log -s @.ys > /dev/null 2>&1'"
  if {[catch {exec sh -c $command} message]} {
    utl::error FLW 100 "eco_functional: a proof run failed ($stem.*.log): [string range $message 0 400]"
  }
  array set verdict {}
  foreach file $files {
    set current ""
    set log [open $file.log]
    while {[gets $log line] >= 0} {
      if {[regexp {^ECO_PROOF (\S+)$} $line -> current]} {
        continue
      }
      if {$current eq "" || $current eq "end"} {
        continue
      }
      if {[string match "*SAT proof finished - no model found: SUCCESS!*" $line]} {
        set verdict($current) proved
      } elseif {[string match "*SAT proof finished - model found: FAIL!*" $line]} {
        set verdict($current) refuted
      } elseif {[string match "*Interrupted SAT solver: TIMEOUT!*" $line] && ![info exists verdict($current)]} {
        set verdict($current) undecided
      }
    }
    close $log
    if {$current ne "end"} {
      utl::error FLW 101 "eco_functional: the proof log $file.log ends early"
    }
  }
  set index 0
  foreach pair $pairs {
    if {![info exists verdict($index)]} {
      utl::error FLW 102 "eco_functional: no result for proof $index ([lindex $pair 0]) in $stem.*.log"
    }
    dict set results [lindex $pair 0] $verdict($index)
    incr index
  }
  set counts {}
  foreach kind {proved refuted undecided} {
    lappend counts "[llength [lsearch -all [dict values $results] $kind]] $kind"
  }
  utl::info FLW 103 "eco_functional: $tag proofs: [join $counts {, }]"
  return $results
}

