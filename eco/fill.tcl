# Fill after the ECO, and the supplies of every new cell
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_2_route.odb eco_2_route.sdc
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
