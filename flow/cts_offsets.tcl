source $::env(SBS_HOME)/flow/clock_tree.tcl
source $::env(OFFSETS_TCL)
source $::env(LAYOUT_COMMANDS_TCL)
estimate_parasitics -placement

# fronts of the trees and late leaves (flow/clock_tree.tcl)
# The clk_reg pin lies 180 um from its mux at the north corner. With the tree builder's buffers left on that
# front, it took 100 ps more in mode func than clk_shift's way to the mux, too far apart to match the tree within
# 60 ps in both modes.
set front_sizes {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
foreach port {clk_core clk_link clk_reg} {
    trim_port_front $port $port $front_sizes
}
size_late_leaves clk_core {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL \
    BUFx16f_ASAP7_75t_SL}

# clk_link and clk_reg matched to clk_core
# In mode shift all three trees run from clk_shift, so their crossings become paths of one clock. The routed
# layout is matched once more (flow/route_taps.tcl), because the routed clk_reg tree came some 30 ps earlier
# against clk_core than the estimate here.
foreach clock {clk_link clk_reg} {
    set steps [match_tree $clock $clock cts]
    puts [format "clock tree: %s mean arrival %.1f ps against %.1f ps of clk_core after %d root buffers" \
        $clock [mean [flop_arrivals $clock]] [mean [flop_arrivals clk_core]] $steps]
}

# SRAM clock pins hung on the clk_core tree
# Each pin gets a tap buffer on an ungated tree net within 120 um. Nearer nets are preferred, since a long tap
# wire slows the registers on its net. A pair of net and buffer is chosen by the arrival that it should give at
# SS, corrected by the mean error of the tries so far. Each try is timed and taken back, and the best of at
# most eight is kept, or the first within 4 ps of the offset.
set ::tap_cells {BUFx2_ASAP7_75t_SL 19 BUFx2_ASAP7_75t_L 23 BUFx2_ASAP7_75t_R 30 BUFx4_ASAP7_75t_R 34}
set ::errors {}
set ::serial 0

# ungated tree nets with their arrival at SS and their extent
proc collect_taps {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set ::taps {}
    set ::errors {}
    foreach net [ungated_tree_nets clk_core] {
        if {[string match sram_tap* [$net getName]]} continue
        set driver [lindex [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"] 0]
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
        lappend ::taps [list [$net getName] [get_property $driver arrival_max_rise] [tcl::mathfunc::min {*}$xs] \
            [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    }
}

# mean clk_core latency per corner over a sample of flops
proc core_latencies {} {
    set pins [latency_sample]
    set latencies {}
    foreach corner {slow fast} {
        dict set latencies $corner [mean [lmap pin $pins {pin_latency $pin -corner $corner}]]
    }
    return $latencies
}

# worst miss over the corners of a pin that is hung, by way of one of its inputs
proc offset_misses {input targets} {
    set misses {}
    foreach corner {slow fast} {
        lappend misses [expr {[pin_latency $input -corner $corner] - [dict get $targets $corner]}]
    }
    return $misses
}

proc worst {misses} {
    return [tcl::mathfunc::max {*}[lmap miss $misses {expr {abs($miss)}}]]
}

proc sram_input {pin offset} {
    return [lindex [get_pins [file dirname $pin]/[lindex [dict get $offset inputs] 0]] 0]
}

proc offset_targets {offset latencies} {
    return [dict create slow [expr {[dict get $latencies slow] + [dict get $offset ss]}] \
        fast [expr {[dict get $latencies fast] + [dict get $offset ff]}]]
}

# Tries at most eight pairs of net and buffer, ranked by the arrival that they should give at SS, and keeps the
# one with the smallest worst miss at SS and FF, or the first within 5 ps at both.
proc hang_sram_pin {pin input targets} {
    global taps tap_cells errors serial
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set box [[$block findITerm $pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set target [dict get $targets slow]
    set choices {}
    foreach tap $taps {
        lassign $tap net arrival left bottom right top
        set distance [expr {max($left - $x, 0, $x - $right) + max($bottom - $y, 0, $y - $top)}]
        if {$distance > 120} continue
        foreach {cell delay} $tap_cells {
            lappend choices [list [expr {$arrival + $delay + 0.3 * $distance}] $distance $net $cell]
        }
    }
    if {![llength $choices]} {
        error "no tree net lies within 120 um of $pin"
    }
    set best ""
    set tried {}
    for {set try 0} {$try < 8} {incr try} {
        set bias [expr {[llength $errors] ? [mean $errors] : 0.0}]
        set ranked [lsort -real -index 0 [lmap choice $choices {
            lassign $choice predicted distance net cell
            if {[dict exists $tried $net/$cell]} continue
            list [expr {abs($predicted + $bias - $target) + 0.1 * $distance}] $predicted $net $cell
        }]]
        lassign [lindex $ranked 0] score predicted net cell
        dict set tried $net/$cell 1
        trial_begin
        [$block findITerm $pin] connect [$block findNet $net]
        insert_buffer -load_pins [get_pins $pin] -buffer_cell $cell -location [list $x $y] \
            -buffer_name sram_tap_$serial -net_name sram_tap_$serial
        estimate_parasitics -placement
        set misses [offset_misses $input $targets]
        trial_undo
        lappend errors [expr {[lindex $misses 0] + $target - $predicted}]
        if {$best eq "" || [worst $misses] < [worst [lindex $best 0]]} {
            set best [list $misses $net $cell]
        }
        if {[worst $misses] <= 5} break
    }
    lassign $best misses net cell
    [$block findITerm $pin] connect [$block findNet $net]
    set tap [insert_buffer -load_pins [get_pins $pin] -buffer_cell $cell -location [list $x $y] \
        -buffer_name sram_tap_$serial -net_name sram_tap_$serial]
    set_dont_touch [get_cells [get_full_name $tap]]
    estimate_parasitics -placement
    incr serial
    return [format "%s on %s by %s, %+.1f ps at SS and %+.1f ps at FF from its offset" $pin $net $cell {*}$misses]
}

# Taps that repair has pushed over 8 ps off their offset at SS or FF are taken out and hung again.
proc rehang_sram_pins {clock_offsets} {
    set block [ord::get_db_block]
    collect_taps
    set latencies [core_latencies]
    foreach {group offset} $clock_offsets {
        set targets [offset_targets $offset $latencies]
        foreach pin [offset_sink_pins [dict get $offset sinks]] {
            set input [sram_input $pin $offset]
            set misses [offset_misses $input $targets]
            if {[worst $misses] <= 8} continue
            set tap [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]]
            set tap_net [[$block findITerm $pin] getNet]
            unset_dont_touch $tap
            set inst [$block findInst [get_full_name $tap]]
            [$block findITerm $pin] disconnect
            foreach iterm [$inst getITerms] {
                $iterm disconnect
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $tap_net
            estimate_parasitics -placement
            puts [format "clock tree: %s (%s) was %+.1f and %+.1f ps off, %s" $pin $group {*}$misses \
                [hang_sram_pin $pin $input $targets]]
        }
    }
}

# The pins are timed from here on, so the constraints are read with the tree.
set ::clock_tree_built 1
source $::env(CTS_SDC_FILE)
estimate_parasitics -placement
collect_taps
set latencies [core_latencies]
set sram_pins {}
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name
    dict set sram_pins $inst_name/$pin_name 1
}
foreach {group offset} $clock_offsets {
    set targets [offset_targets $offset $latencies]
    foreach pin [offset_sink_pins [dict get $offset sinks]] {
        if {![dict exists $sram_pins $pin]} {
            error "$pin was not taken off the tree"
        }
        dict unset sram_pins $pin
        puts "clock tree: ($group) [hang_sram_pin $pin [sram_input $pin $offset] $targets]"
    }
}
if {[dict size $sram_pins]} {
    error "SRAM clock pins in no offset group: [dict keys $sram_pins]"
}
detailed_placement

# timing repair
# Repair sizes cells put in by hand, so the taps and root buffers above are dont_touch. It would also place the
# die again behind the tree, which moved the mean clk_core arrival by 25 ps and the offsets with it. Legalizing
# after each repair still moves the offsets a little, so the taps are checked after each, and hold is repaired
# once more for the taps that moved.
estimate_parasitics -placement
repair_timing_helper -setup -skip_placing_again
detailed_placement
estimate_parasitics -placement
rehang_sram_pins $clock_offsets
# The platform bars the kit's hold cells (HB*) with its pattern for weak cells. They give more delay for their
# area than any buffer, so hold repair may use them.
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_timing_helper -hold -skip_placing_again
detailed_placement
estimate_parasitics -placement
rehang_sram_pins $clock_offsets
repair_timing_helper -hold -skip_placing_again
detailed_placement
check_placement -verbose
