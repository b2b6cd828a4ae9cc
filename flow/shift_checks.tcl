# mode shift at SS and FF, added to the stage's report
# Its own session, because the stage's checks load mode func only. A routed stage reads the parasitics that
# the first session extracted.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SBS_HOME)/flow/modes.tcl
read_both_corners
set stage $::env(CHECK_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(LAYER_PARASITICS_FILE)
set routed [string match 6_* $stage]

set parasitics {}
if {$routed} {
    read_spef -name routed $::env(FLOW_REPORTS)/checks_$stage.spef
    set parasitics [list -spef routed]
}
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES) {*}$parasitics
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES) {*}$parasitics
set ::clock_tree_built $routed
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
if {!$routed} {
    estimate_parasitics -placement
}

proc worst_slack {delay scene} {
    set paths [find_timing_paths -path_delay $delay -path_group clk_shift -group_path_count 1 -scenes $scene]
    if {![llength $paths]} {
        return none
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

# Setup at both corners. Hold only once routed, because before the tree it is neither built nor repaired, as in
# mode func.
set out [open $::env(CHECK_REPORT) a]
set setup [lmap scene {shift_slow shift_fast} {worst_slack max $scene}]
if {"none" in $setup} {
    puts $out "setup_slack_ps_clk_shift none"
} else {
    puts $out "setup_slack_ps_clk_shift [tcl::mathfunc::min {*}$setup]"
}
if {$routed} {
    puts $out "hold_slack_ps_clk_shift_ss [worst_slack min shift_slow]"
    puts $out "hold_slack_ps_clk_shift_ff [worst_slack min shift_fast]"
}
close $out
