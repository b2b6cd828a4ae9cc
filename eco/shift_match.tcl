# clk_shift domain skew
# In mode shift clk_shift reaches the three root muxes from one buffer, and every flop is in its domain. The
# clk_reg tree is short, so its flops come earlier than the latest clk_core flops by more than the skew limit
# allows. A buffer between that buffer and the clk_shift pins of a tree's mux delays the tree in mode shift
# alone. Of the given cells, the one kept gives the smallest spread of the domain at SS, TT and FF, and then lies
# nearest the middle of the range that keeps the tree inside the clk_core tree's span. The arrivals come from the
# clock reports of this layout, and each cell is timed on the extracted wires with its own two nets unwired.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SBS_HOME)/flow/clock_tree.tcl
source $::env(LAYOUT_COMMANDS_TCL)
source $::env(SBS_HOME)/eco/reroute.tcl
foreach file [concat $::env(SLOW_LIB_FILES) $::env(TYP_LIB_FILES) $::env(FAST_LIB_FILES)] {
    read_liberty $file
}
read_db $::env(RESULTS_DIR)/5_2_repair.odb
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
set block [ord::get_db_block]
set db [ord::get_db]

set spef $::env(RESULTS_DIR)/5_2_shift.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef -name routed $spef
set_mode func
define_scene func_slow -mode func -liberty $::env(SLOW_LIB_FILES) -spef routed
define_scene func_fast -mode func -liberty $::env(FAST_LIB_FILES) -spef routed
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES) -spef routed
define_scene shift_typ -mode shift -liberty $::env(TYP_LIB_FILES) -spef routed
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES) -spef routed
set ::clock_tree_built 1
read_sdc -mode func $::env(CTS_SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
set_mode func

# tree arrivals in mode shift, by corner
set corners {ss shift_slow tt shift_typ ff shift_fast}
set reports [dict create {*}$::env(ECO_SHIFT_CLOCK_REPORTS)]
foreach {corner scene} $corners {
    set file [open [dict get $reports $corner]]
    foreach line [split [read $file] \n] {
        if {[regexp {^tree (\S+) clock (\S+) flops \d+ mean \S+ earliest (\S+) latest (\S+)} $line -> port clock \
                earliest latest]} {
            if {$clock ne "clk_shift"} {
                error "[dict get $reports $corner]: $port is clocked by $clock"
            }
            dict set arrivals $corner $port [list $earliest $latest]
        }
    }
    close $file
    foreach port {clk_core clk_link clk_reg} {
        if {![dict exists $arrivals $corner $port]} {
            error "[dict get $reports $corner] has no line for $port"
        }
    }
}

proc domain_spread {corner port delay} {
    lassign [dict get $::arrivals $corner clk_core] core_earliest core_latest
    lassign [dict get $::arrivals $corner $port] earliest latest
    return [expr {max($core_latest, $latest + $delay) - min($core_earliest, $earliest + $delay)}]
}

# data pin of one flop of a tree, whose clock latency follows the tree's
proc tree_sample {port} {
    foreach pin [all_registers -clock $port -edge_triggered -data_pins] {
        if {[get_property $pin name] eq "D" && [llength [find_timing_paths -to $pin -path_delay min \
                -scenes shift_slow]]} {
            return $pin
        }
    }
    error "no flop of $port has a hold check in mode shift"
}

# A tree needs a buffer where it widens the domain beyond both the aim and the clk_core tree's own spread.
proc widening {corner port delay} {
    lassign [dict get $::arrivals $corner clk_core] core_earliest core_latest
    set allowed [expr {max($::env(ECO_SHIFT_SKEW), $core_latest - $core_earliest)}]
    return [expr {[domain_spread $corner $port $delay] - $allowed}]
}

set added {}
foreach port {clk_link clk_reg} {
    set widening 0
    foreach {corner scene} $corners {
        set widening [expr {max($widening, [widening $corner $port 0])}]
        puts [format "shift match: %s at %s, domain spread %.1f ps as it is" $port $corner \
            [domain_spread $corner $port 0]]
    }
    if {$widening <= 0} continue

    set sample [tree_sample $port]
    set latency {}
    foreach {corner scene} $corners {
        dict set latency $corner [pin_latency $sample -scenes $scene]
    }
    set mux [clock_root_mux $port]
    set pins [get_pins -of_objects $mux -filter "direction == input"]
    set shift_pins {}
    foreach pin $pins {
        if {[get_name [get_nets -of_objects $pin]] eq "clk_shift_root"} {
            lappend shift_pins $pin
        }
    }
    if {![llength $shift_pins]} {
        error "the root mux of $port has no pin on clk_shift_root"
    }
    set location [[$block findInst [get_full_name $mux]] getLocation]
    set buffer [insert_buffer -load_pins $shift_pins -buffer_cell [lindex $::env(ECO_SHIFT_CELLS) 0] \
        -buffer_name eco_shift_match_$port -net_name eco_shift_match_$port \
        -location [lmap value $location {expr {$value / double([$block getDbUnitsPerMicron])}}]]
    set inst [$block findInst [get_full_name $buffer]]

    set best {}
    foreach cell $::env(ECO_SHIFT_CELLS) {
        $inst swapMaster [$db findMaster $cell]
        set spread 0
        set off_middle 0
        set delays {}
        foreach {corner scene} $corners {
            set delay [expr {[pin_latency $sample -scenes $scene] - [dict get $latency $corner]}]
            lappend delays [format %.1f $delay]
            set spread [expr {max($spread, [domain_spread $corner $port $delay])}]
            lassign [dict get $arrivals $corner clk_core] core_earliest core_latest
            lassign [dict get $arrivals $corner $port] earliest latest
            set middle [expr {($core_earliest - $earliest + $core_latest - $latest) / 2.0}]
            set off_middle [expr {max($off_middle, abs($delay - $middle))}]
        }
        puts [format "shift match: %s behind %s, %s ps later at SS, TT and FF, domain spread up to %.1f ps" \
            $port $cell [join $delays " / "] $spread]
        if {![llength $best] || $spread < [lindex $best 0] - 0.05 ||
            (abs($spread - [lindex $best 0]) <= 0.05 && $off_middle < [lindex $best 1])} {
            set best [list $spread $off_middle $cell]
        }
    }
    $inst swapMaster [$db findMaster [lindex $best 2]]
    $inst setDoNotTouch 1
    lappend added $inst
    puts [format "shift match: %s kept behind %s, domain spread up to %.1f ps before extraction" $port \
        [lindex $best 2] [lindex $best 0]]
}
if {![llength $added]} {
    puts "shift match: no tree needs a buffer"
    write_db $::env(RESULTS_DIR)/5_2_route.odb
    return
}

# The later tree takes hold slack from the paths into it. Hold is mended in both modes at every loaded corner,
# with every other cell held in place and size.
set before {}
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set before $name [list [$inst getPlacementStatus] {*}[$inst getLocation] [$inst getOrient] \
        [[$inst getMaster] getName]]
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
        $inst setPlacementStatus LOCKED
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![$net isDoNotTouch] && [$net getSigType] eq "CLOCK"} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
global_route -start_incremental
report_worst_slack -min -digits 1
repair_hold_misses -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) \
    -skip_placing_again -verbose
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
foreach object $held {
    $object setDoNotTouch 0
}
foreach inst $added {
    dict set before [$inst getName] {}
}
set rerouted [legalize_and_reroute $before]
puts "shift match: [expr {[llength [$block getInsts]] - [dict size $before] + [llength $added]}] cells added,\
    $rerouted nets routed again"

write_db $::env(RESULTS_DIR)/5_2_route.odb
