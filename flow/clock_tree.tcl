# the root mux of a domain is the first cell behind its clock port that is no buffer
proc clock_root_mux {port} {
    set net [get_nets -of_objects [get_ports $port]]
    while 1 {
        set cell [get_cells -of_objects [lindex [get_pins -of_objects $net -filter "direction == input"] 0]]
        if {![string match BUF* [get_property $cell ref_name]]} {
            return $cell
        }
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
}

proc clock_root_net {port} {
    return [get_nets -of_objects [get_pins -of_objects [clock_root_mux $port] -filter "direction == output"]]
}

# flop clock pins of a clock, latches and SRAM pins left out
proc flop_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend pins $pin
        }
    }
    if {![llength $pins]} {
        error "clock $clock reaches no flop"
    }
    return $pins
}

# latest arrival at SS, derates included, at the flop clock pins of a clock
proc flop_arrivals {clock} {
    return [lmap pin [flop_clock_pins $clock] {get_property $pin arrival_max_rise}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ungated nets of a tree, from the root mux through buffers only
proc ungated_tree_nets {port} {
    set block [ord::get_db_block]
    set nets {}
    set frontier [list [$block findNet [get_full_name [clock_root_net $port]]]]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            lappend nets $net
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    return $nets
}

# One buffer between each clock port and its root mux
# The tree builder takes the two clock inputs of each root mux for sinks, and builds a root buffer and leaf
# buffers for them on the port's net, about 33 ps at SS ahead of the whole tree. The leaf buffers are taken out,
# and the root buffer, which the port needs, drives both mux inputs. Of the given sizes it keeps the one that
# gives the earliest mean arrival at the clock's flops, since a larger cell loads the port's driver more and a
# smaller one slews over a long wire to the mux.
proc trim_port_front {port clock sizes} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set loads [lmap iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set iterm
    }]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        error "clock port $port drives no single root buffer"
    }
    set root [[lindex $loads 0] getInst]
    set root_net [[$root findITerm Y] getNet]
    set mux [$block findInst [get_full_name [clock_root_mux $port]]]
    set removed {}
    set mux_pins {}
    set frontier [list $root_net]
    while {[llength $frontier]} {
        set frontier [lassign $frontier net]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {$inst eq $mux} {
                lappend mux_pins $iterm
            } elseif {[string match BUF* [[$inst getMaster] getName]] && $inst ne $root} {
                lappend removed $inst
                lappend frontier [[$inst findITerm Y] getNet]
            } else {
                error "clock port $port reaches [$inst getName] before its root mux"
            }
        }
    }
    if {[llength $mux_pins] != 2} {
        error "clock port $port reaches [llength $mux_pins] inputs of its root mux, not 2"
    }
    foreach iterm $mux_pins {
        $iterm disconnect
        $iterm connect $root_net
    }
    set nets [lmap inst $removed {[$inst findITerm Y] getNet}]
    foreach inst $removed {
        odb::dbInst_destroy $inst
    }
    foreach net $nets {
        odb::dbNet_destroy $net
    }

    # root buffer size
    set best {}
    foreach size $sizes {
        $root swapMaster [$db findMaster $size]
        estimate_parasitics -placement
        set arrival [mean [flop_arrivals $clock]]
        puts [format "clock tree: %s root buffer %s, mean %s arrival %.1f ps" $port $size $clock $arrival]
        if {![llength $best] || $arrival < [lindex $best 0]} {
            set best [list $arrival $size]
        }
    }
    $root swapMaster [$db findMaster [lindex $best 1]]
    $root setDoNotTouch 1
    estimate_parasitics -placement
    puts "clock tree: $port drives its root mux through [$root getName] ([lindex $best 1]) alone,\
        [llength $removed] buffers taken out"
}

# latest flop clock pin of a clock, and its arrival
proc latest_flop {clock} {
    set pins [flop_clock_pins $clock]
    set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
    set index [lsearch -real -exact $arrivals [tcl::mathfunc::max {*}$arrivals]]
    return [list [lindex $pins $index] [lindex $arrivals $index]]
}

