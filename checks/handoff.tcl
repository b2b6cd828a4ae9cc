# Timing views are written one corner a session, because with several corners loaded the fast view takes the
# slow clock-to-output. The constraints come from a copy without the driving cells, which the views would
# otherwise count into every arc from a port.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
cd $::env(HANDOFF_SDC_DIR)
source constraints/sbs_func.sdc
cd $::env(SBS_HOME)
source $::env(LAYER_PARASITICS_FILE)
source $::env(SBS_HOME)/checks/parasitics.tcl

set corner $::env(HANDOFF_CORNER)
set status [routed_parasitics $::env(HANDOFF_DIR)/sbs_$corner.spef]
write_timing_model -library_name sbs_$corner -cell_name sbs $::env(HANDOFF_DIR)/sbs_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef $::env(HANDOFF_DIR)/sbs.lef
}
set file [open $::env(HANDOFF_DIR)/parasitics_$corner.txt w]
puts $file $status
close $file
