# The flow's final step for this outline: the stock one deletes every routing
# obstruction before writing the DEF, and stops (ODB-1111) on the obstructions
# that OpenROAD itself keeps over the notch of a polygonal die. This one keeps
# those, and otherwise writes what the stock step writes: 6_final.odb, the DEF
# for the GDS merge, the netlist without physical-only cells, and the SPEF of
# one extraction, with the slack that it gives.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables final
load_design 6_1_fill.odb 6_1_fill.sdc
source_step_tcl PRE FINAL_REPORT

set_propagated_clock [all_clocks]
global_connect

# The clock plan names each inserted buffer and its output net alike. In the SPEF an internal node such as
# clk_balance_381:8 then reads as a pin of the buffer, and the net loses its parasitics (STA-1652), so such
# nets are renamed before anything is written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    if {[$block findNet ${name}_net] ne "NULL"} {
      error "final_report: ${name}_net exists already"
    }
    $net rename ${name}_net
    incr renamed
  }
}
puts "final_report: renamed $renamed nets that share a name with an instance"

orfs_write_db $::env(RESULTS_DIR)/6_final.odb
set deleted 0
set kept 0
foreach obstruction [$block getObstructions] {
  if { [$obstruction isSystemReserved] } {
    incr kept
  } else {
    odb::dbObstruction_destroy $obstruction
    incr deleted
  }
}
puts "final_report: deleted $deleted routing obstructions, kept $kept of the notch"

write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]

if { ![env_var_exists_and_non_empty RCX_RULES] } {
  error "final_report: RCX_RULES is not set"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
file delete $::env(DESIGN_NAME).totCap
read_spef $::env(RESULTS_DIR)/6_final.spef

puts "final_report: slack with the extracted parasitics (one extraction, read for every corner)"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "final_report: done"
