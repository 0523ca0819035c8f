source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

set design $::env(ET_VIEW_DESIGN)
set out $::env(ET_VIEW_OUT)
set sdc $::env(ET_VIEW_SDC)

# a few cells have arcs in one corner's library only (STA-1111), which changes no constraint
suppress_message STA 1111

# every corner loaded, so that a port budget's reference register is the one nearest the mean at all three
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
  foreach library [string map [list _SS_ _${corner}_] $::env(SLOW_LIB_FILES)] {
    read_liberty -corner $corner $library
  }
}
read_db $::env(ET_VIEW_RESULTS)/6_final.odb
if { [[ord::get_db_block] getName] != $design } {
  error "views: the database holds [[ord::get_db_block] getName], not $design"
}
foreach corner $corners {
  read_spef -corner $corner $out/${design}_${corner}.spef
}

# the budgets count from the built tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set written $out/[file tail $sdc]
write_sdc -no_timestamp $written

set stream [open $written]
set text [read $stream]
close $stream
if { ![regexp -line {^create_clock } $text] } {
  error "views: [file tail $written] has no create_clock"
}
if { [regexp {sdc\.tcl|at_mean_arrival|mean_clock_arrival} $text] } {
  error "views: [file tail $written] still depends on the sign-off SDC procedures"
}
puts "views: [file tail $written] [llength [split $text \n]] lines,\
  [regexp -all -line {^set_(input|output)_delay .*-reference_pin} $text] port delays with a reference pin"

puts "views: done"