# Late leaves
# A few leaves lie far from their drivers, and their registers set the insertion delay alone. The leaf that
# clocks the latest register, or the buffer that drives that leaf, is sized again: each of the sizes is timed
# and the best kept, while the latest arrival falls by at least 0.5 ps, at most 24 times.
proc size_late_leaves {clock sizes} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    for {set round 0} {$round < 24} {incr round} {
        lassign [latest_flop $clock] pin arrival
        set leaf [$block findInst [get_full_name [get_cells -of_objects [get_pins -of_objects \
            [get_nets -of_objects $pin] -filter "direction == output"]]]]
        set cells [list $leaf]
        foreach iterm [[[$leaf findITerm A] getNet] getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                lappend cells [$iterm getInst]
            }
        }
        set best [list $arrival "" ""]
        foreach inst $cells {
            set master [[$inst getMaster] getName]
            if {[$inst isDoNotTouch] || $master ni $sizes} continue
            foreach size $sizes {
                if {$size eq $master} continue
                $inst swapMaster [$db findMaster $size]
                estimate_parasitics -placement
                set value [lindex [latest_flop $clock] 1]
                if {$value < [lindex $best 0]} {
                    set best [list $value $inst $size]
                }
                $inst swapMaster [$db findMaster $master]
            }
        }
        lassign $best value inst size
        if {$inst eq "" || $arrival - $value < 0.5} {
            break
        }
        puts [format "clock tree: %s from %s to %s, latest %s arrival %.1f to %.1f ps" [$inst getName] \
            [[$inst getMaster] getName] $size $clock $arrival $value]
        $inst swapMaster [$db findMaster $size]
        estimate_parasitics -placement
    }
    estimate_parasitics -placement
}

# latest arrival at the output of a domain's root mux
proc mux_arrival {port} {
    set output [get_pins -of_objects [clock_root_mux $port] -filter "direction == output"]
    return [get_property $output arrival_max_rise]
}

# Tree matching
# In mode shift the three root muxes get clk_shift together, so there a tree is early against clk_core by as
# much as its part behind the mux is. How early a tree is counts as the mean of its figures in modes func and
# shift, and buffers go in at its root until that mean is under 15 ps. Each buffer adds about 33 ps at SS. On a
# routed layout the wires are extracted, and the new buffer's nets are timed without wires until the next
# extraction.
proc match_tree {port clock prefix {estimate 1}} {
    set core_mean [mean [flop_arrivals clk_core]]
    for {set step 0} {$step < 8} {incr step} {
        set clock_mean [mean [flop_arrivals $clock]]
        set func_early [expr {$core_mean - $clock_mean}]
        set shift_early [expr {$core_mean - [mux_arrival clk_core] - $clock_mean + [mux_arrival $port]}]
        puts [format "clock tree: %s arrives %.1f ps before clk_core in mode func and %.1f ps in mode shift" \
            $clock $func_early $shift_early]
        if {($func_early + $shift_early) / 2.0 < 15} {
            return $step
        }
        set buffer [insert_buffer -net [get_full_name [clock_root_net $port]] -buffer_cell BUFx4_ASAP7_75t_R \
            -buffer_name ${prefix}_${clock}_match -net_name ${prefix}_${clock}_match]
        set_dont_touch [get_cells [get_full_name $buffer]]
        if {$estimate} {
            estimate_parasitics -placement
        }
    }
    error "$clock is still early against clk_core after $step root buffers"
}

# clock latency of a pin, late derate included, read from its hold check, for one -corner or -scenes
proc pin_latency {pin args} {
    set path [lindex [find_timing_paths -to $pin {*}$args -path_delay min] 0]
    if {$path eq ""} {
        error "$pin has no hold check ($args)"
    }
    return [expr {[$path target_clk_delay] * 1e12}]
}

# every 64th data pin of the clk_core flops that has a hold check
proc latency_sample {} {
    set pins {}
    set index 0
    foreach pin [all_registers -clock clk_core -edge_triggered -data_pins] {
        if {[get_property $pin name] eq "D" && [incr index] % 64 == 0 &&
            [llength [find_timing_paths -to $pin -path_delay min]]} {
            lappend pins $pin
        }
    }
    return $pins
}
