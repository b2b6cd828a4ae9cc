# setup and hold repair on the routed layout, and in a second pass the SRAM clock taps before it
# Timing is measured again on extracted parasitics in both modes and mended with the least change: setup
# first, then hold, with new and resized cells legalized and their nets routed again. The taps are set on the
# second pass (ROUTE_TAPS = 1), once the first pass's repairs, which move them too, are routed.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SBS_HOME)/flow/modes.tcl
source $::env(LAYOUT_COMMANDS_TCL)
read_both_corners
read_db $::env(RESULTS_DIR)/5_2_route.odb
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]

# extracted parasitics for every scene
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
load_modes $spef
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

# the placement of every cell noted before the changes
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental
if {$::env(ROUTE_TAPS)} {
    source $::env(SBS_HOME)/flow/route_taps.tcl
}

# repair
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_placing_again -verbose
# Hold repair resized a thousand cells on one layout and gave back the setup margin, so it keeps that margin
# too.
repair_hold_misses -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) -skip_placing_again \
    -verbose
detailed_placement
check_placement -verbose

# wires of new and moved cells taken off, so that the router connects them again
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list {*}[$inst getLocation] [$inst getOrient]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    odb::dbWire_destroy [$net getWire]
}
puts "route eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt {*}$::env(DETAILED_ROUTE_ARGS)

write_db $::env(RESULTS_DIR)/5_2_route.odb
