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

# Port registers
# The registers that a data port reaches, or that reach one, share the port budgets, so their clock arrivals
# must lie within 5% of the period of their mean at the slow corner (the port skew). Clock and test-control
# ports are left out. Arrivals are the latest over the loaded scenes, which is mode func at SS.
proc port_register_pins {clock} {
    set clocked [dict create]
    foreach pin [flop_clock_pins $clock] {
        dict set clocked [get_full_name [get_cells -of_objects $pin]] $pin
    }
    set inputs [lmap port [all_inputs] {
        if {[regexp {^(clk_|scan_en$|test_mode$)} [get_full_name $port]]} continue
        set port
    }]
    set cells {}
    foreach pin [fanout_endpoints $inputs] {
        if {[string first / [get_full_name $pin]] < 0} continue
        lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
    foreach pin [fanin_startpoints [all_outputs]] {
        if {[string first / [get_full_name $pin]] < 0} continue
        lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
    set pins {}
    foreach cell [lsort -unique $cells] {
        if {[dict exists $clocked $cell]} {
            lappend pins [dict get $clocked $cell]
        }
    }
    return $pins
}

# the clock gate or root mux above a leaf net, through the tree's buffers
proc clock_leaf_source {net} {
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
}

# A port register whose arrival lies more than the aim from the mean is moved to the nearest leaf, within
# 40 um and under the same clock gate or root mux, whose registers arrive within half the aim of the mean. Only
# the two leaf nets are routed again; their wires are taken off here.
proc port_register_window {clock aim} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pins [port_register_pins $clock]
    set mean [mean [lmap pin $pins {get_property $pin arrival_max_rise}]]
    set leaves [dict create]
    foreach pin [flop_clock_pins $clock] {
        dict lappend leaves [get_full_name [get_nets -of_objects $pin]] [get_property $pin arrival_max_rise]
    }
    set moved 0
    set worst 0.0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        set worst [expr {max($worst, abs($arrival - $mean))}]
        if {abs($arrival - $mean) <= $aim} continue
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        set from [$iterm getNet]
        set source [clock_leaf_source $from]
        lassign [$inst getLocation] x y
        set best ""
        set best_distance [expr {40.0 * $dbu}]
        dict for {name arrivals} $leaves {
            if {abs([mean $arrivals] - $mean) > $aim / 2.0} continue
            set net [$block findNet $name]
            if {$net eq "NULL" || $net eq $from || [clock_leaf_source $net] ne $source} continue
            lassign [[[$net getFirstOutput] getInst] getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            puts [format "port registers: %s at %+.1f ps from the mean of %s, no leaf within reach" \
                [get_full_name $pin] [expr {$arrival - $mean}] $clock]
            continue
        }
        foreach net [list $from $best] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        $iterm disconnect
        $iterm connect $best
        incr moved
        puts [format "port registers: %s at %+.1f ps from the mean of %s, moved from %s to %s (%.1f um, leaf %+.1f ps)" \
            [get_full_name $pin] [expr {$arrival - $mean}] $clock [$from getName] [$best getName] \
            [expr {$best_distance / double($dbu)}] [expr {[mean [dict get $leaves [$best getName]]] - $mean}]]
    }
    puts [format "port registers: %d of %s at %.1f ps mean, worst %.1f ps from it, %d moved" [llength $pins] $clock \
        $mean $worst $moved]
    return $moved
}

# Port registers within the port skew's window, with 4 ps for the difference between extractions
foreach clock {clk_core clk_link} {
    port_register_window $clock [expr {0.05 * [get_property [get_clocks $clock] period] - 4.0}]
}
