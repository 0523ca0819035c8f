# Detailed route of the global-route database, one router iteration at a time (flow/route_steps.tcl).
utl::set_metrics_stage "detailedroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc

if { ![grt::have_routes] } {
  utl::error FLW 130 "the global-route database holds no routes"
}
set_propagated_clock [all_clocks]

# a report of the markers after every iteration from the first on (5_route_drc.rpt-N.rpt), to read where they lie
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -drc_report_iter_step 1 -verbose 1]
foreach {var flag} {OR_SEED -or_seed OR_K -or_k VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
  VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer REPAIR_PDN_VIA_LAYER -repair_pdn_vias} {
  if { [info exists ::env($var)] && $::env($var) ne "" } {
    lappend route_args $flag $::env($var)
  }
}

# A database that already holds wires (a functional ECO's revision) loses every signal wire and is routed
# again from its guides: an incremental route loads the old wires into a worker over every part of the die
# and ran out of the machine's memory on the timing ECO stage (runs/pass4.rst). ET_ROUTE_KEEP_WIRES=1
# keeps them (INCR in the first three iterations).
if { ![env_var_equals ET_ROUTE_KEEP_WIRES 1] } {
  set destroyed 0
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  if { $destroyed > 0 } {
    puts "route: wires of $destroyed nets removed, guides kept"
  }
}

source $::env(ET_FLOW_DIR)/route_steps.tcl
set drvs [route_in_steps $route_args]

# antenna repair as the flow's own step does it, each round followed by an incremental route
if { ![env_var_equals SKIP_ANTENNA_REPAIR_POST_DRT 1] } {
  set rounds 0
  set limit 5
  if { [info exists ::env(MAX_REPAIR_ANTENNAS_ITER_DRT)] && $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) ne "" } {
    set limit $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)
  }
  while { $rounds < $limit && [repair_antennas] } {
    detailed_route {*}$route_args
    incr rounds
  }
  puts "route: $rounds rounds of antenna repair"
}

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if { ![design_is_routed] } {
  utl::error FLW 134 "the design has unrouted nets"
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
puts "route: done, peak [route_peak_gb] GB"
