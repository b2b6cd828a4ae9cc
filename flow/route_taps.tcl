# tree match and SRAM clock taps set again on the routed layout
# The taps were chosen on estimated wires after the tree, and the routed arrivals of some SRAM clock pins lie
# up to 24 ps from their planned offsets. Each pin more than 8 ps off at SS or FF is tried with one more buffer
# in front of it, in each of the sizes below, and the choice with the smallest worst miss at both corners is
# kept if it gains 3 ps.
source $::env(SBS_HOME)/flow/clock_tree.tcl
source $::env(OFFSETS_TCL)
source $::env(LAYOUT_COMMANDS_TCL)

proc tap_misses {input targets} {
    return [list [expr {[pin_latency $input -scenes func_slow] - [dict get $targets slow]}] \
        [expr {[pin_latency $input -scenes func_fast] - [dict get $targets fast]}]]
}

proc worst_miss {misses} {
    return [tcl::mathfunc::max {*}[lmap miss $misses {expr {abs($miss)}}]]
}

# clk_link and clk_reg matched again to clk_core on extracted wires
foreach clock {clk_link clk_reg} {
    set steps [match_tree $clock $clock route 0]
    puts "route taps: $clock matched to clk_core with $steps more root buffers"
}

set sample [latency_sample]
set core [dict create]
foreach scene {func_slow func_fast} {
    dict set core $scene [mean [lmap pin $sample {pin_latency $pin -scenes $scene}]]
}
puts [format "route taps: mean clk_core latency %.1f ps at SS and %.1f ps at FF over %d flops" \
    [dict get $core func_slow] [dict get $core func_fast] [llength $sample]]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set serial 0
set changed 0
foreach {group offset} $clock_offsets {
    set targets [dict create slow [expr {[dict get $core func_slow] + [dict get $offset ss]}] \
        fast [expr {[dict get $core func_fast] + [dict get $offset ff]}]]
    foreach pin [offset_sink_pins [dict get $offset sinks]] {
        set input [lindex [get_pins [file dirname $pin]/[lindex [dict get $offset inputs] 0]] 0]
        set misses [tap_misses $input $targets]
        if {[worst_miss $misses] <= 8} continue

        # the tap buffer that drives the pin alone, placed beside it after the tree
        set tap_pin [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] 0]
        set tap [$block findInst [get_full_name [get_cells -of_objects $tap_pin]]]
        lassign [$tap getLocation] x y
        set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        set best [list $misses ""]
        foreach cell {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R} {
            trial_begin
            insert_buffer -load_pins [get_pins $pin] -buffer_cell $cell -location $location \
                -buffer_name sram_delay_$serial -net_name sram_delay_$serial
            set tried [tap_misses $input $targets]
            trial_undo
            if {[worst_miss $tried] < [worst_miss [lindex $best 0]]} {
                set best [list $tried $cell]
            }
        }

        lassign $best after cell
        if {$cell eq "" || [worst_miss $misses] - [worst_miss $after] < 3} {
            puts [format "route taps: %s (%s) %+.1f ps at SS and %+.1f ps at FF, kept" $pin $group {*}$misses]
            continue
        }
        set buffer [insert_buffer -load_pins [get_pins $pin] -buffer_cell $cell -location $location \
            -buffer_name sram_delay_$serial -net_name sram_delay_$serial]
        set_dont_touch [get_cells [get_full_name $buffer]]
        incr serial
        incr changed
        puts [format "route taps: %s (%s) %+.1f ps at SS and %+.1f ps at FF, %s in front, then %+.1f and %+.1f ps" \
            $pin $group {*}$misses $cell {*}$after]
    }
}
puts "route taps: $changed SRAM clock pins changed, $serial buffers added"
