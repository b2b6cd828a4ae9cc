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

# latest arrival at SS, derates included, at the flop clock pins of a clock
proc flop_arrivals {clock} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    if {![llength $arrivals]} {
        error "clock $clock reaches no flop"
    }
    return $arrivals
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
# and the root buffer, which the port needs, drives both mux inputs as a cell of the given size.
proc trim_port_fronts {ports master} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    foreach port $ports {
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
        $root swapMaster [$db findMaster $master]
        $root setDoNotTouch 1
        puts "clock tree: $port drives its root mux through [$root getName] alone, [llength $removed] buffers taken out"
    }
    estimate_parasitics -placement
}

# latest flop clock pin of a clock, and its arrival
proc latest_flop {clock} {
    set latest ""
    set arrival -1e9
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {![regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set value [get_property $pin arrival_max_rise]
        if {$value > $arrival} {
            set arrival $value
            set latest $pin
        }
    }
    return [list $latest $arrival]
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
