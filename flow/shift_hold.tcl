# hold in both modes after the tree
# The clock-tree stage repairs hold in mode func. Here both modes are loaded, so that the paths that only mode
# shift times get their hold cells where no functional path loses setup slack.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SBS_HOME)/flow/modes.tcl
read_both_corners
read_db $::env(RESULTS_DIR)/4_cts.odb
source $::env(LAYER_PARASITICS_FILE)
load_modes
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]

report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_placing_again -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

write_db $::env(RESULTS_DIR)/4_cts.odb
