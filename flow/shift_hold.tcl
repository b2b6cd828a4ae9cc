# hold in mode shift
# In mode shift every domain runs on clk_shift, so the crossings between domains and the scan ports become paths
# of one clock, which the functional constraints leave out of hold. They are repaired here at the fast corner
# with the shift constraints alone, after the functional repair of the clock-tree stage.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
source $::env(SHIFT_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]

report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_placing_again -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min -digits 1

write_db $::env(RESULTS_DIR)/4_cts.odb
