# the tree stage's repair again, from the snapshot that CTS_SNAPSHOTS=1 saves before it
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_pre_repair_hold_setup.odb 4_1_pre_repair_hold_setup.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_wire_rc -clock -layer M5
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

source $::env(ET_FLOW_DIR)/cts_post.tcl
orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
