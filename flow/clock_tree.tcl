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
