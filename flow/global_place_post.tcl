source $::env(ET_FLOW_DIR)/scan_stitch.tcl

# a port buffer placed at the core edge next to its pin, between the port and the logic
proc buffer_port {name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(ET_PORT_BUFFER)]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set label [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block $master "${label}_port_buffer"]
  set inner [odb::dbNet_create $block "${label}_port"]

  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    $bterm connect $inner
  }

  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {max([$pin yMin], [[$block getCoreArea] yMin])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# the flow's port buffering skipped the test ports, because scan_in and scan_out were unconnected then
# and the controls are under case analysis
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {[string match scan_in* $name] || [string match scan_out* $name] || $name in {scan_enable test_mode}} {
    buffer_port $name
  }
}

# buffers from timing-driven placement are not on the supplies yet
global_connect
