# The constraints of a mode as the routed layout resolves them, so that the port budgets name their reference
# pins rather than the procedure that finds them.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(HANDOFF_DIR)/sbs_ss.spef
set ::clock_tree_built 1
source $::env(SBS_HOME)/constraints/sbs_$::env(HANDOFF_MODE).sdc
write_sdc $::env(HANDOFF_DIR)/sbs_$::env(HANDOFF_MODE).sdc
