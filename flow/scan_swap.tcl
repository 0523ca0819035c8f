set block [ord::get_db_block]

# scan twins of the plain flops, by drive strength and flavour
proc scan_master {name} {
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_([A-Z]+)$} $name -> edge drive flavour]} {
    return [[ord::get_db] findMaster "SDF${edge}x${drive}_ASAP7_75t_${flavour}"]
  }
  return NULL
}

set scan_enable [[$block findBTerm scan_enable] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 20 "scan_enable has no net"
}

# flops with an asynchronous pin (the reset and crossing synchronizers) have no scan twin and stay as they are
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set twin [scan_master [$master getName]]
  if {$twin eq "NULL"} {
    if {![string match ICG* [$master getName]] && ![string match SDF* [$master getName]]} {
      lappend kept "[$inst getName] ([$master getName])"
    }
    continue
  }

  # a new instance under the old name keeps register names for equivalence and later edits
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

utl::info FLW 21 "swapped $swapped flops for scan flops, kept [llength $kept] others"
foreach entry $kept {
  utl::info FLW 22 "not scanned: $entry"
}
