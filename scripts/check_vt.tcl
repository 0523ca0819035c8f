proc fail {message} {
  puts "check_vt: $message"
  puts "VT CHECK FAIL"
  exit 1
}

if {![info exists ::env(ET_DB)] || ![file isfile $::env(ET_DB)]} {
  fail "ET_DB must name an existing .odb"
}

# the requirements allow SLVT on at most 32% of cells
set limit 32.0
if {[info exists ::env(ET_SLVT_MAX_PCT)]} {
  set limit $::env(ET_SLVT_MAX_PCT)
}

read_db $::env(ET_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(ET_DB) holds no block"
}

# count by flavour
array set count {R 0 L 0 SL 0 SRAM 0}
set physical 0
set macros 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    incr physical
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $name -> flavour]} {
    incr count($flavour)
  } else {
    lappend unknown $name
  }
}

set total [expr {$count(R) + $count(L) + $count(SL) + $count(SRAM) + [llength $unknown]}]
puts "check_vt: $::env(ET_DB)"
puts "check_vt: $total standard cells, not counting $physical fill, tap and decap cells and $macros macros"
foreach flavour {R L SL SRAM} {
  puts [format "check_vt: %-5s %8d" $flavour $count($flavour)]
}

if {[llength $unknown] > 0} {
  fail "[llength $unknown] cells have no ASAP7 flavour suffix, for example [lindex [lsort -unique $unknown] 0]"
}
if {$total == 0} {
  fail "no standard cells to count"
}

set share [expr {100.0 * $count(SL) / $total}]
puts [format "check_vt: SLVT share %.2f%%, limit %.2f%%" $share $limit]
if {$share > $limit} {
  fail "too many SLVT cells"
}
puts "VT CHECK PASS"
