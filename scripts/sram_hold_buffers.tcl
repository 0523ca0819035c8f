# Hold buffers in front of the SRAM inputs: for each macro input pin, the chain of hold-repair
# buffers (instances named hold*) between the pin and its first other driver.
read_db $::env(ET_DB)
set block [ord::get_db_block]

proc hold_chain {iterm} {
  set count 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![string match hold* [lindex [split [$driver getName] /] end]]} {
      break
    }
    incr count
    set net [[$driver findITerm A] getNet]
  }
  return $count
}

set macros 0
set total 0
set pins 0
set buffered 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set count 0
  set inputs 0
  set longest 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    incr inputs
    set chain [hold_chain $iterm]
    incr count $chain
    if {$chain > 0} {
      incr buffered
    }
    set longest [expr {max($longest, $chain)}]
  }
  incr total $count
  incr pins $inputs
  puts [format "sram_hold: %-32s %4d inputs %5d hold buffers, longest chain %d" [$inst getName] $inputs $count $longest]
}
set all_hold 0
foreach inst [$block getInsts] {
  if {[string match hold* [lindex [split [$inst getName] /] end]]} {
    incr all_hold
  }
}
if {$macros != 12} {
  puts "sram_hold: FAIL $macros macros found, twelve expected"
  exit 1
}
puts "sram_hold: $total hold buffers on $buffered of $pins SRAM inputs; $all_hold hold buffers in the design"
