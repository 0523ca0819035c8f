# The detailed route one iteration at a time, for flow/route.tcl and flow/eco_timing.tcl.
#
# The router builds every worker of an iteration and runs them in batches of up to 1,024. A finished worker
# keeps its design-rule checker, its nets and its best markers until the whole batch has been written back,
# so the peak memory follows the workers of a batch, not the number of threads (runs/pass3.rst, Router
# memory, and runs/pass4.rst). The first three iterations, which route every worker with a violation and
# in the first case every worker, run with workers of ET_ROUTE_FIRST_SIZE gcells a side (5 unless set);
# the later ones keep the stock schedule.
#
# The schedule is the stock one of OpenROAD's detailed router (FlexDR.cpp, strategy(), read in the public
# source, not in the installed build) with its two costs: 8 for a route shape and 32 for a marker. Left out:
# the stock loop's growth of the worker size after congested iterations, which the single-step interface
# does not reach.

# resident peak of this process, from the kernel
proc route_peak_gb {} {
  set f [open /proc/self/status]
  set text [read $f]
  close $f
  if { ![regexp {VmHWM:\s+(\d+) kB} $text -> kb] } {
    utl::error FLW 132 "no VmHWM line in /proc/self/status"
  }
  return [format %.1f [expr { $kb / 1048576.0 }]]
}

# routes the loaded database with the given arguments of detailed_route; returns the violations left
proc route_in_steps { route_args } {
  set first_size 5
  if { [info exists ::env(ET_ROUTE_FIRST_SIZE)] } {
    set first_size $::env(ET_ROUTE_FIRST_SIZE)
  }
  if { ![string is integer -strict $first_size] || $first_size < 3 || $first_size > 7 } {
    utl::error FLW 131 "ET_ROUTE_FIRST_SIZE must be a whole number of gcells from 3 to 7, not '$first_size'"
  }
  set end_iter 64
  if { [info exists ::env(DETAILED_ROUTE_END_ITERATION)] && $::env(DETAILED_ROUTE_END_ITERATION) ne "" } {
    set end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }


  # size offset maze-iterations drc-cost marker-cost fixed-shape-cost marker-decay ripup-mode follow-guide;
  # ripup mode 0 is DRC, 1 ALL, 2 NEARDRC
  set s 8
  set m 32
  set schedule [list \
    [list $first_size 0 3 $s 0 $s 0.95 1 1] \
    [list $first_size -2 3 $s $s $s 0.95 1 1] \
    [list $first_size -5 3 $s $s $s 0.95 1 1]]
  # iterations 3 to 24: offset, then the three costs as multiples of 8, 32 and 8, then the ripup mode
  foreach {off dc mc fc mode} [list \
    0 1 1 2 0  -1 1 1 2 0  -2 1 1 2 0  -3 1 1 2 0  -4 1 1 2 0  -5 1 1 2 0  -6 1 1 2 0 \
    0 2 1 3 0  -1 2 1 3 0  -2 2 1 3 0  -3 2 1 3 0  -4 2 1 3 0  -5 2 1 4 0  -6 2 1 4 0 \
    -3 1 1 4 1  0 4 1 4 0  -1 4 1 4 0  -2 4 1 10 0  -3 4 1 10 0  -4 4 1 10 0  -5 1 1 10 2 \
    -6 4 1 10 0] {
    lappend schedule [list 7 $off 8 [expr { $dc * $s }] [expr { $mc * $m }] [expr { $fc * $s }] 0.95 $mode 0]
  }
  # iterations 25 to 64 of the stock schedule; its later ALL iterations (17, 25, 33, ...) come once few workers
  # hold a violation, and only those are routed again
  lappend schedule [list 5 -2 8 $s $m [expr { 10 * $s }] 0.95 1 0]
  foreach {size off mi dc mc fc decay mode} [list \
    7 0 8 8 2 10 0.95 0  7 -1 8 8 2 10 0.95 0  7 -2 8 8 2 10 0.95 0  7 -3 8 8 2 10 0.95 0 \
    7 -4 8 1 1 50 0.95 2  7 -5 8 8 2 50 0.95 0  7 -6 8 8 2 50 0.95 0  3 -1 8 1 1 50 0.95 1 \
    7 0 8 16 4 50 0.95 0  7 -1 8 16 4 50 0.95 0  7 -2 8 16 4 50 0.95 0  7 -3 8 1 1 50 0.95 2 \
    7 -4 8 16 4 50 0.95 0  7 -5 8 16 4 50 0.95 0  7 -6 8 16 4 100 0.99 0  3 -2 8 1 1 100 0.99 1 \
    7 0 16 16 4 100 0.99 0  7 -1 16 16 4 100 0.99 0  7 -2 16 1 1 100 0.99 2  7 -3 16 16 4 100 0.99 0 \
    7 -4 16 16 4 100 0.99 0  7 -5 16 16 4 100 0.99 0  7 -6 16 16 4 100 0.99 0  3 0 8 1 1 100 0.99 1 \
    7 0 32 32 8 100 0.999 0  7 -1 32 1 1 100 0.999 2  7 -2 32 32 8 100 0.999 0  7 -3 32 32 8 100 0.999 0 \
    7 -4 32 32 8 100 0.999 0  7 -5 32 32 8 100 0.999 0  7 -6 32 32 8 100 0.999 0  3 -1 8 1 1 100 0.999 1 \
    7 0 64 1 1 100 0.999 2  7 -1 64 64 16 100 0.999 0  7 -2 64 64 16 100 0.999 0  7 -3 64 64 16 100 0.999 0 \
    7 -4 64 64 16 100 0.999 0  7 -5 64 64 16 100 0.999 0  7 -6 64 64 16 100 0.999 0] {
    lappend schedule [list $size $off $mi [expr { $dc * $s }] [expr { $mc * $m }] [expr { $fc * $s }] $decay $mode 0]
  }
  if { [llength $schedule] != 65 } {
    utl::error FLW 133 "the route schedule has [llength $schedule] iterations, not the stock 65"
  }

  # on a database that already holds wires (a revision routed again after an ECO), the stock loop turns the
  # first three ALL iterations into INCR ones (mode 3), which keep the existing wires; so does this one
  set incremental 0
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
      set incremental 1
      break
    }
  }
  if { $incremental } {
    for { set i 0 } { $i < 3 } { incr i } {
      lset schedule $i 7 3
    }
    puts "route: the database holds wires, so iterations 0 to 2 keep them (INCR)"
  }

  puts "route: workers of $first_size gcells in the iterations that route everything, then the stock schedule"
  detailed_route {*}$route_args -single_step_dr
  puts "route: pin access and track assignment done, peak [route_peak_gb] GB"

  set iter 0
  set drvs -1
  foreach step $schedule {
    if { $iter > $end_iter } {
      break
    }
    set t0 [clock seconds]
    drt::step_dr {*}$step
    set drvs [drt::detailed_route_num_drvs]
    puts [format "route: iteration %d (size %d, mode %d) %d violations, %d s, peak %s GB" \
      $iter [lindex $step 0] [lindex $step 7] $drvs [expr { [clock seconds] - $t0 }] [route_peak_gb]]
    if { $drvs == 0 } {
      break
    }
    incr iter
  }
  drt::step_end
  set drvs [drt::detailed_route_num_drvs]
  puts "route: $drvs violations left after [expr { $iter + 1 }] iterations"
  return $drvs
}
