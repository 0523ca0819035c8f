source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage 3_3_place_gp
if {[info exists ::env(ET_PLACE_STAGE)]} {
  set stage $::env(ET_PLACE_STAGE)
}
read_db $::env(RESULTS_DIR)/$stage.odb

set mode $::env(ET_MODE)
read_sdc $::env(ET_FLOW_DIR)/eye_tracker_$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which leaves every gated register untimed in shift.
# The report therefore holds the scan flops' SE pins at 1 in place of the ports and leaves the clock gates free.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_enable]
  unset_case_analysis [get_ports test_mode]
  set scan_flops [get_cells -filter "ref_name =~ SDF*" *]
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]

  # with the port free, its own paths through the scan_out gates would be timed, which sign-off never does
  set_false_path -from [get_ports scan_enable]
}

estimate_parasitics -placement

set report $::env(REPORTS_DIR)/${stage}_timing_$mode.rpt
puts "timing after global placement, mode $mode, report in $report"

check_setup -verbose

report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 >> $report

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -corner slow
puts "place report complete for $mode"
