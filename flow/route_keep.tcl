# a route that does not close is kept for its picture and its report, and the stage still fails after this
if {![design_is_routed]} {
    orfs_write_db $::env(RESULTS_DIR)/5_2_route_open.odb
    write_def $::env(RESULTS_DIR)/5_2_route_open.def
}
