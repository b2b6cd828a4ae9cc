# Only the new cells and nets may change, and no cell moves. The base's cells and clock nets are held, so that
# its placement and clock tree stay as they were.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SBS_HOME)/flow/modes.tcl
source $::env(LAYOUT_COMMANDS_TCL)
source $::env(SBS_HOME)/eco/reroute.tcl
read_both_corners
read_db $::env(RESULTS_DIR)/5_2_route.odb
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]

set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
load_modes $spef
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

set block [ord::get_db_block]
set base_names {}
foreach name [split [string trim [read [open $::env(ECO_BASE_CELLS)]]] \n] {
    dict set base_names $name 1
}
set before {}
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set before $name [list [$inst getPlacementStatus] {*}[$inst getLocation] [$inst getOrient] \
        [[$inst getMaster] getName]]
    if {[dict exists $base_names $name] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![$net isDoNotTouch] && [$net getSigType] eq "CLOCK"} {
        $net setDoNotTouch 1
        lappend held $net
    }
}

# Every cell of the base stays where it is, through the repairs' own legalization too. A change of threshold
# keeps a cell's size.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base_names $name] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
global_route -start_incremental

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp -skip_cell_moves -skip_placing_again \
    -verbose
repair_hold_misses -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) -skip_placing_again \
    -verbose

# Slew and load on the routed wires last, because a repair of them first left the setup repair short of the
# steps that it needed (WNS -72 ps against 0 ps).
repair_design -verbose
foreach object $held {
    if {[string match *dbInst* $object]} {
        $object setDoNotTouch 0
    }
}

# Rerouted neighbours can slow a base path that was met narrowly (the vault response inputs into the slots).
# Those are mended by a change of threshold of the base's cells, which keeps their size and place, with the
# clocks held.
repair_timing -setup -setup_margin $::env(ECO_BASE_SETUP_MARGIN) -sequence vt_swap -match_cell_footprint \
    -skip_last_gasp -verbose
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
foreach object $held {
    $object setDoNotTouch 0
}

set rerouted [legalize_and_reroute $before]
puts "eco repair: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, $rerouted nets routed again"

write_db $::env(RESULTS_DIR)/5_2_route.odb
